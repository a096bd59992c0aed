# SYNTHESIS, PLACE AND ROUTE, SIMULATION, EQUIVALENCE
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_TOOL_VERSION := $(shell laypnr -version 2>/dev/null)
SIM_TOOL_VERSION := $(shell poppy --version 2>/dev/null)
EQUIV_TOOL_VERSION := $(shell eqcheck --version 2>/dev/null)

# gatesyn runs the script with the level's settings from the environment. Its own settings, an
# effort and the price of leakage, go into every synthesis key.
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SETTINGS = SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)
SYNTH = env $(SYNTH_SETTINGS) gatesyn tools/synth.tcl

# laypnr runs an OpenROAD script and exits; the log is checked for constraints that matched nothing.
# Steps that only laypnr has are procs in pnr_hooks.tcl, which every layout script sources.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_HOOKS_1_3 := tools/pnr_hooks_1_3.tcl
export PNR_HOOKS PNR_HOOKS_1_3
PNR = laypnr -exit
PNR_LOG_CHECK = tools/check_log.sh

# Proof of a placed netlist against the RTL.
EQUIV = tools/equiv.sh

# Prints the versions, and fails where a tool is missing.
versions:
	@echo "synthesis: $(SYNTH_TOOL_VERSION)"
	@echo "place and route: $(PNR_TOOL_VERSION)"
	@echo "simulation: $(SIM_TOOL_VERSION)"
	@echo "equivalence: $(EQUIV_TOOL_VERSION)"
	@test -n "$(SYNTH_TOOL_VERSION)" -a -n "$(PNR_TOOL_VERSION)" -a -n "$(SIM_TOOL_VERSION)" -a -n "$(EQUIV_TOOL_VERSION)"
