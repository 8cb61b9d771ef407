# vtm_top taps and power grid

source [file dirname [info script]]/open.tcl

# Taps, also in the short rows beside macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 over the cell areas, M7 to M9 over the die.
# M5 and M6 end at the core, since the edge pins lie on M5 and M6 and
# straps reaching the die's edge shorted them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 4}]
}
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 4}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Channel straps
# The wrapper registers and their clock buffers fill the rows between the
# memories, and at the core grid's M5 pitch those rows ran up to 5 um past
# their last strap, which dropped 1.5% under a clock buffer. So each run of
# rows between memories gets an M5 pair near either end, unless a core strap
# already lies within reach. The pairs span only the memory rows: keep-outs
# on M5 cut them above and below while the grid is built.
set channel_inset 0.6
set channel_reach 2.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeregfile_128x64}} {
    lappend memories $inst
  }
}
set rows_south [tcl::mathfunc::min {*}[lmap inst $memories {[$inst getBBox] yMin}]]
set rows_north [tcl::mathfunc::max {*}[lmap inst $memories {[$inst getBBox] yMax}]]

set halo [expr {round($macro_halo_x * $dbu)}]
set taken [lsort -integer -index 0 [lmap inst $memories {
  list [expr {[[$inst getBBox] xMin] - $halo}] [expr {[[$inst getBBox] xMax] + $halo}]
}]]
set runs {}
set west [$core xMin]
foreach span $taken {
  lassign $span start end
  if {$start > $west} {
    lappend runs [list $west $start]
  }
  set west [expr {max($west, $end)}]
}
if {$west < [$core xMax]} {
  lappend runs [list $west [$core xMax]]
}

lassign $m5_strap width spacing pitch
set pair [expr {2 * $width + $spacing}]
set core_pitch [expr {round($pitch * $dbu)}]
set core_offset [expr {round($pitch / 4 * $dbu)}]
set reach [expr {round($channel_reach * $dbu)}]
set channel_straps {}
foreach run $runs {
  lassign $run west east
  foreach x [list [expr {$west + round(($channel_inset + $width / 2) * $dbu)}] \
                  [expr {$east - round(($channel_inset + $pair - $width / 2) * $dbu)}]] {
    set phase [expr {($x - [$core xMin] - $core_offset) % $core_pitch}]
    if {$phase >= $reach && $core_pitch - $phase >= $reach} {
      lappend channel_straps $x
    }
  }
}
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set m5 [[ord::get_db_tech] findLayer M5]
set margin [expr {round($spacing * $dbu)}]
set keepouts {}
foreach x [lsort -unique -integer $channel_straps] {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $core_width \
    -offset [expr {double($x - [$core xMin]) / $dbu}] -number_of_straps 1
  set strap_west [expr {$x - round($width / 2 * $dbu) - $margin}]
  set strap_east [expr {$x + round(($pair - $width / 2) * $dbu) + $margin}]
  foreach {south north} [list [$die yMin] $rows_south $rows_north [$die yMax]] {
    lappend keepouts [odb::dbObstruction_create $block $m5 $strap_west $south $strap_east $north]
  }
}

# Lanes: their M6 straps join the core grid's M7
define_pdn_grid -name lanes -macro -cells vtm_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs: M5 across the M4 supply pins, M6 up to the core grid's M7
define_pdn_grid -name memories -macro -cells fakeram_256x128 -voltage_domains CORE -halo $ram_grid_halo
foreach {layer strap} [list M5 $ram_m5_strap M6 $ram_m6_strap] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Register files
# They draw about six times the SRAMs' current per area, and the core grid's
# M7 pitch does not divide the lane pitch, so some of them had no M7 strap of
# one net over their M6 straps. They get a dense grid with M7 straps of their
# own, which replace the core grid's M7 over them and land on its M8. The
# straps start 1.2 um in from the west edge, clear of the SRAM grid's halo.
set rf_straps {
  M5 {0.12 0.072 1.35 1.2}
  M6 {0.288 0.096 1.35 0.3}
  M7 {0.544 0.4 5.4 1.2}
}
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE
foreach {layer strap} $rf_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid register_files -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid register_files -layers {M7 M8}

# Rows beside the memories start or end far from the core grid's straps,
# whose M5 the memories' grids cut away, and their rails hung out up to 10 um
# with clock buffers at the ends. We have pdngen add straps for such rails.
pdngen -feed_rail_ends -failed_via_report $build_dir/power_vias.rpt
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/power.odb
write_def $build_dir/power.def
