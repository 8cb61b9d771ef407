#!/bin/bash
# Scan stitching and shift test of one level, on a copy of its placed database
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:?usage: tests/scan/run_scan.sh lane|top [PLACED_ODB [CHAIN_MAP]]}
case $level in
    lane)
        top=vtm_lane
        database=${2:-build/lane/place.odb}
        flow_map=${3:-build/lane/scan_map.tsv}
        stage_cell=
        sim_options=(--clock core_clk --clock rx_clk --clock ring_clk)
        ;;
    top)
        top=vtm_top
        database=${2:-build/top/place.odb}
        flow_map=${3:-build/top/scan_map.tsv}
        # The top's chains start and end at flops beside their ports, as in its flow.
        stage_cell=$(make -s -f flow/top.mk --eval 'show: ; @echo $(TOP_SCAN_STAGE_CELL)' show)
        # The lane's own run gives its stitched netlist and chain map.
        lane=${SCAN_BUILD:-build/scan}/lane
        sim_options=(--clock scan_clk
            --partition vtm_lane "$lane/vtm_lane.v" "$lane/scan_map.tsv"
            --model tb/models/fakeram_256x128.v --model tb/models/fakeregfile_128x64.v)
        ;;
    *)
        echo "unknown level $level"
        exit 2
        ;;
esac

# Commands of the router and the simulator, unless the caller gives them
tool_variable() {
    make -s -f tools/tools.mk --eval "show: ; @echo \$($1)" show
}
pnr_run=${PNR_RUN:-$(tool_variable PNR_RUN)}
export VERILATE=${VERILATE:-$(tool_variable SIM_VERILATE)}

build=${SCAN_BUILD:-build/scan}/$level
mkdir -p "$build"
cp "$database" "$build/place.odb"

passed=0
failed=0
result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $2"
    else
        failed=$((failed + 1))
        echo "FAIL  $2"
    fi
}

# Stitch, unless the level's flow has stitched the database already. Its
# chain map then comes from the flow.
rm -f "$build/scan_map.tsv" "$build/scan_chains.txt"
start=$(date +%s.%N)
SCAN_DATABASE=$root/$build/place.odb SCAN_OUT_DIR=$root/$build SCAN_END_CLOCK=core_clk \
    SCAN_STAGE_CELL=$stage_cell SCAN_REPORT=$root/$build/scan_chains.txt SCAN_MAP=$root/$build/scan_map.tsv \
    $pnr_run tests/scan/stitch.tcl > "$build/stitch.log" 2>&1
status=$?
printf 'stitch %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
if grep -q '^stitched by its flow' "$build/stitch.log"; then
    cp "$flow_map" "$build/scan_map.tsv" || status=1
    result $status "netlist of $database, stitched by its flow, with $flow_map"
else
    result $status "stitch $level ($build/stitch.log)"
fi
if [ $status -ne 0 ]; then
    tail -n 5 "$build/stitch.log"
    echo "scan: $passed passed, $failed failed"
    exit 1
fi
if [ -f "$build/scan_chains.txt" ]; then
    sed -n '/^chain /,/^$/p' "$build/scan_chains.txt" | cut -c1-120
fi

# No synchronizer's first stage may drive a latch, a partition or a port.
awk -F'\t' '
    /^#/ {next}
    $3 != "flop" && last ~ /_sync\.stage1/ {print "segment ends on " last; bad = 1}
    {last = ($3 == "flop") ? $4 : ""}
    END {exit bad}' "$build/scan_map.tsv"
result $? "no segment ends on a synchronizer's first stage"

# Shift through the real netlist
python3 scripts/scan_shift_sim.py --netlist "$build/$top.v" --map "$build/scan_map.tsv" --top $top \
    "${sim_options[@]}" --build "$build/sim"
result $? "scan shift through the stitched netlist"

# The same test must reject a netlist with two scan inputs swapped.
python3 tests/scan/damage_netlist.py --netlist "$build/$top.v" --map "$build/scan_map.tsv" \
    --out "$build/${top}_damaged.v" --chain 1
python3 scripts/scan_shift_sim.py --netlist "$build/${top}_damaged.v" --map "$build/scan_map.tsv" --top $top \
    "${sim_options[@]}" --build "$build/sim_damaged" > "$build/sim_damaged.log" 2>&1
status=$?
grep -E '^(  chain .*FAIL|      )' "$build/sim_damaged.log" | head -n 4
tail -n 1 "$build/sim_damaged.log"
result $((status == 0)) "scan shift rejects the damaged netlist"

echo "scan: $passed passed, $failed failed"
[ $failed -eq 0 ]
