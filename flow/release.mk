# Release 1.3: the patched sources, as a copy of the released ones

# The released RTL, bench and cases stay as they are, so that make rebuilds
# release 1.2's database. Each patch in eco/ applies, in the order below, to
# a copy of the files that it touches, and the release's checks read that
# copy.
ECO_SRC := build/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tests.patch eco/bench.patch)
ECO_COPIED := rtl tb tests model designs constraints doc

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)"; \
	done > $@.new
	mv $@.new $@

# The patched lane, synthesized as the released one was
ECO_BUILD := build/eco
ECO_LANE_SYNTH := $(ECO_BUILD)/synth/vtm_lane

.PHONY: eco-synth-lane
eco-synth-lane: $(ECO_LANE_SYNTH)/vtm_lane.v

$(ECO_LANE_SYNTH)/vtm_lane.v: $(ECO_SRC)/applied.txt constraints/vtm_lane.func.sdc tools/synth.tcl
	mkdir -p $(ECO_LANE_SYNTH)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	    SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_INCLUDE=$(ECO_SRC)/rtl SYNTH_SOURCES="$(addprefix $(ECO_SRC)/,$(RTL_SOURCES))" \
	    SYNTH_TOP=vtm_lane SYNTH_OUT=$(ECO_LANE_SYNTH) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DEFINES="CELLS_PER_WORD=$(CELLS_PER_WORD)" \
	    SYNTH_BLACKBOXES= SYNTH_SDC=constraints/vtm_lane.func.sdc \
	    $(SYNTH_RUN) > $(ECO_LANE_SYNTH)/synth.log 2>&1
	$(SYNTH_SUMMARY) $(ECO_LANE_SYNTH)/cells.txt > $(ECO_LANE_SYNTH)/summary.txt

# The patch on the released lane
# The logic that differs between the released lane's routed netlist and the
# patched RTL's is found register by register and mended at one net of each
# register group, with spare gates only (scripts/eco_patch.py). The taken
# spares are then joined and only their nets are routed again.
ECO_LANE := $(ECO_BUILD)/lane
ECO_LANE_FINAL := $(ECO_LANE)/final
ECO_LANE_ABSTRACT := $(ECO_LANE)/abstract
ECO_PATCH_REACH ?= 60
ECO_PATCH_GATES ?= 3
ECO_PATCH = $(PYTHON) scripts/eco_patch.py

.PHONY: eco-lane eco-lane-plan eco-lane-views
eco-lane-plan: $(ECO_LANE)/plan/patch.txt
eco-lane: $(ECO_LANE_FINAL)/vtm_lane.def $(ECO_LANE_FINAL)/vtm_lane.gds $(ECO_LANE_FINAL)/vtm_lane.spef \
    $(ECO_LANE_FINAL)/check.txt $(ECO_LANE_FINAL)/vtm_lane_checks.txt \
    $(foreach corner,SS FF,$(ECO_LANE)/timing_final_$(corner).txt $(ECO_LANE)/timing_final_shift_$(corner).txt)
eco-lane-views: $(ECO_LANE_ABSTRACT)/vtm_lane.lef

$(ECO_LANE)/plan/patch.txt: $(ECO_LANE_SYNTH)/vtm_lane.v $(LANE_FINAL)/vtm_lane.v $(LANE_FINAL)/vtm_lane.def \
    $(LANE_BUILD)/spares.tsv scripts/eco_patch.py
	rm -rf $(ECO_LANE)/plan
	mkdir -p $(ECO_LANE)/plan
	$(ECO_PATCH) derive --base $(LANE_FINAL)/vtm_lane.v --patched $(ECO_LANE_SYNTH)/vtm_lane.v \
	    --liberty $(SLOW_LIBS) --placed $(LANE_FINAL)/vtm_lane.def --spares $(LANE_BUILD)/spares.tsv \
	    --hold scan_en=0 --exclude 'scan_out*' --reach $(ECO_PATCH_REACH) --most $(ECO_PATCH_GATES) \
	    --out $(ECO_LANE)/plan > $(ECO_LANE)/plan/derive.log 2>&1 || { tail -5 $(ECO_LANE)/plan/derive.log; exit 1; }

# The routed lane with the patch, before the lane's own flow writes its GDS
$(ECO_LANE)/route/vtm_lane.odb: $(ECO_LANE)/plan/patch.txt $(LANE_FINAL)/vtm_lane.odb flow/eco_spares.tcl
	mkdir -p $(ECO_LANE)/route
	ECO_FROM=$(LANE_FINAL)/vtm_lane.odb ECO_SPARES=$(ECO_LANE)/plan/spares.tsv ECO_REWIRED=$(ECO_LANE)/plan/rewired.tsv \
	    ECO_SIGNAL_LAYERS=$(ECO_LANE_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(ECO_LANE_CLOCK_LAYERS) \
	    ECO_LAYER_ADJUSTMENT=$(ECO_LANE_LAYER_ADJUSTMENT) \
	    ECO_ROUTE_TIME_LIMIT=$(ECO_ROUTE_TIME_LIMIT) \
	    ECO_DRC=$(ECO_LANE)/route/drc.rpt ECO_SUMMARY=$(ECO_LANE)/route/summary.txt ECO_TO=$(ECO_LANE)/route/vtm_lane \
	    $(PNR_RUN) flow/eco_spares.tcl > $(ECO_LANE)/route/route.log 2>&1 || { tail -20 $(ECO_LANE)/route/route.log; exit 1; }

$(ECO_LANE_FINAL)/vtm_lane.odb $(ECO_LANE_FINAL)/vtm_lane.def $(ECO_LANE_FINAL)/vtm_lane.v &: $(ECO_LANE)/route/vtm_lane.odb
	mkdir -p $(ECO_LANE_FINAL)
	for kind in odb def v; do cp $(ECO_LANE)/route/vtm_lane.$$kind $(ECO_LANE_FINAL)/vtm_lane.$$kind; done

# The lane's flow writes the GDS, as a variant of its own
ECO_LANE_RESULTS := $(LANE_WORK)/results/asap7/vtm_lane/eco
$(ECO_LANE_FINAL)/vtm_lane.gds: $(ECO_LANE_FINAL)/vtm_lane.def
	mkdir -p $(ECO_LANE_RESULTS) $(subst /results/,/logs/,$(ECO_LANE_RESULTS)) $(subst /results/,/reports/,$(ECO_LANE_RESULTS))
	cp $(ECO_LANE_FINAL)/vtm_lane.def $(ECO_LANE_RESULTS)/6_final.def
	cp $(ECO_LANE_FINAL)/vtm_lane.odb $(ECO_LANE_RESULTS)/6_final.odb
	rm -f $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE_RESULTS)/6_1_merged.gds
	$(LANE_TREE_FLOW) FLOW_VARIANT=eco do-gds > $(ECO_LANE)/gds.log 2>&1 || { tail -20 $(ECO_LANE)/gds.log; exit 1; }
	cp $(ECO_LANE_RESULTS)/6_final.gds $@

$(ECO_LANE_FINAL)/vtm_lane.spef: $(ECO_LANE_FINAL)/vtm_lane.def flow/extract.tcl
	SPEF_LEFS="$(CELL_LEFS)" SPEF_DEF=$< SPEF_OUT=$@.new $(EXTRACT_RUN) flow/extract.tcl > $(ECO_LANE_FINAL)/extract.log 2>&1
	mv $@.new $@

# The patched layout's netlist against the patched RTL's, on random states
$(ECO_LANE_FINAL)/check.txt: $(ECO_LANE_FINAL)/vtm_lane.v $(ECO_LANE_SYNTH)/vtm_lane.v scripts/eco_patch.py
	$(ECO_PATCH) check --base $(ECO_LANE_FINAL)/vtm_lane.v --patched $(ECO_LANE_SYNTH)/vtm_lane.v \
	    --registers $(ECO_LANE)/plan/registers.tsv \
	    --liberty $(SLOW_LIBS) --hold scan_en=0 --exclude 'scan_out*' > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO_LANE_FINAL)/vtm_lane_checks.txt: $(ECO_LANE_FINAL)/vtm_lane.odb $(LANE_CHECK_SDCS) flow/lane/check_stage.tcl
	rm -f $@
	layout=1; failed=0; \
	for sdc in $(LANE_CHECK_SDCS); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	    DATABASE=$< SDC=$$sdc LEFS="$(CELL_LEFS)" LIBS="$(SLOW_LIBS)" LAYOUT_CHECKS=$$layout CLOCK_TREE_BUILT=1 \
	        REPORT=$(ECO_LANE_FINAL)/vtm_lane_checks.$$mode.txt \
	        $(PNR_RUN) flow/lane/check_stage.tcl > $(ECO_LANE_FINAL)/vtm_lane_checks.$$mode.log 2>&1 || failed=1; \
	    cat $(ECO_LANE_FINAL)/vtm_lane_checks.$$mode.txt; \
	    layout=0; \
	done; \
	test $$failed = 0
	cat $(ECO_LANE_FINAL)/vtm_lane_checks.*.txt > $@

# Timing of the patched lane, each corner and mode in a session of its own
$(ECO_LANE)/timing_final_shift_%.txt: $(ECO_LANE_FINAL)/vtm_lane.odb $(ECO_LANE_FINAL)/vtm_lane.spef \
    constraints/vtm_lane.shift.sdc flow/lane/report_timing.tcl
	DATABASE=$< SDC=constraints/vtm_lane.shift.sdc LIBS="$(call CORNER_LIBS,$*)" PARASITICS=$(ECO_LANE_FINAL)/vtm_lane.spef \
	    CLOCK_TREE_BUILT=1 REPORT=$@ WORST_PATHS=$(ECO_LANE)/WORST_PATHS_final_shift_$*.txt \
	    $(LANE_TIMING) > $(ECO_LANE)/timing_final_shift_$*.log 2>&1

$(ECO_LANE)/timing_final_%.txt: $(ECO_LANE_FINAL)/vtm_lane.odb $(ECO_LANE_FINAL)/vtm_lane.spef \
    constraints/vtm_lane.func.sdc flow/lane/report_timing.tcl
	DATABASE=$< SDC=constraints/vtm_lane.func.sdc LIBS="$(call CORNER_LIBS,$*)" PARASITICS=$(ECO_LANE_FINAL)/vtm_lane.spef \
	    CLOCK_TREE_BUILT=1 REPORT=$@ WORST_PATHS=$(ECO_LANE)/WORST_PATHS_final_$*.txt \
	    $(LANE_TIMING) > $(ECO_LANE)/timing_final_$*.log 2>&1

# Views of the patched lane for the top, written as the released ones
$(ECO_LANE_ABSTRACT)/vtm_lane_%.lib: $(ECO_LANE_FINAL)/vtm_lane.odb $(ECO_LANE_FINAL)/vtm_lane.spef \
    $(LANE_ABSTRACT)/vtm_lane.sdc flow/lane/abstract.tcl
	mkdir -p $(ECO_LANE_ABSTRACT)
	DATABASE=$< SDC=$(LANE_ABSTRACT)/vtm_lane.sdc LEFS="$(CELL_LEFS)" \
	    LIBS="$(call CORNER_LIBS,$*)" CORNER=$* PARASITICS=$(ECO_LANE_FINAL)/vtm_lane.spef TIMING_VIEW=$@ \
	    $(PNR_RUN) flow/lane/abstract.tcl > $(ECO_LANE_ABSTRACT)/$*.log 2>&1

$(ECO_LANE_ABSTRACT)/vtm_lane.lef: $(foreach corner,SS TT FF,$(ECO_LANE_ABSTRACT)/vtm_lane_$(corner).lib) flow/lane/abstract_lef.tcl
	DATABASE=$(ECO_LANE_FINAL)/vtm_lane.odb LEFS="$(CELL_LEFS)" ABSTRACT_LEF=$@ \
	    $(PNR_RUN) flow/lane/abstract_lef.tcl > $(ECO_LANE_ABSTRACT)/lef.log 2>&1
	for corner in SS TT FF; do \
	    ln -f $(ECO_LANE_ABSTRACT)/vtm_lane_$$corner.lib $(ECO_LANE_ABSTRACT)/vtm_lane_$$(echo $$corner | tr A-Z a-z).lib; \
	done

# Views of the patched lane, each headed by a line that names what made it
ECO_VIEWS_BUILD := build/eco/views
ECO_VIEW_FILES := vtm_lane.lef $(foreach corner,$(HANDOFF_CORNERS),vtm_lane_$(corner).lib)
ECO_BUILT_VIEWS := $(addprefix $(ECO_VIEWS_BUILD)/vtm_lane/,$(ECO_VIEW_FILES))

$(ECO_VIEWS_BUILD)/vtm_lane/%.lef: $(ECO_LANE_ABSTRACT)/%.lef
	mkdir -p $(dir $@)
	{ echo '# Generated by make eco-lane-views (flow/release.mk, flow/lane/abstract_lef.tcl) and make eco-views'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(ECO_VIEWS_BUILD)/vtm_lane/%.lib: $(ECO_LANE_ABSTRACT)/%.lib
	mkdir -p $(dir $@)
	{ echo '/* Generated by make eco-lane-views (flow/release.mk, flow/lane/abstract.tcl) and make eco-views */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

.PHONY: eco-views
eco-views: $(ECO_BUILT_VIEWS)
	mkdir -p views/eco/vtm_lane
	cp $(ECO_BUILT_VIEWS) views/eco/vtm_lane/

# The top of release 1.3
# Its layout is release 1.2's. The router writes that database as the same
# bytes as the released DEF, which sign-off's frozen check cannot compare, so
# the open tool reads the released DEF and writes the same layout anew. The
# GDS takes the patched lane.
ECO_TOP_FINAL := $(ECO_BUILD)/top/final
ECO_TOP_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(ECO_LANE_ABSTRACT)/vtm_lane.lef
ECO_TOP_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(ECO_LANE_FINAL)/vtm_lane.gds

.PHONY: eco-top
eco-top: $(ECO_TOP_FINAL)/vtm_top.def $(ECO_TOP_FINAL)/vtm_top.gds

$(ECO_TOP_FINAL)/vtm_top.def: $(TOP_BUILD)/final/vtm_top.def $(ECO_LANE_ABSTRACT)/vtm_lane.lef flow/eco_top_def.tcl
	mkdir -p $(ECO_TOP_FINAL)
	TOP_LEFS="$(ECO_TOP_LEFS)" TOP_DEF=$< ECO_DEF=$@.new \
	    $(EXTRACT_EXE) -exit -no_init -no_splash flow/eco_top_def.tcl > $(ECO_TOP_FINAL)/def.log 2>&1
	mv $@.new $@

$(ECO_TOP_FINAL)/vtm_top.gds: $(ECO_TOP_FINAL)/vtm_top.def $(ECO_TOP_GDS_CELLS)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(ECO_TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO_TOP_FINAL)/vtm_top.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vtm_top \
	    -rd in_def=$(abspath $<) -rd in_files="$(ECO_TOP_GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO_TOP_FINAL)/vtm_top.lyt) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_FINAL)/gds.log 2>&1
