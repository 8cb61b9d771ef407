# vtm_lane on ASAP7
LANE_FLOW_DIR = $(LANE_ROOT)/flow/lane

export DESIGN_NAME = vtm_lane
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(LANE_NETLIST)
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(LANE_ROOT)/constraints/vtm_lane.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Floorplan
export LANE_WIDTH = 64
export FLOORPLAN_UTILIZATION = 68
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Pins
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export PINS_NORTH = bk_* hs_* fb_* ro_* gate_* core_clk core_rst_n
export PINS_SOUTH = rx_*
export PINS_WEST = ring_in_* ring_clk ring_rst_n test_mode scan_en scan_in*
export PINS_EAST = ring_out_* scan_out*
export PIN_LAYERS_NORTH = M3 M5
export PIN_LAYERS_SOUTH = M3 M5
export PIN_LAYERS_WEST = M4
export PIN_LAYERS_EAST = M4
export SIDE_PIN_PITCH = 0.192

# Scan flops
export POST_FLOORPLAN_TCL = $(LANE_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Taps
export TAPCELL_TCL = $(LANE_FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25

# Power grid
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export GRID_STRAP_PITCH = 5.4
export GRID_STRAP_OFFSET = 2.7
export GRID_M5_WIDTH = 0.12
export GRID_M5_SPACING = 0.072
export GRID_M6_WIDTH = 0.288
export GRID_M6_SPACING = 0.096

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.08
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LANE_FLOW_DIR)/place_repair.tcl

# Floorplan check
# The floorplan counts the netlist alone. Placement then puts a buffer on
# each of the 1,721 ports and sizes cells up, which adds about 4 points on the
# lane, so a placed lane may lie 1 point under the target and 5 over it.
export FLOORPLAN_UTILIZATION_TOLERANCE = 1 5
