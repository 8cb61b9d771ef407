# Project checks of the targets that sign-off does not measure

CHECKS_BUILD := build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON = $(or $(PYTHON),python3)

# Inputs
# The final views are named by their full paths, which no rule of the flows
# makes, so that a check never starts a layout run. A missing view stops the
# check.
CHECK_LANE_FINAL := $(abspath build/lane/final)
CHECK_TOP_FINAL := $(abspath build/top/final)
CHECK_LANE_ABSTRACT := $(abspath build/lane/abstract)
CHECK_CONSTRAINTS ?= constraints

CHECK_DB_lane := $(CHECK_LANE_FINAL)/vtm_lane.odb
CHECK_DB_top := $(CHECK_TOP_FINAL)/vtm_top.odb
CHECK_NETLIST_lane := $(CHECK_LANE_FINAL)/vtm_lane.v
CHECK_NETLIST_top := $(CHECK_TOP_FINAL)/vtm_top.v
CHECK_DEF_lane := $(CHECK_LANE_FINAL)/vtm_lane.def
CHECK_DEF_top := $(CHECK_TOP_FINAL)/vtm_top.def

# A level's SPEF is the one its flow wrote, else our own extraction of its
# final database
CHECK_SPEF_lane ?= $(or $(wildcard $(CHECK_LANE_FINAL)/vtm_lane.spef),$(CHECKS_BUILD)/spef/vtm_lane.spef)
CHECK_SPEF_top ?= $(or $(wildcard $(CHECK_TOP_FINAL)/vtm_top.spef),$(CHECKS_BUILD)/spef/vtm_top.spef)

CHECK_LIBS_lane_SS = $(SLOW_LIBS)
CHECK_LIBS_lane_FF = $(FAST_LIBS)
CHECK_LIBS_top_SS = $(SLOW_LIBS) $(MEMORY_LIBS) $(CHECK_LANE_ABSTRACT)/vtm_lane_SS.lib
CHECK_LIBS_top_FF = $(FAST_LIBS) $(MEMORY_LIBS) $(CHECK_LANE_ABSTRACT)/vtm_lane_FF.lib
CHECK_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

CHECK_LEVELS := lane top
CHECK_MODES := func shift
CHECK_CORNERS := SS FF

.PHONY: project-checks check-clocks check-slvt check-xprop check-flat checks-bad-inputs

# The checks run beside the layout flows, so they take fewer threads
project-checks check-clocks check-flat checks-bad-inputs $(CHECKS_BUILD)/spef/%.spef: TOOL_THREADS = $(CHECK_THREADS)

# Every check runs, and the make fails at the end if any missed
project-checks:
	failed=0; \
	for check in check-clocks check-clock-slew check-clock-layers check-slvt check-xprop check-flat check-resets \
	    check-spares check-cell-kinds; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=1; \
	done; \
	cat $(foreach report,clocks clock_slew clock_layers slvt xprop flat resets spares cell_kinds,$(CHECKS_BUILD)/$(report).txt) \
	    > $(CHECKS_BUILD)/project_checks.txt || failed=1; \
	test $$failed = 0

# Parasitics of a final database
define extract_spef
	mkdir -p $(dir $@)
	FLAT_EXTRACT_DATABASE=$< FLAT_EXTRACT_SPEF=$@.new \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(basename $@).log 2>&1
	mv $@.new $@
endef

$(CHECKS_BUILD)/spef/vtm_lane.spef: $(CHECK_DB_lane) scripts/flat_timing.tcl
	$(extract_spef)

$(CHECKS_BUILD)/spef/vtm_top.spef: $(CHECK_DB_top) scripts/flat_timing.tcl
	$(extract_spef)

# Clock trees of each level, in each mode and at each corner, a session each
clock_session = CLOCK_LEVEL=$(1) CLOCK_SDC=$(CHECK_CONSTRAINTS)/vtm_$(1).$(2).sdc CLOCK_CORNER=$(3) \
    CLOCK_DATABASE=$(CHECK_DB_$(1)) CLOCK_PARASITICS=$(CHECK_SPEF_$(1)) CLOCK_LIBS="$(CHECK_LIBS_$(1)_$(3))" \
    CLOCK_REPORT=$(CHECKS_BUILD)/clocks/$(1).$(2).$(3).txt \
    $(PNR_RUN) scripts/check_clocks.tcl > $(CHECKS_BUILD)/clocks/$(1).$(2).$(3).log 2>&1 || failed=1;
CHECK_CLOCK_REPORTS = $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),\
    $(foreach corner,$(CHECK_CORNERS),$(CHECKS_BUILD)/clocks/$(level).$(mode).$(corner).txt)))

check-clocks: $(CHECK_SPEF_lane) $(CHECK_SPEF_top) scripts/check_clocks.tcl
	mkdir -p $(CHECKS_BUILD)/clocks
	rm -f $(CHECK_CLOCK_REPORTS)
	@echo "clock trees of $(CHECK_LEVELS) in $(CHECK_MODES) at $(CHECK_CORNERS), reports in $(CHECKS_BUILD)/clocks"
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	    $(call clock_session,$(level),$(mode),$(corner))))) \
	for report in $(CHECK_CLOCK_REPORTS); do \
	    if [ -f $$report ]; then tail -n 1 $$report; grep -E '^(FAIL|none) ' $$report | sed 's/^/    /'; \
	    else echo "FAIL  no report $$report"; failed=1; fi; \
	done > $(CHECKS_BUILD)/clocks.txt; \
	cat $(CHECKS_BUILD)/clocks.txt; \
	test $$failed = 0

# Slew at every clock-tree pin of each level, in each mode and at each corner,
# against the SDC's set_max_transition -clock_path, a session each
CLOCK_SLEW_SDC_DIR := $(CHECK_CONSTRAINTS)

.PHONY: check-clock-slew check-clock-slew-bad-inputs check-floorplan-bad-inputs
check-clock-slew check-clock-slew-bad-inputs: TOOL_THREADS = $(CHECK_THREADS)

slew_session = SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_SDC=$(4) \
    SLEW_DATABASE=$(CHECK_DB_$(1)) SLEW_PARASITICS=$(CHECK_SPEF_$(1)) SLEW_LIBS="$(CHECK_LIBS_$(1)_$(3))" \
    SLEW_REPORT=$(5).txt $(PNR_RUN) scripts/check_clock_slew.tcl > $(5).log 2>&1
slew_run = $(call slew_session,$(1),$(2),$(3),$(CLOCK_SLEW_SDC_DIR)/vtm_$(1).$(2).sdc,$(CHECKS_BUILD)/clock_slew/$(1).$(2).$(3)) \
    || failed=1;
CHECK_SLEW_REPORTS = $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),\
    $(foreach corner,$(CHECK_CORNERS),$(CHECKS_BUILD)/clock_slew/$(level).$(mode).$(corner).txt)))

check-clock-slew: $(CHECK_SPEF_lane) $(CHECK_SPEF_top) scripts/check_clock_slew.tcl
	mkdir -p $(CHECKS_BUILD)/clock_slew
	rm -f $(CHECK_SLEW_REPORTS)
	@echo "clock-path slew of $(CHECK_LEVELS) in $(CHECK_MODES) at $(CHECK_CORNERS), reports in $(CHECKS_BUILD)/clock_slew"
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	    $(call slew_run,$(level),$(mode),$(corner))))) \
	for report in $(CHECK_SLEW_REPORTS); do \
	    if [ -f $$report ]; then tail -n 1 $$report; sed '$$d' $$report | grep '^FAIL  ' | sed 's/^/    /'; \
	    else echo "FAIL  no report $$report"; failed=1; fi; \
	done > $(CHECKS_BUILD)/clock_slew.txt; \
	cat $(CHECKS_BUILD)/clock_slew.txt; \
	test $$failed = 0

# Clock nets that the top's clock stage put on the upper layers, read back
# from the routed top
CHECK_CLOCK_LAYERS := $(abspath build/top/clock_layers.tsv)

.PHONY: check-clock-layers check-spares check-cell-kinds
check-clock-layers:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/check_clock_layers.py --nets $(CHECK_CLOCK_LAYERS) --def $(CHECK_DEF_top) \
	    --report $(CHECKS_BUILD)/clock_layers.txt

# Spare cells of each level by region, against the map that placement wrote,
# and the clocks that must each have spare flops on their trees
CHECK_SPARE_MAP_lane := $(abspath build/lane/spares.tsv)
CHECK_SPARE_MAP_top := $(abspath build/top/spares.tsv)
CHECK_SPARE_CLOCKS_lane := core_clk rx_clk ring_clk
CHECK_SPARE_CLOCKS_top := core_clk ring_clk

# After a metal fix, CHECK_SPARE_TAKEN_lane or CHECK_SPARE_TAKEN_top names the
# fix's patch report, and the spares that it lists must be on exactly its nets.
spare_session = DATABASE=$(CHECK_DB_$(1)) SPARE_MAP=$(CHECK_SPARE_MAP_$(1)) SPARE_CLOCKS="$(CHECK_SPARE_CLOCKS_$(1))" \
    $(if $(CHECK_SPARE_TAKEN_$(1)),SPARE_TAKEN=$(CHECK_SPARE_TAKEN_$(1))) \
    SPARE_REPORT=$(CHECKS_BUILD)/spares/$(1).txt $(PNR_RUN) scripts/list_spares.tcl \
    > $(CHECKS_BUILD)/spares/$(1).log 2>&1 || failed=1;

check-spares:
	mkdir -p $(CHECKS_BUILD)/spares
	rm -f $(foreach level,$(CHECK_LEVELS),$(CHECKS_BUILD)/spares/$(level).txt)
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(call spare_session,$(level))) \
	for level in $(CHECK_LEVELS); do \
	    report=$(CHECKS_BUILD)/spares/$$level.txt; \
	    if [ -f $$report ]; then sed "s|^|$$level: |" $$report; \
	    else echo "FAIL  $$level: no spare report, see $(CHECKS_BUILD)/spares/$$level.log"; failed=1; fi; \
	done > $(CHECKS_BUILD)/spares.txt; \
	cat $(CHECKS_BUILD)/spares.txt; \
	test $$failed = 0

# The small design of tests/spares, with and without a patch report. The
# check must pass good.def and the patched DEF with its own report, and fail
# every other case at the fault that it holds.
SPARE_BAD = $(CHECK_BAD)/spares
SPARE_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

spare_case = DEF=$(1) SPARE_MAP=tests/spares/spares.tsv SPARE_CLOCKS="$(or $(4),clk rx_clk)" \
    $(if $(2),SPARE_TAKEN=$(2)) SPARE_REPORT=$(SPARE_BAD)/$(3).txt LEFS="$(SPARE_LEFS)" \
    $(PNR_RUN) scripts/list_spares.tcl > $(SPARE_BAD)/$(3).log 2>&1

.PHONY: check-spares-bad-inputs
check-spares-bad-inputs: TOOL_THREADS = $(CHECK_THREADS)
check-spares-bad-inputs: scripts/list_spares.tcl
	mkdir -p $(SPARE_BAD)
	$(call spare_case,tests/spares/good.def,,good)
	! $(call spare_case,tests/spares/good.def,,ring,clk rx_clk ring_clk)
	grep -Fx 'FAIL ring_clk needs spare flops and has none on its tree' $(SPARE_BAD)/ring.txt
	! $(call spare_case,tests/spares/bad.def,,bad)
	grep -Fx 'FAIL spare_band0_gap0_rx_clk_p0_flop_0/CLK leads back to clk, not to rx_clk' $(SPARE_BAD)/bad.txt
	grep -Fx 'FAIL rx_clk needs spare flops and has none on its tree' $(SPARE_BAD)/bad.txt
	grep '^list_spares: FAIL, 9 faults,' $(SPARE_BAD)/bad.txt
	$(call spare_case,tests/spares/patched.def,tests/spares/taken.tsv,patched)
	! $(call spare_case,tests/spares/patched.def,,patched_unlisted)
	grep -Fx 'FAIL spare_band0_gap0_c0_inv_0/Y is on eco_window_drops0_hold_n with u_reg/SI' $(SPARE_BAD)/patched_unlisted.txt
	! $(call spare_case,tests/spares/patched.def,tests/spares/taken_omitted.tsv,omitted)
	grep -Fx 'FAIL spare_band0_gap0_c0_nand2_0/A is on u_window.window_drops0\[15\] with u_rx_reg/QN' \
	    $(SPARE_BAD)/omitted.txt
	! $(call spare_case,tests/spares/patched.def,tests/spares/taken_wrong_net.tsv,wrong_net)
	grep -Fx 'FAIL spare_band0_gap0_c0_nand2_0/B is on n0, not on d as in the patch report' $(SPARE_BAD)/wrong_net.txt
	grep '^list_spares: FAIL, 1 faults,' $(SPARE_BAD)/wrong_net.txt
	! $(call spare_case,tests/spares/bad.def,tests/spares/taken_bad.tsv,bad_taken)
	grep -Fx 'FAIL spare_band0_gap0_c0_buf_0 stands at (35.046, 2.700) um, not at (4.002, 2.700) um as in the patch report' \
	    $(SPARE_BAD)/bad_taken.txt
	grep '^list_spares: FAIL, 9 faults,' $(SPARE_BAD)/bad_taken.txt
	sed 's/ spare_band0_gap0_c0_nand2_0 NAND2x1_/ spare_band0_gap0_c0_nand2_0 NAND2x2_/' tests/spares/patched.def \
	    > $(SPARE_BAD)/resized.def
	! cmp -s tests/spares/patched.def $(SPARE_BAD)/resized.def
	! $(call spare_case,$(SPARE_BAD)/resized.def,tests/spares/taken.tsv,resized)
	grep -Fx 'FAIL spare_band0_gap0_c0_nand2_0 is now NAND2x2_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R' $(SPARE_BAD)/resized.txt
	@echo "the spare check passed good.def and the patched DEF with its report, and failed each bad case at its fault"

# Placed cells of each level by kind, against the synthesized netlist that
# the layout was made from
CELL_KIND_NETLIST_lane = $(RESET_NETLIST_lane)

check-cell-kinds:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/cell_kinds.py --level vtm_lane $(CHECK_DEF_lane) $(CELL_KIND_NETLIST_lane) \
	    --level vtm_top $(CHECK_DEF_top) $(RESET_NETLIST_top) --report $(CHECKS_BUILD)/cell_kinds.txt

# The top's cell power by kind, from the power listing of the sign-off run
CELL_KIND_POWER_top ?= build/signoff/vtm_top/power/instances.tsv

.PHONY: power-by-kind
power-by-kind:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/cell_kinds.py --level vtm_top $(CHECK_DEF_top) $(RESET_NETLIST_top) \
	    --power vtm_top=$(CELL_KIND_POWER_top) --report $(CHECKS_BUILD)/power_by_kind.txt

# SLVT share from the final DEFs
check-slvt:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/check_slvt.py --lane $(CHECK_DEF_lane) --top $(CHECK_DEF_top) \
	    --report $(CHECKS_BUILD)/slvt.txt

# Four-state reset simulation of the RTL top
check-xprop:
	SIM_RUN="$(SIM_RUN)" BUILD_DIR=$(CHECKS_BUILD)/xprop REPORT=$(CHECKS_BUILD)/xprop.txt scripts/xprop_sim.sh

# Flat timing of the top with its lanes, in each mode and at each corner
# The top's constraints are read as handed off, each register that a port
# budget counts from written out as the top-level layout gives it. Read flat,
# the budgets would count from the mean over the lanes' registers as well,
# which come up to 50 ps after the top's own.
CHECK_FLAT_TOP_SDC = $(HANDOFF_WORK)/constraints/vtm_top.$(1).sdc

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_SDC=$(call CHECK_FLAT_TOP_SDC,$(1)) \
    FLAT_LANE_SDC=$(CHECK_CONSTRAINTS)/vtm_lane.$(1).sdc FLAT_LANE_NETLIST=$(CHECK_NETLIST_lane) \
    FLAT_TOP_NETLIST=$(CHECK_NETLIST_top) FLAT_TOP_SPEF=$(CHECK_SPEF_top) FLAT_LANE_SPEF=$(CHECK_SPEF_lane) \
    FLAT_LEFS="$(CHECK_LEFS)" FLAT_LIBS="$(CHECK_LIBS_lane_$(2)) $(MEMORY_LIBS)" \
    FLAT_REPORT=$(CHECKS_BUILD)/flat/$(1).$(2).txt FLAT_PATHS=$(CHECKS_BUILD)/flat/$(1).$(2).paths.txt \
    $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/$(1).$(2).log 2>&1 || failed=1;
CHECK_FLAT_REPORTS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(CHECKS_BUILD)/flat/$(mode).$(corner).txt))

check-flat: $(CHECK_SPEF_lane) $(CHECK_SPEF_top) scripts/flat_timing.tcl scripts/check_clocks.tcl \
    $(foreach mode,$(CHECK_MODES),$(call CHECK_FLAT_TOP_SDC,$(mode)))
	mkdir -p $(CHECKS_BUILD)/flat
	rm -f $(CHECK_FLAT_REPORTS) $(CHECK_FLAT_REPORTS:.txt=.clocks.txt)
	@echo "flat timing in $(CHECK_MODES) at $(CHECK_CORNERS), reports in $(CHECKS_BUILD)/flat"
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	for report in $(CHECK_FLAT_REPORTS); do \
	    if [ -f $$report ]; then \
	        grep -E '^(setup|hold) ' $$report | sed "s|^|$$(basename $$report .txt): |"; \
	        grep -E '^(pass|FAIL)  ' $$report | sed "s|^|$$(basename $$report .txt): |"; \
	    else echo "FAIL  no report $$report"; failed=1; fi; \
	done > $(CHECKS_BUILD)/flat.txt; \
	cat $(CHECKS_BUILD)/flat.txt; \
	test $$failed = 0

# Each check once on a bad input, where it must fail at the item that the
# damage touches: tightened limits, a lane DEF with every RVT cell made SLVT,
# RTL with the reset of the readout queue's fill flags taken out, and a lane
# netlist whose clock root buffer is the weakest one.
CHECK_BAD := $(CHECKS_BUILD)/bad

checks-bad-inputs: $(CHECK_SPEF_lane) $(CHECK_SPEF_top) check-resets-bad-inputs check-clock-slew-bad-inputs \
    check-floorplan-bad-inputs check-spares-bad-inputs
	mkdir -p $(CHECK_BAD)/clocks
	sed 's/\tM6-M7$$/\tM2-M3/' $(CHECK_CLOCK_LAYERS) > $(CHECK_BAD)/clock_layers.tsv
	! cmp -s $(CHECK_CLOCK_LAYERS) $(CHECK_BAD)/clock_layers.tsv
	! $(CHECK_PYTHON) scripts/check_clock_layers.py --nets $(CHECK_BAD)/clock_layers.tsv --def $(CHECK_DEF_top) \
	    --report $(CHECK_BAD)/clock_layers.txt
	grep '^FAIL  core_trunk_channel0_clock:' $(CHECK_BAD)/clock_layers.txt
	! $(CHECK_PYTHON) scripts/cell_kinds.py --level cell_kinds_unknown tests/cell_kinds/unknown.def \
	    tests/cell_kinds/unknown.v --power cell_kinds_unknown=tests/cell_kinds/power.tsv \
	    --report $(CHECK_BAD)/cell_kinds.txt
	grep 'such as eco_patch7' $(CHECK_BAD)/cell_kinds.txt
	grep 'have no power row, such as clkbuf_0_core_clk' $(CHECK_BAD)/cell_kinds.txt
	$(CHECK_PYTHON) scripts/compare_liberty_timing.py --results tests/liberty_timing/good --variants copy kit \
	    --levels vtm_top --modes func shift --corners SS --same kit=copy@func --out $(CHECK_BAD)/liberty_good.txt
	! $(CHECK_PYTHON) scripts/compare_liberty_timing.py --results tests/liberty_timing/bad --variants copy kit \
	    --levels vtm_top --modes func shift --corners SS --same kit=copy@func --out $(CHECK_BAD)/liberty_bad.txt
	grep '^FAIL  kit vtm_top.func.SS setup_ps' $(CHECK_BAD)/liberty_bad.txt
	! CLOCK_LIMITS="rx_skew 5 clock_slew 40" CLOCK_LEVEL=lane CLOCK_SDC=$(CHECK_CONSTRAINTS)/vtm_lane.func.sdc \
	    CLOCK_CORNER=SS CLOCK_DATABASE=$(CHECK_DB_lane) CLOCK_PARASITICS=$(CHECK_SPEF_lane) \
	    CLOCK_LIBS="$(CHECK_LIBS_lane_SS)" CLOCK_REPORT=$(CHECK_BAD)/clocks/lane.func.SS.txt \
	    $(PNR_RUN) scripts/check_clocks.tcl > $(CHECK_BAD)/clocks/lane.func.SS.log 2>&1
	grep '^FAIL  rx_clk skew' $(CHECK_BAD)/clocks/lane.func.SS.txt
	grep '^FAIL  clock-path slew' $(CHECK_BAD)/clocks/lane.func.SS.txt
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_DEF_lane) > $(CHECK_BAD)/vtm_lane.def
	! $(CHECK_PYTHON) scripts/check_slvt.py --lane $(CHECK_BAD)/vtm_lane.def --top $(CHECK_DEF_top) \
	    --report $(CHECK_BAD)/slvt.txt
	grep -E '^vtm_lane .* FAIL$$' $(CHECK_BAD)/slvt.txt
	rm -rf $(CHECK_BAD)/rtl && cp -r rtl $(CHECK_BAD)/rtl
	sed -i "s/filled <= {DEPTH{1'b0}};/filled <= filled;/" $(CHECK_BAD)/rtl/top_ro_arbiter.v
	! cmp -s rtl/top_ro_arbiter.v $(CHECK_BAD)/rtl/top_ro_arbiter.v
	! SIM_RUN="$(SIM_RUN)" RTL_DIR=$(CHECK_BAD)/rtl BUILD_DIR=$(CHECK_BAD)/xprop REPORT=$(CHECK_BAD)/xprop.txt \
	    scripts/xprop_sim.sh > /dev/null
	grep -m 1 'ro_valid is unknown' $(CHECK_BAD)/xprop/xprop.log
	sed 's/^ BUFx16f_ASAP7_75t_SL clkbuf_0_core_clk / BUFx2_ASAP7_75t_R clkbuf_0_core_clk /' \
	    $(CHECK_NETLIST_lane) > $(CHECK_BAD)/vtm_lane.v
	! cmp -s $(CHECK_NETLIST_lane) $(CHECK_BAD)/vtm_lane.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat CHECKS_BUILD=$(CHECK_BAD) \
	    CHECK_NETLIST_lane=$(abspath $(CHECK_BAD)/vtm_lane.v) CHECK_MODES=func CHECK_CORNERS=SS \
	    CHECK_SPEF_lane=$(CHECK_SPEF_lane) CHECK_SPEF_top=$(CHECK_SPEF_top) > /dev/null
	grep '^FAIL  core_clk skew across the hierarchy' $(CHECK_BAD)/flat/func.SS.clocks.txt
	@echo "every check failed on its bad input, at the item that the damage touches"

# Reset domains of both synthesized levels
# The check reads the netlists as they stand and never starts a synthesis run.
RESETS_BUILD := build/resets-check
RESET_NETLIST_lane := $(abspath $(LANE_BUILD)/synth/vtm_lane.v)
RESET_NETLIST_top := $(abspath $(TOP_SYNTH)/vtm_top.v)
RESET_LIBS_lane = $(SLOW_LIBS)
RESET_LIBS_top = $(SLOW_LIBS) $(MEMORY_LIBS)
RESET_DOMAINS_lane := --domain core_clk=core_rst_n --domain rx_clk=rx_rst_n --domain ring_clk=ring_rst_n
RESET_DOMAINS_top := $(RESET_DOMAINS_lane) --shift-clock scan_clk --black-box vtm_lane
RESET_CHECK = $(CHECK_PYTHON) scripts/check_reset_domains.py

.PHONY: check-resets check-resets-bad-inputs
check-resets check-resets-bad-inputs: TOOL_THREADS = $(CHECK_THREADS)

# A netlist that is not read leaves no JSON, and the check then fails on it
reset_session = rm -f $(RESETS_BUILD)/$(1).json; \
    $(call NETLIST_JSON,$(RESET_LIBS_$(1)),vtm_$(1),$(RESETS_BUILD)/$(1).json,$(RESET_NETLIST_$(1))) \
        > $(RESETS_BUILD)/$(1).json.log 2>&1 || rm -f $(RESETS_BUILD)/$(1).json; \
    $(RESET_CHECK) --json $(RESETS_BUILD)/$(1).json --top vtm_$(1) --lib $(RESET_LIBS_$(1)) $(RESET_DOMAINS_$(1)) \
        --source $(RESET_NETLIST_$(1)) --report $(RESETS_BUILD)/$(1).txt > /dev/null || failed=1;

check-resets:
	mkdir -p $(RESETS_BUILD) $(CHECKS_BUILD)
	@echo "reset domains of $(RESET_NETLIST_lane) and $(RESET_NETLIST_top)"
	@failed=0; \
	$(call reset_session,lane) \
	$(call reset_session,top) \
	cat $(RESETS_BUILD)/lane.txt $(RESETS_BUILD)/top.txt > $(CHECKS_BUILD)/resets.txt || failed=1; \
	cat $(CHECKS_BUILD)/resets.txt; \
	test $$failed = 0

# Two netlists of a few kit cells. The check passes the good one, and on the
# bad one it fails exactly the flops of tests/resets/bad_expected.txt.
RESET_TESTS := $(RESETS_BUILD)/tests
RESET_TEST_DOMAINS := --domain core_clk=core_rst_n --domain rx_clk=rx_rst_n --shift-clock scan_clk

check-resets-bad-inputs:
	mkdir -p $(RESET_TESTS)
	@echo "reset check on tests/resets/good.v, which must pass"
	@$(call NETLIST_JSON,$(SLOW_LIBS),reset_good,$(RESET_TESTS)/good.json,tests/resets/good.v) > $(RESET_TESTS)/good.json.log 2>&1
	@$(RESET_CHECK) --json $(RESET_TESTS)/good.json --top reset_good --lib $(SLOW_LIBS) $(RESET_TEST_DOMAINS) \
	    --source tests/resets/good.v --report $(RESET_TESTS)/good.txt
	@echo "reset check on tests/resets/bad.v, which must fail"
	@$(call NETLIST_JSON,$(SLOW_LIBS),reset_bad,$(RESET_TESTS)/bad.json,tests/resets/bad.v) > $(RESET_TESTS)/bad.json.log 2>&1
	@$(RESET_CHECK) --json $(RESET_TESTS)/bad.json --top reset_bad --lib $(SLOW_LIBS) $(RESET_TEST_DOMAINS) \
	    --source tests/resets/bad.v --report $(RESET_TESTS)/bad.txt; test $$? = 1
	grep -v '^FAIL  resets ' $(RESET_TESTS)/bad.txt | diff - tests/resets/bad_expected.txt
	@echo "the reset check passed the good netlist and failed the bad one at each faulty flop"

# The lane at SS in functional mode, once with a limit that its tree exceeds
# and once with every clock slew limit taken out. The check must fail both, at
# the item that each touches.
SLEW_BAD = $(CHECK_BAD)/clock_slew

check-clock-slew-bad-inputs: $(CHECK_SPEF_lane) scripts/check_clock_slew.tcl
	mkdir -p $(SLEW_BAD)
	cat $(CLOCK_SLEW_SDC_DIR)/vtm_lane.func.sdc tests/clock_slew/tight_limit.sdc > $(SLEW_BAD)/tight.sdc
	$(call slew_session,lane,func,SS,$(SLEW_BAD)/tight.sdc,$(SLEW_BAD)/tight); test $$? = 1
	grep -E '^FAIL  core_clk: [0-9]+ clock-tree pins over the limit of 40.0 ps' $(SLEW_BAD)/tight.txt
	grep -Ev '^\s*set_max_transition.*(-clock_path|_clocks)' $(CLOCK_SLEW_SDC_DIR)/vtm_lane.func.sdc > $(SLEW_BAD)/no_limit.sdc
	$(call slew_session,lane,func,SS,$(SLEW_BAD)/no_limit.sdc,$(SLEW_BAD)/no_limit); test $$? = 1
	grep '^FAIL  the SDC sets no set_max_transition -clock_path on core_clk' $(SLEW_BAD)/no_limit.txt
	@echo "the clock slew check failed the lane with a tight limit and with none"

# The top's placed DEF, which must pass, and two copies made from it, one with
# u_lane0 moved 2 um west, which widens its channel past the limit, and one
# with the die 1.15 times as wide. The check must fail each copy at its fault.
CHECK_PLACE_DEF_top := $(abspath build/top/place.def)
FLOORPLAN_BAD = $(CHECK_BAD)/floorplan
FLOORPLAN_CHECK = $(CHECK_PYTHON) scripts/check_floorplan.py --level top --lef $(CHECK_LANE_ABSTRACT)/vtm_lane.lef

check-floorplan-bad-inputs: scripts/check_floorplan.py tests/floorplan/damage_def.py
	mkdir -p $(FLOORPLAN_BAD)
	$(FLOORPLAN_CHECK) --def $(CHECK_PLACE_DEF_top) > $(FLOORPLAN_BAD)/place.txt
	$(CHECK_PYTHON) tests/floorplan/damage_def.py $(CHECK_PLACE_DEF_top) $(FLOORPLAN_BAD)/wide_channel.def \
	    --widen-channel u_lane0 2
	$(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/wide_channel.def > $(FLOORPLAN_BAD)/wide_channel.txt; test $$? = 1
	grep -E '^check_floorplan: FAIL channel east of u_lane0 to u_lane1 is [0-9.]+ um, wider than' \
	    $(FLOORPLAN_BAD)/wide_channel.txt
	$(CHECK_PYTHON) tests/floorplan/damage_def.py $(CHECK_PLACE_DEF_top) $(FLOORPLAN_BAD)/wide_outline.def \
	    --widen-outline 1.15
	$(FLOORPLAN_CHECK) --def $(FLOORPLAN_BAD)/wide_outline.def > $(FLOORPLAN_BAD)/wide_outline.txt; test $$? = 1
	grep '^check_floorplan: FAIL outline width over height .* is not within 1.8 to 2.2' $(FLOORPLAN_BAD)/wide_outline.txt
	@echo "the floorplan check passed the placed top and failed the wide channel and the wide outline"
