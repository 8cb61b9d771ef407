#!/bin/sh
# Run the clock gate bench on a copy of the RTL in which lane 0's SRAM-group gate has its
# test enable held at 1, sign-off's top mutant 14. It passes only when the bench runs and
# fails there. VERILATE and BUILD_DIR as for run_gating.sh.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit-gating-mutant}

rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
sed -i "/u_sram_gate0 (/,/);/ s/\.test_enable(test_mode)/.test_enable(1'b1)/" "$work/rtl/vtm_top.v"
if cmp -s "$root/rtl/vtm_top.v" "$work/rtl/vtm_top.v"; then
    echo "MUTANT FAIL: the copy of vtm_top.v did not change"
    exit 1
fi
diff "$root/rtl/vtm_top.v" "$work/rtl/vtm_top.v"

if BUILD_DIR="$work/unit" RTL_DIR="$work/rtl" "$root/tests/unit/run_gating.sh"; then
    echo "MUTANT FAIL: the bench passed on the mutated copy"
    exit 1
fi
if ! grep -q '^gating_tb: [0-9]* passed, [1-9][0-9]* failed$' "$work/unit/run.log"; then
    echo "MUTANT FAIL: the bench did not run to its end on the mutated copy"
    exit 1
fi
echo "MUTANT PASS: the bench fails on the mutated copy"
