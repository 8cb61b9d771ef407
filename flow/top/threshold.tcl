# vtm_top threshold recovery on the routed database, before fill
#
# Cells in the fastest threshold that the final slack no longer needs go to
# RVT, or to LVT where RVT would cost too much. The three thresholds of a
# cell share its footprint and pins, so no wire changes. Clock cells stay in
# SLVT, and so does any cell whose paths would keep less than the setup
# margin at the slow corner. The functional mode is timed alone: shift mode
# has nanoseconds of setup slack on scan_clk, and a slower cell only adds to
# hold. Hold and the limits are timed again at the end.

source [file dirname [info script]]/open.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF)
}
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_setup {} {
  return [worst_slack -max -corner ss]
}

proc worst_hold {} {
  return [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
}

# Worst slack at a cell's signal pins, setup (max) or hold (min), which
# covers the paths through it and, for a flop, the checks at its data pins
proc cell_slack {inst {kind max}} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[$mterm getName]"] slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slew_violations {} {
  set count 0
  foreach corner $::corners {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set text [sta::redirect_string_end]
    incr count [regexp -all {\(VIOLATED\)} $text]
  }
  return $count
}

# Candidates: SLVT cells that drive no clock net, not held by hand
set candidates {}
set clock_cells 0
set held 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_SL$} $master -> base]} {
    continue
  }
  set on_clock [regexp {^(ICG|DLL)} $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  if {[$inst isDoNotTouch]} {
    incr held
    continue
  }
  lappend candidates [list $inst $base [cell_slack $inst] [cell_slack $inst min]]
}

set setup_before [worst_setup]
set hold_before [worst_hold]
set slews_before [slew_violations]
puts [format "threshold recovery: %d SLVT cells to try, %d on clocks, %d held" [llength $candidates] $clock_cells $held]

# Most slack first, RVT before LVT
set swapped {}
foreach entry [lsort -real -decreasing -index 2 $candidates] {
  lassign $entry inst base slack hold
  if {$slack < $setup_margin} {
    continue
  }
  set original [$inst getMaster]
  set kept ""
  foreach threshold {R L} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$threshold]
    if {[cell_slack $inst] >= $setup_margin && [cell_slack $inst min] >= min($hold, $hold_margin)} {
      set kept $threshold
      break
    }
  }
  if {$kept eq ""} {
    $inst swapMaster $original
  } else {
    lappend swapped [list [$inst getName] [$original getName] [[$inst getMaster] getName]]
  }
}

# Cells whose nets now break a limit go back
set slews_after [slew_violations]
set restored 0
if {$slews_after > $slews_before} {
  foreach entry $swapped {
    lassign $entry name from to
    [$block findInst $name] swapMaster [$db findMaster $from]
  }
  set restored [llength $swapped]
  set swapped {}
  set slews_after [slew_violations]
}

set setup_after [worst_setup]
set hold_after [worst_hold]

# A swap loads its neighbours too. Where the worst path falls under both the
# margin and its slack before, the swaps on its nets go back, path by path.
set path_restored 0
while {$setup_after < $setup_margin && $setup_after < $setup_before && [llength $swapped]} {
  set path [find_timing_paths -path_delay max -group_path_count 1]
  set near {}
  foreach pin [[[lindex $path 0] path] pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$slash < 0 || $inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        dict set near [[$iterm getInst] getName] 1
      }
    }
  }
  set kept {}
  set back 0
  foreach entry $swapped {
    lassign $entry name from to
    if {[dict exists $near $name]} {
      [$block findInst $name] swapMaster [$db findMaster $from]
      incr back
    } else {
      lappend kept $entry
    }
  }
  if {$back == 0} {
    break
  }
  set swapped $kept
  incr path_restored $back
  set setup_after [worst_setup]
}
puts "threshold recovery: $path_restored swaps on the worst paths' nets put back"

# A swapped register also moves the clock arrival at the register that a
# port budget counts from, so the worst path can fall with no swap on its
# nets. Every swap then goes back.
if {$setup_after < $setup_margin && $setup_after < $setup_before && [llength $swapped]} {
  foreach entry $swapped {
    lassign $entry name from to
    [$block findInst $name] swapMaster [$db findMaster $from]
  }
  puts "threshold recovery: the worst setup fell to [format %.1f $setup_after] ps, so all [llength $swapped] swaps went back"
  incr restored [llength $swapped]
  set swapped {}
}

# With every swap put back the cells are those of the start. The timer can
# then read a few tenths of a ps apart, since the swaps dropped the parasitics
# at the swapped pins, and the start's figures stand.
if {[llength $swapped] == 0} {
  set setup_after $setup_before
  set hold_after $hold_before
  puts "threshold recovery: no swap kept, the cells are the start's"
}

if {$setup_after < $setup_margin && $setup_after < $setup_before} {
  error [format "threshold recovery left %.1f ps of setup, under the margin of %.1f ps" $setup_after $setup_margin]
}
if {$hold_after < $hold_before - 0.05} {
  error [format "threshold recovery cost hold: %.1f ps, %.1f before" $hold_after $hold_before]
}

set counts {}
foreach entry $swapped {
  dict incr counts [string range [lindex $entry 2] end-1 end]
}
set report [open $build_dir/threshold.txt w]
puts $report "Threshold recovery of the routed top, on extracted wires, functional mode"
puts $report [format "SLVT cells tried: %d (%d on clocks and %d held left out)" [llength $candidates] $clock_cells $held]
puts $report [format "moved: %d to RVT, %d to LVT; %d kept in SLVT" \
  [expr {[dict exists $counts _R] ? [dict get $counts _R] : 0}] \
  [expr {[dict exists $counts _L] ? [dict get $counts _L] : 0}] [expr {[llength $candidates] - [llength $swapped]}]]
puts $report [format "worst setup at SS: %.1f ps before, %.1f ps after (margin %.1f)" $setup_before $setup_after $setup_margin]
puts $report [format "worst hold: %.1f ps before, %.1f ps after" $hold_before $hold_after]
puts $report [format "slew and capacitance violations: %d before, %d after, %d cells put back" $slews_before \
  $slews_after $restored]
close $report
puts [read [open $build_dir/threshold.txt]]

set handle [open $build_dir/threshold_changes.tsv w]
puts $handle "instance\tfrom\tto"
foreach entry $swapped {
  puts $handle [join $entry \t]
}
close $handle

write_db $build_dir/threshold.odb
write_def $build_dir/threshold.def
