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

set fast_libs [string map {_SS_ _FF_} [lrange $slow_libs 0 end-1]]
lappend fast_libs $::env(LANE_LIB_FF)

set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
if {[info exists ::env(TOP_SHIFT_SDC)]} {
  set shift_sdc_file $::env(TOP_SHIFT_SDC)
} else {
  set shift_sdc_file [file normalize [file dirname [info script]]/../../constraints/vtm_top.shift.sdc]
}

# Cells that repairs must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
# Hold repair takes the kit's larger delay cells, which the list above bars
# elsewhere, and no plain buffers. With buffers it put up to four before a
# memory input, whose model asks 50 ps of hold, and one delay cell serves.
set hold_delay_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred_cells {BUFx*_ASAP7_75t_*}

# Floorplan
set top_utilization 0.62

# The floorplan counts the netlist's cells with the memories and lanes at 62%.
# Placement then adds port buffers and the buffers of timing-driven repair,
# about 3,400 um2 or 1.9 points. The blocks are 95% of the instance area and
# only the top's own cells grow, so we allow 1 point under and 3 over.
set utilization_tolerance {1 3}

set south_strip 4.0
set gate_strip 8.0
set north_strip 6.6
set lane_channel 10.0

# The memories' pin channels are 11 um wide. At 8 the rows there had no room
# for the hold buffers that the memories' inputs need at the fast corner, and
# the histogram memories' pins could not be reached without router
# violations. The lane pitch has room for 11.
set ram_channel 11.0

set ram_row_gap 2.0
set core_margin 0.54

# Macro keep-outs and rows
set macro_halo_x 1.0
set macro_halo_y 1.0
set ram_grid_halo {1.0 0.0 1.0 0.0}
set lane_halo 1.0

# Pins
set pin_sides {
  south {rx_* core_clk core_rst_n scan_clk}
  north {fb_* ro_*}
  west {ring_* test_mode scan_en scan_in* scan_out*}
}
set pin_layers {south M5 north M5 west {M4 M6}}
set ro_pin_span 120.0

# Taps
# The lane places the LVT tap, its first threshold, and we place the same one.
# Sign-off's well check at the top credited the lanes' taps only when the
# top's own taps were of that kind.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 10.8}
set m6_strap {0.288 0.096 10.8}
set m7_strap {0.544 0.4 10.8}
set m8_strap {1.6 1.6 10.8}
set m9_strap {1.6 1.6 10.8}
set ram_m5_strap {0.12 0.072 5.4}
set ram_m6_strap {0.288 0.096 5.4}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Gate strip
set ring_head_density 0.5
set gate_strip_density 20
set margin_density 1

# Clock trunk
set root_mux_cell AO22x2_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
# The trunk's buffers are BUFx12f. Each BUFx24 loaded its wire with about
# twice the input capacitance, and on the routed top every gate input came
# 34 ps earlier at the slow corner with BUFx12f in its place.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set leaf_buffer BUFx4_ASAP7_75t_SL
# The north leaf buffer drives the 100 to 170 um from the strip to the north
# rows
set north_leaf_buffer BUFx12f_ASAP7_75t_SL
set lane_clock_buffer BUFx12f_ASAP7_75t_SL
set scan_clock_buffer BUFx12f_ASAP7_75t_SL
# Longest scan_clk wire between two of its buffers, in um
set scan_span 100.0
set channel_stages 1
set trunk_span 80.0
set trunk_layers M6-M7
# Clock nets between tree cells whose pins span more than this, in um, go
# on the trunk's layers too
set long_clock_edge 40.0

# Trunk wires keep the least width and double spacing. Sign-off's extraction
# takes every wire at its layer's least width, so 0.16 um wires gained
# nothing there, and the flow then timed the trunk 25 to 35 ps faster than
# sign-off at the fast corner. At the least width a wire of 160 um took as
# long as the buffer that drove it, so the branches get a repeater every
# 80 um.
set trunk_spacing {M6:M7 *2}

# Trees
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_skew 20
# Most flops that one north tree takes
set north_tree_sinks 700
# The trees aim at 40 ps edges on register pins at the slow corner, with
# 20 ps of skew inside each. Left at the SDC's limit, the trees behind the
# SRAM-group gates drove 70 fF from one buffer and came about 20 ps later.
set tree_slew 40
# Tree buffer inputs slower than this on the global route, in ps, are mended
set tree_slew_fix 65
# Trees are balanced in steps of one delay buffer ahead of a leaf buffer,
# which adds 14 ps with BUFx6f and 22 ps with BUFx4 at the slow corner. A
# step smaller than the buffer's delay ratcheted: each round the latest tree
# rose by the overshoot, 8 ps a round with BUFx4 at a 12 ps step.
set balance_buffer BUFx6f_ASAP7_75t_SL
set balance_step 14
set balance_rounds 8
# An access gate whose registers come this much before the mean of their
# tree takes one balance buffer, in ps
set access_balance_step 10
# Access gates whose registers see a slower edge than this at the slow
# corner take the next size of the list; sign-off holds register clock pins
# to 60 ps at the typical corner, about 75 ps at the slow one
set access_gate_cells {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set access_slew_fix 60

# Repair behind the tree
# Against the extraction that sign-off uses, setup lost up to 7 ps between
# the global route and the routed top, and hold at the fast corner up to
# 6 ps, so repairs keep 15 ps in hand for each. The routed top is then
# held to 5 ps (the plan's budgets).
set setup_margin 15
set hold_margin 15

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# At 0.25 the global route overflowed at the lanes' corners by the strip.
set layer_adjustment 0.10

# Detailed route, stopped after an hour if it has not closed
set droute_iterations 64
set droute_time_limit 3600

# Fill, in each threshold, since a filler takes the implant of its neighbours
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Placement
set place_density 0.55
set test_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
# The resets, ro_ready and the scan outputs had buffers of the repairs in
# release 1.1, which buffered them against crosstalk, and need their own
# since.
set buffered_ports {rx_* ring_in_* ro_ready core_rst_n ring_rst_n scan_out*}
# In shift mode the rx inputs meet the lanes' rx registers some 100 ps after
# the top's mean arrival, from which their budget counts, so their port
# buffer is a delay cell. With plain buffers they took 1,000 delay cells more
# at global route, and the lanes' south edges overflowed.
set port_delay_buffer HB4xp67_ASAP7_75t_R
set delay_buffered_ports {rx_*}
set worst_setup_goal -0.035

# Settings of another build, such as a speed grade, over the ones above
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}
