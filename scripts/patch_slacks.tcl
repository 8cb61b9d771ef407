# Worst setup and hold slacks of the paths through a patch's nets, at one
# corner and mode, on the patched level's extracted wires
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(PARASITICS)

# The patch's nets, read from its spare list
set nets {}
set handle [open $::env(PATCH_SPARES)]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set net [lindex [split $line "\t"] 5]
    if {[string match eco_* $net] && $net ni $nets} {
        lappend nets $net
    }
}
close $handle
if {[llength $nets] == 0} {
    error "no patch nets in $::env(PATCH_SPARES)"
}

set out [open $::env(REPORT) w]
foreach net $nets {
    set row [list $net]
    foreach side {max min} {
        set paths [find_timing_paths -through [get_nets $net] -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend row none
        } else {
            lappend row [format %.1f [get_property [lindex $paths 0] slack]]
        }
    }
    puts $out [join $row \t]
}
close $out
