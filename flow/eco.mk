# Timing ECO on the routed database of each level, before fill

# A check is repaired where its worst slack at either corner falls under the
# floor, in ps, to which the plan holds the routed levels. The repair then
# aims at the margin that the level's flow keeps for setup and hold.
ECO_SETUP_FLOOR ?= 5
ECO_HOLD_FLOOR ?= 5
ECO_ROUTE_TIME_LIMIT ?= 1500

# Settings read from the flows' own configuration
config_value = $(or $(shell $(2) $(1)),$(error eco.mk: no value in $(1) for $(3)))
# A later file of the list sets a value over an earlier one.
LANE_CONFIG_FILES ?= flow/lane/config.mk
TOP_CONFIG_FILES ?= flow/top/config.tcl
LANE_CONFIG_VALUE = $(call config_value,$(LANE_CONFIG_FILES),awk '$$1 == "export" && $$2 == "$(1)" {value = $$4} END {print value}',$(1))
TOP_CONFIG_VALUE = $(call config_value,$(TOP_CONFIG_FILES) | tail -n 1,sed -n 's/^set $(1) {*\([^{}]*\)}*$$/\1/p',$(1))

# vtm_lane
# The routed lane before fill, as the route rule keeps it, with the layers
# and the global route's adjustment of the platform under our top layer.
ECO_LANE_FROM ?= $(LANE_BUILD)/droute.odb
ECO_LANE_DIR ?= $(LANE_BUILD)/eco
ECO_LANE_LEFS = $(CELL_LEFS)
ECO_LANE_LIBS_SS = $(SLOW_LIBS)
ECO_LANE_LIBS_FF = $(FAST_LIBS)
ECO_LANE_SDC_func = $(LANE_FUNC_SDC)
ECO_LANE_SDC_shift = $(LANE_SHIFT_SDC)
ECO_LANE_DONT_USE = $(LAYOUT_DONT_USE)
ECO_LANE_HOOKS =
ECO_LANE_SIGNAL_LAYERS = M2-M6
ECO_LANE_CLOCK_LAYERS = M4-M6
ECO_LANE_LAYER_ADJUSTMENT = 0.25
ECO_LANE_SETUP_MARGIN ?= $(call LANE_CONFIG_VALUE,SETUP_SLACK_MARGIN)
ECO_LANE_HOLD_MARGIN ?= $(call LANE_CONFIG_VALUE,HOLD_SLACK_MARGIN)

# vtm_top
ECO_TOP_FROM ?= $(TOP_BUILD)/droute.odb
ECO_TOP_DIR ?= $(TOP_BUILD)/eco
ECO_TOP_LEFS = $(TOP_LEFS)
ECO_TOP_LIBS_SS = $(SLOW_LIBS) $(MEMORY_LIBS) $(LANE_LIB_SS)
ECO_TOP_LIBS_FF = $(FAST_LIBS) $(MEMORY_LIBS) $(LANE_LIB_FF)
ECO_TOP_SDC_func = $(TOP_SDC)
ECO_TOP_SDC_shift = $(TOP_SHIFT_SDC)
ECO_TOP_DONT_USE = $(call TOP_CONFIG_VALUE,dont_use_cells)
ECO_TOP_HOOKS = $(abspath tools/hooks/top_estimates.tcl)
ECO_TOP_SIGNAL_LAYERS = $(call TOP_CONFIG_VALUE,signal_layers)
ECO_TOP_CLOCK_LAYERS = $(call TOP_CONFIG_VALUE,clock_layers)
ECO_TOP_LAYER_ADJUSTMENT = $(call TOP_CONFIG_VALUE,layer_adjustment)
ECO_TOP_SETUP_MARGIN ?= $(call TOP_CONFIG_VALUE,setup_margin)
ECO_TOP_HOLD_MARGIN ?= $(call TOP_CONFIG_VALUE,hold_margin)

# The shift session's changes timed in functional mode
# Where they pull a functional check at either corner under its floor while
# the functional session's result met it, they are undone: eco.odb is then
# the functional session's database, and cross.txt says so. The shift
# session times its own mode after the functional repairs, and repairs it.
ECO_CROSS_CHECK ?= 0

define eco_cross_check
	rm -f $(ECO_$(1)_DIR)/cross.txt
	if [ $$(wc -l < $(ECO_$(1)_DIR)/shift_changes.tsv) -le 1 ]; then \
	    echo "shift session: no change, nothing to time in functional mode" > $(ECO_$(1)_DIR)/cross.txt; \
	else \
	    SPEF_LEFS="$(ECO_$(1)_LEFS)" SPEF_DEF=$(ECO_$(1)_DIR)/eco.def SPEF_OUT=$(ECO_$(1)_DIR)/cross.spef \
	        $(EXTRACT_RUN) flow/extract.tcl > $(ECO_$(1)_DIR)/cross_extract.log 2>&1 && \
	    ECO_STEP=figures ECO_MODE=func ECO_FROM=$(ECO_$(1)_DIR)/eco.odb ECO_SPEF=$(ECO_$(1)_DIR)/cross.spef \
	        ECO_SDC=$(ECO_$(1)_SDC_func) ECO_FIGURES=$(ECO_$(1)_DIR)/cross_func.tsv $(ECO_$(1)_TIMING) \
	        $(PNR_RUN) flow/eco.tcl > $(ECO_$(1)_DIR)/cross_func.log 2>&1 && \
	    ECO_STEP=figures ECO_MODE=func ECO_FROM=$(ECO_$(1)_DIR)/func.odb ECO_SPEF=$(ECO_$(1)_DIR)/func.spef \
	        ECO_SDC=$(ECO_$(1)_SDC_func) ECO_FIGURES=$(ECO_$(1)_DIR)/func_func.tsv $(ECO_$(1)_TIMING) \
	        $(PNR_RUN) flow/eco.tcl > $(ECO_$(1)_DIR)/func_func.log 2>&1 || exit 1; \
	    broken=$$(awk -F'\t' -v setup=$(ECO_SETUP_FLOOR) -v hold=$(ECO_HOLD_FLOOR) \
	        'FNR == 1 {next} FILENAME ~ /func_func/ {met[$$2] = ($$3 >= setup) " " ($$5 >= hold); next} \
	        {split(met[$$2], was, " "); if ((was[1] && $$3 < setup) || (was[2] && $$5 < hold)) \
	        printf "%s setup %s hold %s ", $$2, $$3, $$5}' \
	        $(ECO_$(1)_DIR)/func_func.tsv $(ECO_$(1)_DIR)/cross_func.tsv); \
	    if [ -n "$$broken" ]; then \
	        cp $(ECO_$(1)_DIR)/func.odb $(ECO_$(1)_DIR)/eco.odb; cp $(ECO_$(1)_DIR)/func.def $(ECO_$(1)_DIR)/eco.def; \
	        echo "shift session undone: its changes broke functional mode ($$broken)" > $(ECO_$(1)_DIR)/cross.txt; \
	    else \
	        echo "shift session kept: functional mode meets its floors at both corners" > $(ECO_$(1)_DIR)/cross.txt; \
	    fi; \
	fi
	cat $(ECO_$(1)_DIR)/cross.txt
endef

# Rules of one level, $(1) being LANE or TOP
# The functional mode is repaired first, on the start's extracted wires. The
# shift mode follows on that result, extracted again, and its session writes
# eco.odb. Figures before and after come from sessions of their own, one a
# mode, on the start and on eco.odb.
define eco_level
ECO_$(1)_TIMING = ECO_LIBS_SS="$$(ECO_$(1)_LIBS_SS)" ECO_LIBS_FF="$$(ECO_$(1)_LIBS_FF)"

$$(ECO_$(1)_DIR)/start.def: $$(ECO_$(1)_FROM)
	mkdir -p $$(ECO_$(1)_DIR)
	DATABASE=$$< DEF=$$@ $$(PNR_RUN) flow/lane/write_def.tcl > $$(ECO_$(1)_DIR)/start_def.log 2>&1

$$(ECO_$(1)_DIR)/%.spef: $$(ECO_$(1)_DIR)/%.def flow/extract.tcl
	SPEF_LEFS="$$(ECO_$(1)_LEFS)" SPEF_DEF=$$< SPEF_OUT=$$@.new \
	    $$(EXTRACT_RUN) flow/extract.tcl > $$(ECO_$(1)_DIR)/$$*_extract.log 2>&1
	mv $$@.new $$@

$$(ECO_$(1)_DIR)/before_%.tsv: $$(ECO_$(1)_FROM) $$(ECO_$(1)_DIR)/start.spef flow/eco.tcl $$(ECO_$(1)_SDC_func) \
    $$(ECO_$(1)_SDC_shift)
	ECO_STEP=figures ECO_MODE=$$* ECO_FROM=$$< ECO_SPEF=$$(ECO_$(1)_DIR)/start.spef ECO_SDC=$$(ECO_$(1)_SDC_$$*) \
	    ECO_FIGURES=$$@ $$(ECO_$(1)_TIMING) $$(PNR_RUN) flow/eco.tcl > $$(ECO_$(1)_DIR)/before_$$*.log 2>&1

$$(ECO_$(1)_DIR)/after_%.tsv: $$(ECO_$(1)_DIR)/eco.odb $$(ECO_$(1)_DIR)/eco.spef
	ECO_STEP=figures ECO_MODE=$$* ECO_FROM=$$< ECO_SPEF=$$(ECO_$(1)_DIR)/eco.spef ECO_SDC=$$(ECO_$(1)_SDC_$$*) \
	    ECO_FIGURES=$$@ $$(ECO_$(1)_TIMING) $$(PNR_RUN) flow/eco.tcl > $$(ECO_$(1)_DIR)/after_$$*.log 2>&1

ECO_$(1)_REPAIR = ECO_STEP=repair $$(ECO_$(1)_TIMING) ECO_DONT_USE="$$(ECO_$(1)_DONT_USE)" \
    ECO_HOOKS="$$(ECO_$(1)_HOOKS)" ECO_SIGNAL_LAYERS=$$(ECO_$(1)_SIGNAL_LAYERS) \
    ECO_CLOCK_LAYERS=$$(ECO_$(1)_CLOCK_LAYERS) ECO_LAYER_ADJUSTMENT=$$(ECO_$(1)_LAYER_ADJUSTMENT) \
    ECO_SETUP_FLOOR=$$(ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$$(ECO_HOLD_FLOOR) \
    ECO_SETUP_MARGIN=$$(ECO_$(1)_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_$(1)_HOLD_MARGIN) \
    ECO_ROUTE_TIME_LIMIT=$$(ECO_ROUTE_TIME_LIMIT)

$$(ECO_$(1)_DIR)/func.odb $$(ECO_$(1)_DIR)/func.def &: $$(ECO_$(1)_FROM) $$(ECO_$(1)_DIR)/start.spef flow/eco.tcl flow/top/checks.tcl \
    $$(ECO_$(1)_SDC_func)
	$$(ECO_$(1)_REPAIR) ECO_MODE=func ECO_FROM=$$< ECO_SPEF=$$(ECO_$(1)_DIR)/start.spef ECO_SDC=$$(ECO_$(1)_SDC_func) \
	    ECO_SESSION=$$(ECO_$(1)_DIR)/func_session.txt ECO_CHANGES=$$(ECO_$(1)_DIR)/func_changes.tsv \
	    ECO_DRC=$$(ECO_$(1)_DIR)/func_drc.rpt ECO_TO=$$(ECO_$(1)_DIR)/func.odb ECO_DEF=$$(ECO_$(1)_DIR)/func.def \
	    $$(PNR_RUN) flow/eco.tcl > $$(ECO_$(1)_DIR)/func.log 2>&1

$$(ECO_$(1)_DIR)/eco.odb $$(ECO_$(1)_DIR)/eco.def &: $$(ECO_$(1)_DIR)/func.odb $$(ECO_$(1)_DIR)/func.spef \
    $$(ECO_$(1)_SDC_shift)
	$$(ECO_$(1)_REPAIR) ECO_MODE=shift ECO_FROM=$$< ECO_SPEF=$$(ECO_$(1)_DIR)/func.spef ECO_SDC=$$(ECO_$(1)_SDC_shift) \
	    ECO_SESSION=$$(ECO_$(1)_DIR)/shift_session.txt ECO_CHANGES=$$(ECO_$(1)_DIR)/shift_changes.tsv \
	    ECO_DRC=$$(ECO_$(1)_DIR)/shift_drc.rpt ECO_TO=$$(ECO_$(1)_DIR)/eco.odb ECO_DEF=$$(ECO_$(1)_DIR)/eco.def \
	    $$(PNR_RUN) flow/eco.tcl > $$(ECO_$(1)_DIR)/shift.log 2>&1
	$$(if $$(filter 1,$$(ECO_CROSS_CHECK)),$$(call eco_cross_check,$(1)))

# The report fails where no cell or wire changed and eco.def still differs
# from the start's DEF, or the other way round.
$$(ECO_$(1)_DIR)/eco.txt: $$(foreach mode,func shift,$$(ECO_$(1)_DIR)/before_$$(mode).tsv \
    $$(ECO_$(1)_DIR)/after_$$(mode).tsv) $$(ECO_$(1)_DIR)/start.def $$(ECO_$(1)_DIR)/eco.def flow/eco_report.tcl
	ECO_DIR=$$(ECO_$(1)_DIR) ECO_START=$$(ECO_$(1)_FROM) ECO_REPORT=$$@.new \
	    ECO_SETUP_FLOOR=$$(ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$$(ECO_HOLD_FLOOR) \
	    ECO_SETUP_MARGIN=$$(ECO_$(1)_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_$(1)_HOLD_MARGIN) \
	    $$(PNR_RUN) flow/eco_report.tcl > $$(ECO_$(1)_DIR)/report.log 2>&1 || { tail -5 $$(ECO_$(1)_DIR)/report.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,LANE TOP,$(eval $(call eco_level,$(level))))

.PHONY: eco-lane eco-top
eco-lane: $(ECO_LANE_DIR)/eco.txt
eco-top: $(ECO_TOP_DIR)/eco.txt
