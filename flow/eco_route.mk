# Settings of the patch's route (flow/eco_spares.tcl), which is redone when
# this file changes

# Rounds of the router in each call on the patch's nets. With every other net
# held, the patch's nets cannot spread damage to neighbours.
PATCH_ROUTE_ITERATIONS := 30

# Layers of the patch's global routes, of the clock nets among them and the
# share of each layer's tracks kept free. The router still went up to M5
# with M2 to M4, which gave net3516 25% more wire than M2 to M5 and the lane
# 3.9 ps less setup slack at SS (trial routes in run record r15).
PATCH_LANE_SIGNAL_LAYERS := M2-M5
PATCH_LANE_CLOCK_LAYERS := M4-M6
PATCH_LANE_LAYER_ADJUSTMENT := 0.25
