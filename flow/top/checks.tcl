# Checks that stop the vtm_top flow

# Constraints, with every object lookup held to match something
# A lookup that finds nothing only warns in the timer, and the line then
# quietly constrains nothing. We wrap the lookups for the time of read_sdc so
# that such a line stops the run. An SDC asks for an empty result with -quiet.
proc read_constraints {file} {
  set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $lookups {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $lookups {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints: $file: $message"
  }
}

# Unconstrained endpoints, ports without delays, unclocked registers, loops.
# The timer counts each kind of fault on a line that opens with "Warning:
# There", and lists the objects below it. Notes of other kinds pass.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  if {[regexp -line {^Warning: There} $text]} {
    puts $text
    error "constraints: check_setup is not clean"
  }
  puts "constraints: check_setup is clean"
}

# Blocks inside the die, on the manufacturing grid and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $edges west south east north
    if {$west < [$die xMin] || $south < [$die yMin] || $east > [$die xMax] || $north > [$die yMax]} {
      lappend faults "$name leaves the die"
    }
    foreach edge $edges {
      if {$edge % $grid} {
        lappend faults "$name has an edge off the manufacturing grid"
        break
      }
    }
    foreach other $boxes {
      lassign $other other_name other_west other_south other_east other_north
      if {$west < $other_east && $other_west < $east && $south < $other_north && $other_south < $north} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [concat [list $name] $edges]
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $boxes] blocks inside the die, on the grid, apart"
}

# Legal cells, legal blocks and both supplies joined
proc check_layout {} {
  check_macros
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
