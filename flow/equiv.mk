# Equivalence of each level's last netlist with the RTL

EQUIV_BUILD := build/equiv
EQUIV_RTL_DIR ?= rtl
EQUIV_SOURCES = $(wildcard $(EQUIV_RTL_DIR)/*.v)

# Functional mode
# Scan outputs are taken off both designs, and the scan enable and test mode
# are held at 0.
EQUIV_MODE = --include $(EQUIV_RTL_DIR) --define CELLS_PER_WORD=$(CELLS_PER_WORD) \
    --constant scan_en=0 --constant test_mode=0 --scan-output scan_out

# Lane
# The routed netlist, as the lane's flow leaves it, with its chains stitched
EQUIV_LANE_NETLIST ?= $(LANE_FINAL)/vtm_lane.v
EQUIV_LANE_WORK := $(EQUIV_BUILD)/lane
EQUIV_LANE_CLOCKS := core_clk rx_clk ring_clk

# Top
# The routed netlist where it is newer than the placement, else the placed
# one, with the lanes as black boxes and the memories compared at their pins.
EQUIV_TOP_ROUTED ?= $(TOP_BUILD)/final/vtm_top.v
EQUIV_TOP_PLACED ?= $(TOP_BUILD)/place.odb
EQUIV_TOP_WORK := $(EQUIV_BUILD)/top
EQUIV_TOP_CLOCKS := core_clk ring_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,rx_clk[$(lane)])

# The top's chains reach each lane's scan_in through flops of the top in the
# netlist, but straight from the ports in the RTL. Those box inputs are tied
# to 0 in both designs. The lane's own check shows that they do nothing while
# scan_en is 0, and scan_en is still compared at every box.
EQUIV_TOP_TIES := --tie-box-input vtm_lane/scan_in

# The verdict line, or the end of the log where the checker gave none
define equiv_check
cd -P $(1) && { $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
    grep -h 'Verdict' run.log || tail -20 run.log; \
    echo "equivalence of $(2): exit $$status"; exit $$status; }
endef

.PHONY: equiv equiv-lane equiv-top
equiv: equiv-lane equiv-top

equiv-lane:
	@test -f $(EQUIV_LANE_NETLIST) || { echo "no routed lane netlist at $(EQUIV_LANE_NETLIST)"; exit 1; }
	$(EQUIV_PREPARE) --work $(EQUIV_LANE_WORK) --top vtm_lane --netlist $(EQUIV_LANE_NETLIST) \
	    $(addprefix --lib ,$(SLOW_LIBS)) $(foreach clock,$(EQUIV_LANE_CLOCKS),--clock '$(clock)') \
	    --hints $(LANE_SYNTH)/stages $(EQUIV_MODE) $(EQUIV_SOURCES)
	$(call equiv_check,$(EQUIV_LANE_WORK),vtm_lane)

equiv-top:
	mkdir -p $(EQUIV_TOP_WORK)
	if [ -f $(EQUIV_TOP_ROUTED) ] && [ $(EQUIV_TOP_ROUTED) -nt $(EQUIV_TOP_PLACED) ]; then \
	    echo "vtm_top: the routed netlist"; cp $(EQUIV_TOP_ROUTED) $(EQUIV_TOP_WORK)/vtm_top.v; \
	elif [ -f $(EQUIV_TOP_PLACED) ]; then \
	    echo "vtm_top: the placed netlist"; \
	    EQUIV_DATABASE=$(EQUIV_TOP_PLACED) EQUIV_NETLIST=$(EQUIV_TOP_WORK)/vtm_top.v \
	        $(EQUIV_NETLIST_RUN) > $(EQUIV_TOP_WORK)/netlist.log 2>&1 || exit 1; \
	else \
	    echo "no placed or routed top at $(EQUIV_TOP_PLACED) or $(EQUIV_TOP_ROUTED)"; exit 1; \
	fi
	$(EQUIV_PREPARE) --work $(EQUIV_TOP_WORK) --top vtm_top --netlist $(EQUIV_TOP_WORK)/vtm_top.v \
	    $(addprefix --lib ,$(SLOW_LIBS) $(MEMORY_LIBS)) $(foreach clock,$(EQUIV_TOP_CLOCKS),--clock '$(clock)') \
	    --blackbox vtm_lane $(EQUIV_TOP_TIES) --hints $(TOP_SYNTH)/stages $(EQUIV_MODE) $(EQUIV_SOURCES)
	$(call equiv_check,$(EQUIV_TOP_WORK),vtm_top)
