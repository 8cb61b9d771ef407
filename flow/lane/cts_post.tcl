# Timing repair behind the tree
# The SDC is read again once the tree stands, so that each port delay counts
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
