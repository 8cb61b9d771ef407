# Settling time of each two-flop synchronizer on core_clk at one corner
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
read_spef $::env(PARASITICS)

# Each pair is a stage1 flop whose stage2 twin sits beside it. The first
# stage has the rest of the cycle, after its clock-to-output, the wire and
# the second stage's setup, to settle: the path's slack plus the setup
# uncertainty, with the two flops' clock arrivals taken as they are.
set period [get_property [get_clocks core_clk] period]
set uncertainty $::env(SETUP_UNCERTAINTY)
set out [open $::env(REPORT) w]
puts $out [format "%-60s %9s %9s %9s" "first stage" "slack" "settle" "distance"]
set settles {}
foreach cell [get_cells -hierarchical *stage1*] {
    set first [get_full_name $cell]
    set second [string map {stage1 stage2} $first]
    if {[llength [get_cells -quiet $second]] == 0} {
        continue
    }
    set path [find_timing_paths -from [get_pins $first/CLK] -to [get_pins $second/D] -path_delay max]
    if {[llength $path] == 0} {
        error "no path from $first to $second"
    }
    if {[get_property [get_property $path endpoint_clock] name] ne "core_clk"} {
        continue
    }
    set slack [get_property $path slack]
    set one [[ord::get_db_block] findInst $first]
    set two [[ord::get_db_block] findInst $second]
    set distance [expr {(abs([lindex [$one getLocation] 0] - [lindex [$two getLocation] 0]) \
        + abs([lindex [$one getLocation] 1] - [lindex [$two getLocation] 1])) / 1000.0}]
    set settle [expr {$slack + $uncertainty}]
    lappend settles $settle
    puts $out [format "%-60s %9.1f %9.1f %9.2f" $first $slack $settle $distance]
}
if {[llength $settles] == 0} {
    error "no synchronizer on core_clk found"
}
set settles [lsort -real $settles]
puts $out [format "%d synchronizers on core_clk, period %.1f ps: settling time %.1f to %.1f ps" \
    [llength $settles] $period [lindex $settles 0] [lindex $settles end]]
close $out
