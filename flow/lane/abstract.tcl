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
# The routed lane is extracted. An earlier stage, which the top may take to
# start early, is estimated from its placement.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # The timer takes the extraction only through a SPEF file
    set spef [file rootname $::env(TIMING_VIEW)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# The model would carry any source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vtm_lane_[string tolower $::env(CORNER)] $::env(TIMING_VIEW)
