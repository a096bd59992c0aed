# RELEASE 1.3 ECOS
# Power and area recovery on the routed 1.2 layouts of both levels, with the RTL of 1.2. Each level
# takes two stages: the recovery stage (hold-repair cells out, scan chains in a new order, threshold
# swaps) and the hold stage, each timed on the extraction that sign-off makes of its input.
PORT13 := $(BUILD)/lsched_port_1_3
TOP13 := $(BUILD)/lsched_top_1_3
PORT13_SETTINGS := flow/lsched_port/recover.tcl
TOP13_SETTINGS := flow/lsched_top/recover.tcl
RECOVER_FLOW := flow/recover_stage.tcl flow/hold_stage.tcl flow/recover_check.tcl flow/eco_procs.tcl flow/clock.tcl flow/setup.tcl \
  flow/scenes.tcl flow/checks.tcl
PORT13_VIEWS := $(PORT13)/lsched_port_slow.lib $(PORT13)/lsched_port_fast.lib $(PORT13)/lsched_port_typical.lib
TOP13_MACRO_LEFS := $(TOP_SRAM_LEFS) $(PORT13)/lsched_port.lef
TOP13_MACRO_LIBS := $(TOP_SRAM_LIBS) $(PORT13)/lsched_port_slow.lib
TOP13_ENV := MACRO_LEFS="$(TOP13_MACRO_LEFS)" MACRO_LIBS="$(TOP13_MACRO_LIBS)"
OPENROAD ?= openroad

.PHONY: lsched_port_1_3 lsched_top_1_3 eco-removed-1-3 clean-1-3

lsched_port_1_3: $(PORT13)/6_final.gds $(PORT13)/lsched_port.lef $(PORT13)/6_final.spef
lsched_top_1_3: $(TOP13)/6_final.gds $(TOP13)/6_final.spef

# $(call extract,LEVEL_DIR,NAME,DEF,MACRO_LEFS): the DEF's wires as sign-off extracts them
define extract
	@mkdir -p $1/logs
	env MACRO_LEFS="$4" DEF_IN=$3 SPEF_OUT=$1/$2.spef $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/extract_def.tcl \
	  > $1/logs/extract_$2.log 2>&1 || { tail -20 $1/logs/extract_$2.log; exit 1; }
endef

# PARTITION
$(PORT13)/start.key: $(PORT12)/6_final.def FORCE
	$(call key,$< $(PORT_MACRO_LEFS) flow/extract_def.tcl,$(shell $(OPENROAD) -version 2>/dev/null))

$(PORT13)/start.spef: $(PORT13)/start.key
	$(call extract,$(PORT13),start,$(PORT12)/6_final.def,$(PORT_MACRO_LEFS))

$(PORT13)/recover.key: $(PORT12)/6_final.odb $(PORT13)/start.spef FORCE
	$(call key,$(PORT12)/6_final.odb $(PORT13)/start.spef $(RECOVER_FLOW) $(PORT_SETTINGS) $(PORT13_SETTINGS) $(PNR_HOOKS) $(PNR_HOOKS_1_3) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT13)/6_1_recover.odb: $(PORT13)/recover.key
	$(call pnr,$(PORT13),recover,flow/recover_stage.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) RECOVER_SETTINGS=$(PORT13_SETTINGS) DB_IN=$(PORT12)/6_final.odb SPEF_IN=$(PORT13)/start.spef DB_OUT=$@,$(PORT_UNLOADED))
	@grep -E "^(cells|nets|scan)" $(PORT13)/recover_record.txt

$(PORT13)/6_1_recover.spef: $(PORT13)/6_1_recover.odb
	$(call extract,$(PORT13),6_1_recover,$(PORT13)/6_1_recover.def,$(PORT_MACRO_LEFS))

$(PORT13)/hold.key: $(PORT13)/6_1_recover.spef FORCE
	$(call key,$(PORT13)/6_1_recover.odb $(PORT13)/6_1_recover.spef $(RECOVER_FLOW) $(PORT_SETTINGS) $(PORT13_SETTINGS) $(PNR_HOOKS) $(PNR_HOOKS_1_3) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT13)/6_final.odb: $(PORT13)/hold.key
	$(call pnr,$(PORT13),hold,flow/hold_stage.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) RECOVER_SETTINGS=$(PORT13_SETTINGS) DB_IN=$(PORT13)/6_1_recover.odb SPEF_IN=$(PORT13)/6_1_recover.spef DB_OUT=$@,$(PORT_UNLOADED))
	@grep -E "^(cells|nets)" $(PORT13)/hold_record.txt

# The final wires as sign-off extracts them, for the stage's own check, the flat check and hand-off.
$(PORT13)/6_final.spef: $(PORT13)/6_final.odb
	$(call extract,$(PORT13),6_final,$(PORT13)/6_final.def,$(PORT_MACRO_LEFS))

$(PORT13)/check.txt: $(PORT13)/6_final.spef
	$(call pnr,$(PORT13),check,flow/recover_check.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) RECOVER_SETTINGS=$(PORT13_SETTINGS) DB_IN=$(PORT13)/6_final.odb SPEF_IN=$< REPORT_OUT=$@.new)
	mv -f $@.new $@

$(PORT13)/6_final.gds: $(PORT13)/6_final.odb $(PORT13)/check.txt flow/stream_gds.py
	$(call stream,$(PORT13),$(PORT_MACRO_LEFS),,fakeram_256x128)

# The views of the 1.3 partition, one corner a session.
$(PORT13)/abstract.key: $(PORT13)/6_final.odb FORCE
	$(call key,$< flow/abstract.tcl flow/setup.tcl $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT13)/lsched_port.lef: $(PORT13)/abstract.key
	$(call pnr,$(PORT13),abstract_slow,flow/abstract.tcl,$(PORT_ENV) CORNER=SS DB_IN=$(PORT13)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT13))
	$(call pnr,$(PORT13),abstract_fast,flow/abstract.tcl,$(PORT_ENV) CORNER=FF DB_IN=$(PORT13)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT13))
	$(call pnr,$(PORT13),abstract_typical,flow/abstract.tcl,$(PORT_ENV) CORNER=TT DB_IN=$(PORT13)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT13))

$(PORT13_VIEWS): $(PORT13)/lsched_port.lef

# TOP
$(TOP13)/start.key: $(TOP12)/6_final.def $(PORT12)/lsched_port.lef FORCE
	$(call key,$< $(TOP12_MACRO_LEFS) flow/extract_def.tcl,$(shell $(OPENROAD) -version 2>/dev/null))

$(TOP13)/start.spef: $(TOP13)/start.key
	$(call extract,$(TOP13),start,$(TOP12)/6_final.def,$(TOP12_MACRO_LEFS))

# The top's stages read the 1.3 partition's views and its abstract, whose pins and outline are 1.2's.
$(TOP13)/recover.key: $(TOP12)/6_final.odb $(TOP13)/start.spef $(PORT13_VIEWS) FORCE
	$(call key,$(TOP12)/6_final.odb $(TOP13)/start.spef $(PORT13_VIEWS) $(RECOVER_FLOW) $(TOP_SETTINGS) $(TOP13_SETTINGS) flow/lsched_top/channel.tcl $(PNR_HOOKS) $(PNR_HOOKS_1_3) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP13)/6_1_recover.odb: $(TOP13)/recover.key
	$(call pnr,$(TOP13),recover,flow/recover_stage.tcl,$(TOP13_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) RECOVER_SETTINGS=$(TOP13_SETTINGS) DB_IN=$(TOP12)/6_final.odb SPEF_IN=$(TOP13)/start.spef DB_OUT=$@,$(TOP_UNLOADED))
	@grep -E "^(cells|nets|scan)" $(TOP13)/recover_record.txt

$(TOP13)/6_1_recover.spef: $(TOP13)/6_1_recover.odb $(PORT13)/lsched_port.lef
	$(call extract,$(TOP13),6_1_recover,$(TOP13)/6_1_recover.def,$(TOP13_MACRO_LEFS))

$(TOP13)/hold.key: $(TOP13)/6_1_recover.spef FORCE
	$(call key,$(TOP13)/6_1_recover.odb $(TOP13)/6_1_recover.spef $(PORT13_VIEWS) $(RECOVER_FLOW) $(TOP_SETTINGS) $(TOP13_SETTINGS) flow/lsched_top/channel.tcl $(PNR_HOOKS) $(PNR_HOOKS_1_3) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP13)/6_final.odb: $(TOP13)/hold.key
	$(call pnr,$(TOP13),hold,flow/hold_stage.tcl,$(TOP13_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) RECOVER_SETTINGS=$(TOP13_SETTINGS) DB_IN=$(TOP13)/6_1_recover.odb SPEF_IN=$(TOP13)/6_1_recover.spef DB_OUT=$@,$(TOP_UNLOADED))
	@grep -E "^(cells|nets)" $(TOP13)/hold_record.txt

$(TOP13)/6_final.spef: $(TOP13)/6_final.odb $(PORT13)/lsched_port.lef
	$(call extract,$(TOP13),6_final,$(TOP13)/6_final.def,$(TOP13_MACRO_LEFS))

$(TOP13)/check.txt: $(TOP13)/6_final.spef
	$(call pnr,$(TOP13),check,flow/recover_check.tcl,$(TOP13_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) RECOVER_SETTINGS=$(TOP13_SETTINGS) DB_IN=$(TOP13)/6_final.odb SPEF_IN=$< REPORT_OUT=$@.new)
	mv -f $@.new $@

$(TOP13)/6_final.gds: $(TOP13)/6_final.odb $(TOP13)/check.txt $(PORT13)/6_final.gds $(PORT13)/lsched_port.lef flow/stream_gds.py
	$(call stream,$(TOP13),$(TOP13_MACRO_LEFS),$(PORT13)/6_final.gds,fakeram7_256x256 fakeram7_64x256 fakeram_256x128)

# The cells that the recovery stages removed or swapped, for the [frozen] exceptions.
eco-removed-1-3: $(PORT13)/6_final.odb $(TOP13)/6_final.odb scripts/eco_removed.py
	python3 -B scripts/eco_removed.py --start 1.2 --target eco-removed-1-3 --reason "Hold-repair cells of {start} that the recovery stage removed" \
	  $(PORT13)/recover_record.txt signoff/lsched_port_1_3.removed.toml
	python3 -B scripts/eco_removed.py --start 1.2 --target eco-removed-1-3 --reason "Hold-repair cells of {start} that the recovery stage removed" \
	  $(TOP13)/recover_record.txt signoff/lsched_top_1_3.removed.toml

clean-1-3:
	rm -rf $(PORT13) $(TOP13)

# The hold stages write the netlist and DEF beside the database.
$(PORT13)/6_final.v $(PORT13)/6_final.def: $(PORT13)/6_final.odb ;
$(TOP13)/6_final.v $(TOP13)/6_final.def: $(TOP13)/6_final.odb ;
$(PORT13)/6_1_recover.def: $(PORT13)/6_1_recover.odb ;
$(TOP13)/6_1_recover.def: $(TOP13)/6_1_recover.odb ;

# OWN CHECKS OF RELEASE 1.3
# The checks of 1.2 on the 1.3 layouts of both levels, in a folder of their own, and the comparison of
# every chain with 1.2's. The RTL is 1.2's.
CHECKS13 := $(BUILD)/checks_1_3
CHECK13_NAMES := $(CHECK12_NAMES) check-chains-1-3

.PHONY: checks-1-3 check-chains-1-3 check-scan-port-1-3 check-scan-netlist
checks-1-3: $(PORT13)/6_final.spef $(PORT13)/lsched_port.lef $(TOP13)/6_final.spef $(ECO12)/port/synth.v $(PORT12)/6_final.odb $(TOP12)/6_final.odb
	@mkdir -p $(CHECKS13)
	status=0; \
	for check in $(CHECK13_NAMES); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check CHECKS=$(CHECKS13) \
	      PORT_FINAL=$(PORT13)/6_final TOP_FINAL=$(TOP13)/6_final PORT_SYNTH=$(ECO12)/port/synth.v PORT_VIEW_DIR=$(PORT13) \
	      RESET_X_FILES="$(sort $(ECO12_PORT_RTL) $(ECO12_TOP_RTL)) $(SRAM_MODELS) scripts/reset_x_tb.sv" \
	      > $(CHECKS13)/$$check.log 2>&1; then \
	    echo "release 1.3 $$check: pass"; \
	  else \
	    echo "release 1.3 $$check: FAIL (see $(CHECKS13)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# $(call chains_of,FOLDER,TOP,NETLIST,BLOCK_OPTION): the chains that the scan check traces in a netlist
define chains_of
	@mkdir -p $1
	python3 -B scripts/scan_bench.py --top $2 --netlist $3 $4 --bench $1/scan_tb.sv --extra-cells $1/extra_cells.v \
	  --chains $1/chains.json > $1/trace.log || { cat $1/trace.log; exit 1; }
endef

# Every chain of both 1.3 levels against 1.2's. Only netlists are read, so that no stage runs again.
check-chains-1-3: scripts/scan_bench.py scripts/compare_chains.py
	test -f $(PORT12)/6_final.v -a -f $(PORT13)/6_final.v -a -f $(TOP12)/6_final.v -a -f $(TOP13)/6_final.v
	$(call chains_of,$(CHECKS13)/chains/port_1_2,lsched_port,$(PORT12)/6_final.v,)
	$(call chains_of,$(CHECKS13)/chains/port_1_3,lsched_port,$(PORT13)/6_final.v,)
	$(call chains_of,$(CHECKS13)/chains/top_1_2,lsched_top,$(TOP12)/6_final.v,--block $(PORT12)/6_final.v)
	$(call chains_of,$(CHECKS13)/chains/top_1_3,lsched_top,$(TOP13)/6_final.v,--block $(PORT13)/6_final.v)
	status=0; \
	python3 -B scripts/compare_chains.py $(CHECKS13)/chains/port_1_2/chains.json $(CHECKS13)/chains/port_1_3/chains.json || status=1; \
	python3 -B scripts/compare_chains.py $(CHECKS13)/chains/top_1_2/chains.json $(CHECKS13)/chains/top_1_3/chains.json || status=1; \
	exit $$status

# The scan flush of the 1.3 partition's netlist and the comparison of its chains with 1.2's, for the
# faults that break or move its chains. Nothing ahead of the netlists is a prerequisite, so that no
# stage runs again in a fault's copy.
check-scan-port-1-3:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-netlist CHECKS=$(CHECKS13) \
	  SCAN_NETLIST=$(PORT13)/6_final.v SCAN_REFERENCE=$(PORT12)/6_final.v

check-scan-netlist: $(CHECKS)/cells/asap7_cells.v scripts/scan_bench.py scripts/compare_chains.py
	test -f $(SCAN_NETLIST) -a -f $(SCAN_REFERENCE)
	$(call scan_run,$(CHECKS)/scan/lsched_port,lsched_port,$(SCAN_NETLIST),--netlist $(SCAN_NETLIST))
	$(call chains_of,$(CHECKS)/scan/reference,lsched_port,$(SCAN_REFERENCE),)
	python3 -B scripts/compare_chains.py $(CHECKS)/scan/reference/chains.json $(CHECKS)/scan/lsched_port/chains.json

# SWITCHING TEST OF RELEASE 1.3
SWITCH13 := $(BUILD)/switch_1_3

.PHONY: switch-test-1-3
switch-test-1-3: $(ECO12)/lsched_port.json $(PORT13)/6_final.odb $(TOP13)/6_final.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory switch-test-netlist SWITCH=$(SWITCH13) \
	  SWITCH_BENCH="$(SWITCH12_BENCH)" SWITCH_PORT_NETLIST=$(PORT13)/6_final.v SWITCH_TOP_NETLIST=$(TOP13)/6_final.v

# PICTURE
# The 1.3 top with the cells that the 1.2 top lacks (the hold cells of 1.3) highlighted. The GUI's
# exit status says nothing, so the picture counts only once written with cells highlighted.
.PHONY: picture-1-3
picture-1-3: $(TOP13)/6_final.odb
	mkdir -p doc/images
	rm -f $(TOP13)/picture.png
	env QT_QPA_PLATFORM=offscreen $(TOP13_ENV) DEF_IN=$(TOP13)/6_final.def BASE_DEF=$(TOP12)/6_final.def \
	  PNG_OUT=$(CURDIR)/$(TOP13)/picture.png RESOLUTION=0.08 openroad -gui -no_init flow/picture.tcl > $(TOP13)/logs/picture.log 2>&1
	grep "^highlighted [1-9]" $(TOP13)/logs/picture.log && test -s $(TOP13)/picture.png
	cp $(TOP13)/picture.png doc/images/lsched_top_1_3.png
