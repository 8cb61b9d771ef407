# Trunk nets and long clock edges on the upper layers, whose wires are fastest
if {[llength $upper_layer_nets]} {
  set_net_routing -layers $trunk_layers $upper_layer_nets
}
