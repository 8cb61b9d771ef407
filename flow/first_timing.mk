# First timing of finished layouts against the 1.5 GHz grade's clock

# make first-timing times the lane alone, the top with the lane's views and
# the chip flat, a session each, by endpoint class. The layouts come from one
# build folder (eco/lane/final, eco/lane/abstract, top/final), release 1.3's
# with FIRST_TIMING_FROM set to its build.
FIRST_TIMING_FROM ?= build
FIRST_TIMING_CONSTRAINTS ?= constraints/grade1500
FIRST_TIMING_BUILD ?= build/first_timing
FIRST_TIMING_THREADS ?= 4

# The inputs are named by their full paths, which no rule of the flows makes,
# so that this never starts a layout run. A missing input stops it.
FIRST_TIMING_LANE_FINAL ?= $(abspath $(FIRST_TIMING_FROM)/eco/lane/final)
FIRST_TIMING_TOP_FINAL ?= $(abspath $(FIRST_TIMING_FROM)/top/final)
FIRST_TIMING_LANE_ABSTRACT ?= $(abspath $(FIRST_TIMING_FROM)/eco/lane/abstract)

# The timers
# The lane and the top are timed in OpenROAD, whose OpenSTA is sign-off's:
# with the released constraints it gives the lane 15.05 ps and the top
# 14.90 ps as sign-off does, where the router's timer gives the lane 14.92 ps
# (and 57 failing endpoints at the grade's clock where OpenSTA finds 51).
# OpenROAD reads the levels as DEF. The flat design is timed in the router,
# as scripts/flat_timing.tcl is: OpenROAD's read_spef -path leaves the top's
# part off every net between a lane and the top (5,972 drivers partly
# annotated, a lane's output buffer seeing 0.4 fF for 11.4 fF), which the
# router stitches.
FIRST_TIMING_RUN_lane ?= $(EXTRACT_RUN)
FIRST_TIMING_RUN_top ?= $(EXTRACT_RUN)
FIRST_TIMING_RUN_flat ?= $(PNR_RUN)
FIRST_TIMING_DESIGN_lane ?= $(FIRST_TIMING_LANE_FINAL)/vtm_lane.def
FIRST_TIMING_DESIGN_top ?= $(FIRST_TIMING_TOP_FINAL)/vtm_top.def

FIRST_TIMING_LEFS_lane = $(CELL_LEFS)
FIRST_TIMING_LEFS_top = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(FIRST_TIMING_LANE_ABSTRACT)/vtm_lane.lef
FIRST_TIMING_LEFS_flat = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FIRST_TIMING_LIBS_lane = $(SLOW_LIBS)
FIRST_TIMING_LIBS_top = $(SLOW_LIBS) $(MEMORY_LIBS) $(FIRST_TIMING_LANE_ABSTRACT)/vtm_lane_SS.lib
FIRST_TIMING_LIBS_flat = $(SLOW_LIBS) $(MEMORY_LIBS)
FIRST_TIMING_SDC_lane = $(FIRST_TIMING_CONSTRAINTS)/vtm_lane.func.sdc
FIRST_TIMING_SDC_top = $(FIRST_TIMING_CONSTRAINTS)/vtm_top.func.sdc
FIRST_TIMING_SDC_flat = $(FIRST_TIMING_SDC_top)

FIRST_TIMING_INPUTS_lane = $(FIRST_TIMING_DESIGN_lane) $(FIRST_TIMING_LANE_FINAL)/vtm_lane.spef
FIRST_TIMING_INPUTS_top = $(FIRST_TIMING_DESIGN_top) $(FIRST_TIMING_TOP_FINAL)/vtm_top.spef \
    $(FIRST_TIMING_LANE_ABSTRACT)/vtm_lane_SS.lib $(FIRST_TIMING_LANE_ABSTRACT)/vtm_lane.lef
FIRST_TIMING_INPUTS_flat = $(FIRST_TIMING_LANE_FINAL)/vtm_lane.v $(FIRST_TIMING_TOP_FINAL)/vtm_top.v \
    $(FIRST_TIMING_LANE_FINAL)/vtm_lane.spef $(FIRST_TIMING_TOP_FINAL)/vtm_top.spef $(FIRST_TIMING_SDC_lane)

FIRST_TIMING_ENV_lane = CLASSES_DESIGN=$(FIRST_TIMING_DESIGN_lane) CLASSES_SPEF=$(FIRST_TIMING_LANE_FINAL)/vtm_lane.spef
FIRST_TIMING_ENV_top = CLASSES_DESIGN=$(FIRST_TIMING_DESIGN_top) CLASSES_SPEF=$(FIRST_TIMING_TOP_FINAL)/vtm_top.spef
FIRST_TIMING_ENV_flat = CLASSES_LANE_SDC=$(FIRST_TIMING_SDC_lane) \
    CLASSES_LANE_NETLIST=$(FIRST_TIMING_LANE_FINAL)/vtm_lane.v CLASSES_TOP_NETLIST=$(FIRST_TIMING_TOP_FINAL)/vtm_top.v \
    CLASSES_LANE_SPEF=$(FIRST_TIMING_LANE_FINAL)/vtm_lane.spef CLASSES_TOP_SPEF=$(FIRST_TIMING_TOP_FINAL)/vtm_top.spef

FIRST_TIMING_LEVELS := lane top flat
FIRST_TIMING_REPORTS = $(foreach level,$(FIRST_TIMING_LEVELS),$(FIRST_TIMING_BUILD)/$(level).txt)

.PHONY: first-timing
first-timing $(FIRST_TIMING_REPORTS): TOOL_THREADS = $(FIRST_TIMING_THREADS)

ifneq ($(filter-out 1 2 3 4,$(FIRST_TIMING_THREADS)),)
$(error FIRST_TIMING_THREADS is $(FIRST_TIMING_THREADS); the sessions take 1 to 4 threads)
endif

# The settings of the last run, rewritten when they change, so that another
# build folder or set of constraints times the levels again even where its
# files are older than the reports
FIRST_TIMING_SETTINGS = from $(FIRST_TIMING_FROM), constraints $(FIRST_TIMING_CONSTRAINTS), \
    lane $(FIRST_TIMING_DESIGN_lane) in $(firstword $(FIRST_TIMING_RUN_lane)), \
    top $(FIRST_TIMING_DESIGN_top) in $(firstword $(FIRST_TIMING_RUN_top)), \
    flat $(FIRST_TIMING_LANE_FINAL) $(FIRST_TIMING_TOP_FINAL) in $(firstword $(FIRST_TIMING_RUN_flat)), \
    views $(FIRST_TIMING_LANE_ABSTRACT)

.PHONY: first-timing-settings
$(FIRST_TIMING_BUILD)/settings.txt: first-timing-settings
	@mkdir -p $(dir $@)
	@echo '$(FIRST_TIMING_SETTINGS)' | cmp -s - $@ || echo '$(FIRST_TIMING_SETTINGS)' > $@

# One level a session. The report is written only when every failing
# endpoint is in a class; the session's wall time goes to the end of its log.
first_timing_env = CLASSES_LEVEL=$(1) CLASSES_CORNER=SS CLASSES_SDC=$(FIRST_TIMING_SDC_$(1)) \
    CLASSES_LIBS="$(FIRST_TIMING_LIBS_$(1))" CLASSES_LEFS="$(FIRST_TIMING_LEFS_$(1))" $(FIRST_TIMING_ENV_$(1))

define first_timing_level
$(FIRST_TIMING_BUILD)/$(1).txt: scripts/endpoint_classes.tcl $(FIRST_TIMING_SDC_$(1)) $(FIRST_TIMING_INPUTS_$(1)) \
    $(FIRST_TIMING_BUILD)/settings.txt
	mkdir -p $$(dir $$@)
	rm -f $$@
	@echo "first timing of the $(1) from $(FIRST_TIMING_FROM) with $(FIRST_TIMING_CONSTRAINTS), log in $(FIRST_TIMING_BUILD)/$(1).log"
	@start=$$$$(date +%s); \
	$$(call first_timing_env,$(1)) CLASSES_REPORT=$$@ $$(FIRST_TIMING_RUN_$(1)) scripts/endpoint_classes.tcl \
	    > $(FIRST_TIMING_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	echo "first_timing $(1): $$$$(($$$$(date +%s) - start)) s wall, exit $$$$status" | tee -a $(FIRST_TIMING_BUILD)/$(1).log; \
	test $$$$status = 0 && test -f $$@
endef
$(foreach level,$(FIRST_TIMING_LEVELS),$(eval $(call first_timing_level,$(level))))

first-timing: $(FIRST_TIMING_REPORTS)
	@for level in $(FIRST_TIMING_LEVELS); do \
	    report=$(FIRST_TIMING_BUILD)/$$level.txt; \
	    echo; head -n 1 $$report; \
	    sed -n '/^WNS /,/^timer /p' $$report; \
	    grep -E '^[a-z].*: [0-9]+ failing, worst|^  limited by' $$report; \
	    tail -n 1 $$report; \
	done

# The lane's session on bad inputs. A missing SPEF must stop it with exit 1
# and leave no report. With the lane logic rule left out, the paths that it
# took fit no rule, and "other" must then hold every endpoint that lane logic
# held in the lane's own report, with the same negative slack and worst
# slack, and the counts must still add up to the timer's.
FIRST_TIMING_BAD = $(FIRST_TIMING_BUILD)/bad_inputs
first_timing_class_numbers = awk -v class='$(1)' 'substr($$0, 1, 25) == sprintf("%-25s", class) {print $$(NF-3), $$(NF-2), $$(NF-1)}' $(2)

.PHONY: first-timing-bad-inputs
first-timing-bad-inputs: TOOL_THREADS = $(FIRST_TIMING_THREADS)
first-timing-bad-inputs: scripts/endpoint_classes.tcl $(FIRST_TIMING_BUILD)/lane.txt
	mkdir -p $(FIRST_TIMING_BAD)
	rm -f $(FIRST_TIMING_BAD)/*
	! $(call first_timing_env,lane) CLASSES_SPEF=$(abspath $(FIRST_TIMING_BAD))/missing.spef \
	    CLASSES_REPORT=$(FIRST_TIMING_BAD)/no_spef.txt $(FIRST_TIMING_RUN_lane) scripts/endpoint_classes.tcl \
	    > $(FIRST_TIMING_BAD)/no_spef.log 2>&1
	grep -Fx 'FAIL  endpoint_classes: $(abspath $(FIRST_TIMING_BAD))/missing.spef does not exist' $(FIRST_TIMING_BAD)/no_spef.log
	test ! -e $(FIRST_TIMING_BAD)/no_spef.txt
	$(call first_timing_env,lane) CLASSES_DISABLE=lane_logic CLASSES_REPORT=$(FIRST_TIMING_BAD)/no_lane_logic.txt \
	    $(FIRST_TIMING_RUN_lane) scripts/endpoint_classes.tcl > $(FIRST_TIMING_BAD)/no_lane_logic.log 2>&1
	grep -Fx 'note  rules left out for a test: lane_logic' $(FIRST_TIMING_BAD)/no_lane_logic.txt
	$(call first_timing_class_numbers,lane logic,$(FIRST_TIMING_BUILD)/lane.txt) > $(FIRST_TIMING_BAD)/lane_logic.numbers
	$(call first_timing_class_numbers,other,$(FIRST_TIMING_BAD)/no_lane_logic.txt) > $(FIRST_TIMING_BAD)/other.numbers
	test -s $(FIRST_TIMING_BAD)/lane_logic.numbers
	diff $(FIRST_TIMING_BAD)/lane_logic.numbers $(FIRST_TIMING_BAD)/other.numbers
	@echo "the lane's session stopped without a report on a missing SPEF, and counted in other every endpoint that no rule fit:"
	@sed -n '/^class /,/^timer /p' $(FIRST_TIMING_BAD)/no_lane_logic.txt
