#!/bin/sh
set -eu

unit=$1
patch_file=$2
task=$3
expected=$4
work=$5
here=$(dirname "$0")

case $unit in
    drop_assembler) sby_file=drop_slot_reset.sby ;;
    fabric_tx) sby_file=fabric_tx_reset.sby ;;
    *) echo "unknown unit $unit"; exit 1 ;;
esac

# SOURCES
# A dash stands for no patch, which checks the RTL as it is.
rm -rf "$work"
mkdir -p "$work/src"
cp "rtl/$unit.v" "$work/src/$unit.v"
if [ "$patch_file" != "-" ]; then
    patch --quiet --no-backup-if-mismatch "$work/src/$unit.v" "$patch_file"
fi

# CHECK
FORMAL_SOURCES=$work/src sby -f -d "$work/$task" "$here/$sby_file" "$task" || true
status=$(cut -d' ' -f1 "$work/$task/status" 2>/dev/null || echo MISSING)
echo "$unit ${patch_file}, task $task: sby status $status, expected $expected"
test "$status" = "$expected"
