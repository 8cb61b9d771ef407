# vtm_top layout, from floorplan to placement

ifndef PNR_RUN
include tools/tools.mk
endif

TOP_BUILD := build/top
TOP_FLOW := flow/top

# Inputs
TOP_NETLIST ?= build/synth/vtm_top/vtm_top.v
TOP_SDC ?= constraints/vtm_top.func.sdc
LANE_LEF ?= build/lane/abstract/vtm_lane.lef
LANE_LIB_SS ?= build/lane/abstract/vtm_lane_SS.lib

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
    TOP_SDC=$(abspath $(TOP_SDC)) LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB_SS=$(abspath $(LANE_LIB_SS)) \
    SCAN_SWAP_TCL=$(abspath flow/scan_swap.tcl) SCAN_ENABLE_PORT=scan_en

TOP_COMMON := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/open.tcl tools/hooks/top_estimates.tcl $(TOP_SDC) $(LANE_LIB_SS)

# Pictures come from OpenROAD's own viewer, which draws without a display.
PICTURE_EXE ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init

.PHONY: floorplan-top scan-top pins-top power-top gates-top place-top
floorplan-top: $(TOP_BUILD)/floorplan.def
scan-top: $(TOP_BUILD)/scan.def
pins-top: $(TOP_BUILD)/pins.def
power-top: $(TOP_BUILD)/power.def $(TOP_BUILD)/power.png
gates-top: $(TOP_BUILD)/gates.def
place-top: $(TOP_BUILD)/place.def $(TOP_BUILD)/place.png

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def &: $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) \
    $(TOP_NETLIST) $(LANE_LEF)
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

$(TOP_BUILD)/scan.odb $(TOP_BUILD)/scan.def &: $(TOP_FLOW)/scan.tcl flow/scan_swap.tcl $(TOP_BUILD)/floorplan.odb
	$(TOP_ENV) TOP_FROM=floorplan $(PNR_RUN) $(TOP_FLOW)/scan.tcl > $(TOP_BUILD)/scan.log 2>&1

$(TOP_BUILD)/pins.odb $(TOP_BUILD)/pins.def &: $(TOP_FLOW)/pins.tcl $(TOP_BUILD)/scan.odb
	$(TOP_ENV) TOP_FROM=scan $(PNR_RUN) $(TOP_FLOW)/pins.tcl > $(TOP_BUILD)/pins.log 2>&1

$(TOP_BUILD)/power.odb $(TOP_BUILD)/power.def &: $(TOP_FLOW)/power.tcl $(TOP_BUILD)/pins.odb
	$(TOP_ENV) TOP_FROM=pins $(PNR_RUN) $(TOP_FLOW)/power.tcl > $(TOP_BUILD)/power.log 2>&1

$(TOP_BUILD)/gates.odb $(TOP_BUILD)/gates.def &: $(TOP_FLOW)/gates.tcl $(TOP_BUILD)/power.odb
	$(TOP_ENV) TOP_FROM=power $(PNR_RUN) $(TOP_FLOW)/gates.tcl > $(TOP_BUILD)/gates.log 2>&1

# Placement also writes its timing at the slow corner, the ten worst paths
# and a congestion report.
$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/WORST_PATHS.txt &: $(TOP_FLOW)/place.tcl \
    tools/hooks/top_congestion.tcl $(TOP_BUILD)/gates.odb
	$(TOP_ENV) TOP_FROM=gates $(PNR_RUN) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1

# The grid is drawn from M5 up, the placement with its cells alone.
$(TOP_BUILD)/power.png: $(TOP_BUILD)/power.def $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) TOP_FROM=power PICTURE_LAYERS="M5 M6 M7 M8 M9" \
	    $(PICTURE_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/power_picture.log 2>&1

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.def $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) TOP_FROM=place PICTURE_LAYERS="" \
	    $(PICTURE_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/place_picture.log 2>&1
