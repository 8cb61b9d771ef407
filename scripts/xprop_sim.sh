#!/bin/sh
# Four-state reset check of the RTL top
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -z "${SIM_RUN:-}" ]; then
    echo "xprop: SIM_RUN is not set"
    exit 2
fi
# A damaged copy of the RTL may stand in for rtl/
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/checks/xprop}
report=${REPORT:-$build/xprop.txt}
cells_per_word=${CELLS_PER_WORD:-64}
mkdir -p "$build"
rm -f "$report"

# Sources
# The kit's cell models go in as libraries, so that only the few cells that the
# RTL instantiates are elaborated.
files="$build/files.f"
{
    echo "-I $rtl"
    echo "+define+CELLS_PER_WORD=$cells_per_word"
    ls "$rtl"/*.v
    ls tb/models/*.v
    for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
        echo "-v $model"
    done
    echo tests/xprop/xprop_tb.sv
} > "$files"

log="$build/xprop.log"
start=$(date +%s)
timeout 1500 $SIM_RUN -f "$files" --top xprop_tb --seed 1 --threads 4 > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

summary=$(grep '^xprop: [0-9]* samples' "$log" | tail -n 1)
last=$(grep -E '^XPROP (PASS|FAIL)$' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "XPROP PASS" ] && ! grep -q 'XPROP FAIL' "$log"; then
    echo "pass  xprop on $rtl: $summary (${seconds} s)" | tee "$report"
    exit 0
fi

echo "FAIL  xprop on $rtl: exit $status, ${summary:-no summary}, see $log (${seconds} s)" | tee "$report"
grep -E 'xprop: .* unknown|Error|error' "$log" | head -n 20
exit 1
