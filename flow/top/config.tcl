# vtm_top layout settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(TOP_BUILD)
set hooks_dir [file normalize [file dirname [info script]]/../../tools/hooks]

# Inputs
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set lane_lef $::env(LANE_LEF)

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_128x64.lib
lappend slow_libs $::env(LANE_LIB_SS)

set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)

# Cells that repairs must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Floorplan
set top_utilization 0.62
set south_strip 4.0
set gate_strip 8.0
set north_strip 6.6
set lane_channel 10.0
set ram_channel 8.0
set ram_row_gap 2.0
set core_margin 0.54

# Macro keep-outs and rows
set macro_halo_x 1.0
set macro_halo_y 1.0
set ram_grid_halo {1.0 0.0 1.0 0.0}
set lane_halo 1.0

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layer M5
set ro_pin_span 120.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 10.8}
set m6_strap {0.288 0.096 10.8}
set m7_strap {0.544 0.4 10.8}
set m8_strap {1.6 1.6 21.6}
set m9_strap {1.6 1.6 21.6}
set ram_m5_strap {0.12 0.072 5.4}
set ram_m6_strap {0.288 0.096 5.4}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Gate strip
set ring_head_density 0.5
set gate_strip_density 20
set margin_density 1

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Placement
set place_density 0.55
set worst_setup_goal -0.035
