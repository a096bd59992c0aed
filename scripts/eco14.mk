# RELEASE 1.4 ECOS
# The three request and context fixes on the routed 1.2 databases: the partition's on the routed 1.2
# partition, and the top's on the routed 1.2 top with the 1.4 partition's views. The copy of the
# sources takes the patches of 1.1, 1.2 and then 1.4. Release 1.3 and its recovery are not part of it.
ECO14 := $(BUILD)/eco_1_4
ECO14_SRC := $(ECO14)/src
PORT14 := $(BUILD)/lsched_port_1_4
TOP14 := $(BUILD)/lsched_top_1_4
ECO14_PATCHES := $(ECO12_PATCHES) $(sort $(wildcard eco/1.4/*.patch))
ECO14_PORT_RTL := $(addprefix $(ECO14_SRC)/,$(PORT_RTL))
ECO14_TOP_RTL := $(addprefix $(ECO14_SRC)/,$(TOP_RTL))
PORT14_VIEWS := $(PORT14)/lsched_port_slow.lib $(PORT14)/lsched_port_fast.lib $(PORT14)/lsched_port_typical.lib
TOP14_MACRO_LEFS := $(TOP_SRAM_LEFS) $(PORT14)/lsched_port.lef
TOP14_MACRO_LIBS := $(TOP_SRAM_LIBS) $(PORT14)/lsched_port_slow.lib
TOP14_ENV := MACRO_LEFS="$(TOP14_MACRO_LEFS)" MACRO_LIBS="$(TOP14_MACRO_LIBS)"
PORT14_FREE_MARGIN := 1.0
TOP14_FREE_MARGIN := 0.3

.PHONY: eco-src-1-4 eco-query-1-4 eco-removed-1-4 lsched_port_1_4 lsched_top_1_4 clean-1-4

eco-src-1-4: $(ECO14)/lsched_port.json
eco-query-1-4: $(ECO14)/port/patch.tcl $(ECO14)/top/patch.tcl
lsched_port_1_4: $(PORT14)/6_final.gds $(PORT14)/lsched_port.lef
lsched_top_1_4: $(TOP14)/6_final.gds

# SOURCES
$(ECO14)/src.key: FORCE
	$(call key,$(ECO_SOURCES) $(ECO14_PATCHES) scripts/eco_sources.py,)

$(ECO14)/lsched_port.json: $(ECO14)/src.key
	python3 -B scripts/eco_sources.py --out $(ECO14_SRC) \
	  --design designs/lsched_port.json --design-out $(ECO14)/lsched_port.json \
	  --design designs/lsched_top.json --design-out $(ECO14)/lsched_top.json $(ECO14_PATCHES) \
	  > $(ECO14)/logs/sources.log 2>&1 || { cat $(ECO14)/logs/sources.log; exit 1; }
	@tail -1 $(ECO14)/logs/sources.log

$(ECO14)/lsched_top.json: $(ECO14)/lsched_port.json

# PARTITION
# The changed partition with the script and settings of 1.0 is the reference of its equivalence check.
$(ECO14)/port/synth.key: $(ECO14)/lsched_port.json FORCE
	$(call key,$(ECO14_PORT_RTL) constraints/lsched_port.r1.sdc constraints/lsched_port.func.sdc constraints/derates.sdc tools/synth.tcl,\
	  $(SYNTH_TOOL_VERSION) $(SYNTH_SETTINGS) $(PORT_MACRO_LIBS))

$(ECO14)/port/synth.v: $(ECO14)/port/synth.key
	env SYNTH_TOP=lsched_port SYNTH_OUT=$(ECO14)/port SYNTH_FILES="$(ECO14_PORT_RTL)" SYNTH_SDC=constraints/lsched_port.r1.sdc \
	  SYNTH_RESETS="core_rst_n rx_rst_n" SYNTH_MACRO_LIBS="$(PORT_MACRO_LIBS)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH) > $(ECO14)/port/logs/synth.log 2>&1 || { tail -20 $(ECO14)/port/logs/synth.log; exit 1; }
	@grep -E "cells|area" $(ECO14)/port/synth_results.txt | head -3

$(ECO14)/port/patch.tcl: $(ECO14)/port/synth.v $(PORT12)/6_final.v eco/1.4/port_registers.txt scripts/eco_query.py scripts/scan_bench.py
	python3 -B scripts/eco_query.py --top lsched_port --routed $(PORT12)/6_final.v --synth $(ECO14)/port/synth.v \
	  $(addprefix --lib ,$(ECO_CELL_LIBS) $(PORT_MACRO_LIBS)) --prefix eco14 --reuse --expect eco/1.4/port_registers.txt \
	  --patch $(ECO14)/port/patch.json --report $(ECO14)/port/query.txt \
	  > $(ECO14)/port/logs/query.log 2>&1 || { tail -20 $(ECO14)/port/logs/query.log; exit 1; }
	@grep -E "^(new registers|registers whose|gates copied)" $(ECO14)/port/query.txt

$(PORT14)/eco.key: $(PORT12)/6_final.odb $(ECO14)/port/patch.tcl FORCE
	$(call key,$(PORT12)/6_final.odb $(ECO14)/port/patch.tcl flow/eco_stage.tcl $(PORT_SETTINGS) $(FLOW_LATE) $(PNR_HOOKS) $(PORT_SDC),$(PNR_TOOL_VERSION) ECO_PREFIX=eco14 ECO_REPAIR_DESIGN=1 ECO_FREE_MARGIN=$(PORT14_FREE_MARGIN) ECO_FREE_CLOCK=1)

$(PORT14)/6_final.odb: $(PORT14)/eco.key
	$(call pnr,$(PORT14),eco,flow/eco_stage.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) ECO_PREFIX=eco14 ECO_REPAIR_DESIGN=1 ECO_FREE_MARGIN=$(PORT14_FREE_MARGIN) ECO_FREE_CLOCK=1 DB_IN=$(PORT12)/6_final.odb PATCH=$(ECO14)/port/patch.tcl DB_OUT=$@,$(PORT_UNLOADED))
	@grep -E "^(cells|nets)" $(PORT14)/eco_record.txt

$(PORT14)/6_final.gds: $(PORT14)/6_final.odb flow/stream_gds.py
	$(call stream,$(PORT14),$(PORT_MACRO_LEFS),,fakeram_256x128)

# The views of the changed partition, one corner a session as for 1.0.
$(PORT14)/abstract.key: $(PORT14)/6_final.odb FORCE
	$(call key,$< flow/abstract.tcl flow/setup.tcl $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT14)/lsched_port.lef: $(PORT14)/abstract.key
	$(call pnr,$(PORT14),abstract_slow,flow/abstract.tcl,$(PORT_ENV) CORNER=SS DB_IN=$(PORT14)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT14))
	$(call pnr,$(PORT14),abstract_fast,flow/abstract.tcl,$(PORT_ENV) CORNER=FF DB_IN=$(PORT14)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT14))
	$(call pnr,$(PORT14),abstract_typical,flow/abstract.tcl,$(PORT_ENV) CORNER=TT DB_IN=$(PORT14)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT14))

$(PORT14_VIEWS): $(PORT14)/lsched_port.lef

# TOP
$(ECO14)/top/synth.key: $(ECO14)/lsched_port.json $(PORT14)/lsched_port_slow.lib FORCE
	$(call key,$(ECO14_TOP_RTL) $(PORT14)/lsched_port_slow.lib constraints/lsched_top.r1.sdc constraints/lsched_top.func.sdc constraints/derates.sdc tools/synth.tcl,\
	  $(SYNTH_TOOL_VERSION) $(SYNTH_SETTINGS) $(TOP14_MACRO_LIBS))

$(ECO14)/top/synth.v: $(ECO14)/top/synth.key
	env SYNTH_TOP=lsched_top SYNTH_OUT=$(ECO14)/top SYNTH_FILES="$(ECO14_TOP_RTL)" SYNTH_SDC=constraints/lsched_top.r1.sdc \
	  SYNTH_RESETS="core_rst_n hresetn" SYNTH_MACRO_LIBS="$(TOP14_MACRO_LIBS)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH) > $(ECO14)/top/logs/synth.log 2>&1 || { tail -20 $(ECO14)/top/logs/synth.log; exit 1; }
	@grep -E "cells|area" $(ECO14)/top/synth_results.txt | head -3

$(ECO14)/top/patch.tcl: $(ECO14)/top/synth.v $(TOP12)/6_final.v eco/1.4/top_registers.txt scripts/eco_query.py scripts/scan_bench.py
	python3 -B scripts/eco_query.py --top lsched_top --routed $(TOP12)/6_final.v --synth $(ECO14)/top/synth.v \
	  $(addprefix --lib ,$(ECO_CELL_LIBS) $(TOP14_MACRO_LIBS)) --prefix eco14 --reuse --expect eco/1.4/top_registers.txt \
	  --patch $(ECO14)/top/patch.json --report $(ECO14)/top/query.txt \
	  > $(ECO14)/top/logs/query.log 2>&1 || { tail -20 $(ECO14)/top/logs/query.log; exit 1; }
	@grep -E "^(new registers|registers whose|gates copied)" $(ECO14)/top/query.txt

$(TOP14)/eco.key: $(TOP12)/6_final.odb $(ECO14)/top/patch.tcl $(PORT14_VIEWS) FORCE
	$(call key,$(TOP12)/6_final.odb $(ECO14)/top/patch.tcl flow/eco_stage.tcl $(TOP_SETTINGS) $(FLOW_LATE) flow/lsched_top/channel.tcl $(PNR_HOOKS) $(PORT14_VIEWS) $(TOP_SDC),$(PNR_TOOL_VERSION) ECO_PREFIX=eco14 ECO_REPAIR_DESIGN=1 ECO_FREE_MARGIN=$(TOP14_FREE_MARGIN))

$(TOP14)/6_final.odb: $(TOP14)/eco.key
	$(call pnr,$(TOP14),eco,flow/eco_stage.tcl,$(TOP14_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) ECO_PREFIX=eco14 ECO_REPAIR_DESIGN=1 ECO_FREE_MARGIN=$(TOP14_FREE_MARGIN) DB_IN=$(TOP12)/6_final.odb PATCH=$(ECO14)/top/patch.tcl DB_OUT=$@,$(TOP_UNLOADED))
	@grep -E "^(cells|nets)" $(TOP14)/eco_record.txt

$(TOP14)/6_final.gds: $(TOP14)/6_final.odb $(PORT14)/6_final.gds $(PORT14)/lsched_port.lef flow/stream_gds.py
	$(call stream,$(TOP14),$(TOP14_MACRO_LEFS),$(PORT14)/6_final.gds,fakeram7_256x256 fakeram7_64x256 fakeram_256x128)

# The cells that the two stages removed, for the [frozen] exceptions of their sign-off configurations.
eco-removed-1-4: $(PORT14)/6_final.odb $(TOP14)/6_final.odb scripts/eco_removed.py
	python3 -B scripts/eco_removed.py --start 1.2 --target eco-removed-1-4 $(PORT14)/eco_record.txt signoff/lsched_port_1_4.removed.toml
	python3 -B scripts/eco_removed.py --start 1.2 --target eco-removed-1-4 $(TOP14)/eco_record.txt signoff/lsched_top_1_4.removed.toml

clean-1-4:
	rm -rf $(ECO14) $(PORT14) $(TOP14)

# The stages write the netlist, DEF and SPEF beside the database.
$(PORT14)/6_final.v $(PORT14)/6_final.def $(PORT14)/6_final.spef: $(PORT14)/6_final.odb ;
$(TOP14)/6_final.v $(TOP14)/6_final.def $(TOP14)/6_final.spef: $(TOP14)/6_final.odb ;

# OWN CHECKS OF RELEASE 1.4
# The checks of 1.2 on the 1.4 layouts of both levels, in a folder of their own; the four-state reset
# run takes the 1.4 RTL.
CHECKS14 := $(BUILD)/checks_1_4

.PHONY: checks-1-4
checks-1-4: $(PORT14)/6_final.odb $(PORT14)/lsched_port.lef $(TOP14)/6_final.odb $(ECO14)/port/synth.v
	@mkdir -p $(CHECKS14)
	status=0; \
	for check in $(CHECK12_NAMES); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check CHECKS=$(CHECKS14) \
	      PORT_FINAL=$(PORT14)/6_final TOP_FINAL=$(TOP14)/6_final PORT_SYNTH=$(ECO14)/port/synth.v PORT_VIEW_DIR=$(PORT14) \
	      RESET_X_FILES="$(sort $(ECO14_PORT_RTL) $(ECO14_TOP_RTL)) $(SRAM_MODELS) scripts/reset_x_tb.sv" \
	      > $(CHECKS14)/$$check.log 2>&1; then \
	    echo "release 1.4 $$check: pass"; \
	  else \
	    echo "release 1.4 $$check: FAIL (see $(CHECKS14)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# SWITCHING TEST OF RELEASE 1.4
# The switching test with the 1.4 bench on the 1.4 RTL, then on the 1.4 netlists of both levels.
SWITCH14 := $(BUILD)/switch_1_4
SWITCH14_BENCH := $(addprefix $(ECO14_SRC)/,$(ECO_SWITCH_FILES))

.PHONY: switch-test-1-4 switch-test-1-4-rtl switch-test-1-4-netlist

switch-test-1-4: switch-test-1-4-rtl switch-test-1-4-netlist

switch-test-1-4-rtl: $(ECO14)/lsched_port.json
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory switch-test-rtl SWITCH=$(SWITCH14) \
	  SWITCH_BENCH="$(SWITCH14_BENCH)" PORT_RTL="$(ECO14_PORT_RTL)" TOP_RTL="$(ECO14_TOP_RTL)"

switch-test-1-4-netlist: $(ECO14)/lsched_port.json $(PORT14)/6_final.odb $(TOP14)/6_final.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory switch-test-netlist SWITCH=$(SWITCH14) \
	  SWITCH_BENCH="$(SWITCH14_BENCH)" SWITCH_PORT_NETLIST=$(PORT14)/6_final.v SWITCH_TOP_NETLIST=$(TOP14)/6_final.v

# PICTURE
# The 1.4 top with the cells that the 1.2 top lacks highlighted.
.PHONY: picture-1-4
picture-1-4: $(TOP14)/6_final.odb
	mkdir -p doc/images
	rm -f $(TOP14)/picture.png
	env QT_QPA_PLATFORM=offscreen $(TOP14_ENV) DEF_IN=$(TOP14)/6_final.def BASE_DEF=$(TOP12)/6_final.def \
	  PNG_OUT=$(CURDIR)/$(TOP14)/picture.png RESOLUTION=0.08 openroad -gui -no_init flow/picture.tcl > $(TOP14)/logs/picture.log 2>&1
	grep "^highlighted [1-9]" $(TOP14)/logs/picture.log && test -s $(TOP14)/picture.png
	cp $(TOP14)/picture.png doc/images/lsched_top_1_4.png
