# Release 1.4: the 1.5 GHz speed grade of release 1.3

# Sources
# Release 1.3's patched sources, with the grade's own bench patch after its
# patches, in a copy of their own
GRADE_BUILD := build/grade1500
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(PATCH_PATCHES) grade1500/bench.patch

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

# Builds of the grade
# Each target of the released flows runs again for the grade, as
# make grade-TARGET, with the grade's folders, constraints and settings.
GRADE_CONSTRAINTS := constraints/grade1500
GRADE_LANE := $(GRADE_BUILD)/lane
GRADE_TOP := $(GRADE_BUILD)/top
GRADE_VARS = SYNTH_RTL_DIR=$(GRADE_SRC)/rtl RTL_DIR=$(abspath $(GRADE_SRC)/rtl) SYNTH_BUILD=$(GRADE_BUILD)/synth \
    LANE_BUILD=$(GRADE_LANE) TOP_BUILD=$(GRADE_TOP) \
    LANE_FUNC_SDC=$(GRADE_CONSTRAINTS)/vtm_lane.func.sdc LANE_SHIFT_SDC=$(GRADE_CONSTRAINTS)/vtm_lane.shift.sdc \
    TOP_SDC=$(GRADE_CONSTRAINTS)/vtm_top.func.sdc TOP_SHIFT_SDC=$(GRADE_CONSTRAINTS)/vtm_top.shift.sdc \
    LANE_CONFIG=flow/lane/config_1500.mk LANE_CONFIG_FILES="flow/lane/config.mk flow/lane/config_1500.mk" \
    TOP_SETTINGS=flow/top/config_1500.tcl TOP_CONFIG_FILES="flow/top/config.tcl flow/top/config_1500.tcl" \
    TOP_NETLIST=$(GRADE_BUILD)/synth/vtm_top/vtm_top.v \
    LANE_LEF=$(abspath $(GRADE_LANE)/abstract/vtm_lane.lef) LANE_LIB_SS=$(abspath $(GRADE_LANE)/abstract/vtm_lane_SS.lib) \
    LANE_LIB_FF=$(abspath $(GRADE_LANE)/abstract/vtm_lane_FF.lib) LANE_GDS=$(abspath $(GRADE_LANE)/final/vtm_lane.gds) \
    TOP_LANE_BUILD=$(GRADE_LANE) \
    CHECKS_BUILD=$(GRADE_BUILD)/checks CHECK_CONSTRAINTS=$(GRADE_CONSTRAINTS) \
    CHECK_LANE_FINAL=$(abspath $(GRADE_LANE)/final) CHECK_TOP_FINAL=$(abspath $(GRADE_TOP)/final) \
    CHECK_LANE_ABSTRACT=$(abspath $(GRADE_LANE)/abstract) CHECK_CLOCK_LAYERS=$(abspath $(GRADE_TOP)/clock_layers.tsv) \
    HANDOFF_CONSTRAINTS=$(GRADE_CONSTRAINTS) HANDOFF_WORK=$(GRADE_BUILD)/handoff_work HANDOFF=$(GRADE_BUILD)/handoff \
    HANDOFF_REPORT_vtm_lane=build/signoff/vtm_lane_1500/report.json HANDOFF_REPORT_vtm_top=build/signoff/vtm_top_1500/report.json \
    VIEWS_BUILD=$(GRADE_BUILD)/views VIEWS=views/grade1500 RESETS_BUILD=$(GRADE_BUILD)/resets-check \
    SYNTH_OPTIONS="$(SYNTH_OPTIONS_1500)" EQUIV_BUILD=$(GRADE_BUILD)/equiv EQUIV_RTL_DIR=$(GRADE_SRC)/rtl \
    QUICK_SIGNOFF_CONFIGS="vtm_lane_1500 vtm_top_1500" ECO_CROSS_CHECK=1 \
    EARLY_LANE_CONFIG=signoff/vtm_lane_1500.toml EARLY_TOP_CONFIG=signoff/vtm_top_1500.toml \
    FLOORPLAN_CHECK_LANE_ARGS="--limits signoff/vtm_lane_1500.limits.toml" \
    FLOORPLAN_CHECK_TOP_ARGS="--limits signoff/vtm_top_1500.limits.toml --lef $(abspath $(GRADE_LANE)/abstract/vtm_lane.lef)"

grade-%: grade-sources
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Views of the grade, rebuilt for sign-off's comparison with views/grade1500
.PHONY: views-built check-scan-1500 signoff-1500
views-built: $(BUILT_VIEWS)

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
