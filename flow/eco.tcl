# Timing ECO of a routed level, one mode a session

source [file dirname [info script]]/top/checks.tcl

# Design at both corners
define_corners ss ff
foreach lib $::env(ECO_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(ECO_LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_FROM)
set block [ord::get_db_block]

# Extracted wires, then the constraints
# Port budgets count from the mean clock arrival at the time the SDC is read,
# so it is read once the extracted wires are in.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]
check_constraints
set mode $::env(ECO_MODE)

# Figures of one corner
proc slack_figure {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

proc figures {corner} {
  list [slack_figure [worst_slack -max -corner $corner]] \
    [format %.1f [total_negative_slack -max -corner $corner]] \
    [slack_figure [worst_slack -min -corner $corner]] \
    [format %.1f [total_negative_slack -min -corner $corner]]
}

# Slew and capacitance violations of one corner, as {kind pin net clock}
# Each line of the timer's report is either a heading, a rule or a violation.
proc limit_violations {corner} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner $corner
  set text [sta::redirect_string_end]
  set violations {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^Pin\s+Limit\s} $line] \
      || [regexp {^-+$} $line]} {
      if {$line in {"max slew" "max capacitance"}} {
        set kind [lindex $line 1]
      }
      continue
    }
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "unread line in the limit report: $line"
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      set term [$block findBTerm $pin]
    } else {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "no net found for $pin of the limit report"
    }
    set net [$term getNet]
    lappend violations [list $kind $pin [$net getName] [expr {[$net getSigType] eq "CLOCK"}]]
  }
  return $violations
}

proc count_violations {violations kind} {
  llength [lsearch -all -index 0 $violations $kind]
}

proc write_figures {file mode} {
  set out [open $file w]
  puts $out [join {mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps slew_violations cap_violations
    clock_violations} \t]
  foreach corner {ss ff} {
    set violations [limit_violations $corner]
    puts $out [join [concat $mode $corner [figures $corner] [count_violations $violations slew] \
      [count_violations $violations capacitance] [llength [lsearch -all -index 3 $violations 1]]] \t]
  }
  close $out
}

if {$::env(ECO_STEP) eq "figures"} {
  write_figures $::env(ECO_FIGURES) $mode
  exit
}

set setup_floor $::env(ECO_SETUP_FLOOR)
set hold_floor $::env(ECO_HOLD_FLOOR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# What fails
# A check is repaired when its worst slack at either corner lies under its
# floor, and the repair then aims at the margin. Limits are repaired on
# every violation off the clock trees, which the stage holds as built.
set worst_setup [expr {min([worst_slack -max -corner ss], [worst_slack -max -corner ff])}]
set worst_hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
set violations [concat [limit_violations ss] [limit_violations ff]]
set limit_nets {}
set clock_pins {}
foreach violation $violations {
  lassign $violation kind pin net clock
  if {$clock} {
    dict set clock_pins $pin 1
  } else {
    dict set limit_nets $net 1
  }
}
set repair_setup [expr {$worst_setup < $setup_floor}]
set repair_hold [expr {$worst_hold < $hold_floor}]
set repair_limits [expr {[dict size $limit_nets] > 0}]

set session [open $::env(ECO_SESSION) w]
puts $session [format "%s mode: worst setup %s ps (floor %s), worst hold %s ps (floor %s)" \
  $mode [slack_figure $worst_setup] $setup_floor [slack_figure $worst_hold] $hold_floor]
puts $session [format "%s mode: %d slew and %d capacitance violations at both corners, on %d nets off the clock trees" \
  $mode [count_violations $violations slew] [count_violations $violations capacitance] [dict size $limit_nets]]
if {[dict size $clock_pins]} {
  puts $session "$mode mode: left to the clock trees, which the stage holds: [join [dict keys $clock_pins] {, }]"
}

set changes [open $::env(ECO_CHANGES) w]
puts $changes [join {mode change instance old_master new_master moved nets} \t]

if {!($repair_setup || $repair_hold || $repair_limits)} {
  puts $session "$mode mode: nothing to repair, the database is written as read"
  close $session
  close $changes
  write_db $::env(ECO_TO)
  write_def $::env(ECO_DEF)
  exit
}

# Wire estimates and repair settings
# The nets that the repair changes have no extracted wires. They are timed
# on estimates until the level is extracted again.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach hook $::env(ECO_HOOKS) {
  source $hook
}
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

# Start of the edits
set started [clock seconds]
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set signature {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wires([$net getName]) [wire_signature $net]
}

# The clock trees stay as built
# The repair may otherwise size tree buffers or shift clock arrivals to mend
# a near miss, which would change the trees that the clock checks hold.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}

# Repair
# Only sizes and inserted buffers: no start cell is removed, cloned or
# rebuilt, and no pins are swapped.
global_route -start_incremental
set restraints {-skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap -skip_gate_cloning
  -skip_buffer_removal -skip_last_gasp}

# Limits are repaired on the failing nets alone. Every other net and start
# cell is held, because the repair otherwise rebuffers long wires and sizes
# drivers all over a routed level.
if {$repair_limits} {
  set limit_held {}
  foreach net [$block getNets] {
    if {![dict exists $limit_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend limit_held $net
    }
  }
  set drivers {}
  foreach name [dict keys $limit_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $drivers [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend limit_held $inst
    }
  }
  repair_design
  foreach object $limit_held {
    $object setDoNotTouch 0
  }
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin {*}$restraints -verbose
}

# Hold is mended with inserted buffers alone. Start cells keep their size, so
# that none of them has to move, and the paths keep their setup slack.
if {$repair_hold} {
  set start_held {}
  foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend start_held $inst
    }
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$restraints -verbose
  foreach inst $start_held {
    $inst setDoNotTouch 0
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# Legalization of the new and resized cells alone
# Every other start cell goes back to where it stood and is locked, since the
# repair makes room for its cells by shifting neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} {
    continue
  }
  lassign $start($name) master location orient status
  if {[[$inst getMaster] getName] ne $master || $status ne "PLACED"} {
    continue
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changed cells and the nets on their pins
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  if {![info exists start($name)]} {
    puts $changes [join [list $mode inserted $name - $master - [join $nets ,]] \t]
    incr added
  } else {
    lassign $start($name) old_master location orient
    set shifted [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
    if {$master eq $old_master && !$shifted} {
      continue
    }
    if {$master ne $old_master} {
      incr resized
    }
    incr moved $shifted
    puts $changes [join [list $mode [expr {$master ne $old_master ? "resized" : "moved"}] $name $old_master $master \
      [expr {$shifted ? "yes" : "no"}] [join $nets ,]] \t]
  }
  foreach net $nets {
    dict set touched $net 1
  }
}

# Incremental routing of the changed nets
# The repair drops the wires of the nets that it rewires. Nets on the pins
# of a cell that was sized or placed keep theirs, so they go too.
foreach net [dict keys $touched] {
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(ECO_DRC)
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit $::env(ECO_ROUTE_TIME_LIMIT) -verbose 1
check_layout

# Violations left in the router's report
# An empty report is a clean route. Text without a violation entry is taken
# as a report that could not be read.
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "unread router report $drc_report"
  }
}

# Nets whose wires differ from the start, neighbours that the router moved too
set rerouted 0
set neighbours 0
set clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists wires($name)] || $wires($name) ne [wire_signature $net]} {
    puts $changes [join [list $mode rerouted - - - - $name] \t]
    incr rerouted
    if {![dict exists $touched $name]} {
      incr neighbours
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
    }
  }
}
close $changes

puts $session [format "%s mode: %d cells inserted, %d resized, %d start cells moved" $mode $added $resized $moved]
puts $session [format "%s mode: %d nets rerouted, %d of them without a changed pin and %d clock nets" \
  $mode $rerouted $neighbours $clocks]
puts $session [format "%s mode: router violations left %d, %d s of repair and routing" $mode $violations \
  [expr {[clock seconds] - $started}]]
puts $session [format "%s mode, on estimates for the changed nets: ss setup %s ps, hold %s ps; ff setup %s ps, hold %s ps" \
  $mode {*}[lmap {corner side} {ss max ss min ff max ff min} {slack_figure [worst_slack -$side -corner $corner]}]]
close $session
puts [read [open $::env(ECO_SESSION)]]

if {$violations > 0} {
  error "$violations router violations left, see $drc_report"
}
write_db $::env(ECO_TO)
write_def $::env(ECO_DEF)
