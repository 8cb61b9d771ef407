# vtm_top, scan shift mode of release 1.5's layout at the 1.41 GHz clock (ps, fF)
# Shift mode runs on scan_clk alone, so it is release 1.3's.

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Clock slew
# Every clock tree keeps its transitions within 100 ps, which the trees are
# built to meet at the slow corner (see the plan's clocking section).
set_max_transition 100 -clock_path [all_clocks]

# Test controls
# Shift mode holds test_mode high, so every clock mux selects scan_clk, every
# gate passes it and the reset synchronizers hold their regions out of reset.
# scan_en is high, so every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# Scan ports
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_side -max 5000 $scan_inputs
set_input_delay {*}$scan_side -min 0 $scan_inputs
set_output_delay {*}$scan_side -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$scan_side -min 0 [get_ports scan_out[*]]

# Functional ports
# They hold no data in shift mode, and take the same 5 ns budget as the
# scan ports so that every flop that they reach stays timed.
set data_inputs [get_ports {rx_valid[*] rx_data[*] rx_die[*] rx_step[*] rx_col[*] rx_last[*]
    ro_ready ring_in_valid ring_in_write ring_in_node[*] ring_in_reg[*] ring_in_data[*]}]
set data_outputs [get_ports {fb_valid[*] fb_data[*] fb_die[*] fb_step[*] fb_col[*] fb_last[*]
    ro_valid ro_data[*] ro_lane[*] ro_die ro_kind ro_last
    ring_out_valid ring_out_write ring_out_node[*] ring_out_reg[*] ring_out_data[*]}]
set_input_delay {*}$scan_side -max 5000 $data_inputs
set_input_delay {*}$scan_side -min 0 $data_inputs

# The functional clocks reach only the clock muxes, which test_mode holds on
# scan_clk, and take the same budget so that no input is left open.
set clock_inputs [get_ports {core_clk ring_clk rx_clk[*]}]
set_input_delay {*}$scan_side -max 5000 $clock_inputs
set_input_delay {*}$scan_side -min 0 $clock_inputs
set_output_delay {*}$scan_side -max 5000 $data_outputs
set_output_delay {*}$scan_side -min 0 $data_outputs

# Resets
# The resets stay asynchronous in shift mode, so their release is bounded by
# the scan period, counted from the pin, and has no hold check. The bound
# ignores clock latency, so the delay counts from the clock's edge at its port.
set resets [get_ports {core_rst_n rx_rst_n[*] ring_rst_n}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
