# Spare cells for metal-only fixes, placed after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Settings
# SPARE_SHARE is the spares' share of the region's cells, in percent, and 0
# leaves them out. The top names its build folder in build_dir, and the map
# goes there unless SPARE_MAP names another file.
set share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 1.5}]
set threshold [expr {[info exists ::env(SPARE_VT)] ? $::env(SPARE_VT) : "R"}]
set clock_port [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "core_clk"}]
set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "$::build_dir/spares.tsv"}]
if {$share <= 0} {
  puts "spares: none, SPARE_SHARE is $share"
  return
}

# One cluster
# The kit has no two-input mux, so AO22x1 serves as one, with one of the
# cluster's inverters on its select. The flops are scan flops, which the
# floorplan check takes as they are, and stay off every chain.
set recipe {
  inv INVx2 3
  buf BUFx2 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
  xnor2 XNOR2x1 1
  mux2 AO22x1 1
  flop SDFHx1 2
}
set cluster_cells 2
foreach {kind cell count} $recipe {
  if {[$db findMaster ${cell}_ASAP7_75t_$threshold] eq "NULL"} {
    error "spare cell ${cell}_ASAP7_75t_$threshold is not loaded"
  }
  incr cluster_cells $count
}
foreach name [$block getInsts] {
  if {[string match spare_* [$name getName]]} {
    error "the design already holds spare cells ([$name getName])"
  }
}

# Regions
# Free space is cut into bands at the edges of the blocks and their halos. A
# band that no block crosses is one region (a strip), and a band of blocks
# gives one region for each space between their columns. A level without
# blocks is a single region.
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  lappend blocks [list $x0 $y0 $x1 $y1]
}

set edges [list [$core yMin] [$core yMax]]
foreach box $blocks {
  foreach y [list [lindex $box 1] [lindex $box 3]] {
    if {$y > [$core yMin] && $y < [$core yMax]} {
      lappend edges $y
    }
  }
}
set edges [lsort -integer -unique $edges]

# Bands, merged while they stay free or stay crossed by blocks
# A gap lower than a row, such as the one left between the halos of two
# memory rows, only parts the bands beside it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bands {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set y0 [lindex $edges $index]
  set y1 [lindex $edges [expr {$index + 1}]]
  set crossed 0
  foreach box $blocks {
    if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
      set crossed 1
    }
  }
  if {$y1 - $y0 < $row_height} {
    set crossed -1
  }
  if {[llength $bands] && [lindex $bands end 2] == $crossed} {
    lset bands end 1 $y1
  } else {
    lappend bands [list $y0 $y1 $crossed]
  }
}

set regions {}
set band_index 0
foreach band $bands {
  lassign $band y0 y1 crossed
  if {$crossed < 0} {
    continue
  }
  if {!$crossed} {
    lappend regions [list band$band_index [$core xMin] $y0 [$core xMax] $y1]
  } else {
    set spans {}
    foreach box $blocks {
      if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x [$core xMin]
    set gap 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span west east
      if {$west > $x} {
        lappend regions [list band${band_index}_gap$gap $x $y0 $west $y1]
        incr gap
      }
      set x [expr {max($x, $east)}]
    }
    if {$x < [$core xMax]} {
      lappend regions [list band${band_index}_gap$gap $x $y0 [$core xMax] $y1]
    }
  }
  incr band_index
}

# Cells of each region, and the main clock's flops
# Flops count as the main clock's where their clock pin leads back to its
# port through buffers, inverters, clock gates and the root mux.
set counts {}
set clock_flops {}
set clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set home ""
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $name
      break
    }
  }
  if {$home eq ""} {
    continue
  }
  dict incr counts $home

  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$master findMTerm QN] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set start [[$clock_pin getNet] getName]
  if {![dict exists $clock_nets $start]} {
    set main 0
    set pending [list [$clock_pin getNet]]
    set seen {}
    while {[llength $pending] && !$main} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $clock_port} {
          set main 1
        }
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|ICG|AO22)} [[$driver getMaster] getName]]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] || [[$input getMTerm] getSigType] eq "CLOCK"} {
            if {[$input getNet] ne "NULL" && [[$input getMTerm] getIoType] eq "INPUT"} {
              lappend pending [$input getNet]
            }
          }
        }
      }
    }
    dict set clock_nets $start $main
  }
  if {[dict get $clock_nets $start]} {
    lappend clock_flops [list $home $x $y $start]
  }
}

# Cluster sites
# Each region gets its share of clusters, at least one, spread over a grid
# of rows that follows the region's shape. Each row holds an even share and
# spaces its clusters evenly.
set sites {}
set total_cells 0
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  if {![dict exists $counts $name]} {
    puts "spares: region $name holds no cells and gets no spares"
    continue
  }
  set cells [dict get $counts $name]
  incr total_cells $cells
  set clusters [expr {max(1, round($cells * $share / 100.0 / $cluster_cells))}]
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set grid_rows [expr {max(1, min($clusters, round(sqrt($clusters * $height / $width))))}]
  set placed 0
  for {set row 0} {$row < $grid_rows} {incr row} {
    set in_row [expr {($clusters * ($row + 1)) / $grid_rows - $placed}]
    set y [expr {$y0 + ($row + 0.5) * $height / $grid_rows}]
    for {set column 0} {$column < $in_row} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $width / $in_row}]
      lappend sites [list $name [expr {round($x)}] [expr {round($y)}]]
    }
    incr placed $in_row
  }
}

# Cells of a cluster
# Inputs of the NAND and OAI gates sit on the high tie and all others on the
# low one, so that every cluster holds both constants for a fix. The logic
# stands in three rows about the site. The flops stand beside the nearest
# flop of the main clock in the region and share its clock net, so that the
# tree gives them a leaf as it does their neighbour, and the stage checks
# find no unclocked register.
set map_lines {}
set held_cells {}
set held_nets {}
set spare_count 0
set cluster 0
foreach site $sites {
  lassign $site region center_x center_y
  set stem spare_${region}_c$cluster
  set ties {}
  foreach {level cell pin} {lo TIELOx1 L hi TIEHIx1 H} {
    set tie [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$threshold] ${stem}_tie$level]
    # A netlist that names a cell and a net alike cannot be read back
    set net [odb::dbNet_create $block ${stem}_tie${level}_net]
    [$tie findITerm $pin] connect $net
    dict set ties $level $net
    lappend held_cells [$tie getName]
    lappend held_nets [$net getName]
  }

  # A region without such a flop keeps its spare flops at the site, on the
  # clock net of the nearest flop elsewhere.
  set candidates [lsearch -all -inline -exact -index 0 $clock_flops $region]
  set local [llength $candidates]
  if {!$local} {
    set candidates $clock_flops
  }
  if {![llength $candidates]} {
    error "no flop of $clock_port to place the spare flops by"
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate home x y net
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set flop_x [expr {$local ? $x : $center_x - 2 * $row_height}]
      set flop_y [expr {$local ? $y : $center_y}]
      set leaf [$block findNet $net]
    }
  }

  set members [list [$block findInst ${stem}_tielo] [$block findInst ${stem}_tiehi]]
  foreach {kind cell count} $recipe {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$threshold] ${stem}_${kind}_$index]
      set level [expr {$kind in {nand2 oai21 oai22} ? "hi" : "lo"}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $leaf
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [dict get $ties $level]
        }
      }
      lappend members $inst
      if {$kind ne "flop"} {
        lappend held_cells [$inst getName]
      }
    }
  }

  # Three rows of logic about the site, flops in a row of their own
  set row_x {0 0 0}
  set offsets [list 0 $row_height [expr {-$row_height}]]
  set row 0
  foreach inst $members {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      $inst setLocation [expr {$flop_x + $row * [$master getWidth]}] [expr {$flop_y + $row_height}]
      set row [expr {1 - $row}]
    } else {
      set slot [expr {[lindex $row_x 0] <= min([lindex $row_x 1], [lindex $row_x 2]) ? 0 :
                      [lindex $row_x 1] <= [lindex $row_x 2] ? 1 : 2}]
      $inst setLocation [expr {$center_x + [lindex $row_x $slot] - round(0.8 * $dbu)}] \
        [expr {$center_y + [lindex $offsets $slot]}]
      lset row_x $slot [expr {[lindex $row_x $slot] + [$master getWidth]}]
    }
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    lappend map_lines [join [list [$inst getName] [$master getName] $region $cluster \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] "\t"]
    incr spare_count
  }
  incr cluster
}

# Held from repairs
# The flops stay free, because the tree builder stops at a held sink. Their
# data inputs hang on the held tie nets, so no repair takes them over.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# Map and summary
set channel [open $map_file w]
puts $channel "# spare\tcell\tregion\tcluster\tx (um)\ty (um) at insertion"
puts $channel [join $map_lines "\n"]
close $channel
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set placed 0
  foreach site $sites {
    if {[lindex $site 0] eq $name} {
      incr placed
    }
  }
  puts [format "spares: %-14s %8.2f %8.2f %8.2f %8.2f um  %6d cells  %3d clusters" $name \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] $placed]
}
puts [format "spares: %d cells in %d clusters of %d, %.2f %% of %d cells, map in %s" $spare_count $cluster \
  $cluster_cells [expr {100.0 * $spare_count / max(1, $total_cells)}] $total_cells $map_file]
