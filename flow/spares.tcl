# Spare cells for metal-only fixes, the clusters after global placement and
# the flops of the slower clocks ahead of the clock tree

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
# SPARE_FLOP_CLOCKS names the other clock ports that get spare flops of their
# own, SPARE_CLOCK_FLOPS of them each, in pairs. The caller sets spare_stage
# to flops to add those, and the clusters come otherwise.
set flop_clocks [expr {[info exists ::env(SPARE_FLOP_CLOCKS)] ? $::env(SPARE_FLOP_CLOCKS) : ""}]
set clock_flop_count [expr {[info exists ::env(SPARE_CLOCK_FLOPS)] ? $::env(SPARE_CLOCK_FLOPS) : 4}]
# SPARE_GATED_CLOCKS names clock gates, by a pattern of their instance names,
# that open only on some cycles, as the memory wrappers' access gates do. A
# spare flop on such a gate's net would load only on those cycles and would
# lengthen the gate's short net, so no spare flop stands by their flops.
set gated_clocks [expr {[info exists ::env(SPARE_GATED_CLOCKS)] ? $::env(SPARE_GATED_CLOCKS) : ""}]
set stage [expr {[info exists ::spare_stage] ? $::spare_stage : "clusters"}]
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
  if {[string match spare_* [$name getName]] && ($stage eq "clusters" || [string match spare_*_p*_* [$name getName]])} {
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

# Cells of each region, and the flops of each clock
# A flop counts as a clock's where its clock pin leads back to the clock's
# port through buffers, inverters, clock gates and the root mux.
proc clock_sources {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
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
  return [lsort -unique $found]
}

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
  set gated 0
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pattern $gated_clocks {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          set gated 1
        }
      }
    }
  }
  if {$gated} {
    continue
  }
  if {![dict exists $clock_nets $start]} {
    dict set clock_nets $start [clock_sources [$clock_pin getNet]]
  }
  foreach port [dict get $clock_nets $start] {
    dict lappend clock_flops $port [list $home $x $y $start [$inst getName]]
  }
}
if {![dict exists $clock_flops $clock_port]} {
  error "no flop of $clock_port to place the spare flops by"
}
set main_flops [dict get $clock_flops $clock_port]

# Spare flops of the other clocks
# They go in on free sites just ahead of the clock tree, so that every other
# cell, the clusters among them, keeps the place that placement and its
# repairs gave it. A clock's flops are cut into equal shares along the longer
# side of their bounding box, and each share gets a pair of spare flops on
# the free sites nearest the flop closest to its centroid, on that flop's
# clock net, so that the tree builder takes them as sinks beside it. Each
# pair has a tie cell of its own, since a cluster may lie far from the
# clock's flops.
if {$stage eq "flops"} {
  set ::spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set ::spare_taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $::spare_site} {
        dict set ::spare_taken $y,$x 1
      }
    }
  }

  # Blocks, hard blockages and the regions of cell groups are kept clear,
  # but for the group of the flop that the spares stand by.
  set obstacles $blocks
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set group_boxes {}
  foreach cell_group [$block getGroups] {
    set group_region [$cell_group getRegion]
    if {$group_region ne "NULL"} {
      dict set group_boxes [$cell_group getName] [lmap box [$group_region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    }
  }

  # Nearest free stretch of sites to (x, y) inside one of the boxes and clear
  # of the obstacles, rows taken in order of distance. The rows and the taken
  # sites are globals, since the flows source this file inside a proc.
  proc free_sites {master x y inside obstacles} {
    set width [$master getWidth]
    set height [$master getHeight]
    set sites [expr {($width + $::spare_site - 1) / $::spare_site}]
    set best ""
    foreach row [lsort -integer -index 0 [lmap row $::spare_rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]] {
      lassign $row distance row_y row_west row_east orient
      if {$best ne "" && $distance >= $best_cost} {
        break
      }
      set first [expr {$row_west + round(double($x - $row_west) / $::spare_site) * $::spare_site}]
      for {set step 0} {$step < 400} {incr step} {
        set cost [expr {$distance + $step * $::spare_site}]
        if {$best ne "" && $cost >= $best_cost} {
          break
        }
        foreach candidate [list [expr {$first - $step * $::spare_site}] [expr {$first + $step * $::spare_site}]] {
          if {$candidate < $row_west || $candidate + $width > $row_east} {
            continue
          }
          set free 0
          foreach box $inside {
            lassign $box x0 y0 x1 y1
            if {$candidate >= $x0 && $candidate + $width <= $x1 && $row_y >= $y0 && $row_y + $height <= $y1} {
              set free 1
            }
          }
          foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$candidate < $x1 && $candidate + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
              set free 0
            }
          }
          for {set k 0} {$free && $k < $sites} {incr k} {
            if {[dict exists $::spare_taken $row_y,[expr {$candidate + $k * $::spare_site}]]} {
              set free 0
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
      error "no free sites for a spare [$master getName] near ($x, $y)"
    }
    lassign $best found_x found_y
    for {set k 0} {$k < $sites} {incr k} {
      dict set ::spare_taken $found_y,[expr {$found_x + $k * $::spare_site}] 1
    }
    return $best
  }

  set flop_master [$db findMaster SDFHx1_ASAP7_75t_$threshold]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$threshold]
  set map_lines {}
  set held_cells {}
  set held_nets {}
  foreach port $flop_clocks {
    if {![dict exists $clock_flops $port]} {
      error "no flop of $port to place its spare flops by"
    }
    set flops [dict get $clock_flops $port]
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set flops [lsort -integer -index $axis $flops]
    set pairs [expr {($clock_flop_count + 1) / 2}]

    for {set pair 0} {$pair < $pairs} {incr pair} {
      set portion [lrange $flops [expr {$pair * [llength $flops] / $pairs}] [expr {($pair + 1) * [llength $flops] / $pairs - 1}]]
      if {![llength $portion]} {
        error "$port has fewer flops than spare pairs"
      }
      set center_x [expr {[tcl::mathop::+ {*}[lmap flop $portion {lindex $flop 1}]] / double([llength $portion])}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap flop $portion {lindex $flop 2}]] / double([llength $portion])}]
      set best ""
      foreach flop $portion {
        set distance [expr {abs([lindex $flop 1] - $center_x) + abs([lindex $flop 2] - $center_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set anchor $flop
        }
      }
      lassign $anchor region anchor_x anchor_y net neighbour
      set neighbour_group [[$block findInst $neighbour] getGroup]
      set inside [list [lrange [lindex $regions [lsearch -exact -index 0 $regions $region]] 1 4]]
      set kept_clear $obstacles
      dict for {name boxes} $group_boxes {
        if {$neighbour_group ne "NULL" && $name eq [$neighbour_group getName]} {
          set inside $boxes
        } else {
          lappend kept_clear {*}$boxes
        }
      }
      if {$neighbour_group ne "NULL" && ![dict exists $group_boxes [$neighbour_group getName]]} {
        set neighbour_group NULL
      }
      set stem spare_${region}_[string map {[ _ ] ""} $port]_p$pair

      set members {}
      set in_pair [expr {min(2, $clock_flop_count - 2 * $pair)}]
      for {set index 0} {$index < $in_pair} {incr index} {
        set inst [odb::dbInst_create $block $flop_master ${stem}_flop_$index]
        [$inst findITerm CLK] connect [$block findNet $net]
        lappend members $inst
      }
      set tie [odb::dbInst_create $block $tie_master ${stem}_tielo]
      set tie_net [odb::dbNet_create $block ${stem}_tielo_net]
      [$tie findITerm L] connect $tie_net
      lappend members $tie
      lappend held_cells [$tie getName]
      lappend held_nets [$tie_net getName]
      foreach inst [lrange $members 0 end-1] {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {CLOCK POWER GROUND}} {
            $iterm connect $tie_net
          }
        }
      }

      foreach inst $members {
        set master [$inst getMaster]
        lassign [free_sites $master [expr {$anchor_x - [$master getWidth] / 2}] \
          [expr {$anchor_y - [$master getHeight] / 2}] $inside $kept_clear] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$neighbour_group ne "NULL"} {
          $neighbour_group addInst $inst
        }
        lappend map_lines [join [list [$inst getName] [$master getName] $region p$pair \
          [expr {$inst eq $tie ? "-" : $port}] [format %.3f [expr {double($x) / $dbu}]] \
          [format %.3f [expr {double($y) / $dbu}]]] "\t"]
      }
      puts [format "spares: %d flops of %s on %s by %s at (%.2f, %.2f) um, the flop nearest the centroid of %d" \
        $in_pair $port $net $neighbour [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] \
        [llength $portion]]
    }
  }
  if {[llength $held_cells]} {
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
  }

  # The map keeps the clusters and takes these in place of any earlier ones
  set channel [open $map_file]
  set kept [lsearch -all -inline -not -regexp [split [string trimright [read $channel] "\n"] "\n"] {^[^\t]*\t[^\t]*\t[^\t]*\tp[0-9]+\t}]
  close $channel
  set channel [open $map_file w]
  puts $channel [join [concat $kept $map_lines] "\n"]
  close $channel
  puts "spares: [llength $map_lines] cells beside the flops of [join $flop_clocks {, }], tie cells among them, added to $map_file"
  return
}

# Cluster sites
# Each region gets its share of clusters, at least one, spread over a grid
# of rows that follows the region's shape. Each row holds an even share and
# spaces its clusters evenly.
set sites {}
set total_cells 0
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  # A region that placement left empty still gets a cluster, since the
  # clock tree and hold repair later put cells there too
  set cells [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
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
  set candidates [lsearch -all -inline -exact -index 0 $main_flops $region]
  set local [llength $candidates]
  if {!$local} {
    set candidates $main_flops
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
    set clock [expr {[string match SDF* [$master getName]] ? $clock_port : "-"}]
    lappend map_lines [join [list [$inst getName] [$master getName] $region $cluster $clock \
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
puts $channel "# spare\tcell\tregion\tcluster\tclock\tx (um)\ty (um) at insertion"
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
