#!/bin/sh
set -eu

patch_file=$1
task=$2
expected=$3
work=$4
here=$(dirname "$0")

# SOURCES
# A dash stands for no patch, which checks the RTL as it is.
rm -rf "$work"
mkdir -p "$work/src"
for source in cdc_fifo reset_sync sync_bits; do
    cp "rtl/$source.v" "$work/src/$source.v"
done
if [ "$patch_file" != "-" ]; then
    patch --quiet --no-backup-if-mismatch -p2 -d "$work/src" < "$patch_file"
fi

# CHECK
start=$(date +%s)
FORMAL_SOURCES=$work/src sby -f -d "$work/$task" "$here/fifo_reset_edge.sby" "$task" > "$work/$task.log" 2>&1 || true
status=$(cut -d' ' -f1 "$work/$task/status" 2>/dev/null || echo MISSING)
echo "cdc_fifo ${patch_file}, task $task: sby status $status in $(($(date +%s) - start)) s, expected $expected"
test "$status" = "$expected"
