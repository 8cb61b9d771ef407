#!/bin/bash
# Build the lane pipeline bench in Verilator at both widths and run it.
# VERILATE names the Verilator front end, BUILD_DIR the scratch folder, SEED the random seed and WIDTHS the values of CELLS_PER_WORD.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-lane-pipe}
seed=${SEED:-1}
verilate=${VERILATE:-verilator}
widths=${WIDTHS:-"64 32"}
sources=(
    "$root/rtl/vtm_sync.v"
    "$root/rtl/vtm_reset_sync.v"
    "$root/rtl/vtm_snapshot.v"
    "$root/rtl/lane_resets.v"
    "$root/rtl/lane_rx_fifo.v"
    "$root/rtl/lane_ring_node.v"
    "$root/rtl/lane_window.v"
    "$root/rtl/lane_bank_sched.v"
    "$root/rtl/lane_pattern.v"
    "$root/rtl/lane_flip.v"
    "$root/rtl/lane_popcount.v"
    "$root/rtl/lane_hist.v"
    "$root/rtl/lane_stream.v"
    "$root/rtl/lane_readout.v"
    "$root/rtl/vtm_lane.v"
    "$root/tests/unit/lane_memories.sv"
    "$root/tests/unit/lane_pipe_tb.sv"
)

failed=0
for width in $widths; do
    obj="$build/w$width"
    log="$build/run_w$width.log"
    mkdir -p "$obj"
    if ! timeout 1200 $verilate --binary --timing -j 4 --Mdir "$obj" --top-module lane_pipe_tb \
            -I"$root/rtl" +define+CELLS_PER_WORD="$width" -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
            "${sources[@]}" > "$build/build_w$width.log" 2>&1; then
        tail -n 30 "$build/build_w$width.log"
        echo "W=$width: the bench did not build"
        failed=1
        continue
    fi
    timeout 1200 "$obj/Vlane_pipe_tb" +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    grep -E '^(ERROR|FIGURE|LANE PIPE|wordline)' "$log" | head -n 40
    if [ $status -ne 0 ] || ! grep -q "^LANE PIPE PASS (W=$width)" "$log"; then
        echo "W=$width: failed (exit $status, log $log)"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "LANE PIPE FAIL"
    exit 1
fi
echo "LANE PIPE PASS"
