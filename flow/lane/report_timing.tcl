# Timing of a saved lane stage at the slow corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary and the worst paths in full
set report $::env(REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Ten worst endpoints, with the cells of logic between the registers
set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
set out [open $::env(WORST_PATHS) w]
puts $out [format "%-8s %-6s %-60s %s" slack levels start end]
set seen {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {$end in $seen} continue
    lappend seen $end
    if {[llength $seen] > 10} break
    # The first point is the launching register's output or the input port
    set levels 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr levels
        }
    }
    puts $out [format "%-8.1f %-6d %-60s %s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] $end]
}
close $out
