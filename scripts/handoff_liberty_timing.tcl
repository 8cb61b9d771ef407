# Timing of a routed level with a given set of sequential libraries, and what it leaves unclocked

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# Session as in the hand-off timing
source $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(TIMING_SPEF)

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the session's time unit is not the ps of the SDC"
}
set setup [worst_slack -max]
set hold [worst_slack -min]

# Setup checks of the timer
# The counts are read back from the listing, which must hold exactly as
# many names as its heading gives.
set listing $::env(TIMING_PATHS).check_setup.txt
check_setup -verbose -no_clock -unconstrained_endpoints > $listing
set counts [dict create no_clock 0 unconstrained 0]
set names [dict create no_clock 0 unconstrained 0]
set section ""
set handle [open $listing]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set section no_clock
    dict set counts no_clock $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set section unconstrained
    dict set counts unconstrained $count
  } elseif {[regexp {^  \S} $line] && $section ne ""} {
    dict incr names $section
  } elseif {[string trim $line] ne ""} {
    error "check_setup listing: cannot read '$line'"
  }
}
close $handle
foreach section {no_clock unconstrained} {
  if {[dict get $counts $section] != [dict get $names $section]} {
    error "check_setup listing: $section counts [dict get $counts $section] but names [dict get $names $section]"
  }
}

# Registers without a rising clock
# A register clock pin that the timer knows a clock for can still see no
# rising edge, when an arc on its clock path is disabled.
set all_clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $all_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}

# Clock gates that pass no rising edge
# The kit's integrated clock gates, by name, since the timer does not mark
# them as clock gates.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gates {}
foreach gate $clock_gates {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set arrival [get_property $output arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    lappend gates "[get_full_name $gate] ([get_property $gate ref_name])"
  }
}

set handle [open $::env(TIMING_RESULT) w]
puts $handle "setup_ps $setup"
puts $handle "hold_ps $hold"
puts $handle "register_clock_pins [llength $all_clock_pins]"
puts $handle "no_rising_clock [llength $unclocked]"
puts $handle "unclocked_pins [dict get $counts no_clock]"
puts $handle "unconstrained_endpoints [dict get $counts unconstrained]"
puts $handle "clock_gates [llength $clock_gates]"
puts $handle "gates_without_rise [llength $gates]"
foreach gate $gates {
  puts $handle "gate $gate"
}
close $handle

set handle [open $::env(TIMING_PATHS).unclocked.txt w]
puts $handle [join $unclocked "\n"]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(TIMING_PATHS).setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(TIMING_PATHS).hold.txt
