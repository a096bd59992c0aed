# RELEASE 1.1 ECO
# The patches in eco/ go into a copy of the sources, the changed top is synthesized from the copy,
# and the stage script adds the difference to the routed database of 1.0. Nothing of 1.0 is rebuilt
# for it.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(BUILD)/lsched_top_eco
ECO_PATCHES := $(sort $(wildcard eco/1.1/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv designs/*.json))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_QUERY_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach file,AO_$(flavour)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file))) $(TOP_MACRO_LIBS)

.PHONY: eco-checks eco-removed eco-src eco-synth eco-query lsched_top_eco lsched_top_eco-eco lsched_top_eco-gds clean-lsched_top_eco

lsched_top_eco: lsched_top_eco-gds
eco-src: $(ECO)/lsched_top.json
eco-synth: $(ECO)/synth.v
eco-query: $(ECO)/patch.tcl
lsched_top_eco-eco: $(ECO_TOP)/6_final.odb
lsched_top_eco-gds: $(ECO_TOP)/6_final.gds

# SOURCES
$(ECO)/src.key: FORCE
	$(call key,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_sources.py,)

$(ECO)/lsched_top.json: $(ECO)/src.key
	python3 -B scripts/eco_sources.py --out $(ECO_SRC) --design designs/lsched_top.json --design-out $@ $(ECO_PATCHES) \
	  > $(ECO)/logs/sources.log 2>&1 || { cat $(ECO)/logs/sources.log; exit 1; }
	@tail -1 $(ECO)/logs/sources.log

# SYNTHESIS
# The changed top with the script and settings of 1.0; it is the reference of the equivalence check.
$(ECO)/synth.key: $(ECO)/lsched_top.json $(PORT)/lsched_port_slow.lib FORCE
	$(call key,$(ECO_TOP_RTL) $(PORT)/lsched_port_slow.lib constraints/lsched_top.r1.sdc constraints/lsched_top.func.sdc constraints/derates.sdc tools/synth.tcl,\
	  $(SYNTH_TOOL_VERSION) $(SYNTH_SETTINGS) $(TOP_MACRO_LIBS))

$(ECO)/synth.v: $(ECO)/synth.key
	env SYNTH_TOP=lsched_top SYNTH_OUT=$(ECO) SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/lsched_top.r1.sdc \
	  SYNTH_RESETS="core_rst_n hresetn" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_THREADS=$(NUM_CORES) \
	  $(SYNTH) > $(ECO)/logs/synth.log 2>&1 || { tail -20 $(ECO)/logs/synth.log; exit 1; }
	@grep -E "cells|area" $(ECO)/synth_results.txt | head -3

# QUERY
# The registers that the change adds or alters, and the gates of their cones that the routed 1.0
# netlist lacks, found by comparing the two netlists.
$(ECO)/patch.tcl: $(ECO)/synth.v $(TOP)/6_final.v eco/1.1/registers.txt scripts/eco_query.py scripts/scan_bench.py
	python3 -B scripts/eco_query.py --top lsched_top --routed $(TOP)/6_final.v --synth $(ECO)/synth.v \
	  $(addprefix --lib ,$(ECO_QUERY_LIBS)) --expect eco/1.1/registers.txt --patch $(ECO)/patch.json --report $(ECO)/query.txt \
	  > $(ECO)/logs/query.log 2>&1 || { tail -20 $(ECO)/logs/query.log; exit 1; }
	@grep -E "^(new registers|registers whose|gates copied)" $(ECO)/query.txt

# LAYOUT
$(ECO_TOP)/eco.key: $(TOP)/6_final.odb $(ECO)/patch.tcl FORCE
	$(call key,$(TOP)/6_final.odb $(ECO)/patch.tcl flow/eco_stage.tcl $(TOP_SETTINGS) $(TOP_LATE) $(TOP_SDC),$(PNR_TOOL_VERSION))

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/eco.key
	$(call pnr,$(ECO_TOP),eco,flow/eco_stage.tcl,$(TOP_ENV) LEVEL_SETTINGS=$(TOP_SETTINGS) DB_IN=$(TOP)/6_final.odb PATCH=$(ECO)/patch.tcl DB_OUT=$@,$(TOP_UNLOADED))
	@grep -E "^(cells|nets)" $(ECO_TOP)/eco_record.txt

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(PORT)/6_final.gds flow/stream_gds.py
	$(call stream,$(ECO_TOP),$(TOP_MACRO_LEFS),$(PORT)/6_final.gds,fakeram7_256x256 fakeram7_64x256 fakeram_256x128)

$(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.def: $(ECO_TOP)/6_final.odb ;

clean-lsched_top_eco:
	rm -rf $(ECO) $(ECO_TOP)

# The cells that the stage removed, for the sign-off configuration's [frozen] exceptions; the file is
# committed, and sign-off fails where it lists a cell that stayed or misses one that went.
eco-removed: $(ECO_TOP)/6_final.odb scripts/eco_removed.py
	python3 -B scripts/eco_removed.py $(ECO_TOP)/eco_record.txt signoff/lsched_top_eco.removed.toml

# OWN CHECKS OF THE ECO'D TOP
# The same checks on the ECO'd top, with the 1.0 partition, in a folder of their own; the four-state
# reset run takes the patched RTL.
ECO_CHECKS := $(BUILD)/checks_eco
ECO_CHECK_NAMES := check-clocks check-flat-timing check-vt check-floorplan check-scan check-reset-x check-exceptions

eco-checks: $(ECO_TOP)/6_final.odb
	@mkdir -p $(ECO_CHECKS)
	status=0; \
	for check in $(ECO_CHECK_NAMES); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check TOP_FINAL=$(ECO_TOP)/6_final \
	      CHECKS=$(ECO_CHECKS) TOP_RTL="$(ECO_TOP_RTL)" > $(ECO_CHECKS)/$$check.log 2>&1; then \
	    echo "lsched_top_eco $$check: pass"; \
	  else \
	    echo "lsched_top_eco $$check: FAIL (see $(ECO_CHECKS)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# SWITCHING TEST OF THE ECO'D TOP
# The switching test on the patched RTL and bench, then on the ECO'd top's final netlist with the 1.0
# partition's, in a folder of its own.
ECO_SWITCH := $(BUILD)/switch_eco
# The bench files of a patched copy, which 1.1 and 1.2 share, and those of its switching test.
ECO_BENCH_FILES := model/lsched_model_pkg.sv tb/lsched_tb_pkg.sv tb/lsched_tb_late.sv tb/lsched_tb_ahb.sv \
  tb/lsched_tb_camera.sv tb/lsched_tb_sink.sv tb/lsched_tb_exceptions.sv tb/lsched_tb.sv
ECO_SWITCH_FILES := $(ECO_BENCH_FILES) tb/lsched_tb_switch_check.sv tb/lsched_switch_tb.sv
ECO_SWITCH_BENCH := $(addprefix $(ECO_SRC)/,$(ECO_SWITCH_FILES))

.PHONY: eco-switch-test eco-switch-test-rtl eco-switch-test-netlist

eco-switch-test: eco-switch-test-rtl eco-switch-test-netlist

eco-switch-test-rtl: $(ECO)/lsched_top.json
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory switch-test-rtl SWITCH=$(ECO_SWITCH) \
	  SWITCH_BENCH="$(ECO_SWITCH_BENCH)" PORT_RTL="$(addprefix $(ECO_SRC)/,$(PORT_RTL))" TOP_RTL="$(ECO_TOP_RTL)"

eco-switch-test-netlist: $(ECO)/lsched_top.json
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory switch-test-netlist SWITCH=$(ECO_SWITCH) \
	  SWITCH_BENCH="$(ECO_SWITCH_BENCH)" SWITCH_TOP_NETLIST=$(ECO_TOP)/6_final.v

# PICTURE
# The ECO'd top around its new cells, which are highlighted; the highlight needs the GUI, which runs offscreen.
.PHONY: eco-picture
pictures: eco-picture

# The GUI's exit status says nothing, so the picture counts only once written with cells highlighted.
eco-picture: $(ECO_TOP)/6_final.odb
	mkdir -p doc/images
	rm -f $(ECO_TOP)/picture.png
	env QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_IN=$(ECO_TOP)/6_final.def BASE_DEF=$(TOP)/6_final.def \
	  PNG_OUT=$(CURDIR)/$(ECO_TOP)/picture.png RESOLUTION=0.08 openroad -gui -no_init flow/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1
	grep "^highlighted [1-9]" $(ECO_TOP)/logs/picture.log && test -s $(ECO_TOP)/picture.png
	cp $(ECO_TOP)/picture.png doc/images/lsched_top_eco.png
