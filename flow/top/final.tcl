# vtm_top fill, final database and timing on extracted wires

source [file dirname [info script]]/open.tcl

filler_placement $filler_cells
global_connect
check_layout
check_constraints

# The database and DEF go out before extraction, which drops the router's
# patches
set final_dir $build_dir/final
write_db $final_dir/vtm_top.odb
write_def $final_dir/vtm_top.def
write_verilog $final_dir/vtm_top.v

# Extraction keeps going past the faults that the router left, which the
# routing check counts on its own, so that timing is known in any case
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $final_dir/vtm_top.spef
foreach corner $corners {
  read_spef -corner $corner $final_dir/vtm_top.spef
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
