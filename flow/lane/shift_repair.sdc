# Shift-mode hold repair of the lane (layout flow only)
source $::env(LANE_SHIFT_SDC)

# In shift mode the top brings scan_clk to the rx and ring pins within a
# range of the core pin (the plan's clocking section derives 20 ps). A source
# latency of that range on those pins gives every path between registers of
# different pins that much more hold to meet. Paths within one pin share the
# latency, and pessimism removal takes it off them.
set_clock_latency -source -early -20 [get_ports {rx_clk ring_clk}]
set_clock_latency -source -late 20 [get_ports {rx_clk ring_clk}]

# Port paths keep the hold of the functional repair, so this pass leaves them
# alone. Their budgets count from one register, which may lie behind any pin.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
