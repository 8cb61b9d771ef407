# Release 1.5: the 1.5 GHz layout of release 1.3's function with the lane's
# hold after ungating, signed off at 0.666 ns and again at 0.709 ns

# Sources
# Release 1.3's patched sources, with the grade's own bench patch and the
# lane's hold after ungating after its patches, in a copy of their own
GRADE_BUILD := build/grade1500
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(PATCH_PATCHES) grade1500/bench.patch $(wildcard gating/rtl.patch gating/bench.patch)

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/applied.txt

# The copy is made aside and then brought over by content, so that a file
# whose content stays keeps its date and starts no build.
$(GRADE_SRC)/applied.txt: $(GRADE_PATCHES) $(shell git ls-files $(PATCH_COPIED) 2>/dev/null)
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_SRC).new $(GRADE_SRC)
	cp -r $(PATCH_COPIED) $(GRADE_SRC).new/
	for patch in $(GRADE_PATCHES); do \
	    patch -p1 -s -d $(GRADE_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)"; \
	done > $(GRADE_SRC).new/applied.txt
	rsync -rc --delete $(GRADE_SRC).new/ $(GRADE_SRC)/
	rm -rf $(GRADE_SRC).new
	touch $@

# The grade's bench on the grade's sources, at both widths
.PHONY: bench-1500 bench-gated-commit-unmended
bench-1500: grade-sources
	cd $(GRADE_SRC) && VERILATOR="$(SIM_VERILATE)" BUILD=$(abspath $(GRADE_BUILD))/sim/w64 tests/run_bench.sh
	cd $(GRADE_SRC) && VERILATOR="$(SIM_VERILATE)" CELLS_PER_WORD=32 BUILD=$(abspath $(GRADE_BUILD))/sim/w32 \
	    tests/run_bench.sh

# The gated_commit run must fail on the sources without the lane's hold after
# ungating, at both widths, and on its own checks rather than on a build error
UNMENDED_SRC := $(GRADE_BUILD)/src-unmended

bench-gated-commit-unmended: grade-sources
	rm -rf $(UNMENDED_SRC)
	cp -r $(GRADE_SRC) $(UNMENDED_SRC)
	patch -R -p1 -s -d $(UNMENDED_SRC) --no-backup-if-mismatch < gating/rtl.patch
	for width in 64 32; do \
	    build=$(abspath $(GRADE_BUILD))/sim-unmended/w$$width; \
	    (cd $(UNMENDED_SRC) && VERILATOR="$(SIM_VERILATE)" CELLS_PER_WORD=$$width BUILD=$$build RUNS=gated_commit \
	        tests/run_bench.sh) && { echo "gated_commit passed without the hold at W = $$width"; exit 1; }; \
	    grep -q '^ERROR.*gated_commit lane' $$build/*.log || { echo "gated_commit did not fail on its own checks at W = $$width"; exit 1; }; \
	    echo "gated_commit fails without the hold at W = $$width, as it must"; \
	done

# Builds of the grade
# Each target of the released flows runs again for the grade, as
# make grade-TARGET, with the grade's folders, constraints and settings.
GRADE_CONSTRAINTS := constraints/grade1500
GRADE_LANE := $(GRADE_BUILD)/lane
GRADE_TOP := $(GRADE_BUILD)/top
# The top reads the lane's views from the lane's build. CI's top reads the
# committed ones instead (views/grade1500/vtm_lane), which sign-off holds
# equal to the built ones, so that both levels lay out side by side.
GRADE_LANE_VIEWS ?= $(GRADE_LANE)/abstract
GRADE_VARS = SYNTH_RTL_DIR=$(GRADE_SRC)/rtl RTL_DIR=$(abspath $(GRADE_SRC)/rtl) SYNTH_BUILD=$(GRADE_BUILD)/synth \
    LANE_BUILD=$(GRADE_LANE) TOP_BUILD=$(GRADE_TOP) \
    LANE_FUNC_SDC=$(GRADE_CONSTRAINTS)/vtm_lane.func.sdc LANE_SHIFT_SDC=$(GRADE_CONSTRAINTS)/vtm_lane.shift.sdc \
    TOP_SDC=$(GRADE_CONSTRAINTS)/vtm_top.func.sdc TOP_SHIFT_SDC=$(GRADE_CONSTRAINTS)/vtm_top.shift.sdc \
    LANE_CONFIG=flow/lane/config_1500.mk LANE_CONFIG_FILES="flow/lane/config.mk flow/lane/config_1500.mk" \
    TOP_SETTINGS=flow/top/config_1500.tcl TOP_CONFIG_FILES="flow/top/config.tcl flow/top/config_1500.tcl" \
    TOP_NETLIST=$(GRADE_BUILD)/synth/vtm_top/vtm_top.v \
    LANE_LEF=$(abspath $(GRADE_LANE_VIEWS)/vtm_lane.lef) LANE_LIB_SS=$(abspath $(GRADE_LANE_VIEWS)/vtm_lane_SS.lib) \
    LANE_LIB_FF=$(abspath $(GRADE_LANE_VIEWS)/vtm_lane_FF.lib) LANE_GDS=$(abspath $(GRADE_LANE)/final/vtm_lane.gds) \
    TOP_LANE_BUILD=$(GRADE_LANE) \
    CHECKS_BUILD=$(GRADE_BUILD)/checks CHECK_CONSTRAINTS=$(GRADE_CONSTRAINTS) \
    CHECK_LANE_FINAL=$(abspath $(GRADE_LANE)/final) CHECK_TOP_FINAL=$(abspath $(GRADE_TOP)/final) \
    CHECK_LANE_ABSTRACT=$(abspath $(GRADE_LANE)/abstract) CHECK_CLOCK_LAYERS=$(abspath $(GRADE_TOP)/clock_layers.tsv) \
    CHECK_SPARE_MAP_lane=$(abspath $(GRADE_LANE)/spares.tsv) CHECK_SPARE_MAP_top=$(abspath $(GRADE_TOP)/spares.tsv) \
    HANDOFF_CONSTRAINTS=$(GRADE_CONSTRAINTS) HANDOFF_WORK=$(GRADE_BUILD)/handoff_work \
    HANDOFF_REPORT_vtm_lane=build/signoff/vtm_lane_1500/report.json HANDOFF_REPORT_vtm_top=build/signoff/vtm_top_1500/report.json \
    VIEWS_BUILD=$(GRADE_BUILD)/views VIEWS=views/grade1500 RESETS_BUILD=$(GRADE_BUILD)/resets-check \
    SYNTH_OPTIONS="$(SYNTH_OPTIONS_1500)" EQUIV_BUILD=$(GRADE_BUILD)/equiv EQUIV_RTL_DIR=$(GRADE_SRC)/rtl \
    QUICK_SIGNOFF_CONFIGS="vtm_lane_1500 vtm_top_1500" ECO_CROSS_CHECK=1 \
    EARLY_LANE_CONFIG=signoff/vtm_lane_1500.toml EARLY_TOP_CONFIG=signoff/vtm_top_1500.toml \
    FLOORPLAN_CHECK_LANE_ARGS="--limits signoff/vtm_lane_1500.limits.toml" \
    FLOORPLAN_CHECK_TOP_ARGS="--limits signoff/vtm_top_1500.limits.toml --lef $(abspath $(GRADE_LANE)/abstract/vtm_lane.lef)"

grade-%: grade-sources
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Views of the grade, rebuilt for sign-off's comparison with views/grade1500:
# the abstracts of both levels, the handed-off SDCs of both modes and the
# trunk report at both corners. make grade-views-1500 commits them.
.PHONY: views-built views-1500 check-scan-1500 signoff-1500
GRADE_BUILT_EXTRAS := $(HANDOFF_SDCS) $(TOP_BUILD)/final_trunk_SS.txt $(TOP_BUILD)/final_trunk_FF.txt

views-built: $(BUILT_VIEWS) $(GRADE_BUILT_EXTRAS)
	mkdir -p $(VIEWS_BUILD)/constraints $(VIEWS_BUILD)/trunk
	cp $(HANDOFF_SDCS) $(VIEWS_BUILD)/constraints/
	for corner in SS FF; do \
	    { echo "Generated by make grade-views-1500 (flow/top.mk, scripts/trunk_report.tcl) from the routed top"; \
	      cat $(TOP_BUILD)/final_trunk_$$corner.txt; } > $(VIEWS_BUILD)/trunk/final_trunk_$$corner.txt; \
	done

views-1500: views views-built
	mkdir -p $(VIEWS)/constraints $(VIEWS)/trunk
	cp $(VIEWS_BUILD)/constraints/*.sdc $(VIEWS)/constraints/
	cp $(VIEWS_BUILD)/trunk/*.txt $(VIEWS)/trunk/

# Shift simulation through every chain of the grade's final layouts
check-scan-1500:
	SCAN_BUILD=$(GRADE_BUILD)/scan TOOL_THREADS=4 tests/scan/run_scan.sh lane $(GRADE_LANE)/final/vtm_lane.odb \
	    $(GRADE_LANE)/scan_map.tsv
	SCAN_BUILD=$(GRADE_BUILD)/scan TOOL_THREADS=4 tests/scan/run_scan.sh top $(GRADE_TOP)/final/vtm_top.odb \
	    $(GRADE_TOP)/scan_map.tsv

# The whole sign-off of the grade, run as make grade-signoff-1500 (make
# signoff). Every part runs even when an earlier one fails, and the target
# fails at the end.
GRADE_CHECK_VARS = CELL_KIND_POWER_top=build/signoff/vtm_top_1500/power/instances.tsv

signoff-1500: flow abstract-top views-built
	status=0; \
	$(SIGNOFF) run signoff/vtm_lane_1500.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/vtm_top_1500.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks $(GRADE_CHECK_VARS) || status=1; \
	$(MAKE) check-scan-1500 || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) power-by-kind $(GRADE_CHECK_VARS) || status=1; \
	$(MAKE) equiv || status=1; \
	$(MAKE) check-abstracts || status=1; \
	exit $$status

# Hand-off of the grade, as release 1.5, and its SDCs timed against
# sign-off's slacks
.PHONY: handoff-1500 handoff-timing-1500
handoff-1500: flow abstract-top views-built
	$(MAKE) --no-print-directory handoff-files HANDOFF_RELEASE=1.5

handoff-timing-1500: flow abstract-top
	$(MAKE) --no-print-directory handoff-timing

# The same layout at the 1.41 GHz clock
# Sign-off, the project's checks and the handed-off SDCs again with the
# grade's SDCs at 0.709 ns (constraints/grade1410), each in folders of their
# own. The abstracts stay the grade's: the top's own is written aside
# (abstract1410), so that nothing of the 0.666 ns views is made again.
GRADE1410_CONSTRAINTS := constraints/grade1410
GRADE1410_VARS = CHECK_CONSTRAINTS=$(GRADE1410_CONSTRAINTS) CHECKS_BUILD=$(GRADE_BUILD)/checks1410 \
    HANDOFF_CONSTRAINTS=$(GRADE1410_CONSTRAINTS) HANDOFF_WORK=$(GRADE_BUILD)/handoff_work1410 \
    TOP_ABSTRACT=$(GRADE_TOP)/abstract1410 VIEWS_BUILD=$(GRADE_BUILD)/views1410 VIEWS=views/grade1410 \
    HANDOFF_REPORT_vtm_lane=build/signoff/vtm_lane_1410/report.json \
    HANDOFF_REPORT_vtm_top=build/signoff/vtm_top_1410/report.json \
    CELL_KIND_POWER_top=build/signoff/vtm_top_1410/power/instances.tsv \
    QUICK_SIGNOFF_CONFIGS="vtm_lane_1410 vtm_top_1410"

grade1410-%: grade-sources
	$(MAKE) --no-print-directory $* $(GRADE_VARS) $(GRADE1410_VARS)

.PHONY: views-built-1410 views-1410 signoff-1410 handoff-1410 handoff-timing-1410
views-built-1410: $(HANDOFF_SDCS)
	mkdir -p $(VIEWS_BUILD)/constraints
	cp $(HANDOFF_SDCS) $(VIEWS_BUILD)/constraints/

views-1410: views-built-1410
	mkdir -p $(VIEWS)/constraints
	cp $(VIEWS_BUILD)/constraints/*.sdc $(VIEWS)/constraints/

# Run as make grade1410-signoff-1410, after make grade-signoff-1500 has built
# the layout and its views
signoff-1410: views-built-1410
	status=0; \
	$(SIGNOFF) run signoff/vtm_lane_1410.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/vtm_top_1410.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks $(GRADE1410_VARS) || status=1; \
	$(MAKE) power-by-kind $(GRADE1410_VARS) || status=1; \
	exit $$status

# The hand-off at 1.41 GHz takes the grade's abstracts
GRADE1410_VIEW_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(GRADE_BUILD)/views/$(level)/,$(VIEW_FILES_$(level))))

handoff-1410: views-built-1410
	$(MAKE) --no-print-directory handoff-files HANDOFF_RELEASE=1.5 HANDOFF=build/handoff-1410 \
	    HANDOFF_VIEW_FILES="$(GRADE1410_VIEW_FILES)"

handoff-timing-1410:
	$(MAKE) --no-print-directory handoff-timing

# Both levels side by side for CI, the top on the lane's committed views
.PHONY: ci-grade-layout
ci-grade-layout: grade-sources
	lane=0; top=0; \
	$(MAKE) --no-print-directory grade-gds-lane grade-abstract-lane > $(GRADE_BUILD)/ci-lane.log 2>&1 & lane_job=$$!; \
	$(MAKE) --no-print-directory grade-final-top grade-gds-top GRADE_LANE_VIEWS=views/grade1500/vtm_lane || top=1; \
	wait $$lane_job || lane=1; \
	tail -n 5 $(GRADE_BUILD)/ci-lane.log; \
	test $$lane = 0 && test $$top = 0
