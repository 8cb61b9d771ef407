# vtm_top floorplan

source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/checks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs [list $lane_lef]] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design vtm_top
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Measured areas
set cell_area 0.0
set ram_area 0.0
set lane_area 0.0
set lanes {}
set banks {}
set hists {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  switch -glob -- [$master getName] {
    vtm_lane {
      set lane_area [expr {$lane_area + $area}]
      if {![regexp {u_lane(\d+)$} $name -> index]} {
        error "lane instance $name has no index"
      }
      dict set lanes $index $inst
    }
    fakeram_256x128 {
      set ram_area [expr {$ram_area + $area}]
      if {![regexp {u_mem(\d+)\\?[./]u_bank(\d+)\\?[./]u_ram$} $name -> index bank]} {
        error "memory instance $name does not follow u_memN/u_bankB/u_ram"
      }
      dict set banks $index $bank $inst
    }
    fakeregfile_128x64 {
      set ram_area [expr {$ram_area + $area}]
      if {![regexp {u_mem(\d+)\\?[./]u_hist(\d+)\\?[./]u_ram$} $name -> index hist]} {
        error "memory instance $name does not follow u_memN/u_histM/u_ram"
      }
      dict set hists $index $hist $inst
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set lane_count [dict size $lanes]
dict for {index inst} $lanes {
  if {![dict exists $banks $index] || [dict size [dict get $banks $index]] != 4
      || ![dict exists $hists $index] || [dict size [dict get $hists $index]] != 2} {
    error "lane $index does not have four banks and two histogram memories"
  }
}

lassign [master_size vtm_lane] lane_width lane_height
lassign [master_size fakeram_256x128] ram_width ram_height
lassign [master_size fakeregfile_128x64] rf_width rf_height
set site_width 0.054
set row_height 0.27

# Bands from south to north
# Blocks stand on the M4 track grid (0.048 um) and lanes also on the M3 and
# M5 grids (0.144 um in x), so that the pins at their edges are on track.
set lane_y [snap_up $south_strip 0.048]
set ram0_y [snap_up [expr {$lane_y + $lane_height + $gate_strip}] 0.048]
set ram1_y [snap_up [expr {$ram0_y + $ram_height + $ram_row_gap}] 0.048]
set north_y [expr {$ram1_y + $ram_height}]
set die_height [snap_up [expr {$north_y + $north_strip}] $row_height]

# Die width from utilization, at least one channel between lanes
set core_needed [expr {($cell_area + $ram_area + $lane_area) / $top_utilization}]
set core_height [expr {$die_height - 2 * $core_margin}]
set pitch_from_area [expr {($core_needed / $core_height + 2 * $core_margin) / $lane_count}]
set ram_block [expr {2 * $ram_width + $ram_channel + $rf_width + $ram_channel}]
set lane_pitch [expr {max($pitch_from_area, $lane_width + $lane_channel, $ram_block + $lane_channel)}]
set lane_pitch [snap_up $lane_pitch 0.144]
set die_width [snap_up [expr {$lane_count * $lane_pitch}] $site_width]

# A build that keeps an earlier layout's outline reads it from that layout's
# abstract. Its lanes and memories are the same, so the bands give the same
# height, and the lane pitch follows from the width.
if {[info exists ::env(TOP_OUTLINE_LEF)] && $::env(TOP_OUTLINE_LEF) ne ""} {
  set lef [read [open $::env(TOP_OUTLINE_LEF)]]
  if {![regexp {MACRO vtm_top.*?SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> kept_width kept_height]} {
    error "no outline of vtm_top in $::env(TOP_OUTLINE_LEF)"
  }
  if {abs($kept_height - $die_height) > 1e-6} {
    error "the bands give a die height of $die_height um, the kept outline $kept_height um"
  }
  set lane_pitch [snap_up [expr {$kept_width / $lane_count}] 0.144]
  set die_width [snap_up [expr {$lane_count * $lane_pitch}] $site_width]
  if {abs($kept_width - $die_width) > 1e-6} {
    error "the kept width of $kept_width um gives no lane pitch on the 0.144 um grid"
  }
}

set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Lane row, west to east
dict for {index inst} $lanes {
  set x [snap_up [expr {$index * $lane_pitch + ($lane_pitch - $lane_width) / 2}] 0.144]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
  dict set lane_x $index $x
}

# Memory rows above each lane: banks 0 and 1 below, 2 and 3 above, each
# pair facing its pins into one channel; histogram memories stacked beside
# the lower pair with their pins towards the logic between columns.
dict for {index inst} $lanes {
  set west [dict get $lane_x $index]
  set east_pair [expr {$west + $ram_width + $ram_channel}]
  set rf_x [expr {$east_pair + $ram_width}]
  foreach {bank x y orient} [list 0 $west $ram0_y MY 1 $east_pair $ram0_y R0 \
                                 2 $west $ram1_y MY 3 $east_pair $ram1_y R0] {
    set ram [dict get $banks $index $bank]
    place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orient
  }
  foreach hist {0 1} {
    set ram [dict get $hists $index $hist]
    set y [expr {$ram0_y + $hist * $rf_height}]
    place_macro -macro_name [$ram getName] -location [list $rf_x $y] -orientation MY
  }
}

check_macros

# Keep-outs around blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "vtm_lane"} {
    set halo_x [expr {round($lane_halo * $dbu)}]
    set halo_y $halo_x
  } else {
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
  }
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  $inst setPlacementStatus FIRM
}

set core_size [expr {($die_width - 2 * $core_margin) * $core_height}]
set utilization [expr {100.0 * ($cell_area + $ram_area + $lane_area) / $core_size}]
set report [open $build_dir/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "lane pitch %.3f um (%.3f from area), lane %.3f x %.3f um, channel %.3f um" \
  $lane_pitch $pitch_from_area $lane_width $lane_height [expr {$lane_pitch - $lane_width}]]
puts $report [format "south strip %.3f, lane row %.3f, gate strip %.3f, macro rows %.3f, north strip %.3f um" \
  $lane_y $lane_height [expr {$ram0_y - $lane_y - $lane_height}] [expr {$north_y - $ram0_y}] \
  [expr {$die_height - $north_y}]]
puts $report [format "areas: top cells %.1f, memories %.1f, lanes %.1f, core %.1f um2" \
  $cell_area $ram_area $lane_area $core_size]
puts $report [format "utilization %.1f %%" $utilization]
close $report
puts [read [open $build_dir/floorplan.txt]]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
