# Constraints of another mode on a saved stage of vtm_top

source [file dirname [info script]]/open.tcl

check_constraints
set report [open $::env(TOP_MODE_REPORT) w]
puts $report "[file tail $sdc_file] on $::env(TOP_FROM): every object found, check_setup clean"

# Timing on extracted wires, once the top is routed
if {[info exists ::env(TOP_MODE_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_MODE_SPEF)
  }
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    puts $report [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  set stem [file rootname $::env(TOP_MODE_REPORT)]
  report_checks -path_delay max -group_path_count 5 -digits 1 > ${stem}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > ${stem}_hold.txt
}
close $report
puts [read [open $::env(TOP_MODE_REPORT)]]
