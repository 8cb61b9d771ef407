# Synthesis of both levels, and the lane from floorplan to abstract

CELLS_PER_WORD ?= 64

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow-corner libraries, low, regular and super-low threshold
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Barred cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps
# for scan flops. Clock gates are placed by hand in the RTL, and the smallest
# drives are left out as the platform does, to ease congestion.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*

SYNTH_RTL_DIR ?= rtl
RTL_SOURCES = $(wildcard $(SYNTH_RTL_DIR)/*.v)

# Constraints of each level and mode, and the lane's flow settings
LANE_FUNC_SDC ?= constraints/vtm_lane.func.sdc
LANE_SHIFT_SDC ?= constraints/vtm_lane.shift.sdc
TOP_SDC ?= constraints/vtm_top.func.sdc
TOP_SHIFT_SDC ?= constraints/vtm_top.shift.sdc
LANE_CONFIG ?= flow/lane/config.mk

SYNTH_BUILD := build/synth
LANE_BUILD := build/lane
LANE_SYNTH = $(SYNTH_BUILD)/vtm_lane_w$(CELLS_PER_WORD)
TOP_SYNTH = $(SYNTH_BUILD)/vtm_top

SYNTH_COMMON = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
    SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_INCLUDE=$(SYNTH_RTL_DIR) SYNTH_SOURCES="$(RTL_SOURCES)"

# Cells, area and threshold mix of a netlist, from synthesis's cell report
SYNTH_SUMMARY = awk '$$3 ~ /_ASAP7_75t_/ {cells += $$1; area += $$2; if ($$3 ~ /_SL$$/) slvt += $$1; if ($$3 ~ /^(DFF|SDF)/) flops += $$1} \
    $$3 ~ /^fake/ {macros += $$1; macro_area += $$2} \
    END {printf "%d cells, %.1f um2, %d flops, %d SLVT (%.1f%%), %d macros of %.1f um2\n", \
    cells, area, flops, slvt, 100 * slvt / cells, macros, macro_area}'

.PHONY: synth-lane synth-top cell-counts
synth-lane: $(LANE_BUILD)/synth/vtm_lane.v
synth-top: $(TOP_SYNTH)/vtm_top.v

# Both lane widths side by side, synthesized and placed, for the choice of
# CELLS_PER_WORD. Placed cells leave out the taps.
PLACED_CELLS = awk '/^COMPONENTS/, /^END COMPONENTS/ {if ($$1 == "-" && $$3 !~ /^TAPCELL/) cells++} END {print cells}'

cell-counts:
	for width in 64 32; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) place-lane CELLS_PER_WORD=$$width LANE_BUILD=$(LANE_BUILD)/w$$width || exit 1; \
	done
	for width in 64 32; do \
	    echo "vtm_lane at CELLS_PER_WORD=$$width: synthesis $$(cat $(SYNTH_BUILD)/vtm_lane_w$$width/summary.txt)"; \
	    echo "    placed $$($(PLACED_CELLS) $(LANE_BUILD)/w$$width/place.def) cells, worst setup slack $$(awk 'NR == 2 {print $$1}' $(LANE_BUILD)/w$$width/WORST_PATHS.txt) ps"; \
	done > $(LANE_BUILD)/CELL_COUNTS.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-top
	echo "vtm_top with vtm_lane as a black box: synthesis $$(cat $(TOP_SYNTH)/summary.txt)" >> $(LANE_BUILD)/CELL_COUNTS.txt

$(LANE_SYNTH)/vtm_lane.v: $(RTL_SOURCES) $(SYNTH_RTL_DIR)/vtm_defs.vh $(LANE_FUNC_SDC) tools/synth.tcl
	mkdir -p $(LANE_SYNTH)
	$(SYNTH_COMMON) SYNTH_TOP=vtm_lane SYNTH_OUT=$(LANE_SYNTH) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DEFINES="CELLS_PER_WORD=$(CELLS_PER_WORD)" \
	    SYNTH_BLACKBOXES= SYNTH_SDC=$(LANE_FUNC_SDC) \
	    $(SYNTH_RUN) > $(LANE_SYNTH)/synth.log 2>&1
	$(SYNTH_SUMMARY) $(LANE_SYNTH)/cells.txt > $(LANE_SYNTH)/summary.txt

# The lane's netlist for sign-off and layout is that of the chosen width. It
# is copied only when it differs, so that a change of width alone reruns the
# layout.
$(LANE_BUILD)/synth/vtm_lane.v: $(LANE_SYNTH)/vtm_lane.v FORCE
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

FORCE:

# The top is synthesized with the lane as a black box, so its netlist holds
# the top's own cells alone.
$(TOP_SYNTH)/vtm_top.v: $(RTL_SOURCES) $(SYNTH_RTL_DIR)/vtm_defs.vh $(TOP_SDC) tools/synth.tcl
	mkdir -p $(TOP_SYNTH)
	$(SYNTH_COMMON) SYNTH_TOP=vtm_top SYNTH_OUT=$(TOP_SYNTH) \
	    SYNTH_LIBS="$(SLOW_LIBS) $(MEMORY_LIBS)" SYNTH_DEFINES="CELLS_PER_WORD=$(CELLS_PER_WORD)" \
	    SYNTH_BLACKBOXES=vtm_lane SYNTH_SDC=$(TOP_SDC) \
	    $(SYNTH_RUN) > $(TOP_SYNTH)/synth.log 2>&1
	$(SYNTH_SUMMARY) $(TOP_SYNTH)/cells.txt > $(TOP_SYNTH)/summary.txt

# Lane layout
LANE_WORK := $(abspath $(LANE_BUILD)/flow)
LANE_RESULTS := $(LANE_WORK)/results/asap7/vtm_lane/base
LANE_NETLIST := $(abspath $(LANE_BUILD)/synth/vtm_lane.v)
LANE_FINAL := $(LANE_BUILD)/final
LANE_ABSTRACT := $(LANE_BUILD)/abstract

# The platform's list is replaced on the command line, since the platform
# sets it after the design's configuration is read.
# Extraction as sign-off runs it
# The router's own extraction takes no via resistance and reads the wires of
# a non-default rule wider than sign-off does, so every SPEF of a routed
# level comes from OpenROAD with the kit's via resistance.
EXTRACT_EXE ?= openroad
EXTRACT_RUN = $(EXTRACT_EXE) -exit -no_init -no_splash -threads $(TOOL_THREADS)

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) WORK_HOME=$(LANE_WORK) \
    LANE_NETLIST=$(LANE_NETLIST) LANE_ROOT=$(CURDIR) LANE_OUT=$(abspath $(LANE_BUILD)) \
    LANE_FUNC_SDC=$(abspath $(LANE_FUNC_SDC)) LANE_SHIFT_SDC=$(abspath $(LANE_SHIFT_SDC)) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    $(ORFS_TOOL_VARS) \
    -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

# From the clock tree on, the flow works at two corners, and each stage runs
# alone from the database that our rules keep of the stage before it.
LANE_TREE_FLOW = $(LANE_FLOW) LANE_TREE=1

LANE_PLACE_SCRIPTS := $(LANE_CONFIG) flow/lane/config.mk $(foreach step,floorplan pins tapcell pdn scan_ports place_repair,flow/lane/$(step).tcl) \
    flow/lane/flow.sdc flow/lane/post_global_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl \
    $(LANE_FUNC_SDC)

.PHONY: floorplan-lane place-lane cts-lane grt-lane route-lane final-lane gds-lane abstract-lane
floorplan-lane: $(LANE_BUILD)/floorplan.def
place-lane: $(LANE_BUILD)/floorplan.def $(LANE_BUILD)/place.def $(LANE_BUILD)/WORST_PATHS.txt \
    $(LANE_BUILD)/place_checks.txt
cts-lane: $(LANE_BUILD)/cts.odb $(LANE_BUILD)/cts_checks.txt $(LANE_BUILD)/timing_cts.txt
grt-lane: $(LANE_BUILD)/grt.odb $(LANE_BUILD)/grt_checks.txt $(LANE_BUILD)/timing_grt.txt
route-lane: $(LANE_BUILD)/route.odb $(LANE_BUILD)/route_checks.txt
final-lane: $(LANE_FINAL)/vtm_lane.def $(LANE_FINAL)/vtm_lane_checks.txt \
    $(foreach corner,SS FF,$(LANE_BUILD)/timing_final_$(corner).txt $(LANE_BUILD)/timing_final_shift_$(corner).txt)
gds-lane: final-lane $(LANE_FINAL)/vtm_lane.gds
abstract-lane: $(LANE_ABSTRACT)/vtm_lane.lef

# The stock flow does not know our scripts, so each step clears its own
# results and those after it before it runs.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_BUILD)/synth/vtm_lane.v flow/lane/flow.sdc
	mkdir -p $(LANE_RESULTS)
	rm -f $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/[2-6]_*
	cp $< $@
	cp flow/lane/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc

# A lock keeps two builds of one folder from running the flow at once.
LANE_LOCK = mkdir -p $(LANE_BUILD) && flock $(LANE_BUILD)/.flow.lock

$(LANE_BUILD)/floorplan.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_PLACE_SCRIPTS)
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/[2-6]_* && \
	    $(LANE_FLOW) floorplan && cp $(LANE_RESULTS)/2_floorplan.odb $@'

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/floorplan.odb
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/[3-6]_* && \
	    $(LANE_FLOW) place_repair_timing && cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $@'

# The tree starts from the repaired placement, which the stock flow would
# skip, so it goes in under the name of the placed stage.
# The shift mode's hold repair follows on the same database, with the same
# margin as the flow's own, in ps.
LANE_SHIFT_HOLD_MARGIN ?= 5

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/place.odb flow/lane/cts_pre.tcl flow/lane/cts_post.tcl \
    flow/lane/shift_hold.tcl flow/lane/shift_repair.sdc $(LANE_SHIFT_SDC)
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/[4-6]_* && \
	    cp $< $(LANE_RESULTS)/3_place.odb && \
	    $(LANE_TREE_FLOW) do-cts && \
	    DATABASE=$(LANE_RESULTS)/4_cts.odb SDC=flow/lane/shift_repair.sdc LANE_ROOT=$(CURDIR) \
	        LANE_SHIFT_SDC=$(abspath $(LANE_SHIFT_SDC)) \
	        SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	        HOLD_MARGIN=$(LANE_SHIFT_HOLD_MARGIN) $(PNR_RUN) flow/lane/shift_hold.tcl \
	        > $(LANE_BUILD)/shift_hold.log 2>&1 && \
	    cp $(LANE_RESULTS)/4_cts.odb $@'

# Global routing stops with an error where it overflows.
$(LANE_BUILD)/grt.odb: $(LANE_BUILD)/cts.odb
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_* && \
	    $(LANE_TREE_FLOW) do-5_1_grt && cp $(LANE_RESULTS)/5_1_grt.odb $@'

# Detailed routing starts only once timing at global route is near met.
$(LANE_BUILD)/droute.odb: $(LANE_BUILD)/grt.odb $(LANE_BUILD)/timing_grt.txt
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/5_[2-9]_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_* && \
	    $(LANE_TREE_FLOW) do-5_2_route && cp $(LANE_RESULTS)/5_2_route.odb $@'

# Fill follows the timing ECO (flow/eco.mk) on the routed lane
$(LANE_BUILD)/route.odb: $(LANE_BUILD)/eco/eco.txt
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_* && \
	    cp $(LANE_BUILD)/eco/eco.odb $(LANE_RESULTS)/5_2_route.odb && \
	    $(LANE_TREE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc && cp $(LANE_RESULTS)/5_route.odb $@'

$(LANE_FINAL)/vtm_lane.odb $(LANE_FINAL)/vtm_lane.def $(LANE_FINAL)/vtm_lane.v &: $(LANE_BUILD)/route.odb
	mkdir -p $(LANE_FINAL)
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/6_* && \
	    $(LANE_TREE_FLOW) do-finish && \
	    cp $(LANE_RESULTS)/6_final.odb $(LANE_FINAL)/vtm_lane.odb && \
	    cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/vtm_lane.def && \
	    cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/vtm_lane.v'

# Parasitics of the routed lane, extracted as sign-off extracts them
$(LANE_FINAL)/vtm_lane.spef: $(LANE_FINAL)/vtm_lane.def flow/extract.tcl
	SPEF_LEFS="$(CELL_LEFS)" SPEF_DEF=$< SPEF_OUT=$@.new $(EXTRACT_RUN) flow/extract.tcl > $(LANE_FINAL)/extract.log 2>&1
	mv $@.new $@

$(LANE_FINAL)/vtm_lane.gds: $(LANE_FINAL)/vtm_lane.odb
	$(LANE_LOCK) sh -c 'rm -f $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_1_merged.gds && \
	    $(LANE_TREE_FLOW) do-gds && cp $(LANE_RESULTS)/6_final.gds $@'

$(LANE_BUILD)/%.def: $(LANE_BUILD)/%.odb
	DATABASE=$< DEF=$@ $(PNR_RUN) flow/lane/write_def.tcl > $(LANE_BUILD)/$*.def.log 2>&1

# Checks of a saved stage
# Each mode's SDC is read in a session of its own, and the layout is checked
# with the first. A broken copy of an SDC or a database goes through the same
# rule, as in make build/lane/checks/bad_checks.txt LANE_CHECK_SDCS=...
LANE_CHECK_SDCS ?= $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)
LANE_TREE_STAGES := cts grt route final/vtm_lane

$(LANE_BUILD)/%_checks.txt: $(LANE_BUILD)/%.odb $(LANE_CHECK_SDCS) flow/lane/check_stage.tcl
	rm -f $@
	layout=1; failed=0; \
	for sdc in $(LANE_CHECK_SDCS); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	    DATABASE=$< SDC=$$sdc LEFS="$(CELL_LEFS)" LIBS="$(SLOW_LIBS)" \
	        LAYOUT_CHECKS=$$layout CLOCK_TREE_BUILT=$(if $(filter $(LANE_TREE_STAGES),$*),1,0) \
	        REPORT=$(LANE_BUILD)/$*_checks.$$mode.txt \
	        $(PNR_RUN) flow/lane/check_stage.tcl > $(LANE_BUILD)/$*_checks.$$mode.log 2>&1 || failed=1; \
	    cat $(LANE_BUILD)/$*_checks.$$mode.txt; \
	    layout=0; \
	done; \
	test $$failed = 0
	cat $(foreach sdc,$(LANE_CHECK_SDCS),$(LANE_BUILD)/$*_checks.$(lastword $(subst ., ,$(basename $(notdir $(sdc))))).txt) > $@

# Timing of each stage
# Placement and the tree are timed on estimated wires, global routing on its
# routes, and the routed lane on extracted wires, at the slow corner. The
# routed lane is also timed at the fast corner and in shift mode, each corner
# and mode in a session of its own.
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
CORNER_LIBS = $(if $(filter FF,$(1)),$(FAST_LIBS),$(if $(filter TT,$(1)),$(TYPICAL_LIBS),$(SLOW_LIBS)))

# Worst setup slack at global route, in ps, below which detailed routing
# does not start. The report takes its name only when the floor is met.
LANE_GRT_SETUP_FLOOR ?= -10

LANE_TIMING = LEFS="$(CELL_LEFS)" $(PNR_RUN) flow/lane/report_timing.tcl

$(LANE_BUILD)/WORST_PATHS.txt: $(LANE_BUILD)/place.odb $(LANE_FUNC_SDC) flow/lane/report_timing.tcl
	DATABASE=$< SDC=$(LANE_FUNC_SDC) LIBS="$(SLOW_LIBS)" PARASITICS=placement CLOCK_TREE_BUILT=0 \
	    REPORT=$(LANE_BUILD)/timing_place.txt WORST_PATHS=$@ \
	    $(LANE_TIMING) > $(LANE_BUILD)/timing_place.log 2>&1

$(LANE_BUILD)/timing_cts.txt: $(LANE_BUILD)/cts.odb $(LANE_FUNC_SDC) flow/lane/report_timing.tcl
	DATABASE=$< SDC=$(LANE_FUNC_SDC) LIBS="$(SLOW_LIBS)" PARASITICS=placement CLOCK_TREE_BUILT=1 \
	    REPORT=$@ WORST_PATHS=$(LANE_BUILD)/WORST_PATHS_cts.txt \
	    $(LANE_TIMING) > $(LANE_BUILD)/timing_cts.log 2>&1

$(LANE_BUILD)/timing_grt.txt: $(LANE_BUILD)/grt.odb $(LANE_FUNC_SDC) flow/lane/report_timing.tcl
	DATABASE=$< SDC=$(LANE_FUNC_SDC) LIBS="$(SLOW_LIBS)" PARASITICS=global_routing CLOCK_TREE_BUILT=1 \
	    SETUP_FLOOR=$(LANE_GRT_SETUP_FLOOR) \
	    REPORT=$@.new WORST_PATHS=$(LANE_BUILD)/WORST_PATHS_grt.txt \
	    $(LANE_TIMING) > $(LANE_BUILD)/timing_grt.log 2>&1 || { tail -20 $(LANE_BUILD)/timing_grt.log; exit 1; }
	mv $@.new $@

$(LANE_BUILD)/timing_final_shift_%.txt: $(LANE_FINAL)/vtm_lane.odb $(LANE_FINAL)/vtm_lane.spef $(LANE_SHIFT_SDC) \
    flow/lane/report_timing.tcl
	DATABASE=$< SDC=$(LANE_SHIFT_SDC) LIBS="$(call CORNER_LIBS,$*)" PARASITICS=$(LANE_FINAL)/vtm_lane.spef CLOCK_TREE_BUILT=1 \
	    REPORT=$@ WORST_PATHS=$(LANE_BUILD)/WORST_PATHS_final_shift_$*.txt \
	    $(LANE_TIMING) > $(LANE_BUILD)/timing_final_shift_$*.log 2>&1

$(LANE_BUILD)/timing_final_%.txt: $(LANE_FINAL)/vtm_lane.odb $(LANE_FINAL)/vtm_lane.spef $(LANE_FUNC_SDC) \
    flow/lane/report_timing.tcl
	DATABASE=$< SDC=$(LANE_FUNC_SDC) LIBS="$(call CORNER_LIBS,$*)" PARASITICS=$(LANE_FINAL)/vtm_lane.spef CLOCK_TREE_BUILT=1 \
	    REPORT=$@ WORST_PATHS=$(LANE_BUILD)/WORST_PATHS_final_$*.txt \
	    $(LANE_TIMING) > $(LANE_BUILD)/timing_final_$*.log 2>&1

# Abstract for the top
# One timing view for each corner (slow, typical, fast), each written in a
# session of its own from the lane's SDC less its set_driving_cell, so that
# neither another corner nor the port's driver leaks into the arcs. They come
# from the routed lane, with extracted wires and the built tree.
LANE_ABSTRACT_SOURCE ?= $(LANE_FINAL)/vtm_lane.odb
LANE_ABSTRACT_PARASITICS = $(if $(filter $(LANE_FINAL)/%,$(LANE_ABSTRACT_SOURCE)),$(LANE_FINAL)/vtm_lane.spef,placement)

$(LANE_ABSTRACT)/vtm_lane.sdc: $(LANE_FUNC_SDC)
	mkdir -p $(LANE_ABSTRACT)
	grep -v '^set_driving_cell' $< > $@

$(LANE_ABSTRACT)/vtm_lane_%.lib: $(LANE_ABSTRACT_SOURCE) $(filter %.spef,$(LANE_ABSTRACT_PARASITICS)) \
    $(LANE_ABSTRACT)/vtm_lane.sdc flow/lane/abstract.tcl
	DATABASE=$< SDC=$(LANE_ABSTRACT)/vtm_lane.sdc LEFS="$(CELL_LEFS)" \
	    LIBS="$(call CORNER_LIBS,$*)" CORNER=$* PARASITICS=$(LANE_ABSTRACT_PARASITICS) TIMING_VIEW=$@ \
	    $(PNR_RUN) flow/lane/abstract.tcl > $(LANE_ABSTRACT)/$*.log 2>&1

# The views also answer to lower-case corner names, by hard links.
$(LANE_ABSTRACT)/vtm_lane.lef: $(foreach corner,SS TT FF,$(LANE_ABSTRACT)/vtm_lane_$(corner).lib) flow/lane/abstract_lef.tcl
	DATABASE=$(LANE_ABSTRACT_SOURCE) LEFS="$(CELL_LEFS)" ABSTRACT_LEF=$@ \
	    $(PNR_RUN) flow/lane/abstract_lef.tcl > $(LANE_ABSTRACT)/lef.log 2>&1
	for corner in SS TT FF; do \
	    ln -f $(LANE_ABSTRACT)/vtm_lane_$$corner.lib $(LANE_ABSTRACT)/vtm_lane_$$(echo $$corner | tr A-Z a-z).lib; \
	done

# Picture of the routed lane
LANE_PICTURE_EXE ?= openroad
$(LANE_FINAL)/vtm_lane.png: $(LANE_FINAL)/vtm_lane.def flow/lane/picture.tcl
	LEFS="$(CELL_LEFS)" DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LANE_PICTURE_EXE) -exit -no_init flow/lane/picture.tcl > $(LANE_FINAL)/picture.log 2>&1
