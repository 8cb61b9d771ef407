# vtm_top layout settings of the 1.5 GHz grade, over flow/top/config.tcl

# Floorplan
# The grade keeps release 1.3's outline, so that it drops into the same slot.
set ::env(TOP_OUTLINE_LEF) [file normalize [file dirname [info script]]/../../views/eco/vtm_top/vtm_top.lef]

# Pins
# Each pin stands where release 1.3's abstract has it. The stock pin placer
# orders the pins of a group by the netlist's connections, and the grade's
# netlist moved 693 of them by a track or more.
set kept_pins_lef $::env(TOP_OUTLINE_LEF)
