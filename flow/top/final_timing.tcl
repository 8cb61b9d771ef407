# Timing of the routed vtm_top on its extracted wires

source [file dirname [info script]]/open.tcl

foreach corner $corners {
  read_spef -corner $corner $build_dir/final/vtm_top.spef
}

# Port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again on the extracted wires
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set report [open $build_dir/final.txt w]
foreach corner $corners {
  puts $report [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $report
puts [read [open $build_dir/final.txt]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/final_hold.txt
