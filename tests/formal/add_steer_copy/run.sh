#!/bin/sh
set -eu

patch_file=$1
task=$2
expected=$3
work=$4
here=$(dirname "$0")
sram_models=${SRAM_MODELS:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}

# SOURCES
rm -rf "$work"
mkdir -p "$work/src"
cp rtl/add_steer.v "$work/src/add_steer_mutant.v"
patch --quiet --no-backup-if-mismatch "$work/src/add_steer_mutant.v" "$patch_file"
sed -i 's/^module add_steer #(/module add_steer_mutant #(/' "$work/src/add_steer_mutant.v"
grep -q '^module add_steer_mutant #(' "$work/src/add_steer_mutant.v"

# The kit models are celldefine cells, which read_slang keeps as black boxes. Dropping the
# two markers lets the miter reach the macro contents and changes nothing else.
for model in RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    sed '/celldefine/d' "$sram_models/$model.v" > "$work/src/$model.v"
done

# PROOF
FORMAL_SOURCES=$work/src sby -f -d "$work/$task" "$here/add_steer_copy.sby" "$task" || true
status=$(cut -d' ' -f1 "$work/$task/status" 2>/dev/null || echo MISSING)
echo "$patch_file, task $task: sby status $status, expected $expected"
test "$status" = "$expected"
