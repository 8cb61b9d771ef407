# vtm_top placement

source [file dirname [info script]]/open.tcl

global_placement -timing_driven -density $place_density

# The thin areas of the gate strip and the margins only steer global placement
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# Timing and congestion
estimate_parasitics -placement
set worst [worst_slack -max]
set worst_ends [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack] 0 9]
sta::redirect_file_begin $build_dir/WORST_PATHS.txt
puts "Ten worst setup paths of vtm_top at placement, slow corner, slack in ps\n"
foreach path_end $worst_ends {
  puts [format "%8.1f  %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
}
puts ""
sta::report_path_ends $worst_ends
sta::redirect_file_end
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/place_hold.txt
source $hooks_dir/top_congestion.tcl

set block [ord::get_db_block]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $instance_area / ([$core dx] * double([$core dy]))}]

set report [open $build_dir/place.txt w]
puts $report [format "utilization %.1f %% with scan flops, taps and repairs" $utilization]
puts $report [format "worst setup slack %.1f ps (goal %.1f ps)" $worst [expr {$worst_setup_goal * 1000}]]
puts $report [format "total negative setup slack %.1f ps" [total_negative_slack -max]]
puts $report [format "worst hold slack %.1f ps" [worst_slack -min]]
puts $report "routes clean at global routing: [expr {$routable ? "yes" : "no"}]"
puts $report "worst setup slack by path group, ps"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts $report [format "  %-14s %8.1f  %s" [$path_end path_group] [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end pin]]]
}
close $report
puts [read [open $build_dir/place.txt]]

write_db $build_dir/place.odb
write_def $build_dir/place.def
