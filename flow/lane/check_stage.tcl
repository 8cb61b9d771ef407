# Checks of a saved lane stage in one mode
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

set report [open $::env(REPORT) w]
set failures 0
proc verdict {name passed detail} {
    upvar report report failures failures
    puts $report [format "%-5s %-14s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# Constraints
# The timer only warns where an SDC line matches nothing, and the line then
# does nothing, so we fail the check on any such warning.
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
set sdc_log $::env(REPORT).sdc.log
log_begin $sdc_log
read_sdc $::env(SDC)
log_end
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
set unmatched {}
set log [open $sdc_log]
foreach line [split [read $log] "\n"] {
    if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|is empty|matched nothing|no objects)} $line]} {
        lappend unmatched $line
    }
}
close $log
verdict sdc [expr {[llength $unmatched] == 0}] "[llength $unmatched] warnings of names that match nothing in $::env(SDC)"
foreach line $unmatched {
    puts $report "      $line"
}

# Every endpoint timed, every register clocked, no loop
# An input port that drives nothing yet, as a scan input does before the
# chains are stitched, is left out of the unconstrained endpoints and named
# in a note.
set setup_report $::env(REPORT).setup.txt
check_setup -verbose > $setup_report
set findings [open $setup_report]
set sections {}
foreach line [split [read $findings] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[string match "Warning:*" $line] || [llength $sections] == 0} {
        lappend sections [list $line {}]
    } else {
        lset sections end 1 [concat [lindex $sections end 1] [list [string trim $line]]]
    }
}
close $findings
set block [ord::get_db_block]
set unloaded {}
set lines {}
foreach section $sections {
    lassign $section header items
    if {[string match "*unconstrained endpoints*" $header]} {
        set kept {}
        foreach item $items {
            set port [$block findBTerm $item]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
                lappend unloaded $item
            } else {
                lappend kept $item
            }
        }
        set items $kept
        if {[llength $items] == 0} continue
    }
    lappend lines $header {*}[lmap item $items {string cat "  " $item}]
}
verdict constrained [expr {[llength $lines] == 0}] "check_setup: [llength $lines] lines of findings"
foreach line [lrange $lines 0 19] {
    puts $report "      $line"
}
if {[llength $unloaded]} {
    puts $report "note  input ports that drive nothing yet: $unloaded"
}

# Layout
if {$::env(LAYOUT_CHECKS)} {
    set placement_report $::env(REPORT).placement.txt
    file delete $placement_report
    set failed [catch {check_placement -verbose -report_file_name $placement_report} message]
    if {!$failed && [file exists $placement_report] && [file size $placement_report] > 0} {
        set failed 1
        set message "faults in [file tail $placement_report]"
    }
    verdict placement [expr {!$failed}] [expr {$failed ? "$message, see [file tail $placement_report]" : "legal"}]

    foreach net {VDD VSS} {
        set grid_report $::env(REPORT).$net.txt
        file delete $grid_report
        set failed [catch {check_power_grid -net $net -error_file $grid_report} message]
        verdict grid_$net [expr {!$failed}] \
            [expr {$failed ? "$message, see [file tail $grid_report]" : "every shape and cell connected"}]
    }
}

close $report
puts [read [open $::env(REPORT)]]
if {$failures} {
    puts "Lane checks: $failures failed, see $::env(REPORT)"
    exit 1
}
