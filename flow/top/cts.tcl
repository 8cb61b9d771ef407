# vtm_top clock trunk and trees

source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Puts a cell on the row and site nearest to its centre at (x, y) in um.
# Detailed placement later makes it legal, and the cell is then held there.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu - $width / 2.0)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row for [$inst getName] at ([um $x], [um $y])"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
}

proc add_clock_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_near $inst $x $y
  return $inst
}

# Pins of cells placed by hand carry dont_touch, which would refuse the move
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# The net takes the cell's name with _clock added, since a netlist that names
# a cell and a net alike cannot be read back.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y) driven by net, with a new net on its output
proc add_clock_buffer {name master_name x y net} {
  set inst [add_clock_cell $name $master_name $x $y]
  [$inst findITerm A] connect $net
  set out [clock_net $name]
  [$inst findITerm Y] connect $out
  return $out
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set clock_cells {}

# Lanes, west to east
foreach inst [$block getInsts] {
  if {[regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lane_box $index [$inst getBBox]
  }
}
set lane_indices [lsort -integer [dict keys $lane_box]]
foreach index $lane_indices {
  set box [dict get $lane_box $index]
  dict set lane_centre $index [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Gate strip between the lane row and the lowest memories
set strip_low 0
foreach box [dict values $lane_box] {
  set strip_low [expr {max($strip_low, [$box yMax])}]
}
set strip_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] >= $strip_low} {
    set strip_high [expr {min($strip_high, [$box yMin])}]
  }
}
set strip_middle [um [expr {($strip_low + $strip_high) / 2}]]

# Gates by lane: the partition gate drives the lane's clock pin and the
# SRAM-group gate the memories
set root_net ""
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || $gclk eq ""} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]

  # The memory wrappers' own gates lie behind an SRAM-group gate
  set source [driver $net]
  if {$source ne "" && [[$source getInst] findITerm GCLK] ne "NULL"} {
    continue
  }
  if {$root_net eq ""} {
    set root_net $net
  } elseif {$net ne $root_net} {
    error "clock gates hang on more than one clock net"
  }
  foreach load [[$gclk getNet] getITerms] {
    set name [[$load getInst] getName]
    if {[regexp {^u_lane(\d+)$} $name -> index]} {
      dict set gates $index partition $inst
    } elseif {[regexp {^u_mem(\d+)\\?[./]} $name -> index]} {
      dict set gates $index sram $inst
    }
  }
}
foreach index $lane_indices {
  if {![dict exists $gates $index partition] || ![dict exists $gates $index sram]} {
    error "lane $index lacks a partition gate or an SRAM-group gate"
  }
}
set root_mux [[driver $root_net] getInst]
puts "core_clk root: [$root_mux getName] ([[$root_mux getMaster] getName]), [llength [sinks $root_net]] sinks"

# Root in the channel between the middle lanes, at the south strip
set middle [expr {[llength $lane_indices] / 2}]
set channel_west [um [[dict get $lane_box [lindex $lane_indices [expr {$middle - 1}]]] xMax]]
set channel_east [um [[dict get $lane_box [lindex $lane_indices $middle]] xMin]]
set channel_x [expr {($channel_west + $channel_east) / 2}]
set lane_bottom [um [[dict get $lane_box [lindex $lane_indices 0]] yMin]]
set root_y [expr {$lane_bottom / 2}]
$root_mux setDoNotTouch 0
place_near $root_mux $channel_x $root_y

# Trunk up the channel to the middle of the gate strip
# Every flop and gate on the root net moves to the taps, so the mux drives
# the trunk alone.
set loads [sinks $root_net]
set net [add_clock_buffer core_trunk_channel0 $trunk_buffer $channel_x $root_y $root_net]
for {set stage 1} {$stage < $channel_stages} {incr stage} {
  set y [expr {$root_y + ($strip_middle - $root_y) * $stage / $channel_stages}]
  set net [add_clock_buffer core_trunk_channel$stage $trunk_buffer $channel_x $y $net]
}

# Binary trunk along the strip. Each node over the middle of a group of
# lanes has one buffer for each of its two branches, so that no buffer
# drives more than one long wire, and branches longer than the trunk span get
# repeaters. All branches of one level have the same length, so each tap sees
# the same cells and wire. The nets into the nodes of single lanes are the
# taps: a buffer of its own at each tap added 20 ps to every tree.
set trunk_row_y [expr {$strip_middle + 0.27}]
set tap_row_y [expr {$strip_middle - 0.27}]
proc trunk_branch {name lanes x net} {
  upvar #0 lane_centre lane_centre trunk_buffer trunk_buffer trunk_row_y trunk_row_y trunk_span trunk_span
  if {[llength $lanes] == 1} {
    dict set ::tap_nets [lindex $lanes 0] $net
    return
  }
  set half [expr {[llength $lanes] / 2}]
  foreach side {west east} group [list [lrange $lanes 0 $half-1] [lrange $lanes $half end]] {
    set centre 0.0
    foreach lane $group {
      set centre [expr {$centre + [dict get $lane_centre $lane]}]
    }
    set centre [expr {$centre / [llength $group]}]
    set branch_net [add_clock_buffer ${name}_$side $trunk_buffer $x $trunk_row_y $net]
    set repeaters [expr {int(ceil(abs($centre - $x) / $trunk_span)) - 1}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set at [expr {$x + ($centre - $x) * $step / ($repeaters + 1)}]
      set branch_net [add_clock_buffer ${name}_${side}_repeater$step $trunk_buffer $at $trunk_row_y $branch_net]
    }
    trunk_branch ${name}_$side $group $centre $branch_net
  }
}
trunk_branch core_trunk $lane_indices $channel_x $net

# Top flops by lane column, by the strip and the lanes or north of the strip
foreach iterm $loads {
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set nearest [lindex $lane_indices 0]
  foreach index $lane_indices {
    if {abs([dict get $lane_centre $index] - $x) < abs([dict get $lane_centre $nearest] - $x)} {
      set nearest $index
    }
  }
  set leaf [expr {$y > $strip_high ? "core_leaf_north$nearest" : "core_leaf$nearest"}]
  dict set sink_leaf $iterm $leaf
  dict lappend leaf_places $leaf [list $x [um $y]]
}

# The readout arbiter's 2,000 flops stand in the north strip between the
# middle columns. A north tree that took 1,100 of them was built with two
# levels in one layout and three, 30 ps later, in the next, and it was then
# the latest tree. The larger of two neighbouring north trees hands its flops
# nearest the other column over to it, until it holds no more than
# north_tree_sinks.
foreach index [lrange $lane_indices 0 end-1] {
  set west core_leaf_north$index
  set east core_leaf_north[expr {$index + 1}]
  foreach {from to} [list $west $east $east $west] {
    set moved 0
    while {[dict exists $leaf_places $from] && [llength [dict get $leaf_places $from]] > $north_tree_sinks} {
      set candidates {}
      dict for {iterm leaf} $sink_leaf {
        if {$leaf eq $from} {
          lassign [$iterm getAvgXY] found x y
          lappend candidates [list $iterm [um $x] [um $y]]
        }
      }
      set candidates [lsort -real -index 1 {*}[expr {$from eq $west ? "-decreasing" : ""}] $candidates]
      set excess [expr {[llength $candidates] - $north_tree_sinks}]
      foreach entry [lrange $candidates 0 [expr {$excess - 1}]] {
        lassign $entry iterm x y
        dict set sink_leaf $iterm $to
        dict lappend leaf_places $to [list $x $y]
        incr moved
      }
      set kept {}
      foreach entry [lrange $candidates $excess end] {
        lappend kept [list [lindex $entry 1] [lindex $entry 2]]
      }
      dict set leaf_places $from $kept
    }
    if {$moved} {
      puts "north trees: $moved flops from $from to $to"
    }
  }
}

# The sink place nearest to (x, y), which lies in a row of the top's cells
proc nearest_place {places x y} {
  set best ""
  foreach place $places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

# Each tap feeds the lane's two gates and the leaf buffer of the top's flops
# by the strip and the lanes. The top's flops north of the strip lie 10 to
# 180 um from it, among the memories and in the north strip. A leaf buffer at
# the tap drove that whole way, and its first edge broke the clock slew
# limit. Each lane column's north tree now starts at the trunk node one level
# above the tap, about 40 ps earlier, and runs on repeaters at most one trunk
# span apart to a root buffer at the centre of its flops, so the stages that
# this adds do not make it the latest tree. The chain's wires are trunk
# wires.
set north_feed_nets {}
foreach index $lane_indices {
  set tap [dict get $tap_nets $index]
  foreach kind {partition sram} {
    move_pin [[dict get $gates $index $kind] findITerm CLK] $tap
  }
  dict set leaf_nets core_leaf$index [add_clock_buffer core_leaf$index $leaf_buffer \
    [dict get $lane_centre $index] [expr {$tap_row_y - 0.27}] $tap]

  if {![dict exists $leaf_places core_leaf_north$index]} {
    continue
  }
  set places [dict get $leaf_places core_leaf_north$index]
  set centre_x 0.0
  set centre_y 0.0
  foreach place $places {
    set centre_x [expr {$centre_x + [lindex $place 0] / [llength $places]}]
    set centre_y [expr {$centre_y + [lindex $place 1] / [llength $places]}]
  }
  lassign [nearest_place $places $centre_x $centre_y] north_x north_y
  set node [[driver $tap] getInst]
  set feed_net [[$node findITerm A] getNet]
  set node_x [um [expr {([[$node getBBox] xMin] + [[$node getBBox] xMax]) / 2}]]
  set feed_y [expr {$tap_row_y - 0.27}]
  set distance [expr {abs($north_x - $node_x) + abs($north_y - $feed_y)}]
  set repeaters [expr {max(0, int(ceil($distance / $trunk_span)) - 1)}]
  set net [add_clock_buffer core_north_feed$index $north_leaf_buffer $node_x $feed_y $feed_net]
  lappend north_feed_nets $net
  for {set step 1} {$step <= $repeaters} {incr step} {
    set share [expr {double($step) / ($repeaters + 1)}]
    lassign [nearest_place $places [expr {$node_x + ($north_x - $node_x) * $share}] \
      [expr {$feed_y + ($north_y - $feed_y) * $share}]] x y
    set net [add_clock_buffer core_north_feed${index}_repeater$step $north_leaf_buffer $x $y $net]
    lappend north_feed_nets $net
  }
  dict set leaf_nets core_leaf_north$index [add_clock_buffer core_leaf_north$index $north_leaf_buffer \
    $north_x $north_y $net]
}

# A lane's core clock pin is a load of about 10 fF, so the partition gate
# reaches it through a buffer. The gate drives the scan inputs of the lane's rx and ring
# muxes itself: the ring mux beside the gate and the rx mux by the rx port
# at the south edge, and each mux drives its lane pin. The buffer then makes
# up for the mux on the other two legs. With a buffer behind each mux too,
# the rx and ring registers came 35 to 50 ps after the core registers at the
# slow corner, and with none behind the gate, 20 to 25 ps after them.
foreach port [get_ports rx_clk*] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [$root_mux getMaster]} {
      set mux [$iterm getInst]
    }
  }
  regexp {\[(\d+)\]} [$bterm getName] -> index
  dict set rx_muxes $index $mux
}
foreach index $lane_indices {
  set gate_net [[[dict get $gates $index partition] findITerm GCLK] getNet]
  set lane [$block findInst u_lane$index]
  set lane_loads {}
  foreach pin [sinks $gate_net] {
    set inst [$pin getInst]
    if {$inst eq $lane} {
      lappend lane_loads $pin
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      # The lockup latch behind the lane's chain takes the leaf of the top's
      # flops by the lane. On the lane's pin it opened at the falling edge
      # some 110 ps before the lane's registers launch, and the path from
      # scan_out kept only 2 ps before the latch opened.
      move_pin $pin [dict get $leaf_nets core_leaf$index]
    } elseif {$inst eq [dict get $rx_muxes $index]} {
      continue
    } elseif {[regexp {^u_lane_ring_clock_mux(\d+)} [$inst getName] -> ring_index] && $ring_index == $index} {
      dict set ring_muxes $index $inst
    } else {
      error "unexpected load [$inst getName] on the partition gate of lane $index"
    }
  }
  set net [add_clock_buffer core_lane_clock$index $lane_clock_buffer [dict get $lane_centre $index] \
    [expr {$tap_row_y - 0.54}] $gate_net]
  foreach pin $lane_loads {
    move_pin $pin $net
  }
  set mux [dict get $ring_muxes $index]
  $mux setDoNotTouch 0
  place_near $mux [expr {[um [[dict get $lane_box $index] xMin]] + 1.0}] [expr {$tap_row_y - 0.54}]
}

# The lane's muxes in the fastest threshold
foreach index $lane_indices {
  foreach mux [list [dict get $rx_muxes $index] [dict get $ring_muxes $index]] {
    $mux swapMaster [[ord::get_db] findMaster $root_mux_cell]
  }
}

# The core clock's mux in the fastest threshold, once the rx muxes are found
# by its master
$root_mux swapMaster [[ord::get_db] findMaster $root_mux_cell]

# ring_clk's mux beside its port on the west edge. Placement had put it 150 um
# away, and the port's wire then broke the clock slew limit.
set ring_port [$block findBTerm ring_clk]
set ring_mux [[lindex [sinks [$ring_port getNet]] 0] getInst]
lassign [$ring_port getFirstPinLocation] found port_x port_y
$ring_mux setDoNotTouch 0
$ring_mux swapMaster [[ord::get_db] findMaster $root_mux_cell]
place_near $ring_mux [expr {[um $port_x] + 2.0}] [um $port_y]

# scan_clk to the clock muxes
# The port's wire runs to the core and ring muxes, and repairs leave it alone
# because the functional mode holds it still. Routed, it broke the slew limit
# at the far muxes. A buffer at the port drives one buffer for the muxes west
# of it and one for those east of it, on the south strip, with repeaters on
# the way to muxes far from the port. The ring mux at the west edge lies
# 300 um from it.
set scan_port [$block findBTerm scan_clk]
lassign [$scan_port getFirstPinLocation] found port_x
set port_x [um $port_x]
set mux_pins {}
set old_buffers {}
set nets [list [$scan_port getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend mux_pins $iterm
    }
  }
}
set scan_root [add_clock_buffer scan_clk_root $scan_clock_buffer $port_x $root_y [$scan_port getNet]]
foreach side {west east} {
  set pins [lmap pin $mux_pins {
    set x [um [lindex [$pin getAvgXY] 1]]
    if {($side eq "west") != ($x < $port_x)} continue
    set pin
  }]
  if {![llength $pins]} {
    continue
  }
  set xs [lsort -real [lmap pin $pins {um [lindex [$pin getAvgXY] 1]}]]
  set far_x [lindex $xs [expr {[llength $xs] / 2}]]
  set stages [expr {max(1, int(ceil(abs($far_x - $port_x) / $scan_span)))}]
  set net $scan_root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$port_x + ($far_x - $port_x) * $stage / ($stages + 1)}]
    set name [expr {$stage == 1 ? "scan_clk_$side" : "scan_clk_${side}_repeater$stage"}]
    set net [add_clock_buffer $name $scan_clock_buffer $x $root_y $net]
  }
  foreach pin $pins {
    move_pin $pin $net
  }
}

# Buffers that placement put on the port's wire now drive nothing
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The top's own flops go to their leaf nets
set moved 0
dict for {iterm leaf} $sink_leaf {
  move_pin $iterm [dict get $leaf_nets $leaf]
  incr moved
}

# A leaf without sinks goes again
dict for {leaf net} $leaf_nets {
  if {![llength [sinks $net]]} {
    set inst [$block findInst $leaf]
    set clock_cells [lsearch -all -inline -not -exact $clock_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset leaf_nets $leaf
  }
}
puts "trunk: [llength $clock_cells] cells, $moved top sinks moved to the leaf nets"
if {[llength [sinks $root_net]] != 1} {
  error "the root net keeps [llength [sinks $root_net]] sinks"
}

global_connect
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [concat [lmap inst $clock_cells {$inst getName}]]

# Trunk wires, from the root to the taps
set trunk_nets [list [$root_net getName]]
foreach inst $clock_cells {
  if {[string match core_trunk* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
lappend trunk_nets {*}[lmap net $north_feed_nets {$net getName}]
create_ndr -name clock_trunk -spacing $trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set upper_layer_nets $trunk_nets
source $hooks_dir/top_trunk_layers.tcl

# Trees below the taps
# The tree builder gets the SRAM-group nets behind the gates, the leaf nets of
# the top's flops, and the ring clock behind its mux. The trunk above the taps
# and the buffers at the lanes' pins are ours and stay as they are.
set tree_nets {}
foreach index $lane_indices {
  lappend tree_nets [[[dict get $gates $index sram] findITerm GCLK] getNet]
}
lappend tree_nets {*}[dict values $leaf_nets]
set ring_port [$block findBTerm ring_clk]
foreach iterm [[$ring_port getNet] getITerms] {
  lappend tree_nets [[[$iterm getInst] findITerm Y] getNet]
}
set tree_nets [lsort -unique [lmap net $tree_nets {$net getName}]]

# The memory wrappers' access gates each drive 16 to 24 registers beside
# them, as a leaf buffer does, and the builder takes them for sinks whose
# time behind the gate it counts. They get the drive of the regional gates.
set access_gates 0
foreach name $tree_nets {
  foreach iterm [sinks [$block findNet $name]] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      $gate swapMaster [[ord::get_db] findMaster $gate_cell]
      incr access_gates
    }
  }
}
puts "$access_gates access gates on the trees' nets"
# Each net gets a tree of its own. Built in one call, the trees were balanced
# against each other, and the builder gave three to five of the eight
# SRAM-group trees a fourth level (about 30 ps) or a fifth to meet the latest.
# The balance below does that job with buffers at the roots instead.
estimate_parasitics -placement
foreach net $tree_nets {
  clock_tree_synthesis -clk_nets $net -max_skew $tree_skew -max_slew $tree_slew -buf_list $tree_buffers
}

# Levels of tree buffers between each root net and its deepest sink
proc tree_depth {net} {
  set deepest 0
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      set deepest [expr {max($deepest, 1 + [tree_depth [[$inst findITerm Y] getNet]])}]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set deepest [expr {max($deepest, 1 + [tree_depth [[$inst findITerm GCLK] getNet]])}]
    }
  }
  return $deepest
}
set tree_levels {}
foreach net $tree_nets {
  lappend tree_levels "$net [tree_depth [$block findNet $net]]"
}

# Long clock edges on the upper layers
# M6 and M7 have about 60% of the resistance of M4 and M5 at the least width.
# Every clock net between two cells of the trees or of scan_clk's buffers,
# with no register on it, goes there once its pins span more than the long
# edge length. The layout's clock layer check reads them back from the routed
# top.
proc long_clock_edges {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    set source [driver $net]
    if {$source eq ""} {
      continue
    }
    set name [[$source getInst] getName]
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {^(clkbuf_|core_leaf|core_balance|core_north_feed|scan_clk_)} $name] &&
        ![regexp {^(ICG|AO22)} $master]} {
      continue
    }
    set registers 0
    foreach iterm [sinks $net] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB|AO22|ICG)} [$master getName]]} {
        incr registers
      }
    }
    set box [$net getTermBBox]
    set span [expr {[um [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]}]
    if {$registers == 0 && $span > $::long_clock_edge} {
      lappend found [$net getName]
    }
  }
  return $found
}
set upper_layer_nets [long_clock_edges]
source $hooks_dir/top_trunk_layers.tcl
puts "[llength $upper_layer_nets] long clock edges on $trunk_layers"

# Port budgets and the other clock-relative constraints follow the tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance of the trees below the taps
# The tree builder balances each net on its own. We delay the roots of the
# trees that come early, by buffers behind the gate or the leaf buffer,
# until the latest sink of each lies within the balance step of the latest
# sink of all at the slow corner. A delay therefore never moves the latest
# sink, which sets the insertion delay. Balanced by their mean arrivals
# instead, the trees behind the memories' access gates, whose sinks spread
# wider than the others', set the skew in the top 1 ps over its aim.
# A step of 10 ps with a smaller buffer for the last one ratcheted: a buffer
# on a tree root with a long wire added up to 40 ps, that tree became the
# latest, and the latest rose from 357 to 425 ps in ten rounds.
# Trees are timed on a global route, since on placement estimates single
# trees came out up to 30 ps off against the routed top.
proc arrival {iterm {scene ss} {clock core_clk}} {
  sta::redirect_string_begin
  report_arrival -scene $scene "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock edge reaches [[$iterm getInst] getName]"
  }
  return [expr {($early + $late) / 2}]
}

# Access gates below a tree's root, through its buffers
proc sinks_below_gates {net} {
  set found {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [concat $found [sinks_below_gates [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc sinks_below {net} {
  set found {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [concat $found [sinks_below [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set found [concat $found [sinks_below [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set tree_roots {}
foreach index $lane_indices {
  lappend tree_roots [[dict get $gates $index sram] findITerm GCLK]
}
foreach leaf [dict keys $leaf_nets] {
  lappend tree_roots [[$block findInst $leaf] findITerm Y]
}
# Access gates on long nets
# Placement leaves some access gates 50 to 75 um from the far end of their
# registers, since the pin channels where the registers stand are full, and
# the far registers' clock pins came to 64 ps at the typical corner with
# ICGx4, over sign-off's limit of 60 (about 80 ps at the slow corner). A
# gate whose registers see an edge slower than the fix level at the slow
# corner takes the next larger gate, in up to two rounds, before the trees
# are balanced, so that the balance sees it. Moved beside their registers
# instead, the gates were legalized to the channels' ends, up to 114 um away.
proc register_edge {gate} {
  set worst 0.0
  foreach sink [sinks [[$gate findITerm GCLK] getNet]] {
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set access_gates {}
foreach root $tree_roots {
  lappend access_gates {*}[lmap iterm [sinks_below_gates [$root getNet]] {$iterm getInst}]
}
set access_resized 0
for {set round 1} {$round <= 2} {incr round} {
  set slow 0
  foreach gate $access_gates {
    set size [lsearch -exact $access_gate_cells [[$gate getMaster] getName]]
    if {$size >= 0 && $size < [llength $access_gate_cells] - 1 && [register_edge $gate] > $access_slew_fix} {
      $gate swapMaster [[ord::get_db] findMaster [lindex $access_gate_cells $size+1]]
      incr slow
    }
  }
  puts "access gate round $round: $slow gates drive registers slower than $access_slew_fix ps, made larger"
  incr access_resized $slow
  if {!$slow} {
    break
  }
  estimate_parasitics -placement
}

set balance_cells {}
global_route -allow_congestion
estimate_parasitics -global_routing

for {set round 1} {$round <= $balance_rounds} {incr round} {
  set latest_sinks {}
  foreach root $tree_roots {
    set latest_sink 0.0
    foreach sink [sinks_below [$root getNet]] {
      set latest_sink [expr {max($latest_sink, [arrival $sink])}]
    }
    dict set latest_sinks $root $latest_sink
  }
  set latest [tcl::mathfunc::max {*}[dict values $latest_sinks]]
  set early {}
  dict for {root latest_sink} $latest_sinks {
    if {$latest - $latest_sink > $balance_step} {
      lappend early $root
    }
    if {$latest_sink == $latest} {
      set latest_root [[$root getInst] getName]
    }
  }
  puts [format "balance round %d: latest sink %.1f ps (%s), %d trees early" $round $latest $latest_root \
    [llength $early]]
  if {![llength $early]} {
    break
  }
  global_route -start_incremental
  foreach root $early {
    set name core_balance[llength $balance_cells]
    set driver [$root getInst]
    if {[$driver findITerm GCLK] ne "NULL"} {
      # Behind a gate, beside the tree's first buffers, so that the gate
      # still drives the long edge
      set loads [sinks [$root getNet]]
      set x 0.0
      set y 0.0
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + [um $load_x] / [llength $loads]}]
        set y [expr {$y + [um $load_y] / [llength $loads]}]
      }
      set pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      lappend balance_cells [insert_buffer -load_pins $pins -buffer_cell $balance_buffer -location [list $x $y] \
        -buffer_name $name -net_name $name]
    } else {
      # Ahead of a leaf buffer, which still drives its tree's first edge.
      # A small buffer behind a leaf buffer drove that edge, and broke the
      # clock slew limit on a north leaf's 140 um wire.
      lassign [$driver getLocation] x y
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      lappend balance_cells [insert_buffer -load_pins [get_pins "[$driver getName]/A"] -buffer_cell $balance_buffer \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
      $driver setDoNotTouch $held
    }
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
# Access gates against the rest of their tree
# A gate's 7 to 16 registers lie within a few microns, but the gates drive
# unlike wires, and a group can come 10 to 20 ps before the rest of its
# memory's tree. Such a gate takes a balance buffer before its clock pin.
set access_balanced 0
foreach root $tree_roots {
  set sinks [sinks_below [$root getNet]]
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [arrival $sink]}]
  }
  set tree_mean [expr {$total / [llength $sinks]}]
  set early {}
  foreach iterm [sinks_below_gates [$root getNet]] {
    set gate [$iterm getInst]
    set group [sinks_below [[$gate findITerm GCLK] getNet]]
    set group_total 0.0
    foreach sink $group {
      set group_total [expr {$group_total + [arrival $sink]}]
    }
    if {$tree_mean - $group_total / [llength $group] > $access_balance_step} {
      lappend early $gate
    }
  }
  if {![llength $early]} {
    continue
  }
  global_route -start_incremental
  foreach gate $early {
    set name core_access_balance$access_balanced
    lassign [$gate getLocation] x y
    lappend balance_cells [insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell $balance_buffer \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
    incr access_balanced
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
puts "access gates: $access_balanced take a balance buffer"

if {[llength $balance_cells]} {
  set_dont_touch $balance_cells
}

# Slow edges inside the trees
# The trees' aim holds at register pins. Inside the ring clock's tree, which
# spans the die, the input of one buffer came to 111 ps on extracted wires,
# over the SDC's limit. A tree buffer of the builder's that drives an input
# slower than the fix level on the global route is made one size larger, in
# up to three rounds. Buffers added by repair_clock_nets instead put a fourth
# and fifth level into some SRAM-group trees and moved the insertion delay by
# 15 ps.
for {set round 1} {$round <= 3} {incr round} {
  set slow {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/A"]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $tree_slew_fix} {
      set source [driver [[$inst findITerm A] getNet]]
      if {$source ne "" && [string match clkbuf_* [[$source getInst] getName]]} {
        lappend slow [$source getInst]
      }
    }
  }
  set slow [lsort -unique $slow]
  puts "tree edge round $round: [llength $slow] tree buffers drive an edge over $tree_slew_fix ps"
  if {![llength $slow]} {
    break
  }
  foreach inst $slow {
    set size [lsearch -exact $tree_buffers [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $tree_buffers] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $tree_buffers $size+1]]
    }
  }
  estimate_parasitics -global_routing
}
estimate_parasitics -placement

# Timing repair behind the tree, then the rows made legal again
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
set_dont_use $hold_barred_cells
# A build may ask hold repair to keep the setup margin as well
set hold_guard {}
if {[info exists hold_keeps_setup_margin] && $hold_keeps_setup_margin} {
  set hold_guard [list -setup_margin $setup_margin]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard
unset_dont_use $hold_barred_cells
set_dont_use $hold_delay_cells
detailed_placement
estimate_parasitics -placement
check_layout
check_constraints

# Timing at both corners
set report [open $build_dir/cts.txt w]
puts $report "tree levels: [join $tree_levels {, }]"
foreach corner $corners {
  puts $report [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $report
puts [read [open $build_dir/cts.txt]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts_hold.txt

# Shift mode
# The shift mode's constraints take the place of the functional ones from
# here on.
set_mode shift
read_constraints $shift_sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ring clock's tree reaches across the die to the lanes' pins and takes
# scan_clk from the far end of the south strip, so in shift mode it came 50
# to 65 ps after the core clock's trees at the fast corner. The ring inputs,
# whose budget counts from the mean of all trees, then missed hold by 30 ps.
# We delay scan_clk into the core clock's mux until the core trees come no
# earlier than the ring's. Sign-off times the core trunk about 35 ps slower
# than the flow at the fast corner, and with the core trees half a balance
# step later still, the ring head's gate requests missed hold into their
# synchronizers by 9 ps there. Inputs that still meet late registers get
# their delay after global routing. A hold repair in this mode instead added
# buffers by the ring head beyond what its rows could take.
proc registers_below {net} {
  set found {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {![$master isBlock] && [$inst findITerm D] ne "NULL" && ![string match scan_lockup_* [$inst getName]]} {
      lappend found $iterm
    }
  }
  return $found
}
proc fast_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin ff scan_clk]}]
  }
  return [expr {$total / [llength $pins]}]
}
set ring_mux [[lindex [sinks [$ring_port getNet]] 0] getInst]
set ring_registers [registers_below [[$ring_mux findITerm Y] getNet]]
set core_registers [registers_below [[$root_mux findITerm Y] getNet]]
foreach pin $mux_pins {
  if {[$pin getInst] eq $root_mux} {
    set core_scan_pin "[$root_mux getName]/[[$pin getMTerm] getName]"
  }
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set gap [expr {[fast_mean $ring_registers] - [fast_mean $core_registers]}]
  puts [format "shift balance round %d: ring tree %.1f ps after the core trees" $round $gap]
  if {$gap <= 0} {
    break
  }
  $root_mux setDoNotTouch 0
  lappend balance_cells [insert_buffer -load_pins [get_pins $core_scan_pin] -buffer_cell $balance_buffer \
    -buffer_name scan_balance$round -net_name scan_balance$round]
  $root_mux setDoNotTouch 1
  estimate_parasitics -placement
}
if {[llength $balance_cells]} {
  set_dont_touch $balance_cells
}

# Clock pins of each lane
# A lane is closed with scan_clk at its three clock pins at once. In shift
# mode all three take it from the lane's partition gate, so the legs share
# the trunk and differ only in the cells and wires below the gate and in the
# lane's own trees (about 85 ps to the rx registers, 105 to the ring
# registers and 115 to the core registers at the slow corner). We put delay
# cells before an rx mux's scan input or a lane's ring pin until the
# registers behind each pin come within the pin tolerance of those behind the
# core pin, on the mean of both corners. The ring pins' cells delay the
# lanes' ring registers in the functional mode too, where the ring clock has
# no target, and the repair after global routing sees them. Arrivals come
# from a global route.

# Clock latency behind each pin of the lane, midway between the earliest and
# the latest register that its timing view gives for the sharpest edge
proc view_latencies {lib} {
  set handle [open $lib]
  set found {}
  set pin ""
  set side ""
  while {[gets $handle line] >= 0} {
    regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
    regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side
    if {$side ne "" && [regexp {values\("([-0-9.]+)} $line -> value]} {
      dict lappend found $pin $value
      set side ""
    }
  }
  close $handle
  return [dict map {pin values} $found {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

set lane_latency [dict create ss [view_latencies $::env(LANE_LIB_SS)] ff [view_latencies $::env(LANE_LIB_FF)]]
proc lane_registers {lane pin scene} {
  set iterm [[[ord::get_db_block] findInst u_lane$lane] findITerm $pin]
  return [expr {[arrival $iterm $scene scan_clk] + [dict get $::lane_latency $scene $pin]}]
}

# How far the registers behind a pin come before those behind the core pin
proc pin_gap {lane pin scenes} {
  set total 0.0
  foreach scene $scenes {
    set total [expr {$total + [lane_registers $lane core_clk $scene] - [lane_registers $lane $pin $scene]}]
  }
  return [expr {$total / [llength $scenes]}]
}

set legs {}
foreach index $lane_indices {
  set mux [dict get $rx_muxes $index]
  foreach pin $mux_pins {
    if {[$pin getInst] eq $mux} {
      dict set legs $index rx_clk "[$mux getName]/[[$pin getMTerm] getName]"
    }
  }
  dict set legs $index ring_clk u_lane$index/ring_clk
}
set balance_scenes {rx_clk {ss ff} ring_clk {ss ff}}

# A buffer before a load pin, also on a cell that is held by hand
proc insert_held {load cell name} {
  set inst [sta::sta_to_db_inst [[get_pins $load] instance]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set buffer [insert_buffer -load_pins [get_pins $load] -buffer_cell $cell -buffer_name $name -net_name $name]
  $inst setDoNotTouch $held
  return $buffer
}

# The delay cell gives about 30 ps at the fast corner and 50 ps at the slow
# one, 40 ps on the mean. Gaps under one and a half of that take the balance
# buffer.
set delay_cell HB4xp67_ASAP7_75t_SL
set delay_cell_mean 40
set pin_tolerance 8
set pin_rounds 16
set delay_cells {}
global_route -allow_congestion
estimate_parasitics -global_routing
for {set round 1} {$round <= $pin_rounds} {incr round} {
  set early {}
  dict for {index pins} $legs {
    dict for {pin load} $pins {
      set gap [pin_gap $index $pin [dict get $balance_scenes $pin]]
      if {$gap > $pin_tolerance} {
        lappend early [list $index $load $gap]
      }
    }
  }
  puts [format "lane pin round %d: %d pins early, by up to %.1f ps" $round [llength $early] \
    [tcl::mathfunc::max 0 {*}[lmap leg $early {lindex $leg 2}]]]
  if {![llength $early]} {
    break
  }
  global_route -start_incremental
  foreach leg $early {
    lassign $leg index load gap
    set cell [expr {$gap > 1.5 * $delay_cell_mean ? $delay_cell : $balance_buffer}]
    lappend delay_cells [insert_held $load $cell lane_pin_delay[llength $delay_cells]]
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}

set report [open $build_dir/cts.txt a]
foreach index $lane_indices {
  set line "shift mode, lane $index: registers after the core pin's,"
  foreach scene $corners {
    set core [lane_registers $index core_clk $scene]
    append line [format " %s rx %.1f ring %.1f ps" $scene [expr {[lane_registers $index rx_clk $scene] - $core}] \
      [expr {[lane_registers $index ring_clk $scene] - $core}]]
  }
  puts $report $line
}
close $report

detailed_placement
check_layout
set report [open $build_dir/cts.txt a]
puts $report [format "shift mode, ff: worst hold slack %.1f ps" [worst_slack -min -corner ff]]
close $report

# Nets held to the upper layers, for the later stages and the layer check
set handle [open $build_dir/clock_layers.tsv w]
foreach net [lsort -unique [concat $trunk_nets [long_clock_edges]]] {
  puts $handle "$net\t$trunk_layers"
}
close $handle

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
