# RELEASE 1.3 ECOS
# Power and area recovery on the routed 1.2 layouts of both levels, with the RTL of 1.2. Each level
# takes two stages: the recovery stage (hold-repair cells out, scan chains in a new order, threshold
# swaps) and the hold stage, each timed on the extraction that sign-off makes of its input.
PORT13 := $(BUILD)/lsched_port_1_3
TOP13 := $(BUILD)/lsched_top_1_3
PORT13_SETTINGS := flow/lsched_port/recover.tcl
TOP13_SETTINGS := flow/lsched_top/recover.tcl
RECOVER_FLOW := flow/recover_stage.tcl flow/hold_stage.tcl flow/eco_procs.tcl flow/clock.tcl flow/setup.tcl flow/scenes.tcl flow/checks.tcl
PORT13_VIEWS := $(PORT13)/lsched_port_slow.lib $(PORT13)/lsched_port_fast.lib $(PORT13)/lsched_port_typical.lib
TOP13_MACRO_LEFS := $(TOP_SRAM_LEFS) $(PORT13)/lsched_port.lef
TOP13_MACRO_LIBS := $(TOP_SRAM_LIBS) $(PORT13)/lsched_port_slow.lib
TOP13_ENV := MACRO_LEFS="$(TOP13_MACRO_LEFS)" MACRO_LIBS="$(TOP13_MACRO_LIBS)"
OPENROAD ?= openroad

.PHONY: lsched_port_1_3 lsched_top_1_3 eco-removed-1-3 clean-1-3

lsched_port_1_3: $(PORT13)/6_final.gds $(PORT13)/lsched_port.lef
lsched_top_1_3: $(TOP13)/6_final.gds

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
	$(call key,$(PORT12)/6_final.odb $(PORT13)/start.spef $(RECOVER_FLOW) $(PORT_SETTINGS) $(PORT13_SETTINGS) $(PNR_HOOKS) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT13)/6_1_recover.odb: $(PORT13)/recover.key
	$(call pnr,$(PORT13),recover,flow/recover_stage.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) RECOVER_SETTINGS=$(PORT13_SETTINGS) DB_IN=$(PORT12)/6_final.odb SPEF_IN=$(PORT13)/start.spef DB_OUT=$@,$(PORT_UNLOADED))
	@grep -E "^(cells|nets|scan)" $(PORT13)/recover_record.txt

$(PORT13)/6_1_recover.spef: $(PORT13)/6_1_recover.odb
	$(call extract,$(PORT13),6_1_recover,$(PORT13)/6_1_recover.def,$(PORT_MACRO_LEFS))

$(PORT13)/hold.key: $(PORT13)/6_1_recover.spef FORCE
	$(call key,$(PORT13)/6_1_recover.odb $(PORT13)/6_1_recover.spef $(RECOVER_FLOW) $(PORT_SETTINGS) $(PORT13_SETTINGS) $(PNR_HOOKS) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT13)/6_final.odb: $(PORT13)/hold.key
	$(call pnr,$(PORT13),hold,flow/hold_stage.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) RECOVER_SETTINGS=$(PORT13_SETTINGS) DB_IN=$(PORT13)/6_1_recover.odb SPEF_IN=$(PORT13)/6_1_recover.spef DB_OUT=$@,$(PORT_UNLOADED))
	@grep -E "^(cells|nets)" $(PORT13)/hold_record.txt

$(PORT13)/6_final.gds: $(PORT13)/6_final.odb flow/stream_gds.py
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
	$(call key,$(TOP12)/6_final.odb $(TOP13)/start.spef $(PORT13_VIEWS) $(RECOVER_FLOW) $(TOP_SETTINGS) $(TOP13_SETTINGS) flow/lsched_top/channel.tcl $(PNR_HOOKS) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP13)/6_1_recover.odb: $(TOP13)/recover.key
	$(call pnr,$(TOP13),recover,flow/recover_stage.tcl,$(TOP13_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) RECOVER_SETTINGS=$(TOP13_SETTINGS) DB_IN=$(TOP12)/6_final.odb SPEF_IN=$(TOP13)/start.spef DB_OUT=$@,$(TOP_UNLOADED))
	@grep -E "^(cells|nets|scan)" $(TOP13)/recover_record.txt

$(TOP13)/6_1_recover.spef: $(TOP13)/6_1_recover.odb $(PORT13)/lsched_port.lef
	$(call extract,$(TOP13),6_1_recover,$(TOP13)/6_1_recover.def,$(TOP13_MACRO_LEFS))

$(TOP13)/hold.key: $(TOP13)/6_1_recover.spef FORCE
	$(call key,$(TOP13)/6_1_recover.odb $(TOP13)/6_1_recover.spef $(PORT13_VIEWS) $(RECOVER_FLOW) $(TOP_SETTINGS) $(TOP13_SETTINGS) flow/lsched_top/channel.tcl $(PNR_HOOKS) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP13)/6_final.odb: $(TOP13)/hold.key
	$(call pnr,$(TOP13),hold,flow/hold_stage.tcl,$(TOP13_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) RECOVER_SETTINGS=$(TOP13_SETTINGS) DB_IN=$(TOP13)/6_1_recover.odb SPEF_IN=$(TOP13)/6_1_recover.spef DB_OUT=$@,$(TOP_UNLOADED))
	@grep -E "^(cells|nets)" $(TOP13)/hold_record.txt

$(TOP13)/6_final.gds: $(TOP13)/6_final.odb $(PORT13)/6_final.gds $(PORT13)/lsched_port.lef flow/stream_gds.py
	$(call stream,$(TOP13),$(TOP13_MACRO_LEFS),$(PORT13)/6_final.gds,fakeram7_256x256 fakeram7_64x256 fakeram_256x128)

# The cells that the recovery stages removed or swapped, for the [frozen] exceptions.
eco-removed-1-3: $(PORT13)/6_final.odb $(TOP13)/6_final.odb scripts/eco_removed.py
	python3 -B scripts/eco_removed.py --start 1.2 --target eco-removed-1-3 --reason "Hold-repair cells of {start} that the recovery stage removed" \
	  $(PORT13)/recover_record.txt signoff/lsched_port_1_3.removed.toml
	python3 -B scripts/eco_removed.py --start 1.2 --target eco-removed-1-3 --reason "Hold-repair cells of {start} that the recovery stage removed" \
	  $(TOP13)/recover_record.txt signoff/lsched_top_1_3.removed.toml

clean-1-3:
	rm -rf $(PORT13) $(TOP13)

# The hold stages write the netlist, DEF and SPEF beside the database.
$(PORT13)/6_final.v $(PORT13)/6_final.def $(PORT13)/6_final.spef: $(PORT13)/6_final.odb ;
$(TOP13)/6_final.v $(TOP13)/6_final.def $(TOP13)/6_final.spef: $(TOP13)/6_final.odb ;
$(PORT13)/6_1_recover.def: $(PORT13)/6_1_recover.odb ;
$(TOP13)/6_1_recover.def: $(TOP13)/6_1_recover.odb ;
