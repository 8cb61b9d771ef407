# Constraints that the layout flow works to
source $::env(LANE_FUNC_SDC)

# Scan chains
# The flow times the functional mode with scan_en left free, so that the
# shift paths through the stitched chains get their hold repair as well. The
# chains start on rx_clk and ring_clk flops, whose hold from scan_in the
# functional mode drops as a clock crossing, so we time scan_in against those
# two trees as well. Each mode's own SDC still judges the layout.
unset_case_analysis [get_ports scan_en]
foreach clock {rx_clk ring_clk} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_in[*]]
}
