# vtm_lane, functional mode of release 1.5's layout at the 1.41 GHz clock (ps, fF)

# Core period and the plan's split of a crossing through the north edge
# The lane keeps lane_share for the register beside its edge and the top
# takes the rest of the period after the setup uncertainty.
set core_period 709
# Setup uncertainty, 3% of the period, rounded up to 0.1 ps
set core_setup_uncertainty [expr {ceil(0.3 * $core_period) / 10.0}]
set lane_share 270
set top_share [expr {$core_period - $core_setup_uncertainty - $lane_share}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 3333 [get_ports rx_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Clock slew
# Every clock tree keeps its transitions within 100 ps, which the trees are
# built to meet at the slow corner (see the plan's clocking section).
set_max_transition 100 -clock_path [all_clocks]

# Test controls
# Functional mode holds test_mode and scan_en low, so the reset synchronizers
# drive their regions and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# rx port, timed at the pin against the forwarded clock
set rx_inputs [get_ports {rx_valid rx_data[*] rx_die rx_step[*] rx_col[*] rx_last}]
set_input_delay -clock rx_clk -max 1330 $rx_inputs
set_input_delay -clock rx_clk -min 200 $rx_inputs

# Memory, stream and readout ports
# Each of these is a register-to-register path through the lane's north edge.
# The top takes top_share of the cycle for its wire through the memory
# channels and its register's setup, and the lane keeps lane_share.
set core_side [at_mean_arrival core_clk]
set top_inputs [get_ports {bk_rdata[*] hs_rdata[*] gate_req ro_ready}]
set top_outputs [get_ports {bk_addr[*] bk_ce[*] bk_we[*] bk_wdata[*]
    hs_raddr[*] hs_ren[*] hs_waddr[*] hs_wen[*] hs_wdata[*] gate_idle
    fb_valid fb_data[*] fb_die fb_step[*] fb_col[*] fb_last
    ro_valid ro_data[*] ro_die ro_kind ro_last ro_pending[*]}]
set_input_delay {*}$core_side -max $top_share $top_inputs
set_input_delay {*}$core_side -min 0 $top_inputs
set_output_delay {*}$core_side -max $top_share $top_outputs
set_output_delay {*}$core_side -min 0 $top_outputs

# Register ring
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_node[*] ring_in_reg[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_node[*] ring_out_reg[*] ring_out_data[*]}]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# Resets
# Each reset is asserted asynchronously and reaches the synchronizers of all
# three domains. Its external delay is that of its port group, and the rest
# of its path inside the lane is bounded by the core period. Its release is
# synchronized, so it has no hold check.
set_input_delay {*}$core_side -max $top_share [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]
set_input_delay -clock rx_clk -max 1330 [get_ports rx_rst_n]
set_input_delay -clock rx_clk -min 200 [get_ports rx_rst_n]
set_input_delay {*}$ring_side -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring_side -min 0 [get_ports ring_rst_n]
set_max_delay [expr {$top_share + $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {1330 + $core_period}] -ignore_clock_latency -from [get_ports rx_rst_n]
set_max_delay [expr {5000 + $core_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]

# Scan ports
# The chains carry data only in shift mode. Here scan_en keeps every flop on
# its functional input, so scan_in reaches no flop, and scan_out is a flop's
# output. They take the budget of the other ports to the top.
set_input_delay {*}$core_side -max $top_share [get_ports scan_in[*]]
set_input_delay {*}$core_side -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_side -max $top_share [get_ports scan_out[*]]
set_output_delay {*}$core_side -min 0 [get_ports scan_out[*]]

# Clock crossings
# The three clocks are asynchronous. Every crossing goes through a
# synchronizer, a Gray-coded pointer or a toggle handshake, so we bound its
# delay by the shorter period of the two clocks and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 3333 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_max_delay 3333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]
