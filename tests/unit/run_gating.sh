#!/bin/sh
# Build the bench of the top's clock gates in Verilator and run it.
# VERILATE names the Verilator front end, BUILD_DIR the scratch folder and RTL_DIR the RTL
# folder, such as a mutated copy.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-gating}
verilate=${VERILATE:-verilator}
rtl=${RTL_DIR:-$root/rtl}

# Kit cells that the RTL instantiates, from the platform's simulation models
cells=""
for file in "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
    [ -f "$file" ] && cells="$cells -v $file"
done

mkdir -p "$build"
if ! timeout 1200 $verilate --binary --timing -j 4 --top-module gating_tb --Mdir "$build/obj" -o gating_tb \
        -Wno-fatal -Wno-lint -Wno-style -I"$rtl" \
        "$rtl"/*.v "$root"/tb/models/*.v $cells "$root/tests/unit/gating_tb.sv" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "GATING FAIL: the bench did not build"
    exit 1
fi

log="$build/run.log"
timeout 600 "$build/obj/gating_tb" > "$log" 2>&1
status=$?
grep -E '^(pass|FAIL)' "$log"
if [ $status -eq 0 ] && grep -q '^gating_tb: [0-9]* passed, 0 failed$' "$log"; then
    echo "GATING PASS"
else
    echo "GATING FAIL (exit $status, log $log)"
    exit 1
fi
