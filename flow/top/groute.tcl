# vtm_top global route

source [file dirname [info script]]/open.tcl

global_route -verbose -allow_congestion -congestion_report_file $build_dir/groute_congestion.rpt
estimate_parasitics -global_routing

# Timing repair on routed wires, then a new route
# Design repair is left out here. Against wires that switch nearby it put
# 15,000 to 19,000 buffers on long nets and cost the reset paths 200 ps.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The second route keeps no tracks in reserve, so that the gcell edges that
# it marks are those without a free track. The route leaves the markers of
# the first one standing when it finds none, so they go first.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion_file $build_dir/groute_congestion.rpt
file delete $congestion_file
set_global_routing_layer_adjustment $signal_layers 0
global_route -verbose -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
check_layout
check_constraints

set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  set overflow [$markers getMarkerCount]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/groute_hold.txt

# Detailed routing goes on from any route. Overflow and slack stand in the
# report, and the routed top is judged on its final figures.
set report [open $build_dir/groute.txt w]
foreach corner $corners {
  puts $report [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts $report "gcell edges over capacity: $overflow"
close $report
puts [read [open $build_dir/groute.txt]]

write_db $build_dir/groute.odb
write_def $build_dir/groute.def
