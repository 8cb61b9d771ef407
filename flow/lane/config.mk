# vtm_lane on ASAP7
LANE_FLOW_DIR = $(LANE_ROOT)/flow/lane

export DESIGN_NAME = vtm_lane
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(LANE_NETLIST)
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(LANE_FLOW_DIR)/flow.sdc
export LANE_ROOT
export LANE_FUNC_SDC
export LANE_SHIFT_SDC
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

# The histogram memories' channel above the lane, in lane coordinates: the
# top centres the lane in its 74.88 um column, 5.44 um east of the column's
# memories, and the channel lies 49.80 to 57.80 um into the column.
export HIST_CHANNEL = 44.36 52.36
export HIST_PIN_SPREAD = 1.25

# Scan flops
export POST_FLOORPLAN_TCL = $(LANE_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Scan chains
# Two chains, stitched by location once the first global placement has put
# the flops in place. Each ends on core_clk flops, since the top's lockup
# latch behind the lane hangs on the lane's core_clk net.
# The hook stitches them and then adds the spare cells (flow/spares.tcl).
# The spare flops of rx_clk and ring_clk follow at the start of the tree step.
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/post_global_place.tcl
export SPARE_MAP = $(LANE_OUT)/spares.tsv
export SPARE_FLOP_CLOCKS = rx_clk ring_clk
export SCAN_END_CLOCK = core_clk
export SCAN_REPORT = $(LANE_OUT)/scan_chains.txt
export SCAN_MAP = $(LANE_OUT)/scan_map.tsv
export PRE_RESIZE_TCL = $(LANE_FLOW_DIR)/scan_ports.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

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
# The inner M5 straps end this far under the core's north edge, which leaves
# the north pins on their tracks room to turn into the lane.
export GRID_INNER_CLEARANCE = 2.0

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# A density target close to the lower bound spreads the cells evenly, which
# leaves the global route room under the dense north pins.
export PLACE_DENSITY_LB_ADDON = 0.04
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LANE_FLOW_DIR)/place_repair.tcl

# Floorplan check
# The floorplan counts the netlist alone. Placement then puts a buffer on
# each of the 1,721 ports and sizes cells up, which adds about 4 points on the
# lane, so a placed lane may lie 1 point under the target and 5 over it.
export FLOORPLAN_UTILIZATION_TOLERANCE = 1 5

# Corners
# Up to placement the flow times the slow corner alone. From the clock tree
# on it repairs setup and hold at the slow and the fast corner together.
ifeq ($(LANE_TREE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
endif

# Clock tree
# The tree step leaves timing repair to our hook, which first reads the SDC
# again so that the port delays count from the built tree. The tree is built
# of super-low threshold buffers, which bring the core clock to its
# registers in about 145 ps at the slow corner, where low threshold ones took
# about 155.
export LANE_SDC = $(SDC_FILE)
export CTS_BUF_LIST = $(foreach drive,4f 6f 8 10 12f 16f 24,BUFx$(drive)_ASAP7_75t_SL)
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repairs aim 10 ps past each check, in ps like the libraries, to cover
# what the detailed route and the extraction take from the global route's
# figures, so that the routed lane keeps at least 5 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
