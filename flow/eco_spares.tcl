# Metal-only patch of a routed level: the taken spares are joined to their
# nets, the rewired pins move to the patch's nets, and only the nets whose
# pins changed are routed again. No cell is added, moved or resized.
#
# Every other routed net is held while the router runs: its wire is set
# aside and its shapes stand in as special wires, which the router takes as
# fixed. So no neighbouring net moves, and only the layers that the patch's
# own nets use change. The nets whose pins changed keep their wires, so
# that the router only cuts off a lost pin's branch where that serves.

read_db $::env(ECO_FROM)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

# Names in the patch files carry no escapes, the database's may
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the database"
}

proc find_net {name create} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {!$create} {
    error "no net $name in the database"
  }
  return [odb::dbNet_create $block $name]
}

proc read_rows {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [split $line "\t"]
  }
  close $handle
  return $rows
}

# Places at the start, to show that nothing moved
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The router needs the pins' access points, which the saved database does not
# keep, as the flow's global route step finds them first
pin_access

global_route -start_incremental
set touched [dict create]

# Taken spares
# The patch's own nets are made where they are new. A pin's old net, a tie
# net or an empty one, is routed again or removed once empty.
set taken 0
set spares [dict create]
foreach row [read_rows $::env(ECO_SPARES)] {
  lassign $row spare cell x y pin net_name
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $cell} {
    error "$spare is [[$inst getMaster] getName], not $cell as in the patch"
  }
  # Spare gates are kept from the repairs by dont_touch, which they keep
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$spare has no pin $pin"
  }
  set old [$iterm getNet]
  set net [find_net $net_name 1]
  if {$old ne "NULL" && [$old getId] == [$net getId]} {
    $inst setDoNotTouch $kept
    dict set spares $spare 1
    continue
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] 1
  dict set spares $spare 1
}
set taken [dict size $spares]

# Rewired pins
set rewired 0
foreach row [read_rows $::env(ECO_REWIRED)] {
  lassign $row inst_name pin from to
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  set from_net [find_net $from 0]
  if {$old eq "NULL" || [$old getId] != [$from_net getId]} {
    error "$inst_name/$pin is not on $from"
  }
  $iterm disconnect
  $iterm connect [find_net $to 0]
  dict set touched [$from_net getName] 1
  dict set touched $to 1
  incr rewired
}

# Nets left without pins go; the others keep their wires
set removed 0
foreach name [dict keys $touched] {
  set net [find_net $name 0]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
  }
}
global_route -end_incremental

# Held nets: each routed signal net that the patch leaves alone. Its wire is
# detached from it, to be attached again after routing, and a special wire
# with the same shapes, vias included, stands in for it.
proc hold_nets {block touched} {
  set held {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

set held [hold_nets $block $touched]
puts "ECO held nets: [llength $held]"

# With its neighbours held, the patch's nets cannot spread damage, so each
# call runs up to ECO_ROUTE_ITERATIONS rounds. A further call goes on from
# the wires of the last, and the hooks in ECO_ROUTE_HOOKS may mend what is
# left between calls.
set drc_report $::env(ECO_DRC)
set violations -1
for {set call 1} {$call <= 12} {incr call} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -droute_time_limit $::env(ECO_ROUTE_TIME_LIMIT) -verbose 1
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
  puts "ECO route call $call: $violations violations"
  if {$violations == 0} {
    break
  }
  foreach hook $::env(ECO_ROUTE_HOOKS) {
    source $hook
  }
}

release_nets $held

# No cell may have moved or changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} {
    puts "ECO error: new cell $name"
    incr changed
  } elseif {$start($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO error: $name moved or changed"
    incr changed
  }
}
if {[llength [$block getInsts]] != [array size start]} {
  puts "ECO error: [expr {[array size start] - [llength [$block getInsts]]}] cells removed"
  incr changed
}

set summary [open $::env(ECO_SUMMARY) w]
puts $summary "spares taken $taken"
puts $summary "pins rewired $rewired"
puts $summary "nets routed again [dict size $touched]"
puts $summary "nets held [llength $held]"
puts $summary "nets removed $removed"
puts $summary "cells changed $changed"
puts $summary "router violations $violations"
close $summary
if {$violations > 0 || $changed > 0} {
  error "$violations router violations and $changed changed cells, see $drc_report"
}

# Physical-only cells stay out of the netlist, as in the flow's own
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ECO_TO).odb
write_def $::env(ECO_TO).def
write_verilog -remove_cells $physical $::env(ECO_TO).v
