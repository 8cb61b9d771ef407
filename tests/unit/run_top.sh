#!/bin/sh
# Build the bench of the readout arbiter and the ring head in Verilator and run it.
# VERILATE names the Verilator front end, BUILD_DIR the scratch folder and SEEDS the seeds.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl-top/unit}
verilate=${VERILATE:-verilator}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$build"
if ! timeout 900 $verilate --binary --timing -j 4 --top-module top_tb --Mdir "$build/obj" -o top_tb \
        -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
        "$root/rtl/vtm_sync.v" "$root/rtl/top_ro_node.v" "$root/rtl/top_ro_arbiter.v" \
        "$root/rtl/top_ring_head.v" "$root/rtl/top_gate_control.v" "$root/tests/unit/top_tb.sv" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "top_tb: the bench did not build"
    exit 1
fi

passed=0
failed=0
for seed in $seeds; do
    log="$build/seed_$seed.log"
    timeout 600 "$build/obj/top_tb" +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^top_tb: [0-9]* passed, 0 failed$' "$log"; then
        echo "seed $seed: $(grep '^top_tb:' "$log" | cut -d' ' -f2-), $(grep '^throughput:' "$log" | cut -d' ' -f2-)"
        passed=$((passed + 1))
    else
        echo "seed $seed: FAIL (exit $status, log $log)"
        grep -E '^FAIL' "$log" | head -n 10
        failed=$((failed + 1))
    fi
done

echo "run_top: $passed passed, $failed failed"
[ $failed -eq 0 ]
