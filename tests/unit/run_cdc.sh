#!/bin/bash
# Build the lane crossing bench in Verilator and run it over several seeds.
# VERILATE names the Verilator front end, BUILD_DIR the scratch folder and SEEDS the seeds.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl-cdc/unit}
verilate=${VERILATE:-verilator}
seeds=${SEEDS:-"1 2 3 4 5 6"}
sources=(
    "$root/rtl/vtm_sync.v"
    "$root/rtl/vtm_reset_sync.v"
    "$root/rtl/vtm_snapshot.v"
    "$root/rtl/lane_resets.v"
    "$root/rtl/lane_rx_fifo.v"
    "$root/rtl/lane_ring_node.v"
    "$root/tests/unit/cdc_tb.sv"
)

mkdir -p "$build"
if ! $verilate --binary --timing --timescale 1ns/1fs -j 4 -Wno-fatal --top-module cdc_tb \
        --Mdir "$build/obj" -o cdc_tb "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "CDC FAIL: the bench did not build"
    exit 1
fi

failed=0
for seed in $seeds; do
    log="$build/seed_$seed.log"
    timeout 300 "$build/obj/cdc_tb" +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx 'CDC PASS' "$log" && ! grep -q '^ERROR' "$log"; then
        echo "seed $seed: pass, $(grep '^FIGURE' "$log" | cut -d' ' -f2- | paste -sd, - | sed 's/,/, /g')"
    else
        echo "seed $seed: FAIL (exit $status, log $log)"
        grep -E '^(ERROR|CDC FAIL)' "$log" | head -n 10
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "CDC FAIL"
    exit 1
fi
echo "CDC PASS"
