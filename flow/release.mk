# Release 1.3: the patched sources, as a copy of the released ones

# The released RTL, bench and cases stay as they are, so that make rebuilds
# release 1.2's database. Each patch in eco/ applies, in the order below, to
# a copy of the files that it touches, and the release's checks read that
# copy.
PATCH_SRC := build/eco/src
PATCH_PATCHES := $(wildcard eco/rtl.patch eco/tests.patch eco/bench.patch)
PATCH_COPIED := rtl tb tests model designs constraints doc

.PHONY: eco-sources
eco-sources: $(PATCH_SRC)/applied.txt

$(PATCH_SRC)/applied.txt: $(PATCH_PATCHES) $(shell git ls-files $(PATCH_COPIED) 2>/dev/null)
	rm -rf $(PATCH_SRC)
	mkdir -p $(PATCH_SRC)
	cp -r $(PATCH_COPIED) $(PATCH_SRC)/
	for patch in $(PATCH_PATCHES); do \
	    patch -p1 -s -d $(PATCH_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)"; \
	done > $@.new
	mv $@.new $@

# The patched lane, synthesized as the released one was
PATCH_BUILD := build/eco
PATCH_LANE_SYNTH := $(PATCH_BUILD)/synth/vtm_lane

.PHONY: eco-synth-lane
eco-synth-lane: $(PATCH_LANE_SYNTH)/vtm_lane.v

$(PATCH_LANE_SYNTH)/vtm_lane.v: $(PATCH_SRC)/applied.txt constraints/vtm_lane.func.sdc tools/synth.tcl
	mkdir -p $(PATCH_LANE_SYNTH)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	    SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_INCLUDE=$(PATCH_SRC)/rtl SYNTH_SOURCES="$(addprefix $(PATCH_SRC)/,$(RTL_SOURCES))" \
	    SYNTH_TOP=vtm_lane SYNTH_OUT=$(PATCH_LANE_SYNTH) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DEFINES="CELLS_PER_WORD=$(CELLS_PER_WORD)" \
	    SYNTH_BLACKBOXES= SYNTH_SDC=constraints/vtm_lane.func.sdc \
	    $(SYNTH_RUN) > $(PATCH_LANE_SYNTH)/synth.log 2>&1
	$(SYNTH_SUMMARY) $(PATCH_LANE_SYNTH)/cells.txt > $(PATCH_LANE_SYNTH)/summary.txt

# The patch on the released lane
# The logic that differs between the released lane's routed netlist and the
# patched RTL's is found register by register and mended at one net of each
# register group, with spare gates only (scripts/eco_patch.py). The taken
# spares are then joined and only their nets are routed again.
PATCH_LANE := $(PATCH_BUILD)/lane
PATCH_LANE_FINAL := $(PATCH_LANE)/final
PATCH_LANE_ABSTRACT := $(PATCH_LANE)/abstract
PATCH_PATCH_REACH ?= 60
PATCH_PATCH_GATES ?= 3
PATCH_RUN = $(PYTHON) scripts/eco_patch.py
# The route's settings
include flow/eco_route.mk

.PHONY: eco-lane eco-lane-plan eco-lane-views
eco-lane-plan: $(PATCH_LANE)/plan/patch.txt
eco-lane: $(PATCH_LANE_FINAL)/vtm_lane.def $(PATCH_LANE_FINAL)/vtm_lane.spef \
    $(PATCH_LANE_FINAL)/check.txt $(PATCH_LANE_FINAL)/vtm_lane_checks.txt \
    $(foreach corner,SS FF,$(PATCH_LANE)/timing_final_$(corner).txt $(PATCH_LANE)/timing_final_shift_$(corner).txt)
eco-lane-views: $(PATCH_LANE_ABSTRACT)/vtm_lane.lef

$(PATCH_LANE)/plan/patch.txt: $(PATCH_LANE_SYNTH)/vtm_lane.v $(LANE_FINAL)/vtm_lane.v $(LANE_FINAL)/vtm_lane.def \
    $(LANE_BUILD)/spares.tsv scripts/eco_patch.py
	rm -rf $(PATCH_LANE)/plan
	mkdir -p $(PATCH_LANE)/plan
	$(PATCH_RUN) derive --base $(LANE_FINAL)/vtm_lane.v --patched $(PATCH_LANE_SYNTH)/vtm_lane.v \
	    --liberty $(SLOW_LIBS) --placed $(LANE_FINAL)/vtm_lane.def --spares $(LANE_BUILD)/spares.tsv \
	    --hold scan_en=0 --exclude 'scan_out*' --reach $(PATCH_PATCH_REACH) --most $(PATCH_PATCH_GATES) \
	    --out $(PATCH_LANE)/plan > $(PATCH_LANE)/plan/derive.log 2>&1 || { tail -5 $(PATCH_LANE)/plan/derive.log; exit 1; }

# The routed lane with the patch, before the lane's own flow writes its GDS
# It is redone when its settings (flow/eco_route.mk) change
$(PATCH_LANE)/route/vtm_lane.odb: $(PATCH_LANE)/plan/patch.txt $(LANE_FINAL)/vtm_lane.odb flow/eco_spares.tcl flow/eco_route.mk \
    $(PATCH_ROUTE_HOOKS)
	mkdir -p $(PATCH_LANE)/route
	ECO_FROM=$(LANE_FINAL)/vtm_lane.odb ECO_SPARES=$(PATCH_LANE)/plan/spares.tsv ECO_REWIRED=$(PATCH_LANE)/plan/rewired.tsv \
	    ECO_SIGNAL_LAYERS=$(PATCH_LANE_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(PATCH_LANE_CLOCK_LAYERS) \
	    ECO_LAYER_ADJUSTMENT=$(PATCH_LANE_LAYER_ADJUSTMENT) \
	    ECO_ROUTE_TIME_LIMIT=$(ECO_ROUTE_TIME_LIMIT) ECO_ROUTE_ITERATIONS=$(PATCH_ROUTE_ITERATIONS) \
	    ECO_ROUTE_HOOKS="$(PATCH_ROUTE_HOOKS)" \
	    ECO_DRC=$(PATCH_LANE)/route/drc.rpt ECO_SUMMARY=$(PATCH_LANE)/route/summary.txt ECO_TO=$(PATCH_LANE)/route/vtm_lane \
	    $(PNR_RUN) flow/eco_spares.tcl > $(PATCH_LANE)/route/route.log 2>&1 || { tail -20 $(PATCH_LANE)/route/route.log; exit 1; }

$(PATCH_LANE_FINAL)/vtm_lane.odb $(PATCH_LANE_FINAL)/vtm_lane.def $(PATCH_LANE_FINAL)/vtm_lane.v &: $(PATCH_LANE)/route/vtm_lane.odb
	mkdir -p $(PATCH_LANE_FINAL)
	for kind in odb def v; do cp $(PATCH_LANE)/route/vtm_lane.$$kind $(PATCH_LANE_FINAL)/vtm_lane.$$kind; done

# The lane's flow writes the GDS, as a variant of its own
PATCH_LANE_RESULTS := $(LANE_WORK)/results/asap7/vtm_lane/eco
$(PATCH_LANE_FINAL)/vtm_lane.gds: $(PATCH_LANE_FINAL)/vtm_lane.def
	mkdir -p $(PATCH_LANE_RESULTS) $(subst /results/,/logs/,$(PATCH_LANE_RESULTS)) $(subst /results/,/reports/,$(PATCH_LANE_RESULTS))
	cp $(PATCH_LANE_FINAL)/vtm_lane.def $(PATCH_LANE_RESULTS)/6_final.def
	cp $(PATCH_LANE_FINAL)/vtm_lane.odb $(PATCH_LANE_RESULTS)/6_final.odb
	rm -f $(PATCH_LANE_RESULTS)/6_final.gds $(PATCH_LANE_RESULTS)/6_1_merged.gds
	$(LANE_TREE_FLOW) FLOW_VARIANT=eco do-gds > $(PATCH_LANE)/gds.log 2>&1 || { tail -20 $(PATCH_LANE)/gds.log; exit 1; }
	cp $(PATCH_LANE_RESULTS)/6_final.gds $@

$(PATCH_LANE_FINAL)/vtm_lane.spef: $(PATCH_LANE_FINAL)/vtm_lane.def flow/extract.tcl
	SPEF_LEFS="$(CELL_LEFS)" SPEF_DEF=$< SPEF_OUT=$@.new $(EXTRACT_RUN) flow/extract.tcl > $(PATCH_LANE_FINAL)/extract.log 2>&1
	mv $@.new $@

# The patched layout's netlist against the patched RTL's, on random states
$(PATCH_LANE_FINAL)/check.txt: $(PATCH_LANE_FINAL)/vtm_lane.v $(PATCH_LANE_SYNTH)/vtm_lane.v scripts/eco_patch.py
	$(PATCH_RUN) check --base $(PATCH_LANE_FINAL)/vtm_lane.v --patched $(PATCH_LANE_SYNTH)/vtm_lane.v \
	    --registers $(PATCH_LANE)/plan/registers.tsv \
	    --liberty $(SLOW_LIBS) --hold scan_en=0 --exclude 'scan_out*' > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(PATCH_LANE_FINAL)/vtm_lane_checks.txt: $(PATCH_LANE_FINAL)/vtm_lane.odb $(LANE_CHECK_SDCS) flow/lane/check_stage.tcl
	rm -f $@
	layout=1; failed=0; \
	for sdc in $(LANE_CHECK_SDCS); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	    DATABASE=$< SDC=$$sdc LEFS="$(CELL_LEFS)" LIBS="$(SLOW_LIBS)" LAYOUT_CHECKS=$$layout CLOCK_TREE_BUILT=1 \
	        REPORT=$(PATCH_LANE_FINAL)/vtm_lane_checks.$$mode.txt \
	        $(PNR_RUN) flow/lane/check_stage.tcl > $(PATCH_LANE_FINAL)/vtm_lane_checks.$$mode.log 2>&1 || failed=1; \
	    cat $(PATCH_LANE_FINAL)/vtm_lane_checks.$$mode.txt; \
	    layout=0; \
	done; \
	test $$failed = 0
	cat $(PATCH_LANE_FINAL)/vtm_lane_checks.*.txt > $@

# Timing of the patched lane, each corner and mode in a session of its own
$(PATCH_LANE)/timing_final_shift_%.txt: $(PATCH_LANE_FINAL)/vtm_lane.odb $(PATCH_LANE_FINAL)/vtm_lane.spef \
    constraints/vtm_lane.shift.sdc flow/lane/report_timing.tcl
	DATABASE=$< SDC=constraints/vtm_lane.shift.sdc LIBS="$(call CORNER_LIBS,$*)" PARASITICS=$(PATCH_LANE_FINAL)/vtm_lane.spef \
	    CLOCK_TREE_BUILT=1 REPORT=$@ WORST_PATHS=$(PATCH_LANE)/WORST_PATHS_final_shift_$*.txt \
	    $(LANE_TIMING) > $(PATCH_LANE)/timing_final_shift_$*.log 2>&1

$(PATCH_LANE)/timing_final_%.txt: $(PATCH_LANE_FINAL)/vtm_lane.odb $(PATCH_LANE_FINAL)/vtm_lane.spef \
    constraints/vtm_lane.func.sdc flow/lane/report_timing.tcl
	DATABASE=$< SDC=constraints/vtm_lane.func.sdc LIBS="$(call CORNER_LIBS,$*)" PARASITICS=$(PATCH_LANE_FINAL)/vtm_lane.spef \
	    CLOCK_TREE_BUILT=1 REPORT=$@ WORST_PATHS=$(PATCH_LANE)/WORST_PATHS_final_$*.txt \
	    $(LANE_TIMING) > $(PATCH_LANE)/timing_final_$*.log 2>&1

# Views of the patched lane for the top, written as the released ones
$(PATCH_LANE_ABSTRACT)/vtm_lane_%.lib: $(PATCH_LANE_FINAL)/vtm_lane.odb $(PATCH_LANE_FINAL)/vtm_lane.spef \
    $(LANE_ABSTRACT)/vtm_lane.sdc flow/lane/abstract.tcl
	mkdir -p $(PATCH_LANE_ABSTRACT)
	DATABASE=$< SDC=$(LANE_ABSTRACT)/vtm_lane.sdc LEFS="$(CELL_LEFS)" \
	    LIBS="$(call CORNER_LIBS,$*)" CORNER=$* PARASITICS=$(PATCH_LANE_FINAL)/vtm_lane.spef TIMING_VIEW=$@ \
	    $(PNR_RUN) flow/lane/abstract.tcl > $(PATCH_LANE_ABSTRACT)/$*.log 2>&1

$(PATCH_LANE_ABSTRACT)/vtm_lane.lef: $(foreach corner,SS TT FF,$(PATCH_LANE_ABSTRACT)/vtm_lane_$(corner).lib) flow/lane/abstract_lef.tcl
	DATABASE=$(PATCH_LANE_FINAL)/vtm_lane.odb LEFS="$(CELL_LEFS)" ABSTRACT_LEF=$@ \
	    $(PNR_RUN) flow/lane/abstract_lef.tcl > $(PATCH_LANE_ABSTRACT)/lef.log 2>&1
	for corner in SS TT FF; do \
	    ln -f $(PATCH_LANE_ABSTRACT)/vtm_lane_$$corner.lib $(PATCH_LANE_ABSTRACT)/vtm_lane_$$(echo $$corner | tr A-Z a-z).lib; \
	done

# Views of the patched lane, each headed by a line that names what made it
PATCH_VIEWS_BUILD := build/eco/views
PATCH_VIEW_FILES := vtm_lane.lef $(foreach corner,$(HANDOFF_CORNERS),vtm_lane_$(corner).lib)
PATCH_BUILT_VIEWS := $(addprefix $(PATCH_VIEWS_BUILD)/vtm_lane/,$(PATCH_VIEW_FILES))

$(PATCH_VIEWS_BUILD)/vtm_lane/%.lef: $(PATCH_LANE_ABSTRACT)/%.lef
	mkdir -p $(dir $@)
	{ echo '# Generated by make eco-lane-views (flow/release.mk, flow/lane/abstract_lef.tcl) and make eco-views'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(PATCH_VIEWS_BUILD)/vtm_lane/%.lib: $(PATCH_LANE_ABSTRACT)/%.lib
	mkdir -p $(dir $@)
	{ echo '/* Generated by make eco-lane-views (flow/release.mk, flow/lane/abstract.tcl) and make eco-views */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

# The top of release 1.3
# Its layout is release 1.2's. The router writes that database as the same
# bytes as the released DEF, which sign-off's frozen check cannot compare, so
# the open tool reads the released DEF and writes the same layout anew. The
# GDS takes the patched lane.
PATCH_TOP_FINAL := $(PATCH_BUILD)/top/final
PATCH_TOP_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(PATCH_LANE_ABSTRACT)/vtm_lane.lef
PATCH_TOP_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(PATCH_LANE_FINAL)/vtm_lane.gds

.PHONY: eco-top
eco-top: $(PATCH_TOP_FINAL)/vtm_top.def $(PATCH_TOP_FINAL)/vtm_top.gds

$(PATCH_TOP_FINAL)/vtm_top.def: $(TOP_BUILD)/final/vtm_top.def $(PATCH_LANE_ABSTRACT)/vtm_lane.lef flow/eco_top_def.tcl
	mkdir -p $(PATCH_TOP_FINAL)
	TOP_LEFS="$(PATCH_TOP_LEFS)" TOP_DEF=$< ECO_DEF=$@.new \
	    $(EXTRACT_EXE) -exit -no_init -no_splash flow/eco_top_def.tcl > $(PATCH_TOP_FINAL)/def.log 2>&1
	mv $@.new $@

$(PATCH_TOP_FINAL)/vtm_top.gds: $(PATCH_TOP_FINAL)/vtm_top.def $(PATCH_TOP_GDS_CELLS)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(PATCH_TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(PATCH_TOP_FINAL)/vtm_top.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vtm_top \
	    -rd in_def=$(abspath $<) -rd in_files="$(PATCH_TOP_GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(PATCH_TOP_FINAL)/vtm_top.lyt) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PATCH_TOP_FINAL)/gds.log 2>&1

# Equivalence of the patched lane's routed netlist with the patched RTL
# The spare flops that the patch took keep their names in the layout, so the
# proof reads a copy in which they carry the names of the registers that
# they stand for, from the patch's own list.
.PHONY: equiv-eco-lane
equiv-eco-lane: $(PATCH_LANE_FINAL)/vtm_lane.v $(PATCH_SRC)/applied.txt
	mkdir -p $(PATCH_BUILD)/equiv
	$(PATCH_RUN) rename --base $(PATCH_LANE_FINAL)/vtm_lane.v --patched $(PATCH_LANE_SYNTH)/vtm_lane.v \
	    --liberty $(SLOW_LIBS) --registers $(PATCH_LANE)/plan/registers.tsv --out $(PATCH_BUILD)/equiv/vtm_lane.v
	$(MAKE) --no-print-directory equiv-lane EQUIV_RTL_DIR=$(PATCH_SRC)/rtl EQUIV_LANE_NETLIST=$(PATCH_BUILD)/equiv/vtm_lane.v \
	    EQUIV_LANE_WORK=$(PATCH_BUILD)/equiv/lane LANE_SYNTH=$(PATCH_LANE_SYNTH)

# The patch script on an input that it cannot place: with a reach of 1 um no
# spare is near enough, and it must stop with an error that says so
.PHONY: check-eco-patch-bad-input
check-eco-patch-bad-input: $(PATCH_LANE_SYNTH)/vtm_lane.v $(LANE_FINAL)/vtm_lane.v $(LANE_FINAL)/vtm_lane.def
	mkdir -p $(PATCH_BUILD)/bad-input
	! $(PATCH_RUN) derive --base $(LANE_FINAL)/vtm_lane.v --patched $(PATCH_LANE_SYNTH)/vtm_lane.v \
	    --liberty $(SLOW_LIBS) --placed $(LANE_FINAL)/vtm_lane.def --spares $(LANE_BUILD)/spares.tsv \
	    --hold scan_en=0 --exclude 'scan_out*' --reach 1 --out $(PATCH_BUILD)/bad-input > $(PATCH_BUILD)/bad-input/derive.log 2>&1
	grep 'eco_patch: .*no free' $(PATCH_BUILD)/bad-input/derive.log

# Worst slacks through the patch's nets, each mode and corner in a session of
# its own
PATCH_SLACK_CASES := func.SS func.FF shift.SS shift.FF

.PHONY: eco-patch-slacks
eco-patch-slacks: $(foreach case,$(PATCH_SLACK_CASES),$(PATCH_LANE)/slacks/$(case).tsv)

$(PATCH_LANE)/slacks/%.tsv: $(PATCH_LANE_FINAL)/vtm_lane.odb $(PATCH_LANE_FINAL)/vtm_lane.spef scripts/patch_slacks.tcl \
    $(PATCH_LANE)/plan/spares.tsv $(PATCH_LANE)/plan/rewired.tsv
	mkdir -p $(dir $@)
	DATABASE=$< SDC=constraints/vtm_lane.$(word 1,$(subst ., ,$*)).sdc LEFS="$(CELL_LEFS)" \
	    LIBS="$(call CORNER_LIBS,$(word 2,$(subst ., ,$*)))" PARASITICS=$(PATCH_LANE_FINAL)/vtm_lane.spef \
	    PATCH_SPARES=$(PATCH_LANE)/plan/spares.tsv PATCH_REWIRED=$(PATCH_LANE)/plan/rewired.tsv REPORT=$@.new \
	    $(PNR_RUN) scripts/patch_slacks.tcl > $(PATCH_LANE)/slacks/$*.log 2>&1
	mv $@.new $@

# The top's views of release 1.3: its own layout with the patched lane's
# timing views
PATCH_TOP_ABSTRACT := $(PATCH_BUILD)/top/abstract
PATCH_TOP_VIEW_FILES := vtm_top.lef $(foreach corner,$(HANDOFF_CORNERS),vtm_top_$(corner).lib)
PATCH_BUILT_TOP_VIEWS := $(addprefix $(PATCH_VIEWS_BUILD)/vtm_top/,$(PATCH_TOP_VIEW_FILES))

.PHONY: eco-top-views
eco-top-views: $(PATCH_BUILT_TOP_VIEWS)

$(PATCH_TOP_ABSTRACT)/vtm_top.sdc: $(HANDOFF_CONSTRAINTS)/vtm_top.func.sdc
	mkdir -p $(PATCH_TOP_ABSTRACT)
	grep -v '^set_driving_cell' $< > $@

$(PATCH_TOP_ABSTRACT)/vtm_top_%.lib: $(TOP_ABSTRACT_SOURCE) $(HANDOFF_WORK)/parasitics/vtm_top.spef \
    $(PATCH_TOP_ABSTRACT)/vtm_top.sdc $(PATCH_LANE_ABSTRACT)/vtm_lane_%.lib flow/top/abstract.tcl
	DATABASE=$< SPEF=$(HANDOFF_WORK)/parasitics/vtm_top.spef SDC=$(PATCH_TOP_ABSTRACT)/vtm_top.sdc \
	    LIBS="$(call CORNER_LIBS,$*) $(MEMORY_LIBS) $(abspath $(PATCH_LANE_ABSTRACT))/vtm_lane_$*.lib" CORNER=$* TIMING_VIEW=$@ \
	    $(PNR_RUN) flow/top/abstract.tcl > $(PATCH_TOP_ABSTRACT)/$*.log 2>&1

$(PATCH_TOP_ABSTRACT)/vtm_top.lef: $(TOP_ABSTRACT_SOURCE) flow/top/abstract_lef.tcl
	mkdir -p $(PATCH_TOP_ABSTRACT)
	DATABASE=$< ABSTRACT_LEF=$@ $(PNR_RUN) flow/top/abstract_lef.tcl > $(PATCH_TOP_ABSTRACT)/lef.log 2>&1

$(PATCH_VIEWS_BUILD)/vtm_top/%.lef: $(PATCH_TOP_ABSTRACT)/%.lef
	mkdir -p $(dir $@)
	{ echo '# Generated by make abstract-top (flow/handoff.mk, flow/top/abstract_lef.tcl) and make views'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(PATCH_VIEWS_BUILD)/vtm_top/%.lib: $(PATCH_TOP_ABSTRACT)/%.lib
	mkdir -p $(dir $@)
	{ echo '/* Generated by make abstract-top (flow/handoff.mk, flow/top/abstract.tcl) and make views */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

# The views to commit, both levels (defined here, after the top's list)
.PHONY: eco-views
eco-views: $(PATCH_BUILT_VIEWS) $(PATCH_BUILT_TOP_VIEWS)
	mkdir -p views/eco/vtm_lane views/eco/vtm_top
	cp $(PATCH_BUILT_VIEWS) views/eco/vtm_lane/
	cp $(PATCH_BUILT_TOP_VIEWS) views/eco/vtm_top/

# Pictures of the patched lane: the whole level, and the patch around its
# taken spares with the changed nets by layer
.PHONY: eco-pictures
eco-pictures: $(PATCH_LANE_FINAL)/vtm_lane.png $(PATCH_LANE_FINAL)/patch.png

$(PATCH_LANE_FINAL)/vtm_lane.png: $(PATCH_LANE_FINAL)/vtm_lane.def flow/lane/picture.tcl
	LEFS="$(CELL_LEFS)" DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LANE_PICTURE_EXE) -exit -no_init flow/lane/picture.tcl > $(PATCH_LANE_FINAL)/picture.log 2>&1

$(PATCH_LANE_FINAL)/patch.png: $(LANE_FINAL)/vtm_lane.def $(PATCH_LANE_FINAL)/vtm_lane.def $(PATCH_LANE)/plan/spares.tsv \
    $(PATCH_LANE)/plan/rewired.tsv scripts/patch_picture.py
	$(PYTHON) scripts/patch_picture.py --base $(LANE_FINAL)/vtm_lane.def --patched $(PATCH_LANE_FINAL)/vtm_lane.def \
	    --spares $(PATCH_LANE)/plan/spares.tsv --rewired $(PATCH_LANE)/plan/rewired.tsv --lef "$(CELL_LEFS)" --out $@
