#!/bin/sh
set -eu

patch_file=$1
task=$2
expected=$3
work=$4
here=$(dirname "$0")

# SOURCES
# A dash stands for no patch, which proves the RTL as it is.
rm -rf "$work"
mkdir -p "$work/src"
cp rtl/switch_ctrl.v "$work/src/switch_ctrl.v"
if [ "$patch_file" != "-" ]; then
    patch --quiet --no-backup-if-mismatch "$work/src/switch_ctrl.v" "$patch_file"
fi

# PROOF
FORMAL_SOURCES=$work/src sby -f -d "$work/$task" "$here/switch_ctrl_copy.sby" "$task" || true
status=$(cut -d' ' -f1 "$work/$task/status" 2>/dev/null || echo MISSING)
echo "${patch_file}, task $task: sby status $status, expected $expected"
test "$status" = "$expected"
