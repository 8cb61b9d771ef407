# After the first global placement: scan chains, then spare cells

source $::env(LANE_ROOT)/flow/scan_stitch.tcl
source $::env(LANE_ROOT)/flow/spares.tcl
