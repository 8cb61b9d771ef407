# Power grid of the lane

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The cells' rails run on M1 and M2. Vertical M5 straps collect them and
# horizontal M6 straps, which are the lane's supply pins, join the M5 straps.
# The top reaches the M6 straps from its M7 straps, anywhere across the lane.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 \
    -width $::env(GRID_M5_WIDTH) -spacing $::env(GRID_M5_SPACING) \
    -pitch $::env(GRID_STRAP_PITCH) -offset $::env(GRID_STRAP_OFFSET)
add_pdn_stripe -grid lane -layer M6 \
    -width $::env(GRID_M6_WIDTH) -spacing $::env(GRID_M6_SPACING) \
    -pitch $::env(GRID_STRAP_PITCH) -offset $::env(GRID_STRAP_OFFSET)
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
