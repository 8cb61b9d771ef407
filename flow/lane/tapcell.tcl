# Well taps
# A tap in every row at most the tap distance apart, and one at each row end,
# keeps each cell within the kit's reach of a tap along both its wells.
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
