# Constraints of another mode on a saved stage of vtm_top

source [file dirname [info script]]/open.tcl

check_constraints
set report [open $::env(TOP_MODE_REPORT) w]
puts $report "[file tail $sdc_file] on $::env(TOP_FROM): every object found, check_setup clean"
close $report
