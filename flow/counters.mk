# Drop counter test of release 1.3 on the patched lane RTL and on a lane netlist

# The release's routed lane, or any netlist of vtm_lane named on the command line
COUNTERS_NETLIST ?= build/eco/lane/final/vtm_lane.v
COUNTERS_BUILD := build/eco/unit-counters

.PHONY: unit-counters unit-counters-netlist

unit-counters: eco-sources
	VERILATE="$(SIM_VERILATE)" BUILD_DIR=$(COUNTERS_BUILD)/rtl $(PATCH_SRC)/tests/unit/run_counters.sh

unit-counters-netlist: eco-sources
	VERILATE="$(SIM_VERILATE)" BUILD_DIR=$(COUNTERS_BUILD)/netlist NETLIST=$(COUNTERS_NETLIST) \
	    $(PATCH_SRC)/tests/unit/run_counters.sh
