# Paonia-VTM build, tests and sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/lane.mk
-include flow/top.mk
-include flow/equiv.mk
-include flow/handoff.mk
-include flow/checks.mk
-include flow/release.mk
-include flow/counters.mk
-include flow/grade1500.mk
-include flow/abstract_check.mk
-include flow/first_timing.mk

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all test model cases unit unit-gating-mutant bench bench-w32 quick-signoff flow handoff handoff-1.3 handoff-1.2 \
        handoff-1.5-1410 handoff-timing-1.5 handoff-timing-1.5-1410 handoff-timing-1.3 check-scan \
        check-floorplan early ci signoff signoff-1.3 signoff-1.2 check-scan-eco clean

all: test flow

# Tests
test: model cases unit unit-gating-mutant bench bench-w32 bench-1500 bench-gated-commit-unmended

model:
	$(PYTHON) model/vtm_model.py --self-test

# The cases are generated files: regenerate them and fail if they differ
cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases

unit:
	VERILATE="$(SIM_VERILATE)" tests/unit/run_lane_pipe.sh
	VERILATE="$(SIM_VERILATE)" tests/unit/run_cdc.sh
	VERILATE="$(SIM_VERILATE)" tests/unit/run_top.sh
	VERILATE="$(SIM_VERILATE)" tests/unit/run_gating.sh

# The clock gate bench must fail on sign-off's top mutant 14, made in a copy of the RTL
unit-gating-mutant:
	VERILATE="$(SIM_VERILATE)" tests/unit/run_gating_mutant.sh

bench:
	VERILATOR="$(SIM_VERILATE)" BUILD=build/sim/w64 tests/run_bench.sh

# The other width of the cell datapath
bench-w32:
	VERILATOR="$(SIM_VERILATE)" CELLS_PER_WORD=32 BUILD=build/sim/w32 tests/run_bench.sh

# Sign-off's checks of the sources at both levels, each in its own folder.
# Release 1.2's RTL and bench are locked as signed off, so these run on
# release 1.3's configurations, whose sources are the patched copy, or on
# the grade's (make grade-quick-signoff, as CI runs them).
QUICK_SIGNOFF_CONFIGS ?= vtm_lane_eco vtm_top_eco

quick-signoff: eco-sources
	for config in $(QUICK_SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,mutants,coverage --out build/signoff-quick/$$config || exit 1; \
	done

# Layout at full size, both levels to GDS
flow: gds-lane abstract-lane final-top gds-top

FLOORPLAN_CHECK_LANE_ARGS ?=
FLOORPLAN_CHECK_TOP_ARGS ?=

check-floorplan: place-lane place-top
	$(PYTHON) scripts/check_floorplan.py --level lane --def $(LANE_BUILD)/place.def $(FLOORPLAN_CHECK_LANE_ARGS)
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_BUILD)/place.def $(FLOORPLAN_CHECK_TOP_ARGS)

EARLY_LANE_CONFIG ?= signoff/vtm_lane.toml
EARLY_TOP_CONFIG ?= signoff/vtm_top.toml

early: place-lane place-top
	$(SIGNOFF) run $(EARLY_LANE_CONFIG) --early $(LANE_BUILD)/place.def --out build/signoff-early/$(basename $(notdir $(EARLY_LANE_CONFIG)))
	$(SIGNOFF) run $(EARLY_TOP_CONFIG) --early $(TOP_BUILD)/place.def --out build/signoff-early/$(basename $(notdir $(EARLY_TOP_CONFIG)))

# CI runs two streams side by side: the tests and sign-off's checks of the
# grade's sources (mostly single-threaded simulation), and the grade's layout
# at TOOL_THREADS with the checks that read it. They share only the patched
# sources, which are made first. Each stream stops at its first failing step;
# the sources' log is printed once both have ended.
CI_SOURCE_STEPS := test grade-quick-signoff
CI_LAYOUT_STEPS := ci-grade-layout grade-check-floorplan grade-check-resets grade-early grade-equiv grade-ci-judge
CI_STEPS := $(CI_SOURCE_STEPS) $(CI_LAYOUT_STEPS)

ci: eco-sources grade-sources
	mkdir -p build/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_SOURCE_STEPS) > build/ci/sources.log 2>&1 & sources=$$!; \
	layout=0; $(MAKE) --no-print-directory $(CI_LAYOUT_STEPS) || layout=1; \
	echo "ci: layout stream ended after $$(( $$(date +%s) - start )) s"; \
	source=0; wait $$sources || source=1; \
	echo "ci: sources stream ended after $$(( $$(date +%s) - start )) s, its log follows"; \
	cat build/ci/sources.log; \
	if [ $$source -ne 0 ] || [ $$layout -ne 0 ]; then \
	    echo "ci: failed (sources stream $$source, layout stream $$layout)"; exit 1; \
	fi; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed, in $$(( $$(date +%s) - start )) s"

# Shift simulation through every chain of both levels' final layouts
check-scan:
	TOOL_THREADS=4 tests/scan/run_scan.sh lane
	TOOL_THREADS=4 tests/scan/run_scan.sh top build/top/final/vtm_top.odb

# Hand-off views for chip integration, with their manifest (flow/handoff.mk).
# make handoff writes release 1.5 for a 1.5 GHz clock from the grade's build,
# and make handoff-1.5-1410 the same layout with its SDCs at 1.41 GHz. make
# handoff-timing-1.5 and handoff-timing-1.5-1410 time those SDCs against
# sign-off's slacks. make handoff-1.3 writes release 1.3: the patched lane's views,
# netlist, SPEF and GDS, the top's views with them and its GDS with the
# patched lane, and sign-off's reports of the release 1.3 configurations.
# make handoff-1.2 writes release 1.2. make handoff-timing-1.3 and make
# handoff-timing time the SDCs of releases 1.3 and 1.2.
HANDOFF_1.3_VARS = HANDOFF_RELEASE=1.3 HANDOFF_WORK=$(PATCH_BUILD)/handoff_work \
    HANDOFF_LANE_FINAL=$(abspath $(PATCH_LANE_FINAL)) HANDOFF_LANE_ABSTRACT=$(abspath $(PATCH_LANE_ABSTRACT)) \
    HANDOFF_DEF_vtm_top=$(abspath $(PATCH_TOP_FINAL))/vtm_top.def HANDOFF_TOP_GDS=$(abspath $(PATCH_TOP_FINAL))/vtm_top.gds \
    HANDOFF_REPORT_vtm_lane=build/signoff/vtm_lane_eco/report.json HANDOFF_REPORT_vtm_top=build/signoff/vtm_top_eco/report.json \
    HANDOFF_VIEW_FILES="$(PATCH_BUILT_VIEWS) $(PATCH_BUILT_TOP_VIEWS)"
HANDOFF_1.3_NEEDS = flow abstract-top eco-lane $(PATCH_LANE_FINAL)/vtm_lane.gds eco-lane-views $(PATCH_BUILT_VIEWS) eco-top \
    eco-top-views

handoff: grade-handoff-1500

handoff-1.5-1410: grade1410-handoff-1410

handoff-timing-1.5: grade-handoff-timing-1500

handoff-timing-1.5-1410: grade1410-handoff-timing-1410

handoff-1.3: $(HANDOFF_1.3_NEEDS)
	$(MAKE) --no-print-directory handoff-files $(HANDOFF_1.3_VARS)

handoff-timing-1.3: $(HANDOFF_1.3_NEEDS)
	$(MAKE) --no-print-directory handoff-timing $(HANDOFF_1.3_VARS)

handoff-1.2: flow abstract-top handoff-files

# The whole sign-off, outside CI
# make signoff builds release 1.5 and signs it off at both levels with the
# project's checks, at 0.666 ns and then at 0.709 ns (flow/grade1500.mk). make signoff-1.3
# builds release 1.2's database, then release 1.3's patch on it, and signs
# off release 1.3 with the project's checks on the patched layouts. make
# signoff-1.2 signs off release 1.2 as it was. Every part runs even when an
# earlier one fails, and the target fails at the end.
# The abstracts are rebuilt first, so that sign-off compares them with the
# committed views. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

PATCH_CHECK_VARS = CHECK_LANE_FINAL=$(abspath $(PATCH_LANE_FINAL)) CHECK_LANE_ABSTRACT=$(abspath $(PATCH_LANE_ABSTRACT)) \
    CHECK_SPARE_TAKEN_lane=$(abspath $(PATCH_LANE)/plan/spares.tsv) CHECKS_BUILD=build/eco/checks \
    RESET_NETLIST_lane=$(abspath $(PATCH_LANE_SYNTH)/vtm_lane.v) CELL_KIND_NETLIST_lane=$(abspath $(LANE_BUILD)/synth/vtm_lane.v) \
    RTL_DIR=$(abspath $(PATCH_SRC)/rtl) \
    CELL_KIND_POWER_top=build/signoff/vtm_top_eco/power/instances.tsv

signoff:
	status=0; \
	$(MAKE) --no-print-directory grade-signoff-1500 || status=1; \
	$(MAKE) --no-print-directory grade1410-signoff-1410 || status=1; \
	exit $$status

signoff-1.3: flow abstract-top eco-lane $(PATCH_LANE_FINAL)/vtm_lane.gds eco-lane-views $(PATCH_BUILT_VIEWS) eco-top \
    eco-top-views
	status=0; \
	$(SIGNOFF) run signoff/vtm_lane_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/vtm_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks $(PATCH_CHECK_VARS) || status=1; \
	$(MAKE) check-scan-eco || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) power-by-kind $(PATCH_CHECK_VARS) || status=1; \
	$(MAKE) unit-counters-netlist || status=1; \
	$(MAKE) equiv-eco-lane || status=1; \
	exit $$status

signoff-1.2: flow abstract-top $(BUILT_VIEWS)
	status=0; \
	$(SIGNOFF) run signoff/vtm_lane.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/vtm_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) power-by-kind || status=1; \
	exit $$status

# Shift simulation through every chain of the patched lane and of the top
check-scan-eco:
	TOOL_THREADS=4 tests/scan/run_scan.sh lane $(PATCH_LANE_FINAL)/vtm_lane.odb
	TOOL_THREADS=4 tests/scan/run_scan.sh top build/top/final/vtm_top.odb

clean:
	rm -rf build/*
