# Clock insertion, skew and clock-path slew of one level, one mode, one corner

# A level on its own loads its routed database here. The flat run loads the
# whole chip itself, sets clock_level to flat and sources this file.
if {![info exists clock_level]} {
  set clock_level $::env(CLOCK_LEVEL)
  set clock_sdc $::env(CLOCK_SDC)
  set clock_corner $::env(CLOCK_CORNER)
  set clock_report $::env(CLOCK_REPORT)
  set clock_source $::env(CLOCK_DATABASE)

  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_db $clock_source

  # Parasitics of the routed level, or the placement's estimate while a level
  # has no routing yet, which the report then says. They go in before the SDC,
  # whose port budgets count from the mean clock arrival, and again after it,
  # since a load that the SDC sets is timed wrongly until then.
  set clock_parasitics $::env(CLOCK_PARASITICS)
  set clock_inputs {}
  foreach file [list $clock_source $clock_parasitics $clock_sdc] {
    if {[file exists $file]} {
      lappend clock_inputs "$file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
    } else {
      lappend clock_inputs $file
    }
  }
  if {$clock_parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set read_parasitics {estimate_parasitics -placement}
  } elseif {[file exists $clock_parasitics]} {
    set read_parasitics [list read_spef $clock_parasitics]
  } else {
    puts "FAIL  clocks: no parasitics at $clock_parasitics"
    exit 1
  }
  {*}$read_parasitics
  set ::clock_tree_built 1
  read_sdc $clock_sdc
  set_propagated_clock [all_clocks]
  {*}$read_parasitics
}

# Drivers whose loads got no parasitics
# The extraction leaves out nets that drive nothing, such as an unused output
# of a full adder, and the timer then counts their drivers as unannotated. We
# keep the drivers that have a load, and any that are annotated in part.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    return [list "the annotation report could not be read"]
  }
  set found {}
  set section none
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "whole" && [string trim $line] ne ""} {
      set pin [get_pins -quiet [string trim $line]]
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
      if {![llength $pin] || [llength $loads]} {
        lappend found [string trim $line]
      }
    } elseif {$section eq "partial" && [string trim $line] ne ""} {
      lappend found "[string trim $line] (in part)"
    }
  }
  if {$partial > 0 && ![llength [lsearch -all $found "* (in part)"]]} {
    lappend found "$partial drivers annotated in part"
  }
  return $found
}

# Limits in ps
set clock_limits {
  top_insertion 380
  top_skew 60
  lane_insertion 650
  hierarchy_skew 120
  rx_insertion 380
  rx_skew 60
}
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $clock_limits $name] && $name ne "clock_slew"} {
      puts "FAIL  clocks: CLOCK_LIMITS names $name, which is no limit of this check"
      exit 1
    }
    dict set clock_limits $name $value
  }
}

# A slew limit on clock paths comes from the SDC alone, unless one is given above
if {![dict exists $clock_limits clock_slew]} {
  set handle [open $clock_sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> rest] && [string match *-clock_path* $rest]
        && [regexp {(?:^|\s)([0-9]+(?:\.[0-9]+)?)(?:\s|$)} $rest -> value]} {
      if {![dict exists $clock_limits clock_slew] || $value < [dict get $clock_limits clock_slew]} {
        dict set clock_limits clock_slew $value
      }
    }
  }
  close $handle
}

# The tree's own figures, without the on-chip variation derates of the SDC
unset_timing_derate

set clock_lines {}
set clock_verdicts {}
set clock_failures 0
set clock_unjudged 0

proc judge {name value limit} {
  global clock_verdicts clock_failures
  set passed [expr {$value <= $limit}]
  if {!$passed} {
    incr clock_failures
  }
  lappend clock_verdicts [format "%-5s %-52s %7.1f  limit %s" [expr {$passed ? "pass" : "FAIL"}] $name $value $limit]
}

proc fail {text} {
  global clock_verdicts clock_failures
  incr clock_failures
  lappend clock_verdicts "FAIL  $text"
}

proc figures {arrivals} {
  set early [lmap pair $arrivals {lindex $pair 1}]
  set late [lmap pair $arrivals {lindex $pair 2}]
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set last [lindex [lsort -real -index 2 $arrivals] end 0]
  return [dict create count [llength $arrivals] min $low mean $mean max $high skew [expr {$high - $low}] latest $last]
}

# Register clock pins by kind, with the arrival of their active edge
set lane_pattern {^u_lane[0-9]+/}
set clock_sinks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latches [dict create]
  foreach pin [all_registers -level_sensitive -clock $clock -clock_pins] {
    dict set latches [get_full_name $pin] 1
  }
  set sinks [dict create]
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      # A partition's view lists all its clock pins for each clock that reaches one
      if {$name ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
        continue
      }
      set instance [get_property $pin instance]
      set cell [get_property [get_property $instance liberty_cell] name]
      set full_name [get_full_name $pin]
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {$early eq "" || $late eq "" || abs($late) > 1e20} {
        fail "$name reaches $full_name with no arrival"
        continue
      }
      if {$cell eq "vtm_lane"} {
        set kind "partition pins"
      } elseif {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        set kind memories
      } elseif {[dict exists $latches $full_name]} {
        set kind latches
      } elseif {$clock_level eq "lane" || [regexp $lane_pattern $full_name]} {
        set kind "lane flops"
      } else {
        set kind "top flops"
      }
      dict lappend sinks $kind [list $full_name [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  dict set clock_sinks $name $sinks
}

# Figures of each clock by kind of sink
lappend clock_lines [format "%-10s %-16s %7s %8s %8s %8s %8s  %s" clock sinks count min mean max skew "latest sink"]
dict for {name sinks} $clock_sinks {
  if {![dict size $sinks]} {
    lappend clock_lines [format "%-10s %-16s %7d" $name none 0]
    continue
  }
  foreach kind {"top flops" memories "lane flops" "partition pins" latches} {
    if {![dict exists $sinks $kind]} {
      continue
    }
    set found [figures [dict get $sinks $kind]]
    lappend clock_lines [format "%-10s %-16s %7d %8.1f %8.1f %8.1f %8.1f  %s" $name $kind \
      [dict get $found count] [dict get $found min] [dict get $found mean] [dict get $found max] \
      [dict get $found skew] [dict get $found latest]]
  }
}

# Targets
# Latches are the lockup latches of the scan chains. They pass data on the
# other phase of the clock, so the skew targets leave them out. At a single
# level the lane's own part of a figure that spans the hierarchy is held to the
# whole figure's limit, and flat timing judges the sum.
proc sinks_of {sinks kinds} {
  set found {}
  foreach kind $kinds {
    if {[dict exists $sinks $kind]} {
      lappend found {*}[dict get $sinks $kind]
    }
  }
  return $found
}

dict for {name sinks} $clock_sinks {
  set registers [sinks_of $sinks {"top flops" memories "lane flops"}]
  if {[string match rx_clk* $name]} {
    if {![llength $registers]} {
      if {$clock_level eq "top"} {
        lappend clock_verdicts "note  $name clocks no register of the top itself, only lane pins, and flat timing judges it"
      } else {
        fail "$name clocks no register"
      }
      continue
    }
    set found [figures $registers]
    set scope [expr {$clock_level eq "lane" ? "lane part of " : ""}]
    judge "$name ${scope}insertion" [dict get $found max] [dict get $clock_limits rx_insertion]
    judge "$name skew" [dict get $found skew] [dict get $clock_limits rx_skew]
  } elseif {$name eq "core_clk"} {
    if {$clock_level in {top flat}} {
      set top [sinks_of $sinks {"top flops" memories}]
      if {![llength $top]} {
        fail "core_clk clocks no flop or memory of the top"
      } else {
        set found [figures $top]
        judge "core_clk insertion to top flops and memories" [dict get $found max] [dict get $clock_limits top_insertion]
        judge "core_clk skew in the top" [dict get $found skew] [dict get $clock_limits top_skew]
      }
    }
    if {$clock_level in {lane flat}} {
      set lane [sinks_of $sinks {"lane flops"}]
      if {![llength $lane]} {
        fail "core_clk clocks no lane flop"
      } else {
        set found [figures $lane]
        if {$clock_level eq "lane"} {
          judge "core_clk lane part of insertion to lane flops" [dict get $found max] [dict get $clock_limits lane_insertion]
          judge "core_clk lane part of skew across the hierarchy" [dict get $found skew] \
            [dict get $clock_limits hierarchy_skew]
        } else {
          judge "core_clk insertion to lane flops from the port" [dict get $found max] \
            [dict get $clock_limits lane_insertion]
          judge "core_clk skew across the hierarchy" [dict get [figures $registers] skew] \
            [dict get $clock_limits hierarchy_skew]
        }
      }
    }
  } else {
    lappend clock_verdicts "note  $name has no insertion or skew target"
  }
}

# Clock-tree pins
# We walk each clock's nets from its source through buffers, inverters, muxes
# and gates to the register clock pins, memories and partition pins.
set block [ord::get_db_block]
set register_cells [dict create]
foreach instance [all_registers -cells] {
  dict set register_cells [get_full_name $instance] 1
}
set tree_pins [dict create]
foreach clock [all_clocks] {
  set pending {}
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    set port [$block findBTerm $source_name]
    set term [expr {$port eq "NULL" ? [$block findITerm $source_name] : $port}]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "[get_name $clock] has a source $source_name with no net"
      continue
    }
    lappend pending [$term getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      # The database keeps the escapes of names that the timer gives bare
      set instance [$term getInst]
      set instance_name [string map {\\ {}} [$instance getName]]
      dict set tree_pins "$instance_name/[[$term getMTerm] getName]" 1
      if {[dict exists $register_cells $instance_name] || [[$instance getMaster] isBlock]} {
        continue
      }
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal]} {
          dict set tree_pins "$instance_name/[[$output getMTerm] getName]" 1
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# Slew at clock-tree pins
set worst_slew 0.0
set worst_slew_pin ""
set unread {}
foreach pin_name [dict keys $tree_pins] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    lappend unread $pin_name
    continue
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin_name
    }
  }
}
if {[llength $unread]} {
  fail "[llength $unread] clock-tree pins that the timer does not know, such as [lindex $unread 0]"
}
if {![dict size $tree_pins]} {
  fail "no clock-tree pin found"
}
set slew_text [format "worst of %d clock-tree pins %.1f ps at %s" [dict size $tree_pins] $worst_slew $worst_slew_pin]
if {[dict exists $clock_limits clock_slew]} {
  judge "clock-path slew, $slew_text" $worst_slew [dict get $clock_limits clock_slew]
} else {
  incr clock_unjudged
  lappend clock_verdicts "none  clock-path slew not judged, since the SDC sets no set_max_transition -clock_path, $slew_text"
}

# The placement's estimate leaves some nets bare by design, so only parasitics
# from files are held to cover every loaded driver.
if {[info exists clock_parasitics] && $clock_parasitics eq "placement"} {
  set unannotated {}
  lappend clock_verdicts "note  parasitics estimated from placement, so the figures are estimates"
} else {
  set unannotated [unannotated_loaded_drivers]
  if {[llength $unannotated]} {
    fail "parasitics: [llength $unannotated] drivers with loads have none, such as [lindex $unannotated 0]"
  }
}

# Report
set report [open $clock_report w]
puts $report "Clock trees of $clock_level, [file tail $clock_sdc], corner $clock_corner"
puts $report "inputs [join $clock_inputs {, }]"
puts $report "Arrival of the active clock edge at register clock pins in ps, from the clock's port at this level,"
puts $report "with the SDC's derates taken off; min is the earliest early arrival and max the latest late one"
puts $report ""
puts $report [join $clock_lines "\n"]
puts $report ""
puts $report [join $clock_verdicts "\n"]
set summary "clocks $clock_level [file tail $clock_sdc] $clock_corner: [llength $clock_verdicts] items, $clock_failures failed"
if {$clock_unjudged} {
  append summary ", $clock_unjudged not judged"
}
puts $report $summary
close $report

set handle [open $clock_report]
puts [read $handle]
close $handle

if {![info exists flat_session] && $clock_failures} {
  exit 1
}
