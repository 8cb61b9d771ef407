# Report of a level's ECO: targets, figures before and after, changes

set dir $::env(ECO_DIR)
set modes {func shift}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# Figures, keyed by mode and corner
proc read_figures {file} {
  set lines [read_lines $file]
  set header [split [lindex $lines 0] \t]
  set figures {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    set row {}
    if {[llength $fields] != [llength $header]} {
      error "$file: unparsed line '$line'"
    }
    foreach key $header value $fields {
      dict set row $key $value
    }
    dict set figures [dict get $row mode],[dict get $row corner] $row
  }
  return $figures
}

set before {}
set after {}
foreach mode $modes {
  set before [dict merge $before [read_figures $dir/before_$mode.tsv]]
  set after [dict merge $after [read_figures $dir/after_$mode.tsv]]
}
foreach mode $modes {
  foreach corner {ss ff} {
    foreach figures [list $before $after] {
      if {![dict exists $figures $mode,$corner]} {
        error "no figures of $mode mode at $corner"
      }
    }
  }
}

# Changes of both sessions
set cells {}
set nets {}
set sessions {}
foreach mode $modes {
  set sessions [concat $sessions [read_lines $dir/${mode}_session.txt]]
  set lines [read_lines $dir/${mode}_changes.tsv]
  if {[lindex $lines 0] ne [join {mode change instance old_master new_master moved nets} \t]} {
    error "$dir/${mode}_changes.tsv: unexpected header"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      error "$dir/${mode}_changes.tsv: unparsed line '$line'"
    }
    switch [lindex $fields 1] {
      inserted - resized - moved {
        lappend cells $fields
      }
      rerouted {
        lappend nets [list $mode [lindex $fields 6]]
      }
      default {
        error "$dir/${mode}_changes.tsv: unknown change in '$line'"
      }
    }
  }
}

# The DEF of an unchanged database equals the start's
proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
set same [expr {[read_file $dir/start.def] eq [read_file $dir/eco.def]}]
set changed [expr {[llength $cells] + [llength $nets] > 0}]
if {!$changed && !$same} {
  error "no cell or wire was changed, yet eco.def differs from start.def"
}
if {$changed && $same} {
  error "[llength $cells] cells and [llength $nets] nets were changed, yet eco.def equals start.def"
}

set out [open $::env(ECO_REPORT) w]
puts $out "ECO of [file tail $::env(ECO_START)]"
puts $out ""
puts $out "Targets"
puts $out [format "  setup: repaired under %s ps at either corner, aimed at %s ps" $::env(ECO_SETUP_FLOOR) \
  $::env(ECO_SETUP_MARGIN)]
puts $out [format "  hold: repaired under %s ps at either corner, aimed at %s ps" $::env(ECO_HOLD_FLOOR) \
  $::env(ECO_HOLD_MARGIN)]
puts $out "  slew and capacitance: repaired on any violation off the clock trees, which are held as built"
puts $out ""
puts $out "Sessions"
foreach line $sessions {
  puts $out "  $line"
}
puts $out ""

puts $out "Figures on extracted wires, before and after (ps, and counts of limit violations)"
set columns {setup_ps hold_ps setup_tns_ps hold_tns_ps slew_violations cap_violations clock_violations}
set format "  %-6s %-6s %9s %9s   %9s %9s   %9s %9s   %9s %9s   %6s %6s   %6s %6s   %6s %6s"
puts $out [format $format "" "" setup "" hold "" "setup TNS" "" "hold TNS" "" slew "" cap "" "on clocks" ""]
puts $out [format $format mode corner {*}[lrepeat 7 before after]]
foreach mode $modes {
  foreach corner {ss ff} {
    set row [list $mode $corner]
    foreach column $columns {
      lappend row [dict get $before $mode,$corner $column] [dict get $after $mode,$corner $column]
    }
    puts $out [format $format {*}$row]
  }
}
puts $out ""

set counts {}
foreach cell $cells {
  dict incr counts [lindex $cell 1]
}
if {$changed} {
  puts $out [format "Result: %d cells inserted, %d resized, %d moved without a new size, %d nets rerouted" \
    [expr {[dict exists $counts inserted] ? [dict get $counts inserted] : 0}] \
    [expr {[dict exists $counts resized] ? [dict get $counts resized] : 0}] \
    [expr {[dict exists $counts moved] ? [dict get $counts moved] : 0}] [llength $nets]]
  puts $out ""
  puts $out "Cells"
  puts $out [format "  %-6s %-9s %-40s %-24s %-24s %-6s %s" mode change instance "old master" "new master" moved nets]
  foreach cell $cells {
    puts $out [format "  %-6s %-9s %-40s %-24s %-24s %-6s %s" {*}$cell]
  }
  puts $out ""
  puts $out "Rerouted nets"
  foreach net $nets {
    puts $out [format "  %-6s %s" {*}$net]
  }
} else {
  puts $out "Result: no change. No cell was inserted, resized or moved and no wire was rerouted, and the DEF of"
  puts $out "eco.odb equals that of the start."
}

# Checks that stay under their floor after the ECO
set misses {}
foreach mode $modes {
  foreach corner {ss ff} {
    foreach {column floor} [list setup_ps $::env(ECO_SETUP_FLOOR) hold_ps $::env(ECO_HOLD_FLOOR)] {
      set value [dict get $after $mode,$corner $column]
      if {$value ne "none" && $value < $floor} {
        lappend misses "$mode $corner [lindex [split $column _] 0] $value ps"
      }
    }
    set limits [expr {[dict get $after $mode,$corner slew_violations] + [dict get $after $mode,$corner cap_violations]
      - [dict get $after $mode,$corner clock_violations]}]
    if {$limits > 0} {
      lappend misses "$mode $corner $limits slew or capacitance violations off the clock trees"
    }
  }
}
if {[llength $misses]} {
  puts $out ""
  puts $out "Still failing after the ECO: [join $misses {, }]"
}
close $out
puts [read_file $::env(ECO_REPORT)]
if {[llength $misses]} {
  error "still failing after the ECO: [join $misses {, }]"
}
