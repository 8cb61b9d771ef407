# Shift-mode hold of the lane's crossings, between the tree and global route
# In shift mode scan_clk reaches the three clock pins at times that the top
# holds only to a range, so hold between registers of different pins is
# repaired against that range here. The stock flow times the functional
# mode alone, and its later stages keep the buffers that this adds.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Wires as the tree step estimates them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
write_db $::env(DATABASE)
