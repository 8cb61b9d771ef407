# Timing of a saved lane stage at one corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Behind the tree the port delays count from the registers' mean arrival
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}

# Wires
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/setRC.tcl
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(PARASITICS)
    }
}

# Summary
set report $::env(REPORT)
proc puts_to_report {text} {
    set out [open $::env(REPORT) a]
    puts $out "\n$text"
    close $out
}
proc worst_slack {side} {
    return [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0] slack]
}
set setup [worst_slack max]
set hold [worst_slack min]
set out [open $report w]
puts $out [format "setup worst %.1f ps, hold worst %.1f ps" $setup $hold]
close $out
report_tns >> $report
report_tns -min >> $report
report_clock_latency >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report

# Worst paths in full
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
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

# Clock insertion and skew of the tree itself, without the derates
puts_to_report "Clock latency without derates"
unset_timing_derate
report_clock_latency >> $report

if {[info exists ::env(SETUP_FLOOR)] && $setup < $::env(SETUP_FLOOR)} {
    puts "Worst setup slack [format %.1f $setup] ps is below the floor of $::env(SETUP_FLOOR) ps"
    exit 1
}
