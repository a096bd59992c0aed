include tools/tools.mk
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
KLAYOUT ?= klayout
BUILD := build
export PLATFORM_DIR NUM_CORES

PORT := $(BUILD)/lsched_port
TOP := $(BUILD)/lsched_top
PORT_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/port_*.sv)) rtl/port/lsched_port.sv
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/top_*.sv)) rtl/top/lsched_top.sv rtl/port/lsched_port.sv
FLOW_COMMON := flow/setup.tcl flow/scan.tcl flow/ports.tcl
FLOW_LATE := flow/setup.tcl flow/scenes.tcl flow/clock.tcl flow/ports.tcl flow/checks.tcl
PORT_SDC := $(wildcard constraints/lsched_port.*.sdc) constraints/derates.sdc
TOP_SDC := $(wildcard constraints/lsched_top.*.sdc) constraints/derates.sdc
# Bits of the configuration bus that the partition never reads have no load and stay untimed.
PORT_UNLOADED := cfg_wdata[28] cfg_wdata[29] cfg_wdata[30] cfg_wdata[31]
# The AHB slave takes word accesses only and reads htrans[1] alone.
TOP_UNLOADED := m_axis_aclk haddr[0] haddr[1] htrans[0]

PORT_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PORT_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TOP_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
TOP_MACRO_LEFS := $(TOP_SRAM_LEFS) $(PORT)/lsched_port.lef
TOP_MACRO_LIBS := $(TOP_SRAM_LIBS) $(PORT)/lsched_port_slow.lib
# The partition's timing views at the three corners, which every timed top stage reads.
PORT_VIEWS := $(PORT)/lsched_port_slow.lib $(PORT)/lsched_port_fast.lib $(PORT)/lsched_port_typical.lib

.PHONY: all FORCE lsched_port lsched_top \
	lsched_port-synth lsched_port-floorplan lsched_port-pdn lsched_port-place lsched_port-cts lsched_port-grt \
	lsched_port-route lsched_port-eco lsched_port-final lsched_port-gds lsched_port-abstract lsched_port-timing lsched_port-equiv \
	lsched_top-synth lsched_top-floorplan lsched_top-pdn lsched_top-place lsched_top-cts lsched_top-grt \
	lsched_top-route lsched_top-eco lsched_top-final lsched_top-gds lsched_top-timing \
	check-layout check-layout-refuses versions pictures clean-lsched_port clean-lsched_top

all: lsched_port lsched_top
lsched_port: lsched_port-gds lsched_port-abstract
lsched_top: lsched_top-gds

# STAGE KEYS
# A stage's key holds a hash of its inputs' contents and settings; its file is rewritten only when
# that hash changes, so make redoes a stage only for a real change, also in a fresh checkout.
define key
	@mkdir -p $(@D)/logs
	@{ echo '$(strip $2)'; sha256sum $1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call pnr,LEVEL_DIR,STAGE,SCRIPT,ENVIRONMENT,UNTIMED_ENDPOINTS)
define pnr
	env $4 $(PNR) $3 > $1/logs/$2.log 2>&1 || { tail -20 $1/logs/$2.log; exit 1; }
	$(PNR_LOG_CHECK) $1/logs/$2.log $5
endef

# $(call stream,LEVEL_DIR,MACRO_LEFS,MACRO_GDS,BLACK_BOXES): the routed DEF and the cells' layouts
# merged into one GDS by KLayout.
define stream
	$(KLAYOUT) -zz -rd def_file=$(abspath $1/6_final.def) -rd out_file=$(abspath $1/6_final.gds) \
	  -rd lef_files="$(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef) $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(abspath $2)" \
	  -rd gds_files="$(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(abspath $3)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd black_boxes="$4" \
	  -r flow/stream_gds.py > $1/logs/gds.log 2>&1 || { tail -20 $1/logs/gds.log; exit 1; }
endef

# PARTITION
$(PORT)/synth.key: FORCE
	$(call key,$(PORT_RTL) constraints/lsched_port.r1.sdc constraints/lsched_port.func.sdc constraints/derates.sdc tools/synth.tcl,\
	  $(SYNTH_TOOL_VERSION) $(SYNTH_SETTINGS) $(PORT_MACRO_LIBS))

$(PORT)/synth.v: $(PORT)/synth.key
	env SYNTH_TOP=lsched_port SYNTH_OUT=$(PORT) SYNTH_FILES="$(PORT_RTL)" SYNTH_SDC=constraints/lsched_port.r1.sdc \
	  SYNTH_RESETS="core_rst_n rx_rst_n" SYNTH_MACRO_LIBS="$(PORT_MACRO_LIBS)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH) > $(PORT)/logs/synth.log 2>&1 || { tail -20 $(PORT)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|cells|area" $(PORT)/synth_results.txt | head -4

PORT_ENV := MACRO_LEFS="$(PORT_MACRO_LEFS)" MACRO_LIBS="$(PORT_MACRO_LIBS)"
# The stage scripts from the clock trees to the final stage are shared by both levels, which give
# their settings in one file each.
PORT_SETTINGS := flow/lsched_port/settings.tcl

$(PORT)/floorplan.key: $(PORT)/synth.v FORCE
	$(call key,$(PORT)/synth.v flow/lsched_port/floorplan.tcl $(FLOW_COMMON) constraints/lsched_port.r1.sdc constraints/lsched_port.func.sdc constraints/derates.sdc,$(PNR_TOOL_VERSION))

$(PORT)/1_floorplan.odb: $(PORT)/floorplan.key
	$(call pnr,$(PORT),floorplan,flow/lsched_port/floorplan.tcl,$(PORT_ENV) NETLIST=$(PORT)/synth.v SDC_FILE=constraints/lsched_port.r1.sdc DB_OUT=$@)

$(PORT)/pdn.key: $(PORT)/1_floorplan.odb FORCE
	$(call key,$< flow/lsched_port/pdn.tcl $(FLOW_COMMON),$(PNR_TOOL_VERSION))

$(PORT)/2_pdn.odb: $(PORT)/pdn.key
	$(call pnr,$(PORT),pdn,flow/lsched_port/pdn.tcl,$(PORT_ENV) DB_IN=$(PORT)/1_floorplan.odb DB_OUT=$@)

$(PORT)/place.key: $(PORT)/2_pdn.odb FORCE
	$(call key,$< flow/lsched_port/place.tcl $(FLOW_COMMON) constraints/lsched_port.r1.sdc constraints/lsched_port.func.sdc constraints/derates.sdc,$(PNR_TOOL_VERSION))

$(PORT)/3_place.odb: $(PORT)/place.key
	$(call pnr,$(PORT),place,flow/lsched_port/place.tcl,$(PORT_ENV) DB_IN=$(PORT)/2_pdn.odb SDC_FILE=constraints/lsched_port.r1.sdc DB_OUT=$@)

$(PORT)/cts.key: $(PORT)/3_place.odb FORCE
	$(call key,$< flow/cts.tcl flow/lsched_port/trees.tcl $(PORT_SETTINGS) $(PNR_HOOKS) $(FLOW_LATE) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT)/4_cts.odb: $(PORT)/cts.key
	$(call pnr,$(PORT),cts,flow/cts.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) DB_IN=$(PORT)/3_place.odb DB_OUT=$@,$(PORT_UNLOADED))

$(PORT)/grt.key: $(PORT)/4_cts.odb FORCE
	$(call key,$< flow/grt.tcl $(PORT_SETTINGS) $(PNR_HOOKS) $(FLOW_LATE) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT)/5_1_grt.odb: $(PORT)/grt.key
	$(call pnr,$(PORT),grt,flow/grt.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) DB_IN=$(PORT)/4_cts.odb DB_OUT=$@,$(PORT_UNLOADED))

$(PORT)/route.key: $(PORT)/5_1_grt.odb FORCE
	$(call key,$< flow/route.tcl $(PORT_SETTINGS) $(PNR_HOOKS) $(FLOW_LATE) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT)/5_2_route.odb: $(PORT)/route.key
	$(call pnr,$(PORT),route,flow/route.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) DB_IN=$(PORT)/5_1_grt.odb DB_OUT=$@,$(PORT_UNLOADED))

# Cells whose routed pins left a rule marker are changed and their nets routed again.
$(PORT)/eco.key: $(PORT)/5_2_route.odb FORCE
	$(call key,$< flow/lsched_port/eco.tcl flow/eco.tcl $(PNR_HOOKS) $(FLOW_LATE) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT)/5_3_eco.odb: $(PORT)/eco.key
	$(call pnr,$(PORT),eco,flow/lsched_port/eco.tcl,$(PORT_ENV) DB_IN=$(PORT)/5_2_route.odb DB_OUT=$@,$(PORT_UNLOADED))

$(PORT)/final.key: $(PORT)/5_3_eco.odb FORCE
	$(call key,$< flow/final.tcl $(PORT_SETTINGS) $(PNR_HOOKS) $(FLOW_LATE) $(PORT_SDC),$(PNR_TOOL_VERSION))

$(PORT)/6_final.odb: $(PORT)/final.key
	$(call pnr,$(PORT),final,flow/final.tcl,$(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) DB_IN=$(PORT)/5_3_eco.odb DB_OUT=$@,$(PORT_UNLOADED))

# The final stage writes the DEF and the netlist beside the database.
$(PORT)/6_final.gds: $(PORT)/6_final.odb flow/stream_gds.py
	$(call stream,$(PORT),$(PORT_MACRO_LEFS),,fakeram_256x128)

$(PORT)/abstract.key: $(PORT)/6_final.odb FORCE
	$(call key,$< flow/abstract.tcl flow/setup.tcl $(PORT_SDC),$(PNR_TOOL_VERSION))

# The partition's abstract and its timing views at the three corners, from the routed database.
$(PORT)/lsched_port.lef: $(PORT)/abstract.key
	$(call pnr,$(PORT),abstract_slow,flow/abstract.tcl,$(PORT_ENV) CORNER=SS DB_IN=$(PORT)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT))
	$(call pnr,$(PORT),abstract_fast,flow/abstract.tcl,$(PORT_ENV) CORNER=FF DB_IN=$(PORT)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT))
	$(call pnr,$(PORT),abstract_typical,flow/abstract.tcl,$(PORT_ENV) CORNER=TT DB_IN=$(PORT)/6_final.odb SDC_FILE=constraints/lsched_port.r1.sdc OUT_DIR=$(PORT))

$(PORT)/lsched_port_slow.lib $(PORT)/lsched_port_fast.lib $(PORT)/lsched_port_typical.lib: $(PORT)/lsched_port.lef

lsched_port-synth: $(PORT)/synth.v
lsched_port-floorplan: $(PORT)/1_floorplan.odb
lsched_port-pdn: $(PORT)/2_pdn.odb
lsched_port-place: $(PORT)/3_place.odb
lsched_port-cts: $(PORT)/4_cts.odb
lsched_port-grt: $(PORT)/5_1_grt.odb
lsched_port-route: $(PORT)/5_2_route.odb
lsched_port-eco: $(PORT)/5_3_eco.odb
lsched_port-final: $(PORT)/6_final.odb
lsched_port-gds: $(PORT)/6_final.gds
lsched_port-abstract: $(PORT)/lsched_port.lef

lsched_port-timing: $(PORT)/3_place.odb
	for mode in r1 r2 shift; do \
	  env $(PORT_ENV) DB_IN=$(PORT)/3_place.odb SDC_FILE=constraints/lsched_port.$$mode.sdc REPORT=$(PORT)/timing_$$mode.txt \
	    $(PNR) flow/report_timing.tcl > $(PORT)/logs/timing_$$mode.log 2>&1 || exit 1; \
	  grep -E "^(wns|tns|mode)" $(PORT)/timing_$$mode.txt; \
	done

lsched_port-equiv: $(PORT)/3_place.odb
	$(EQUIV) lsched_port $(PORT)/3_place.v $(PORT)/equiv "$(PORT_RTL)" "$(PORT_MACRO_LIBS)" $(PORT)/stages

clean-lsched_port:
	rm -rf $(PORT)

# TOP
$(TOP)/synth.key: $(PORT)/lsched_port_slow.lib FORCE
	$(call key,$(TOP_RTL) $(PORT)/lsched_port_slow.lib constraints/lsched_top.r1.sdc constraints/lsched_top.func.sdc constraints/derates.sdc tools/synth.tcl,\
	  $(SYNTH_TOOL_VERSION) $(SYNTH_SETTINGS) $(TOP_MACRO_LIBS))

$(TOP)/synth.v: $(TOP)/synth.key
	env SYNTH_TOP=lsched_top SYNTH_OUT=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/lsched_top.r1.sdc \
	  SYNTH_RESETS="core_rst_n hresetn" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH) > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@grep -E "cells|area" $(TOP)/synth_results.txt | head -3

TOP_ENV := MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)"
TOP_SETTINGS := flow/lsched_top/settings.tcl

$(TOP)/floorplan.key: $(TOP)/synth.v $(PORT)/lsched_port.lef FORCE
	$(call key,$(TOP)/synth.v $(PORT)/lsched_port.lef flow/lsched_top/floorplan.tcl $(FLOW_COMMON) constraints/lsched_top.r1.sdc constraints/lsched_top.func.sdc constraints/derates.sdc,$(PNR_TOOL_VERSION))

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.key
	$(call pnr,$(TOP),floorplan,flow/lsched_top/floorplan.tcl,$(TOP_ENV) NETLIST=$(TOP)/synth.v SDC_FILE=constraints/lsched_top.r1.sdc DB_OUT=$@)

$(TOP)/pdn.key: $(TOP)/1_floorplan.odb FORCE
	$(call key,$< flow/lsched_top/pdn.tcl $(FLOW_COMMON),$(PNR_TOOL_VERSION))

$(TOP)/2_pdn.odb: $(TOP)/pdn.key
	$(call pnr,$(TOP),pdn,flow/lsched_top/pdn.tcl,$(TOP_ENV) DB_IN=$(TOP)/1_floorplan.odb DB_OUT=$@)

$(TOP)/place.key: $(TOP)/2_pdn.odb FORCE
	$(call key,$< flow/lsched_top/place.tcl flow/lsched_top/channel.tcl flow/clock.tcl $(PNR_HOOKS) $(FLOW_COMMON) $(PORT_VIEWS) constraints/lsched_top.r1.sdc constraints/lsched_top.func.sdc constraints/derates.sdc,$(PNR_TOOL_VERSION))

$(TOP)/3_place.odb: $(TOP)/place.key
	$(call pnr,$(TOP),place,flow/lsched_top/place.tcl,$(TOP_ENV) DB_IN=$(TOP)/2_pdn.odb SDC_FILE=constraints/lsched_top.r1.sdc DB_OUT=$@,m_axis_aclk)

TOP_LATE := $(FLOW_LATE) flow/lsched_top/channel.tcl $(PNR_HOOKS) $(PORT_VIEWS)

$(TOP)/cts.key: $(TOP)/3_place.odb FORCE
	$(call key,$< flow/cts.tcl flow/lsched_top/trees.tcl $(TOP_SETTINGS) $(TOP_LATE) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP)/4_cts.odb: $(TOP)/cts.key
	$(call pnr,$(TOP),cts,flow/cts.tcl,$(TOP_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) DB_IN=$(TOP)/3_place.odb DB_OUT=$@,$(TOP_UNLOADED))

$(TOP)/grt.key: $(TOP)/4_cts.odb FORCE
	$(call key,$< flow/grt.tcl $(TOP_SETTINGS) $(TOP_LATE) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP)/5_1_grt.odb: $(TOP)/grt.key
	$(call pnr,$(TOP),grt,flow/grt.tcl,$(TOP_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) DB_IN=$(TOP)/4_cts.odb DB_OUT=$@,$(TOP_UNLOADED))

$(TOP)/route.key: $(TOP)/5_1_grt.odb FORCE
	$(call key,$< flow/route.tcl $(TOP_SETTINGS) $(TOP_LATE) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP)/5_2_route.odb: $(TOP)/route.key
	$(call pnr,$(TOP),route,flow/route.tcl,$(TOP_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) DB_IN=$(TOP)/5_1_grt.odb DB_OUT=$@,$(TOP_UNLOADED))

# Setup and hold repaired on the extracted routed wires; only the nets of changed cells are routed again.
$(TOP)/eco.key: $(TOP)/5_2_route.odb FORCE
	$(call key,$< flow/lsched_top/eco.tcl flow/eco.tcl $(TOP_LATE) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP)/5_3_eco.odb: $(TOP)/eco.key
	$(call pnr,$(TOP),eco,flow/lsched_top/eco.tcl,$(TOP_ENV) DB_IN=$(TOP)/5_2_route.odb DB_OUT=$@,$(TOP_UNLOADED))

$(TOP)/final.key: $(TOP)/5_3_eco.odb FORCE
	$(call key,$< flow/final.tcl $(TOP_SETTINGS) $(TOP_LATE) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(TOP)/6_final.odb: $(TOP)/final.key
	$(call pnr,$(TOP),final,flow/final.tcl,$(TOP_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) DB_IN=$(TOP)/5_3_eco.odb DB_OUT=$@,$(TOP_UNLOADED))

# The partitions' own GDS goes in whole; the SRAMs stay black boxes.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PORT)/6_final.gds flow/stream_gds.py
	$(call stream,$(TOP),$(TOP_MACRO_LEFS),$(PORT)/6_final.gds,fakeram7_256x256 fakeram7_64x256 fakeram_256x128)

lsched_top-synth: $(TOP)/synth.v
lsched_top-floorplan: $(TOP)/1_floorplan.odb
lsched_top-pdn: $(TOP)/2_pdn.odb
lsched_top-place: $(TOP)/3_place.odb
lsched_top-cts: $(TOP)/4_cts.odb
lsched_top-grt: $(TOP)/5_1_grt.odb
lsched_top-route: $(TOP)/5_2_route.odb
lsched_top-eco: $(TOP)/5_3_eco.odb
lsched_top-final: $(TOP)/6_final.odb
lsched_top-gds: $(TOP)/6_final.gds

lsched_top-timing: $(TOP)/3_place.odb
	for mode in r1 r2 shift; do \
	  env $(TOP_ENV) DB_IN=$(TOP)/3_place.odb SDC_FILE=constraints/lsched_top.$$mode.sdc REPORT=$(TOP)/timing_$$mode.txt \
	    $(PNR) flow/report_timing.tcl > $(TOP)/logs/timing_$$mode.log 2>&1 || exit 1; \
	  grep -E "^(wns|tns|mode)" $(TOP)/timing_$$mode.txt; \
	done

clean-lsched_top:
	rm -rf $(TOP)

# CHECKS
check-layout: $(PORT)/3_place.odb
	env $(PORT_ENV) DB_IN=$(PORT)/3_place.odb $(PNR) scripts/check_layout.tcl

# The layout check must refuse a damaged copy of the placement.
check-layout-refuses: $(PORT)/3_place.odb
	env DB_IN=$(PORT)/3_place.odb DB_OUT=$(PORT)/bad_layout.odb $(PNR) tests/cases/bad_layout.tcl > $(PORT)/logs/bad_layout.log 2>&1
	if env DB_IN=$(PORT)/bad_layout.odb $(PNR) scripts/check_layout.tcl > $(PORT)/logs/check_bad_layout.log 2>&1; then \
	  echo "check_layout passed a damaged layout"; exit 1; \
	fi
	grep MISS $(PORT)/logs/check_bad_layout.log


# PICTURES
# The routed levels, drawn by OpenROAD from their final DEF.
pictures: $(PORT)/6_final.odb $(TOP)/6_final.odb
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen $(PORT_ENV) DEF_IN=$(PORT)/6_final.def PNG_OUT=$(CURDIR)/doc/images/lsched_port.png RESOLUTION=0.3 \
	  openroad -exit -no_init flow/picture.tcl > $(PORT)/logs/picture.log 2>&1
	env QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_IN=$(TOP)/6_final.def PNG_OUT=$(CURDIR)/doc/images/lsched_top.png RESOLUTION=0.6 \
	  openroad -exit -no_init flow/picture.tcl > $(TOP)/logs/picture.log 2>&1

# OWN CHECKS, HAND-OFF, SWITCHING TEST AND PROTOCOL MODELS
include scripts/eco.mk
include scripts/eco12.mk
include scripts/eco13.mk
include scripts/eco14.mk
include scripts/measure.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/switch.mk
include model/murphi/model.mk
