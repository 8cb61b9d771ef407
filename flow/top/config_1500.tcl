# vtm_top layout settings of the 1.5 GHz grade, over flow/top/config.tcl

# Floorplan
# The grade keeps release 1.3's outline, so that it drops into the same slot.
set ::env(TOP_OUTLINE_LEF) [file normalize [file dirname [info script]]/../../views/eco/vtm_top/vtm_top.lef]
