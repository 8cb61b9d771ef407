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

# Lanes: their M6 straps join the core grid's M7
define_pdn_grid -name lanes -macro -cells vtm_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Memories: M5 across the M4 supply pins, M6 up to the core grid's M7
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
  -halo $ram_grid_halo
foreach {layer strap} [list M5 $ram_m5_strap M6 $ram_m6_strap] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen -failed_via_report $build_dir/power_vias.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/power.odb
write_def $build_dir/power.def
