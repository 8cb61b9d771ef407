# Clock wire estimates
# The platform prices clock wires at the mean of the lower layers, about
# 51 ohm/um, but the tree's long wires run on M5 at about 19, so the tree is
# balanced and repaired against M5.
set_wire_rc -clock -layer M5
