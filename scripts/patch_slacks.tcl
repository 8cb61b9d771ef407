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

# The patch's nets: every net that a taken spare's pin joins (its own new
# nets and the existing nets that it reads), and both nets of each rewired
# pin. Only the spares' tie nets, which carry no paths, are left out.
proc read_rows {path} {
    set rows {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend rows [split $line "\t"]
        }
    }
    close $handle
    return $rows
}
set nets {}
foreach row [read_rows $::env(PATCH_SPARES)] {
    set net [lindex $row 5]
    if {$net ni $nets} {
        lappend nets $net
    }
}
foreach row [read_rows $::env(PATCH_REWIRED)] {
    foreach net [lrange $row 2 3] {
        if {$net ni $nets} {
            lappend nets $net
        }
    }
}
if {[llength $nets] == 0} {
    error "no patch nets in $::env(PATCH_SPARES)"
}
foreach net $nets {
    if {[get_nets -quiet $net] eq ""} {
        error "no net $net in the patched level"
    }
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
