# Timing view of the lane at one corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)

# Wires and clock tree
# The routed lane comes with its extracted wires. An earlier stage, which the
# top may take to start early, is estimated from its placement.
if {$::env(PARASITICS) ne "placement"} {
    read_spef $::env(PARASITICS)
    set_propagated_clock [all_clocks]
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# The model would carry any source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vtm_lane_[string tolower $::env(CORNER)] $::env(TIMING_VIEW)
