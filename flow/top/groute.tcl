# vtm_top global route

source [file dirname [info script]]/open.tcl

global_route -verbose -congestion_report_file $build_dir/groute_congestion.rpt
estimate_parasitics -global_routing

# Timing repair on routed wires, then a new route
# Design repair is left out here. Against wires that switch nearby it put
# 15,000 to 19,000 buffers on long nets and cost the reset paths 200 ps.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The second route keeps no tracks in reserve, so that the gcell edges that
# it lists as congested are those without a free track
set congestion_file $build_dir/groute_congestion.rpt
file delete $congestion_file
set_global_routing_layer_adjustment $signal_layers 0
global_route -verbose -congestion_report_file $congestion_file
estimate_parasitics -global_routing
check_layout
check_constraints

# Detailed routing starts only on a route without overflow and on timing
# that nearly meets. The route writes its congestion file only when some
# gcell edge is over capacity.
set overflow 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set worst [worst_slack -max -corner ss]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/groute_hold.txt

set report [open $build_dir/groute.txt w]
foreach corner $corners {
  puts $report [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts $report "gcell edges over capacity: $overflow"
close $report
puts [read [open $build_dir/groute.txt]]
if {$overflow > 0 || $worst < $groute_setup_limit} {
  error [format "global route: %d gcell edges over capacity, worst setup slack %.1f ps" $overflow $worst]
}

write_db $build_dir/groute.odb
write_def $build_dir/groute.def
