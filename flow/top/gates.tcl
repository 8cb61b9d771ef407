# vtm_top gate strip

source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lanes and the strip between them and the memories
set strip_low 0
set strip_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lane_box $index $box
    set strip_low [expr {max($strip_low, [$box yMax])}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > $strip_low} {
    set strip_high [expr {min($strip_high, [$box yMin])}]
  }
}

# Rows that lie wholly in the strip, by height
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high} {
    dict lappend strip_rows [$box yMin] $row
  }
}
set row_heights [lsort -integer [dict keys $strip_rows]]
if {[llength $row_heights] < 3} {
  error "the gate strip has [llength $row_heights] rows"
}

# Sites already taken in the strip, by row height
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $strip_low || [$box yMin] >= $strip_high || [[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The nearest free stretch of sites for one cell, searched outward from x
proc place_in_strip {inst height x} {
  upvar strip_rows strip_rows taken taken
  set width [[$inst getMaster] getWidth]
  foreach row [dict get $strip_rows $height] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set free 1
        if {[dict exists $taken $height]} {
          foreach span [dict get $taken $height] {
            lassign $span low high
            if {$candidate < $high && $candidate + $width > $low} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate $height
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
          dict lappend taken $height [list $candidate [expr {$candidate + $width}]]
          return [expr {$candidate + $width}]
        }
      }
    }
  }
  error "no free sites near [$inst getName] in the gate strip"
}

# The cells from a gate's enable pin back to its flop
proc enable_chain {gate} {
  set chain {}
  set iterm [$gate findITerm ENA]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "enable of [$gate getName] has no driver"
    }
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} {
      return $chain
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      error "enable of [$gate getName] comes through logic at [$driver getName]"
    }
    set iterm [lindex $inputs 0]
  }
  error "enable of [$gate getName] has no flop within four cells"
}

# Gates: the partition gate drives a lane's clock pin, the SRAM-group gate
# the clocks of that lane's memories
set gates {}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || $gclk eq ""} {
    continue
  }

  # The memory wrappers' own gates lie behind an SRAM-group gate
  set upstream [[$inst findITerm CLK] getNet]
  set behind_gate 0
  foreach iterm [$upstream getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      set behind_gate 1
    }
  }
  if {$behind_gate} {
    continue
  }
  set lane ""
  foreach load [[$gclk getNet] getITerms] {
    set name [[$load getInst] getName]
    if {[regexp {^u_lane(\d+)$} $name -> index]} {
      set lane $index
      set kind partition
      break
    }
    if {[regexp {^u_mem(\d+)\\?[./]} $name -> index]} {
      set lane $index
      set kind sram
    }
  }
  if {$lane eq ""} {
    error "clock gate [$inst getName] feeds no lane and no memory"
  }
  dict set gates $lane $kind [concat [list $inst] [enable_chain $inst]]
}
if {[dict size $gates] != [dict size $lane_box]} {
  error "found gates of [dict size $gates] lanes"
}

# Gates in the fastest threshold, at a drive that takes the long wire from
# the partition gate to the lane's rx mux
dict for {lane kinds} $gates {
  foreach kind {partition sram} {
    [lindex [dict get $kinds $kind] 0] swapMaster [[ord::get_db] findMaster $gate_cell]
  }
}

# Both gates sit in the middle row at the lane's centre, back to back, with
# their enable flops outside them. Repairs would size or drop cells placed by
# hand, so these keep their masters.
set gate_row [lindex $row_heights [expr {[llength $row_heights] / 2}]]
set placed {}
dict for {lane kinds} $gates {
  set box [dict get $lane_box $lane]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set east $centre
  foreach inst [dict get $kinds sram] {
    if {$inst ni $placed} {
      set east [place_in_strip $inst $gate_row $east]
      lappend placed $inst
    }
  }
  set west $centre
  foreach inst [dict get $kinds partition] {
    if {$inst ni $placed} {
      set width [[$inst getMaster] getWidth]
      place_in_strip $inst $gate_row [expr {$west - $width}]
      set west [[$inst getBBox] xMin]
      lappend placed $inst
    }
  }
}
puts "gate strip: [llength $placed] cells placed by hand"

# Ring head at the west end of the strip, above lane 0
# Only its ring-side registers are held there. Its core side steers the
# gates of all eight lanes, and held at the west end it lost the logic that
# repairs added to it to the lanes, so that its paths crossed the die twice
# in one cycle.
set head_area 0
set head_cells {}
foreach cell [all_registers -clock ring_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match u_ring_head* [$inst getName]]} {
    lappend head_cells $inst
    set master [$inst getMaster]
    set head_area [expr {$head_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set strip_bottom [lindex $row_heights 0]
set strip_top [[[lindex [dict get $strip_rows [lindex $row_heights end]] 0] getBBox] yMax]
set head_width [expr {round($head_area / $ring_head_density / ($strip_top - $strip_bottom))}]
set head_west [[dict get $lane_box 0] xMin]
set head_east [expr {$head_west + $head_width}]
set region [odb::dbRegion_create $block ring_head]
odb::dbBox_create $region $head_west $strip_bottom $head_east $strip_top
set group [odb::dbGroup_create $region ring_head]
foreach inst $head_cells {
  $group addInst $inst
}
puts [format "ring head: %d registers in %.1f um at the west end" [llength $head_cells] [expr {double($head_width) / $dbu}]]

# The rest of the strip is kept thin, for the clock trunk to come, for the
# lane buses that cross it and for the wires of the west pins that turn into
# it. The wrapper registers belong in the memories' pin channels.
set core [$block getCoreArea]
proc thin_area {west south east north density} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -region [list [expr {double($west) / $dbu}] [expr {double($south) / $dbu}] \
    [expr {double($east) / $dbu}] [expr {double($north) / $dbu}]] -max_density $density
}
thin_area [$core xMin] $strip_bottom $head_west $strip_top $gate_strip_density
thin_area $head_east $strip_bottom [$core xMax] $strip_top $gate_strip_density

# The margins beside the outer lanes carry the wires of the west pins and of
# the lanes' ring and scan ports, so cells keep out of them.
set lane_row_bottom [[dict get $lane_box 0] yMin]
thin_area [$core xMin] $lane_row_bottom [[dict get $lane_box 0] xMin] $strip_bottom $margin_density
set last [lindex [lsort -integer [dict keys $lane_box]] end]
thin_area [[dict get $lane_box $last] xMax] $lane_row_bottom [$core xMax] $strip_bottom $margin_density

write_db $build_dir/gates.odb
write_def $build_dir/gates.def
