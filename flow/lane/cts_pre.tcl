# Clock wire estimates
# The platform prices clock wires at the mean of the lower layers, about
# 51 ohm/um, but the tree's long wires run on M5 at about 19, so the tree is
# balanced and repaired against M5.
set_wire_rc -clock -layer M5

# Spare flops of rx_clk and ring_clk, on free sites beside their flops, so
# that the tree takes them as sinks
set ::spare_stage flops
source $::env(LANE_ROOT)/flow/spares.tcl
