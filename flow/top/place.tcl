# vtm_top placement

source [file dirname [info script]]/open.tcl

global_placement -timing_driven -density $place_density

# Scan chains, stitched by location once the flops have their places
source $::env(SCAN_STITCH_TCL)
source [file dirname [info script]]/../spares.tcl

# A long scan hop from a flop that also drives logic loads that flop's output
# with the hop's wire. Where a build asks for it (scan_hop_buffer: cell and
# least span in um), the hop gets a buffer beside the driver.
if {[info exists scan_hop_buffer]} {
  lassign $scan_hop_buffer hop_cell hop_span
  set block [ord::get_db_block]
  set hops 0
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [set net [$scan_in getNet]] eq "NULL"} {
      continue
    }
    set driver ""
    set logic_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        incr logic_loads
      }
    }
    if {$driver eq "" || $logic_loads == 0 || [$net isDoNotTouch] || [$inst isDoNotTouch]
        || ![[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$scan_in getAvgXY] - load_x load_y
    set span [$block dbuToMicrons [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]]
    if {$span < $hop_span} {
      continue
    }
    insert_buffer -buffer_cell $hop_cell -load_pins [get_pins [$inst getName]/SI] \
      -location [list [$block dbuToMicrons $driver_x] [$block dbuToMicrons $driver_y]] \
      -buffer_name scan_hop -net_name scan_hop
    incr hops
  }
  puts "scan hops of $hop_span um or more from a flop with logic loads: $hops buffered with $hop_cell"
}

# The thin areas of the gate strip and the margins only steer global placement
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The gates and enable flops placed by hand keep dont_touch, and the repair
# leaves their test pins on the ports' own wires, which run the length of the
# strip. Each lane's group gets a buffer of its own beside its gates, and the
# buffers form a chain from the west edge, where the ports are. The chain is
# slow, but these ports hold still while the clocks run.
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
  set groups {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [regexp {(\d+)\.} [$inst getName] -> lane]} {
      dict lappend groups $lane $iterm
    }
  }
  dict for {lane pins} $groups {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + [$block dbuToMicrons $pin_x] / [llength $pins]}]
      set y [expr {$y + [$block dbuToMicrons $pin_y] / [llength $pins]}]
    }
    set held [lmap iterm $pins {$iterm getInst}]
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $test_buffer -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name ${port}_lane$lane -net_name ${port}_lane$lane
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }
  set previous ""
  foreach lane [lsort -integer [dict keys $groups]] {
    set buffer [[lindex [dict get $groups $lane] 0] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$previous ne ""} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[$previous findITerm Y] getNet]
    }
    set previous $buffer
  }
}

# Test ports are held by case analysis in the functional mode, and repairs
# leave such nets alone unless told, so scan_en, test_mode and scan_clk
# would keep all their loads on one wire. Later repairs see no timing on
# these nets and would take the buffers out again, so the trees are held.
# The trees run up to 700 um over the lanes, and the routed wires gave their
# buffers edges up to 376 ps against the kit's 320 ps, so the repair keeps a
# fifth of the limit in hand.
estimate_parasitics -placement
if {![info exists case_port_slew_margin]} {
  set case_port_slew_margin 20
}
repair_design -case_ports -slew_margin $case_port_slew_margin
set test_buffers {}
foreach port {test_mode scan_en scan_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend test_buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# The trees' inverters and buffers drive on to gates across the strip, and
# held at the size that synthesis or the repair gave them, they broke the
# slew limit once routed (a BUFx2 reached 381 ps over 170 um of wire). They
# take the drive of the test buffer before they are held.
foreach name $test_buffers {
  set inst [$block findInst $name]
  if {[regexp {^(INV|BUF)x(\d+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind drive threshold] \
    && $drive < 4} {
    $inst swapMaster [[ord::get_db] findMaster ${kind}x4$threshold]
  }
}
# A build may give each load of these trees that lies far from its driver a
# repeater half-way, since the routed wire's resistance slows its edge
# (test_load_span: least span in um).
if {[info exists test_load_span]} {
  set repeaters 0
  foreach name $test_buffers {
    set net [[[$block findInst $name] findITerm Y] getNet]
    lassign [[[$block findInst $name] findITerm Y] getAvgXY] - driver_x driver_y
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] - load_x load_y
      if {[$block dbuToMicrons [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]] < $test_load_span} {
        continue
      }
      set was [$load isDoNotTouch]
      $load setDoNotTouch 0
      set repeater [insert_buffer -buffer_cell $test_buffer \
        -load_pins [get_pins [$load getName]/[[$iterm getMTerm] getName]] \
        -location [list [$block dbuToMicrons [expr {($driver_x + $load_x) / 2}]] \
          [$block dbuToMicrons [expr {($driver_y + $load_y) / 2}]]] \
        -buffer_name test_repeater -net_name test_repeater]
      $load setDoNotTouch $was
      lappend test_buffers [get_full_name $repeater]
      incr repeaters
    }
  }
  puts "test port trees: $repeaters repeaters on loads $test_load_span um or more from their driver"
}
set_dont_touch $test_buffers
puts "test port trees: [llength $test_buffers] buffers held"
detailed_placement
repair_timing -setup
detailed_placement

# Port buffers
# Every data port of the list gets one buffer on free sites beside its pin,
# in line with what it feeds or what drives it, and held there. A port that
# met only buffers here can meet logic after the clock stage's repair takes
# buffers out, as ring_rst_n did. We add them after the repairs, so that the placement before them
# stays as it was. The centre of the gate strip routes only narrowly, and it
# changed with every change made ahead of it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || $name in $clock_ports} {
    continue
  }
  set wanted 0
  foreach pattern $buffered_ports {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {$wanted} {
    lappend ports $bterm
  }
}

# Sites taken so far
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
    dict set taken [$box yMin],$x 1
  }
}

# Buffers of the south and north ports alternate between the first two rows
# from the edge, so that each one has free tracks beside its pins.
set core [$block getCoreArea]
set along_edge {}
foreach bterm $ports {
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lappend along_edge [list $bterm $pin_x $pin_y]
}
set along_edge [lsort -integer -index 1 $along_edge]
set parity {}
set buffers {}
foreach entry $along_edge {
  lassign $entry bterm pin_x pin_y
  set buffer_master [[ord::get_db] findMaster $port_buffer]
  foreach pattern $delay_buffered_ports {
    if {[string match $pattern [$bterm getName]]} {
      set buffer_master [[ord::get_db] findMaster $port_delay_buffer]
    }
  }
  if {[info exists port_buffer_by_port]} {
    foreach {pattern cell} $port_buffer_by_port {
      if {[string match $pattern [$bterm getName]]} {
        set buffer_master [[ord::get_db] findMaster $cell]
      }
    }
  }
  set buffer_width [$buffer_master getWidth]
  set buffer_sites [expr {$buffer_width / $site}]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $buffer_width)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $row_height)}]
  if {$pin_x >= [$core xMin] && $pin_x <= [$core xMax]} {
    set edge [expr {$pin_y < [$core yMin] ? "south" : "north"}]
    dict incr parity $edge
    set inward [expr {[dict get $parity $edge] % 2 * $row_height}]
    set y [expr {$edge eq "south" ? $y + $inward : $y - $inward}]
    set x [expr {$pin_x - $buffer_width / 2}]
  }

  # Nearest free stretch of sites, rows taken in order of distance
  set best ""
  foreach row [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]] {
    lassign $row distance row_y row_west row_east orient
    if {$best ne "" && $distance >= $best_cost} {
      break
    }
    set first [expr {$row_west + round(double($x - $row_west) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      set cost [expr {$distance + $step * $site}]
      if {$best ne "" && $cost >= $best_cost} {
        break
      }
      foreach candidate [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
        if {$candidate < $row_west || $candidate + $buffer_width > $row_east} {
          continue
        }
        set free 1
        for {set k 0} {$k < $buffer_sites} {incr k} {
          if {[dict exists $taken $row_y,[expr {$candidate + $k * $site}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $candidate $row_y $orient]
          set best_cost $cost
          break
        }
      }
      if {$best ne "" && $best_cost == $cost} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for the buffer of port [$bterm getName]"
  }
  lassign $best buffer_x buffer_y orient
  for {set k 0} {$k < $buffer_sites} {incr k} {
    dict set taken $buffer_y,[expr {$buffer_x + $k * $site}] 1
  }

  # The buffer takes over the input port's loads, or the output port's
  # driver. Cells placed by hand hold dont_touch, which would refuse the move.
  set stem [string map {[ _ ] ""} [$bterm getName]]
  set port_net [$bterm getNet]
  set buffered [odb::dbNet_create $block ${stem}_buffered]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $buffered
      $inst setDoNotTouch $held
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    # The driver's net keeps the port's name, which the netlist then writes as
    # an escaped name that a flat reading of the netlist and its SPEF can take
    # for the port's bit. A build may name it apart.
    if {[info exists rename_buffered_outputs] && $rename_buffered_outputs} {
      $port_net rename ${stem}_driver
    }
  }
  $buffer setOrient $orient
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus FIRM
  lappend buffers [$buffer getName]
}
set_dont_touch $buffers
puts "port buffers: [llength $buffers] placed by their pins"

# Spare flops of ring_clk on free sites beside its flops, added last like the
# port buffers
set ::spare_stage flops
source [file dirname [info script]]/../spares.tcl

check_placement

# Timing and congestion
estimate_parasitics -placement
set worst [worst_slack -max]
set worst_ends [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack] 0 9]
sta::redirect_file_begin $build_dir/WORST_PATHS.txt
puts "Ten worst setup paths of vtm_top at placement, slow corner, slack in ps\n"
foreach path_end $worst_ends {
  puts [format "%8.1f  %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
}
puts ""
sta::report_path_ends $worst_ends
sta::redirect_file_end
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/place_hold.txt
source $hooks_dir/top_congestion.tcl

set block [ord::get_db_block]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $instance_area / ([$core dx] * double([$core dy]))}]

set report [open $build_dir/place.txt w]
puts $report [format "utilization %.1f %% with scan flops, taps and repairs" $utilization]
puts $report "port buffers placed by their pins: [llength $buffers]"
puts $report [format "worst setup slack %.1f ps (goal %.1f ps)" $worst [expr {$worst_setup_goal * 1000}]]
puts $report [format "total negative setup slack %.1f ps" [total_negative_slack -max]]
puts $report [format "worst hold slack %.1f ps" [worst_slack -min]]
puts $report "routes clean at global routing: [expr {$routable ? "yes" : "no"}]"
puts $report "worst setup slack by path group, ps"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts $report [format "  %-14s %8.1f  %s" [$path_end path_group] [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end pin]]]
}
close $report
puts [read [open $build_dir/place.txt]]

check_layout
check_constraints

write_db $build_dir/place.odb
write_def $build_dir/place.def
