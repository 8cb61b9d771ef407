# vtm_top layout, from floorplan to GDS

ifndef PNR_RUN
include tools/tools.mk
endif

TOP_BUILD := build/top
TOP_FLOW := flow/top

# Inputs
TOP_NETLIST ?= build/synth/vtm_top/vtm_top.v
TOP_SDC ?= constraints/vtm_top.func.sdc
TOP_SHIFT_SDC ?= constraints/vtm_top.shift.sdc
# Settings over those of flow/top/config.tcl, read after it
TOP_SETTINGS ?=
# The lane's views are taken as they stand. We name them by their full
# paths, which no rule of the lane's flow makes, so that building the top
# never starts a build of the lane.
LANE_LEF ?= $(abspath build/lane/abstract/vtm_lane.lef)
LANE_LIB_SS ?= $(abspath build/lane/abstract/vtm_lane_SS.lib)
LANE_LIB_FF ?= $(abspath build/lane/abstract/vtm_lane_FF.lib)
LANE_GDS ?= $(abspath build/lane/final/vtm_lane.gds)

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
    TOP_SDC=$(abspath $(TOP_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
    TOP_SETTINGS=$(if $(TOP_SETTINGS),$(abspath $(TOP_SETTINGS))) LANE_LEF=$(LANE_LEF) LANE_LIB_SS=$(LANE_LIB_SS) \
    LANE_LIB_FF=$(LANE_LIB_FF) SCAN_SWAP_TCL=$(abspath flow/scan_swap.tcl) SCAN_ENABLE_PORT=scan_en \
    TOP_CORNERS=ss

# From the clock tree on, repairs and reports see the fast corner too
TOP_TREE_ENV = $(TOP_ENV) TOP_CORNERS="ss ff"

TOP_COMMON := $(TOP_FLOW)/config.tcl $(TOP_SETTINGS) $(TOP_FLOW)/open.tcl $(TOP_FLOW)/checks.tcl tools/hooks/top_estimates.tcl \
    $(TOP_SDC) $(LANE_LIB_SS)

# Pictures come from OpenROAD's own viewer, which draws without a display.
PICTURE_EXE ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init

.PHONY: floorplan-top scan-top pins-top power-top gates-top place-top cts-top groute-top droute-top \
    final-top gds-top pictures-top
floorplan-top: $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.png
scan-top: $(TOP_BUILD)/scan.def
pins-top: $(TOP_BUILD)/pins.def
power-top: $(TOP_BUILD)/power.def $(TOP_BUILD)/power.png
gates-top: $(TOP_BUILD)/gates.def
place-top: $(TOP_BUILD)/place.def $(TOP_BUILD)/place_shift.txt $(TOP_BUILD)/place.png
cts-top: $(TOP_BUILD)/cts.def $(TOP_BUILD)/cts_trunk_SS.txt $(TOP_BUILD)/cts_trunk_FF.txt $(TOP_BUILD)/cts.png \
    $(TOP_BUILD)/cts_plan.png
groute-top: $(TOP_BUILD)/groute.def $(TOP_BUILD)/groute_trunk_SS.txt $(TOP_BUILD)/groute_trunk_FF.txt \
    $(TOP_BUILD)/groute.png
droute-top: $(TOP_BUILD)/droute.def $(TOP_BUILD)/droute.png
final-top: $(TOP_BUILD)/final/vtm_top.def $(TOP_BUILD)/final.txt $(TOP_BUILD)/final_trunk_SS.txt $(TOP_BUILD)/final_trunk_FF.txt \
    $(TOP_BUILD)/final_shift.txt $(TOP_BUILD)/final/vtm_top.png
gds-top: $(TOP_BUILD)/final/vtm_top.gds
pictures-top: $(foreach stage,floorplan power place cts groute droute final/vtm_top,$(TOP_BUILD)/$(stage).png) \
    $(TOP_BUILD)/cts_plan.png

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
# and a congestion report. Each scan chain starts and ends at a flop beside
# its ports, since the chains reach across the die and the west edge's scan
# ports have the north ports' budget.
TOP_SCAN_STAGE_CELL := SDFHx1_ASAP7_75t_R

$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/WORST_PATHS.txt $(TOP_BUILD)/scan_map.tsv \
    $(TOP_BUILD)/spares.tsv &: $(TOP_FLOW)/place.tcl tools/hooks/top_congestion.tcl flow/scan_stitch.tcl flow/spares.tcl \
    $(TOP_BUILD)/gates.odb
	$(TOP_ENV) TOP_FROM=gates SCAN_STITCH_TCL=$(abspath flow/scan_stitch.tcl) SCAN_END_CLOCK=core_clk \
	    SCAN_STAGE_CELL=$(TOP_SCAN_STAGE_CELL) SCAN_REPORT=$(abspath $(TOP_BUILD)/scan_chains.txt) \
	    SCAN_MAP=$(abspath $(TOP_BUILD)/scan_map.tsv) SCAN_TREE_THROUGH='u_mem*_gate.u_cell' \
	    SPARE_FLOP_CLOCKS=ring_clk SPARE_GATED_CLOCKS='u_mem*_gate.u_cell' \
	    $(PNR_RUN) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1

# The shift mode's constraints, held to the same checks on the placed top
$(TOP_BUILD)/place_shift.txt: $(TOP_BUILD)/place.odb $(TOP_FLOW)/modes.tcl $(TOP_SHIFT_SDC)
	$(TOP_ENV) TOP_FROM=place TOP_SDC=$(abspath $(TOP_SHIFT_SDC)) TOP_MODE_REPORT=$(abspath $@) \
	    $(PNR_RUN) $(TOP_FLOW)/modes.tcl > $(TOP_BUILD)/place_shift.log 2>&1

# Clock trunk, trees and repair behind them, then the shift mode's clock
# balance and hold repair
$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def $(TOP_BUILD)/clock_layers.tsv &: $(TOP_FLOW)/cts.tcl tools/hooks/top_trunk_layers.tcl \
    $(TOP_BUILD)/place.odb $(TOP_BUILD)/place_shift.txt $(LANE_LIB_FF) $(TOP_SHIFT_SDC)
	$(TOP_TREE_ENV) TOP_FROM=place $(PNR_RUN) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/cts.log 2>&1

# Global route, with repair on its wires. Overflow and slack go into its
# report, and detailed routing follows in any case.
$(TOP_BUILD)/groute.odb $(TOP_BUILD)/groute.def &: $(TOP_FLOW)/groute.tcl $(TOP_BUILD)/cts.odb
	$(TOP_TREE_ENV) TOP_FROM=cts $(PNR_RUN) $(TOP_FLOW)/groute.tcl > $(TOP_BUILD)/groute.log 2>&1

$(TOP_BUILD)/droute.odb $(TOP_BUILD)/droute.def &: $(TOP_FLOW)/droute.tcl $(TOP_BUILD)/groute.odb
	$(TOP_TREE_ENV) TOP_FROM=groute $(PNR_RUN) $(TOP_FLOW)/droute.tcl > $(TOP_BUILD)/droute.log 2>&1

# Threshold recovery on the timing ECO's database, on its extracted wires
$(TOP_BUILD)/threshold.odb $(TOP_BUILD)/threshold.def $(TOP_BUILD)/threshold.txt &: $(TOP_FLOW)/threshold.tcl \
    $(TOP_BUILD)/eco/eco.txt $(TOP_BUILD)/eco/eco.spef
	$(TOP_TREE_ENV) TOP_FROM=eco/eco TOP_SPEF=$(abspath $(TOP_BUILD)/eco/eco.spef) \
	    $(PNR_RUN) $(TOP_FLOW)/threshold.tcl > $(TOP_BUILD)/threshold.log 2>&1

# Fill, the final database, netlist and DEF
$(TOP_BUILD)/final/vtm_top.odb $(TOP_BUILD)/final/vtm_top.def $(TOP_BUILD)/final/vtm_top.v &: \
    $(TOP_FLOW)/final.tcl $(TOP_BUILD)/threshold.odb
	mkdir -p $(TOP_BUILD)/final
	$(TOP_TREE_ENV) TOP_FROM=threshold $(PNR_RUN) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/final.log 2>&1

# Parasitics as sign-off extracts them, and timing on them
$(TOP_BUILD)/final/vtm_top.spef: $(TOP_BUILD)/final/vtm_top.def flow/extract.tcl
	SPEF_LEFS="$(TOP_LEFS)" SPEF_DEF=$< SPEF_OUT=$@.new $(EXTRACT_RUN) flow/extract.tcl > $(TOP_BUILD)/extract.log 2>&1
	mv $@.new $@

$(TOP_BUILD)/final.txt: $(TOP_BUILD)/final/vtm_top.odb $(TOP_BUILD)/final/vtm_top.spef $(TOP_FLOW)/final_timing.tcl
	$(TOP_TREE_ENV) TOP_FROM=final/vtm_top $(PNR_RUN) $(TOP_FLOW)/final_timing.tcl > $(TOP_BUILD)/final_timing.log 2>&1

# The shift mode's timing on the extracted wires of the routed top
$(TOP_BUILD)/final_shift.txt: $(TOP_BUILD)/final/vtm_top.odb $(TOP_BUILD)/final/vtm_top.spef $(TOP_FLOW)/modes.tcl \
    $(TOP_SHIFT_SDC)
	$(TOP_TREE_ENV) TOP_FROM=final/vtm_top TOP_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	    TOP_MODE_SPEF=$(abspath $(TOP_BUILD)/final/vtm_top.spef) TOP_MODE_REPORT=$(abspath $@) \
	    $(PNR_RUN) $(TOP_FLOW)/modes.tcl > $(TOP_BUILD)/final_shift.log 2>&1

# Trunk reports, one corner a session
TRUNK_LIBS_SS = $(SLOW_LIBS) $(MEMORY_LIBS) $(LANE_LIB_SS)
TRUNK_LIBS_FF = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MEMORY_LIBS) $(LANE_LIB_FF)
TRUNK_PARASITICS_cts = placement
TRUNK_PARASITICS_groute = global
TRUNK_PARASITICS_final = extracted
TRUNK_DATABASE_cts = $(TOP_BUILD)/cts.odb
TRUNK_DATABASE_groute = $(TOP_BUILD)/groute.odb
TRUNK_DATABASE_final = $(TOP_BUILD)/final/vtm_top.odb
TRUNK_SPEF_final = $(TOP_BUILD)/final/vtm_top.spef

define trunk_report
$(TOP_BUILD)/$(1)_trunk_$(2).txt: $$(TRUNK_DATABASE_$(1)) $$(TRUNK_SPEF_$(1)) scripts/trunk_report.tcl $(TOP_SDC)
	TRUNK_DATABASE=$$(abspath $$(TRUNK_DATABASE_$(1))) TRUNK_CORNER=$(2) TRUNK_LIBS="$$(TRUNK_LIBS_$(2))" \
	    TRUNK_SDC=$$(abspath $(TOP_SDC)) TRUNK_PARASITICS=$$(TRUNK_PARASITICS_$(1)) \
	    TRUNK_RC="$$(PLATFORM_DIR)/setRC.tcl $$(abspath tools/hooks/top_estimates.tcl)" \
	    TRUNK_SPEF=$$(abspath $(TOP_BUILD)/final/vtm_top.spef) TRUNK_REPORT=$$(abspath $$@) \
	    $$(PNR_RUN) scripts/trunk_report.tcl > $$(basename $$@).log 2>&1
endef
$(foreach stage,cts groute final,$(foreach corner,SS FF,$(eval $(call trunk_report,$(stage),$(corner)))))

# GDS: the routed top with the cells, and the lane's layout where it exists.
# The memories have no layout of their own in the kit.
TOP_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(wildcard $(LANE_GDS))
TOP_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(LANE_LEF)

$(TOP_BUILD)/final/vtm_top.gds: $(TOP_BUILD)/final/vtm_top.def $(TOP_GDS_CELLS)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_BUILD)/final/vtm_top.lyt
	GDS_ALLOW_EMPTY='fake.*$(if $(wildcard $(LANE_GDS)),,|vtm_lane)' klayout -zz -rd design_name=vtm_top \
	    -rd in_def=$(abspath $<) -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TOP_BUILD)/final/vtm_top.lyt) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1

# Labelled floorplan of the top with its clock trunk and trees
$(TOP_BUILD)/cts_plan.png: $(TOP_BUILD)/cts.def $(TOP_FLOW)/plan_picture.py $(TOP_LEFS)
	$(or $(PYTHON),python3) $(TOP_FLOW)/plan_picture.py --def $< --lef "$(TOP_LEFS)" --stage "clock tree" \
	    -o $@ > $(TOP_BUILD)/cts_plan.log 2>&1

# Pictures: the grid from M5 up, the placed stages with their cells alone,
# the routed ones with every layer
$(TOP_BUILD)/power.png: $(TOP_BUILD)/power.def $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) TOP_FROM=power PICTURE_LAYERS="M5 M6 M7 M8 M9" \
	    $(PICTURE_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/power_picture.log 2>&1

$(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png $(TOP_BUILD)/cts.png: $(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def \
    $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) TOP_FROM=$* PICTURE_LAYERS="" \
	    $(PICTURE_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/$(subst /,_,$*)_picture.log 2>&1

$(TOP_BUILD)/groute.png $(TOP_BUILD)/droute.png $(TOP_BUILD)/final/vtm_top.png: $(TOP_BUILD)/%.png: \
    $(TOP_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) TOP_FROM=$* PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	    $(PICTURE_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/$(subst /,_,$*)_picture.log 2>&1

# Judge of the routed levels
# It holds the final figures of both levels against the open items of
# signoff/pending, and reads what the flows left without building anything.
TOP_LANE_BUILD ?= build/lane
TOP_PENDING ?= signoff/pending

.PHONY: ci-judge
ci-judge:
	$(or $(PYTHON),python3) scripts/ci_judge.py --pending $(TOP_PENDING) --top $(TOP_BUILD) --lane $(TOP_LANE_BUILD)

# Timing ECO on the routed levels
include flow/eco.mk
