# Clock trunk report of vtm_top at one corner

set corner $::env(TRUNK_CORNER)
set report_file $::env(TRUNK_REPORT)

foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
foreach script $::env(TRUNK_RC) {
  source $script
}
set_propagated_clock [all_clocks]

# Parasitics as far as the layout goes
switch -- $::env(TRUNK_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(TRUNK_SPEF)
  }
  default {
    error "parasitics $::env(TRUNK_PARASITICS) are none of placement, global, extracted"
  }
}

set block [ord::get_db_block]

# Arrival of the rising clock edge at a pin, midway between early and late
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20} {
    error "no clock arrives at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Lockup latches of the scan chains hang on the trees too, but they take
# data on the other phase and are left out of the figures
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

# Clock pins of registers, memories and blocks below a net, through buffers,
# inverters and clock gates. A clock mux on the net passes another clock in
# this mode and is no sink.
proc is_clocked {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A memory wrapper's own clock gate, which lies inside a region's tree. The
# clock step puts tree and balance buffers ahead of these gates, so the clock
# pin is traced back through them to the gate that drives it.
proc behind_gate {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    return 0
  }
  while {$input ne "" && [$input getNet] ne "NULL"} {
    set source [driver [$input getNet]]
    if {$source eq ""} {
      return 0
    }
    if {[$source findITerm GCLK] ne "NULL"} {
      return 1
    }
    if {![is_repeater $source]} {
      return 0
    }
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
  }
  return 0
}

proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [clock_sinks [$output getNet]]]
        }
      }
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        set found [concat $found [clock_sinks $gated]]
      }
    } elseif {![dict exists $::latches [$inst getName]] && [is_clocked [$inst getMaster]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock latency inside a hardened block, from the clock tree paths of its
# timing view, at the slew that reaches its pin
proc block_latency {master_name pin_name slew} {
  set path_pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
  foreach lib $::env(TRUNK_LIBS) {
    if {![string match *$master_name* [file tail $lib]]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    set end [string first "  pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    set latency {min 0.0 max 0.0}
    foreach {all kind template values} [regexp -all -inline $path_pattern $body] {
      set index {0}
      if {$template ne "scalar"} {
        set at [string first "lu_table_template($template)" $text]
        regexp {index_1\("([^"]+)"\)} [string range $text $at [expr {$at + 400}]] -> index
        set index [split $index ,]
      }
      dict set latency $kind [interpolate $index [split $values ,] $slew]
    }
    return $latency
  }
  return {min 0.0 max 0.0}
}

proc interpolate {index values at} {
  if {[llength $index] == 1 || $at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set k 1} {$k < [llength $index]} {incr k} {
    set low [lindex $index [expr {$k - 1}]]
    set high [lindex $index $k]
    if {$at <= $high || $k == [llength $index] - 1} {
      set share [expr {($at - $low) / ($high - $low)}]
      set first [lindex $values [expr {$k - 1}]]
      return [expr {$first + $share * ([lindex $values $k] - $first)}]
    }
  }
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# The 16 gates, by lane and kind
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || $gclk eq "" || [behind_gate $inst]} {
    continue
  }
  foreach load [clock_sinks [$gclk getNet]] {
    set name [[$load getInst] getName]
    if {[regexp {^u_lane(\d+)$} $name -> index]} {
      dict set gates $index partition $inst
    } elseif {[regexp {^u_mem(\d+)\\?[./]} $name -> index]} {
      dict set gates $index sram $inst
    }
  }
}

set lines {}
set gate_inputs {}
set top_arrivals {}
dict for {lane kinds} [lsort -stride 2 -integer -index 0 $gates] {
  foreach kind {partition sram} {
    set gate [dict get $kinds $kind]
    set input [arrival [$gate getName]/CLK]
    lappend gate_inputs $input
    set arrivals {}
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    foreach sink $sinks {
      set at [arrival [pin_name $sink]]
      if {[[[$sink getInst] getMaster] getName] eq "vtm_lane"} {
        set slew [get_property [get_pins [pin_name $sink]] slew_max_rise]
        set inside [block_latency vtm_lane [[$sink getMTerm] getName] $slew]
        lappend arrivals [expr {$at + [dict get $inside min]}] [expr {$at + [dict get $inside max]}]
      } else {
        lappend arrivals $at
        lappend top_arrivals $at
      }
    }
    lassign [stats $arrivals] low mean high
    lappend lines [format "%-26s %4d  %9.1f  %9.1f  %9.1f  %7.1f  %6d" [$gate getName] $lane $input $mean $high \
      [expr {$high - $low}] [llength $sinks]]
  }
}

# Leaf trees of the top's own flops, one for each lane column
set leaf_lines {}
foreach inst [$block getInsts] {
  if {![regexp {^core_leaf(?:_north)?(\d+)$} [$inst getName] -> lane]} {
    continue
  }
  set arrivals {}
  foreach sink [clock_sinks [[$inst findITerm Y] getNet]] {
    set at [arrival [pin_name $sink]]
    lappend arrivals $at
    lappend top_arrivals $at
  }
  lassign [stats $arrivals] low mean high
  dict set leaf_lines [$inst getName] [format "%-26s %4d  %9.1f  %9.1f  %9.1f  %7.1f  %6d" [$inst getName] $lane \
    [arrival [$inst getName]/A] $mean $high [expr {$high - $low}] [llength $arrivals]]
}

lassign [stats $gate_inputs] gate_low gate_mean gate_high
lassign [stats $top_arrivals] top_low top_mean top_high

set report [open $report_file w]
puts $report "Clock trunk of vtm_top at $corner, parasitics from $::env(TRUNK_PARASITICS)"
puts $report "Rising core_clk edge in ps, midway between early and late arrival"
puts $report "Sinks are flops, memories and lanes; [dict size $latches] lockup latches are left out"
puts $report ""
puts $report [format "%-26s %4s  %9s  %9s  %9s  %7s  %6s" gate lane input "mean ins" "max ins" skew sinks]
puts $report [join $lines \n]
puts $report ""
puts $report "Leaf trees of the top's own flops"
puts $report [join [dict values [lsort -stride 2 -dictionary -index 0 $leaf_lines]] \n]
puts $report ""
puts $report [format "arrival spread at the %d gate inputs  %6.1f  (%.1f to %.1f, limit 20)" \
  [llength $gate_inputs] [expr {$gate_high - $gate_low}] $gate_low $gate_high]
puts $report [format "insertion to top flops and memories  %6.1f  (mean %.1f, limit 380, aim 365)" $top_high $top_mean]
puts $report [format "skew in the top                      %6.1f  (%.1f to %.1f, limit 60)" \
  [expr {$top_high - $top_low}] $top_low $top_high]
close $report

set handle [open $report_file]
puts [read $handle]
close $handle
