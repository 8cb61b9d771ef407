# vtm_top, functional mode of release 1.5's layout at the 1.41 GHz clock (ps, fF)

# Core period, and each lane's own path behind its reset pins (the pin's
# buffer and the synchronizer's recovery), which its timing view does not
# carry
set core_period 709
# Setup uncertainty, 3% of the period, rounded up to 0.1 ps
set core_setup_uncertainty [expr {ceil(0.3 * $core_period) / 10.0}]
set lane_reset_path 109

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk_0 to rx_clk_7, one forwarded clock for each lane
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk_$lane -period 3333 [get_ports "rx_clk\[$lane\]"]
    set_clock_uncertainty -setup 100 [get_clocks rx_clk_$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk_$lane]
}

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Clock slew
# Every clock tree keeps its transitions within 100 ps, which the trees are
# built to meet at the slow corner (see the plan's clocking section).
set_max_transition 100 -clock_path [all_clocks]

# Test controls
# Functional mode holds test_mode low, so the clock muxes pass the functional
# clocks, the gates follow their enables and the reset synchronizers drive
# their regions. scan_en is low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# rx ports, lane N's bits against rx_clk_N at the pin
foreach lane {0 1 2 3 4 5 6 7} {
    set bits [list "rx_valid\[$lane\]" "rx_die\[$lane\]" "rx_last\[$lane\]" "rx_rst_n\[$lane\]"]
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend bits "rx_data\[[expr {64 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend bits "rx_step\[[expr {6 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend bits "rx_col\[[expr {12 * $lane + $bit}]\]"
    }
    set_input_delay -clock rx_clk_$lane -max 1330 [get_ports $bits]
    set_input_delay -clock rx_clk_$lane -min 200 [get_ports $bits]
}

# Flip bitmap and readout ports on the north edge
set north_outputs [get_ports {fb_valid[*] fb_data[*] fb_die[*] fb_step[*] fb_col[*] fb_last[*]
    ro_valid ro_data[*] ro_lane[*] ro_die ro_kind ro_last}]
set_output_delay {*}$core_side -max 320 $north_outputs
set_output_delay {*}$core_side -min 0 $north_outputs
set_input_delay {*}$core_side -max 320 [get_ports ro_ready]
set_input_delay {*}$core_side -min 0 [get_ports ro_ready]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_node[*] ring_in_reg[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_node[*] ring_out_reg[*] ring_out_data[*]}]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# Resets
# Each reset is asserted asynchronously and reaches synchronizers in other
# domains than its own. Its external delay is that of its port group (the
# core reset takes that of the north ports), and the rest of its path is
# bounded by the core period. Its release is synchronized, so it has no hold
# check. The bound ignores clock latency, so the external delay counts from
# the clock's edge at its port and not from the registers' mean arrival,
# which would take the tree's latency off the bound.
set_input_delay -clock core_clk -max 320 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk -max 5000 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
set_max_delay [expr {320 + $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {1330 + $core_period}] -ignore_clock_latency -from [get_ports rx_rst_n[*]]
set_max_delay [expr {5000 + $core_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n[*] ring_rst_n}]

# Each lane's own path behind its reset pins takes up to lane_reset_path of
# those bounds, so the top keeps its share to the lane pins to the rest.
# Flat timing of the whole once found ring_rst_n 21 ps late at the farthest
# lane without this.
set_max_delay [expr {320 + $core_period - $lane_reset_path}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_lane*/core_rst_n]
set_max_delay [expr {1330 + $core_period - $lane_reset_path}] -ignore_clock_latency -from [get_ports rx_rst_n[*]] -to [get_pins u_lane*/rx_rst_n]
set_max_delay [expr {5000 + $core_period - $lane_reset_path}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_lane*/ring_rst_n]

# Scan ports
# The chains carry data only in shift mode. Here scan_en keeps every flop on
# its functional input, so scan_in reaches no flop, and scan_out is a flop's
# output. They take the north ports' budget, so that no port is left open.
set_input_delay {*}$core_side -max 320 [get_ports scan_in[*]]
set_input_delay {*}$core_side -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_side -max 320 [get_ports scan_out[*]]
set_output_delay {*}$core_side -min 0 [get_ports scan_out[*]]

# scan_en holds every scan flop on its functional input, here and inside the
# lanes, so the chains carry nothing in this mode. They enter the lanes at
# flops of the rx clocks, and as crossings these paths keep a bound of one
# core period, and no hold check.
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_lane*/scan_in*]
set_false_path -hold -to [get_pins u_lane*/scan_in*]

# scan_clk stays low outside shift mode. test_mode already blocks it at
# every clock mux, and holding the port too leaves it no data budget.
set_case_analysis 0 [get_ports scan_clk]

# Clock crossings
# The ring head hands gate requests to the core clock and gate status back
# through synchronizers, so we bound each crossing by the core period and
# drop its hold check. The rx crossings lie inside the lanes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
