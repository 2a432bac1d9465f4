#!/bin/sh
set -eu

unit=$1
patch_file=$2
task=$3
expected=$4
work=$5
here=$(dirname "$0")

case $unit in
    add_steer) sby_file=add_steer_reset.sby; sources="add_steer" ;;
    ring_path) sby_file=ring_path_reset.sby; sources="ring_path sync_bits" ;;
    config_ctrl) sby_file=config_ctrl_reset.sby; sources="config_ctrl" ;;
    fabric_tx) sby_file=fabric_tx_reply_reset.sby; sources="fabric_tx" ;;
    *) echo "unknown unit $unit"; exit 1 ;;
esac

# SOURCES
# A dash stands for no patch, which checks the RTL as it is.
rm -rf "$work"
mkdir -p "$work/src"
for source in $sources; do
    cp "rtl/$source.v" "$work/src/$source.v"
done
if [ "$patch_file" != "-" ]; then
    patch --quiet --no-backup-if-mismatch "$work/src/$unit.v" "$patch_file"
fi

# CHECK
FORMAL_SOURCES=$work/src sby -f -d "$work/$task" "$here/$sby_file" "$task" || true
status=$(cut -d' ' -f1 "$work/$task/status" 2>/dev/null || echo MISSING)
echo "$unit ${patch_file}, task $task: sby status $status, expected $expected"
test "$status" = "$expected"
