# RELEASE 1.2 ECOS
# The partition's ECO on the routed 1.0 partition, and the top's on the routed 1.1 top with the 1.2
# partition's views. The copy of the sources takes the patches of 1.1 and then those of 1.2.
ECO12 := $(BUILD)/eco_1_2
ECO12_SRC := $(ECO12)/src
PORT12 := $(BUILD)/lsched_port_1_2
TOP12 := $(BUILD)/lsched_top_1_2
ECO12_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.2/*.patch))
ECO12_PORT_RTL := $(addprefix $(ECO12_SRC)/,$(PORT_RTL))
ECO12_TOP_RTL := $(addprefix $(ECO12_SRC)/,$(TOP_RTL))
ECO_CELL_LIBS := $(filter-out $(TOP_MACRO_LIBS),$(ECO_QUERY_LIBS))
PORT12_FREE_MARGIN := 0.3
TOP12_FREE_MARGIN := 0.3
PORT12_VIEWS := $(PORT12)/lsched_port_slow.lib $(PORT12)/lsched_port_fast.lib $(PORT12)/lsched_port_typical.lib
TOP12_MACRO_LEFS := $(TOP_SRAM_LEFS) $(PORT12)/lsched_port.lef
TOP12_MACRO_LIBS := $(TOP_SRAM_LIBS) $(PORT12)/lsched_port_slow.lib
TOP12_ENV := MACRO_LEFS="$(TOP12_MACRO_LEFS)" MACRO_LIBS="$(TOP12_MACRO_LIBS)"

.PHONY: eco-src-1-2 eco-query-1-2 eco-removed-1-2 lsched_port_1_2 lsched_top_1_2 clean-1-2

eco-src-1-2: $(ECO12)/lsched_port.json
eco-query-1-2: $(ECO12)/port/patch.tcl $(ECO12)/top/patch.tcl
lsched_port_1_2: $(PORT12)/6_final.gds $(PORT12)/lsched_port.lef
lsched_top_1_2: $(TOP12)/6_final.gds

# SOURCES
$(ECO12)/src.key: FORCE
	$(call key,$(ECO_SOURCES) $(ECO12_PATCHES) scripts/eco_sources.py,)

$(ECO12)/lsched_port.json: $(ECO12)/src.key
	python3 -B scripts/eco_sources.py --out $(ECO12_SRC) \
	  --design designs/lsched_port.json --design-out $(ECO12)/lsched_port.json \
	  --design designs/lsched_top.json --design-out $(ECO12)/lsched_top.json $(ECO12_PATCHES) \
	  > $(ECO12)/logs/sources.log 2>&1 || { cat $(ECO12)/logs/sources.log; exit 1; }
	@tail -1 $(ECO12)/logs/sources.log

$(ECO12)/lsched_top.json: $(ECO12)/lsched_port.json

# PARTITION
# The changed partition with the script and settings of 1.0 is the reference of its equivalence check.
$(ECO12)/port/synth.key: $(ECO12)/lsched_port.json FORCE
	$(call key,$(ECO12_PORT_RTL) constraints/lsched_port.r1.sdc constraints/lsched_port.func.sdc constraints/derates.sdc tools/synth.tcl,\
	  $(SYNTH_TOOL_VERSION) $(SYNTH_SETTINGS) $(PORT_MACRO_LIBS))

$(ECO12)/port/synth.v: $(ECO12)/port/synth.key
	env SYNTH_TOP=lsched_port SYNTH_OUT=$(ECO12)/port SYNTH_FILES="$(ECO12_PORT_RTL)" SYNTH_SDC=constraints/lsched_port.r1.sdc \
	  SYNTH_RESETS="core_rst_n rx_rst_n" SYNTH_MACRO_LIBS="$(PORT_MACRO_LIBS)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH) > $(ECO12)/port/logs/synth.log 2>&1 || { tail -20 $(ECO12)/port/logs/synth.log; exit 1; }
	@grep -E "cells|area" $(ECO12)/port/synth_results.txt | head -3

$(ECO12)/port/patch.tcl: $(ECO12)/port/synth.v $(PORT)/6_final.v eco/1.2/port_registers.txt scripts/eco_query.py scripts/scan_bench.py
	python3 -B scripts/eco_query.py --top lsched_port --routed $(PORT)/6_final.v --synth $(ECO12)/port/synth.v \
	  $(addprefix --lib ,$(ECO_CELL_LIBS) $(PORT_MACRO_LIBS)) --prefix eco12 --expect eco/1.2/port_registers.txt \
	  --patch $(ECO12)/port/patch.json --report $(ECO12)/port/query.txt \
	  > $(ECO12)/port/logs/query.log 2>&1 || { tail -20 $(ECO12)/port/logs/query.log; exit 1; }
	@grep -E "^(new registers|registers whose|gates copied)" $(ECO12)/port/query.txt

$(PORT12)/eco.key: $(PORT)/6_final.odb $(ECO12)/port/patch.tcl FORCE
	$(call key,$(PORT)/6_final.odb $(ECO12)/port/patch.tcl flow/eco_stage.tcl $(PORT_SETTINGS) $(FLOW_LATE) $(PNR_HOOKS) $(PORT_SDC),$(PNR_TOOL_VERSION) ECO_PREFIX=eco12 ECO_REPAIR_DESIGN=1 ECO_FREE_MARGIN=$(PORT12_FREE_MARGIN))

$(PORT12)/6_final.odb: $(PORT12)/eco.key
	$(call pnr,$(PORT12),eco,flow/eco_stage.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) ECO_PREFIX=eco12 ECO_REPAIR_DESIGN=1 ECO_FREE_MARGIN=$(PORT12_FREE_MARGIN) DB_IN=$(PORT)/6_final.odb PATCH=$(ECO12)/port/patch.tcl DB_OUT=$@,$(PORT_UNLOADED))
	@grep -E "^(cells|nets)" $(PORT12)/eco_record.txt

$(PORT12)/6_final.gds: $(PORT12)/6_final.odb flow/stream_gds.py
	$(call stream,$(PORT12),$(PORT_MACRO_LEFS),,fakeram_256x128)

# The views of the changed partition, one corner a session as for 1.0.
$(PORT12)/abstract.key: $(PORT12)/6_final.odb FORCE
	$(call key,$< flow/abstract.tcl flow/setup.tcl $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT12)/lsched_port.lef: $(PORT12)/abstract.key
	$(call pnr,$(PORT12),abstract_slow,flow/abstract.tcl,$(PORT_ENV) CORNER=SS DB_IN=$(PORT12)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT12))
	$(call pnr,$(PORT12),abstract_fast,flow/abstract.tcl,$(PORT_ENV) CORNER=FF DB_IN=$(PORT12)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT12))
	$(call pnr,$(PORT12),abstract_typical,flow/abstract.tcl,$(PORT_ENV) CORNER=TT DB_IN=$(PORT12)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT12))

$(PORT12_VIEWS): $(PORT12)/lsched_port.lef

# TOP
$(ECO12)/top/synth.key: $(ECO12)/lsched_port.json $(PORT12)/lsched_port_slow.lib FORCE
	$(call key,$(ECO12_TOP_RTL) $(PORT12)/lsched_port_slow.lib constraints/lsched_top.r1.sdc constraints/lsched_top.func.sdc constraints/derates.sdc tools/synth.tcl,\
	  $(SYNTH_TOOL_VERSION) $(SYNTH_SETTINGS) $(TOP12_MACRO_LIBS))

$(ECO12)/top/synth.v: $(ECO12)/top/synth.key
	env SYNTH_TOP=lsched_top SYNTH_OUT=$(ECO12)/top SYNTH_FILES="$(ECO12_TOP_RTL)" SYNTH_SDC=constraints/lsched_top.r1.sdc \
	  SYNTH_RESETS="core_rst_n hresetn" SYNTH_MACRO_LIBS="$(TOP12_MACRO_LIBS)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH) > $(ECO12)/top/logs/synth.log 2>&1 || { tail -20 $(ECO12)/top/logs/synth.log; exit 1; }
	@grep -E "cells|area" $(ECO12)/top/synth_results.txt | head -3

$(ECO12)/top/patch.tcl: $(ECO12)/top/synth.v $(ECO_TOP)/6_final.v eco/1.2/top_registers.txt scripts/eco_query.py scripts/scan_bench.py
	python3 -B scripts/eco_query.py --top lsched_top --routed $(ECO_TOP)/6_final.v --synth $(ECO12)/top/synth.v \
	  $(addprefix --lib ,$(ECO_CELL_LIBS) $(TOP12_MACRO_LIBS)) --prefix eco12 --reuse --expect eco/1.2/top_registers.txt \
	  --patch $(ECO12)/top/patch.json --report $(ECO12)/top/query.txt \
	  > $(ECO12)/top/logs/query.log 2>&1 || { tail -20 $(ECO12)/top/logs/query.log; exit 1; }
	@grep -E "^(new registers|registers whose|gates copied)" $(ECO12)/top/query.txt

$(TOP12)/eco.key: $(ECO_TOP)/6_final.odb $(ECO12)/top/patch.tcl $(PORT12_VIEWS) FORCE
	$(call key,$(ECO_TOP)/6_final.odb $(ECO12)/top/patch.tcl flow/eco_stage.tcl $(TOP_SETTINGS) $(FLOW_LATE) flow/lsched_top/channel.tcl $(PNR_HOOKS) $(PORT12_VIEWS) $(TOP_SDC),$(PNR_TOOL_VERSION) ECO_PREFIX=eco12 ECO_FREE_MARGIN=$(TOP12_FREE_MARGIN))

$(TOP12)/6_final.odb: $(TOP12)/eco.key
	$(call pnr,$(TOP12),eco,flow/eco_stage.tcl,$(TOP12_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) ECO_PREFIX=eco12 ECO_FREE_MARGIN=$(TOP12_FREE_MARGIN) DB_IN=$(ECO_TOP)/6_final.odb PATCH=$(ECO12)/top/patch.tcl DB_OUT=$@,$(TOP_UNLOADED))
	@grep -E "^(cells|nets)" $(TOP12)/eco_record.txt

$(TOP12)/6_final.gds: $(TOP12)/6_final.odb $(PORT12)/6_final.gds $(PORT12)/lsched_port.lef flow/stream_gds.py
	$(call stream,$(TOP12),$(TOP12_MACRO_LEFS),$(PORT12)/6_final.gds,fakeram7_256x256 fakeram7_64x256 fakeram_256x128)

# The cells that the two stages removed, for the [frozen] exceptions of their sign-off configurations.
eco-removed-1-2: $(PORT12)/6_final.odb $(TOP12)/6_final.odb scripts/eco_removed.py
	python3 -B scripts/eco_removed.py --start 1.0 --target eco-removed-1-2 $(PORT12)/eco_record.txt signoff/lsched_port_1_2.removed.toml
	python3 -B scripts/eco_removed.py --start 1.1 --target eco-removed-1-2 $(TOP12)/eco_record.txt signoff/lsched_top_1_2.removed.toml

clean-1-2:
	rm -rf $(ECO12) $(PORT12) $(TOP12)

# The stages write the netlist, DEF and SPEF beside the database.
$(PORT12)/6_final.v $(PORT12)/6_final.def $(PORT12)/6_final.spef: $(PORT12)/6_final.odb ;
$(TOP12)/6_final.v $(TOP12)/6_final.def $(TOP12)/6_final.spef: $(TOP12)/6_final.odb ;

# OWN CHECKS OF RELEASE 1.2
# The same checks on the 1.2 layouts of both levels, in a folder of their own; the four-state reset run
# takes the patched RTL.
CHECKS12 := $(BUILD)/checks_1_2
CHECK12_NAMES := check-clocks check-flat-timing check-vt check-floorplan check-scan check-reset-x check-exceptions

.PHONY: checks-1-2
checks-1-2: $(PORT12)/6_final.odb $(PORT12)/lsched_port.lef $(TOP12)/6_final.odb $(ECO12)/port/synth.v
	@mkdir -p $(CHECKS12)
	status=0; \
	for check in $(CHECK12_NAMES); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check CHECKS=$(CHECKS12) \
	      PORT_FINAL=$(PORT12)/6_final TOP_FINAL=$(TOP12)/6_final PORT_SYNTH=$(ECO12)/port/synth.v PORT_VIEW_DIR=$(PORT12) \
	      RESET_X_FILES="$(sort $(ECO12_PORT_RTL) $(ECO12_TOP_RTL)) $(SRAM_MODELS) scripts/reset_x_tb.sv" \
	      > $(CHECKS12)/$$check.log 2>&1; then \
	    echo "release 1.2 $$check: pass"; \
	  else \
	    echo "release 1.2 $$check: FAIL (see $(CHECKS12)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# SWITCHING TEST OF RELEASE 1.2
# The switching test with the patched bench on the patched RTL, then on the 1.2 netlists of both
# levels, in a folder of its own.
SWITCH12 := $(BUILD)/switch_1_2
SWITCH12_BENCH := $(addprefix $(ECO12_SRC)/,$(ECO_SWITCH_FILES))

.PHONY: switch-test-1-2 switch-test-1-2-rtl switch-test-1-2-netlist

switch-test-1-2: switch-test-1-2-rtl switch-test-1-2-netlist

switch-test-1-2-rtl: $(ECO12)/lsched_port.json
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory switch-test-rtl SWITCH=$(SWITCH12) \
	  SWITCH_BENCH="$(SWITCH12_BENCH)" PORT_RTL="$(ECO12_PORT_RTL)" TOP_RTL="$(ECO12_TOP_RTL)"

switch-test-1-2-netlist: $(ECO12)/lsched_port.json $(PORT12)/6_final.odb $(TOP12)/6_final.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory switch-test-netlist SWITCH=$(SWITCH12) \
	  SWITCH_BENCH="$(SWITCH12_BENCH)" SWITCH_PORT_NETLIST=$(PORT12)/6_final.v SWITCH_TOP_NETLIST=$(TOP12)/6_final.v
