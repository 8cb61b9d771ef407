#!/bin/sh
# Builds the top-level testbench with Verilator and runs every run of it.
# VERILATOR names the build command (default: verilator). CELLS_PER_WORD=32
# builds the narrow datapath and tells the bench so. EXTRA_SOURCES adds files
# to the build, such as a cell model.
set -u

cd "$(dirname "$0")/.."

VERILATOR=${VERILATOR:-verilator}
CELLS_PER_WORD=${CELLS_PER_WORD:-64}
BUILD=${BUILD:-build/sim/w$CELLS_PER_WORD}
RTL=${RTL:-rtl}          # another RTL folder, such as a scratch copy
RUNS=${RUNS:-}           # only the +test names listed, when set
PERIOD_NS=0.709

mkdir -p "$BUILD"

# Kit cells that the RTL instantiates, from the platform's simulation models
CELLS=""
for file in "${FLOW_HOME:-}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
    [ -f "$file" ] && CELLS="$CELLS -v $file"
done

# tb/vtm_rtl_checks.sv binds checks to signals inside the lanes, which only the
# RTL has, so sign-off's netlist builds leave it out.
$VERILATOR --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module tb_vtm_top -I"$RTL" -Itb \
    -DCELLS_PER_WORD="$CELLS_PER_WORD" -DVTM_RTL_CHECKS \
    --Mdir "$BUILD/obj" -o tb_vtm_top --build-jobs 4 \
    "$RTL"/*.v tb/models/*.v $CELLS ${EXTRA_SOURCES:-} tb/vtm_rtl_checks.sv tb/tb_vtm_top.sv \
    > "$BUILD/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$BUILD/obj/tb_vtm_top" ]; then
    tail -n 30 "$BUILD/build.log"
    echo "bench build failed"
    exit 1
fi

# Runs joined by commas share one simulation, which keeps the bench within the
# twelve runs that sign-off takes.
failed=0
total=0
for run in \
    "+test=workload" \
    "+test=throughput" \
    "+test=resets +verilator+rand+reset+2 +verilator+seed+5" \
    "+test=errors" \
    "+test=gating" \
    "+test=ring" \
    "+test=commit" \
    "+test=abandon" \
    "+test=nostep0" \
    "+test=sweeps,transfer_edge +seed=1 +verilator+rand+reset+2 +verilator+seed+11" \
    "+test=sweeps,transfer_edge +seed=2 +verilator+rand+reset+2 +verilator+seed+12" \
    "+test=readout_order,readout_length,abandon_readout,throughput_readout"
do
    test=$(echo "$run" | sed 's/^+test=//; s/ .*//')
    if [ -n "$RUNS" ]; then
        wanted=0
        for part in $(echo "$test" | tr ',' ' '); do
            echo " $RUNS " | grep -q " $part " && wanted=1
        done
        [ $wanted -eq 1 ] || continue
    fi
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$BUILD/$(echo "$run" | sed 's/^+test=//; s/ +seed=/-seed/; s/ .*//').log"
    start=$(date +%s%N)
    "$BUILD/obj/tb_vtm_top" $run +cells_per_word="$CELLS_PER_WORD" +period_ns=$PERIOD_NS > "$log" 2>&1
    status=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    total=$((total + tenths))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf 'pass  %-52s %4d.%d s\n' "$name" $((tenths / 10)) $((tenths % 10))
    else
        printf 'FAIL  %-52s %4d.%d s  (%s)\n' "$name" $((tenths / 10)) $((tenths % 10)) "$log"
        failed=1
    fi
    grep '^FIGURE' "$log"
done
printf 'runs took %d.%d s in all\n' $((total / 10)) $((total % 10))

exit $failed
