# Tools of the flow and their command lines

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

TOOL_THREADS ?= 8

# Synthesis
# tools/synth.tcl takes its inputs from the SYNTH_* variables of the caller.
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl
SYNTH_THREADS ?= $(TOOL_THREADS)
# Options of the synthesis command for a level that asks more of it. The
# 1.5 GHz grade takes a longer search from four seeds: at 0.666 ns it gave
# 4,471 um2 of lane cells and a 3 ps miss by the estimate, where the default
# search gave 4,524 um2 (over 68% of the kept outline) and a 21 ps miss.
SYNTH_OPTIONS ?=
SYNTH_OPTIONS_1500 := -effort high -tries 4
SYNTH_SDC_DIR := /opt/signoff

# Netlist reader
NETLIST_JSON = $(SYNTH_EXE) json --threads $(TOOL_THREADS) $(addprefix --lib ,$(1)) --top $(2) -o $(3) $(4)

# Layout scripts of our own
PNR_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(TOOL_THREADS)

# The stock flow takes the router in place of OpenROAD
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# Simulation and equivalence
# Verilator builds go through the simulator's Verilator front end.
SIM_RUN = $(SIM_EXE) sim
SIM_VERILATE = $(SIM_EXE) verilate
EQUIV_RUN = $(EQUIV_EXE) --config

# Equivalence of each level's last netlist with the RTL
# tools/equiv/prepare.py writes the reference, the netlist copy and the job
# file, and the checker then runs in the real path of the work folder.
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
EQUIV_REFERENCE = $(SYNTH_EXE) ref
EQUIV_PREPARE = python3 tools/equiv/prepare.py --reference-command "$(EQUIV_REFERENCE)" \
    --template tools/equiv/job.yaml.in --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)
EQUIV_NETLIST_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(EQUIV_THREADS) tools/equiv/write_netlist.tcl

# Hooks of the metal-only patch's routing (flow/eco_spares.tcl)
PATCH_ROUTE_HOOKS := tools/hooks/eco_route_mend.tcl
