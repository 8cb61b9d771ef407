# Trunk nets of the core clock on the upper layers, whose wires are fastest
set_net_routing -layers $trunk_layers $trunk_nets
