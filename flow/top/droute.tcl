# vtm_top detailed route

source [file dirname [info script]]/open.tcl

file delete $build_dir/droute_drc.rpt
detailed_route -output_drc $build_dir/droute_drc.rpt -droute_end_iter $droute_iterations \
  -droute_time_limit $droute_time_limit -verbose 1
check_layout

# The router writes its report only when violations are left
set violations 0
if {[file exists $build_dir/droute_drc.rpt]} {
  set handle [open $build_dir/droute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

set report [open $build_dir/droute.txt w]
puts $report "router violations left: $violations"
close $report
puts [read [open $build_dir/droute.txt]]

write_db $build_dir/droute.odb
write_def $build_dir/droute.def
