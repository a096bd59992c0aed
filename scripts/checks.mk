include tools/checks.mk

# OWN CHECKS
# The targets that sign-off does not measure, on the final databases of both levels. Each fails
# on a miss and on anything that keeps it from running.
CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 4
PORT_FINAL ?= $(PORT)/6_final
TOP_FINAL ?= $(TOP)/6_final
# ASAP7 has one set of extraction rules, so one SPEF a level serves every corner.
PORT_SPEF ?= $(PORT_FINAL).spef
# The partition's synthesis and views that go with its final layout.
PORT_SYNTH ?= $(PORT)/synth.v
PORT_VIEW_DIR ?= $(PORT)
TOP_SPEF ?= $(TOP_FINAL).spef

# The final stage writes its netlist, DEF and SPEF beside the database.
$(PORT)/6_final.v $(PORT)/6_final.def $(PORT)/6_final.spef: $(PORT)/6_final.odb ;
$(TOP)/6_final.v $(TOP)/6_final.def $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

KIT_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_MODELS := $(sort $(wildcard macros/*.sv))

.PHONY: checks check-clocks check-flat-timing check-vt check-floorplan check-scan check-reset-x check-exceptions \
	checks-refuse check-clocks-refuses check-flat-timing-refuses check-vt-refuses check-floorplan-refuses \
	check-scan-refuses check-reset-x-refuses check-routing-count-refuses check-exceptions-refuses signoff

checks: check-clocks check-flat-timing check-vt check-floorplan check-scan check-reset-x check-exceptions

# FLAT TIMING AND CLOCKS
# One run a mode and corner, with every partition's netlist and parasitics under the top.
FLAT_CLOCK_RUNS := r1_SS r1_FF r1_TT r2_SS r2_FF r2_TT
FLAT_TIMING_RUNS := r1_SS r1_FF r2_SS r2_FF shift_SS shift_FF

# Each mode's constraints as the top alone holds them at one corner, with the partitions' timing
# views, written out whole: flat timing reads these, so that its port budgets count from the same
# reference registers as the top's own timing and sign-off.
FLAT_SDC_STA = sta -no_init -threads $(CHECK_THREADS) -exit
view_of = $(if $(filter SS,$1),slow,$(if $(filter FF,$1),fast,typical))

$(CHECKS)/flat/sdc/%.sdc: $(TOP_FINAL).v $(TOP_SPEF) $(foreach view,slow fast typical,$(PORT_VIEW_DIR)/lsched_port_$(view).lib) flow/handoff_sdc.tcl \
    $(wildcard constraints/lsched_top.*.sdc) constraints/derates.sdc
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=lsched_top CORNER=$(word 2,$(subst _, ,$*)) NETLIST=$(TOP_FINAL).v SPEF=$(TOP_SPEF) \
	  MACRO_LIBS="$(TOP_SRAM_LIBS) $(PORT_VIEW_DIR)/lsched_port_$(call view_of,$(word 2,$(subst _, ,$*))).lib" \
	  SDC_FILE=constraints/lsched_top.$(word 1,$(subst _, ,$*)).sdc SDC_OUT=$@ REPORT=$(basename $@).slack.txt \
	  $(FLAT_SDC_STA) flow/handoff_sdc.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

.PRECIOUS: $(CHECKS)/flat/sdc/%.sdc

# $(call flat_run,REPORT,MODE,CORNER,PORT_SPEF)
define flat_run
	@mkdir -p $(dir $1)
	rm -f $1
	env PLATFORM_DIR=$(PLATFORM_DIR) MODE=$2 CORNER=$3 TOP_NETLIST=$(TOP_FINAL).v PORT_NETLIST=$(PORT_FINAL).v \
	  TOP_SPEF=$(TOP_SPEF) PORT_SPEF=$4 TOP_SDC=$(CHECKS)/flat/sdc/$2_$3.sdc REPORT=$1 \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(basename $1).log 2>&1 || { tail -20 $(basename $1).log; exit 1; }
endef

$(CHECKS)/flat/%.txt: $(CHECKS)/flat/sdc/%.sdc $(PORT_FINAL).v $(TOP_FINAL).v $(PORT_SPEF) $(TOP_SPEF) scripts/flat_timing.tcl
	$(call flat_run,$@,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(PORT_SPEF))

check-clocks: $(FLAT_CLOCK_RUNS:%=$(CHECKS)/flat/%.txt)
	python3 -B scripts/check_clocks.py $(foreach sdc,$(wildcard constraints/*.sdc),--sdc $(sdc)) $^

check-flat-timing: $(FLAT_TIMING_RUNS:%=$(CHECKS)/flat/%.txt)
	python3 -B scripts/check_flat_timing.py $^

# THRESHOLD FLAVOURS AND FLOORPLAN
check-vt: $(PORT_FINAL).v $(TOP_FINAL).v
	status=0; \
	python3 -B scripts/check_vt.py --top lsched_port $(PORT_FINAL).v || status=1; \
	python3 -B scripts/check_vt.py --top lsched_top $(TOP_FINAL).v || status=1; \
	exit $$status

check-floorplan: $(PORT_FINAL).def $(TOP_FINAL).def $(PORT_SYNTH) $(PORT_VIEW_DIR)/lsched_port.lef
	status=0; \
	python3 -B scripts/check_floorplan.py --level lsched_port --def $(PORT_FINAL).def --synth $(PORT_SYNTH) \
	  $(foreach lef,$(KIT_LEFS) $(PORT_MACRO_LEFS),--lef $(lef)) || status=1; \
	python3 -B scripts/check_floorplan.py --level lsched_top --def $(TOP_FINAL).def \
	  $(foreach lef,$(KIT_LEFS) $(TOP_SRAM_LEFS) $(PORT_VIEW_DIR)/lsched_port.lef,--lef $(lef)) || status=1; \
	exit $$status

# SCAN SHIFT
# Cell models come from the kit's Liberty (typical corner, every flavour); the generator adds the clock
# gates and physical cells, which that leaves out, and the bench that flushes every chain.
CELL_LIBS := $(foreach flavour,LVT RVT SLVT,\
  $(foreach group,AO_$(flavour)_TT_nldm_211120.lib.gz INVBUF_$(flavour)_TT_nldm_220122.lib.gz \
    OA_$(flavour)_TT_nldm_211120.lib.gz SIMPLE_$(flavour)_TT_nldm_211120.lib.gz SEQ_$(flavour)_TT_nldm_220123.lib,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(CHECKS)/cells/asap7_cells.v:
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 \
	  || { tail -5 $(@D)/yosys.log; exit 1; }

# $(call scan_run,FOLDER,TOP,NETLISTS,GENERATOR_OPTIONS)
define scan_run
	@mkdir -p $1
	python3 -B scripts/scan_bench.py --top $2 $4 --bench $1/scan_tb.sv --extra-cells $1/extra_cells.v --chains $1/chains.json
	printf '%s\n' $(CHECK_SIM_LIBRARY) $(CHECKS)/cells/asap7_cells.v $(CHECK_SIM_LIBRARY) $1/extra_cells.v \
	  $(foreach model,$(SRAM_MODELS),$(CHECK_SIM_LIBRARY) $(model)) $3 $1/scan_tb.sv > $1/files.f
	$(call CHECK_SIM_RUN,$1/files.f,scan_tb) > $1/run.log 2>&1 || { grep -E "SCAN|rror" $1/run.log | head -30; exit 1; }
	grep "^SCAN chain [0-9]*:" $1/run.log
	grep -q "^SCAN PASS" $1/run.log
endef

check-scan: $(CHECKS)/cells/asap7_cells.v $(PORT_FINAL).v $(TOP_FINAL).v scripts/scan_bench.py
	$(call scan_run,$(CHECKS)/scan/lsched_port,lsched_port,$(PORT_FINAL).v,--netlist $(PORT_FINAL).v)
	$(call scan_run,$(CHECKS)/scan/lsched_top,lsched_top,$(PORT_FINAL).v $(TOP_FINAL).v,--netlist $(TOP_FINAL).v --block $(PORT_FINAL).v)

# RESET
# The RTL top from power-up in four states; the kit's own models stand for the cells in the wrappers.
RESET_X_FILES = $(sort $(PORT_RTL) $(TOP_RTL)) $(SRAM_MODELS) scripts/reset_x_tb.sv

# $(call reset_x_run,FOLDER,FILES)
define reset_x_run
	@mkdir -p $1
	printf '%s\n' $(foreach model,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v),$(CHECK_SIM_LIBRARY) $(model)) $2 > $1/files.f
	$(call CHECK_SIM_RUN,$1/files.f,reset_x_tb) > $1/run.log 2>&1 || { grep "RESET-X" $1/run.log | head -12; exit 1; }
	grep "^RESET-X" $1/run.log
	grep -q "^RESET-X PASS" $1/run.log
endef

check-reset-x:
	$(call reset_x_run,$(CHECKS)/reset_x,$(RESET_X_FILES))

# TIMING EXCEPTIONS
# The properties that the exceptions inside one clock rest on: the idle source's gate is off, and each
# asynchronous input reaches only the first stages of its synchronizers.
check-exceptions:
	@mkdir -p $(CHECKS)/formal
	sby -f --prefix $(CHECKS)/formal/clock_mux_idle tests/formal/clock_mux_idle/clock_mux_idle.sby
	env WORK_DIR=$(CHECKS)/formal/async_inputs yosys -q -c tests/formal/async_inputs/async_inputs.tcl

check-exceptions-refuses:
	python3 -B tests/cases/clock_mux_bad.py $(CHECKS)/bad/clock_mux
	if sby -f --prefix $(CHECKS)/bad/clock_mux/run $(CHECKS)/bad/clock_mux/clock_mux_idle.sby > $(CHECKS)/bad/clock_mux.log 2>&1; then \
	  echo "the clock mux proof passed a mux with clk_sel inverted"; exit 1; fi
	grep -m 2 "Assert failed.*idle_gate_off" $(CHECKS)/bad/clock_mux.log
	python3 -B tests/cases/async_input_bad.py $(CHECKS)/bad/async_rtl
	if env RTL_ROOT=$(CHECKS)/bad/async_rtl WORK_DIR=$(CHECKS)/bad/async_work yosys -q -c tests/formal/async_inputs/async_inputs.tcl > $(CHECKS)/bad/async_inputs.log 2>&1; then \
	  echo "the asynchronous input proof passed a raw reset into the receiver"; exit 1; fi
	grep -m 2 "ASYNC MISS" $(CHECKS)/bad/async_inputs.log
	python3 -B tests/cases/scan_en_bad.py $(CHECKS)/bad/scan_en
	printf '%s\n' $(foreach model,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(SRAM_MODELS),$(CHECK_SIM_LIBRARY) $(model)) \
	  $(sort $(PORT_RTL) $(TOP_RTL)) model/lsched_model_pkg.sv tb/lsched_tb_pkg.sv tb/lsched_tb_ahb.sv tb/lsched_tb_camera.sv \
	  tb/lsched_tb_sink.sv tb/lsched_tb_exceptions.sv $(CHECKS)/bad/scan_en/lsched_tb.sv > $(CHECKS)/bad/scan_en/files.f
	if $(call CHECK_SIM_RUN,$(CHECKS)/bad/scan_en/files.f,lsched_tb) +test=workload +period_ns=0.943 > $(CHECKS)/bad/scan_en/run.log 2>&1; then \
	  echo "the bench passed scan_en high in r1"; exit 1; fi
	grep -m 3 "EXCEPTION scan_off" $(CHECKS)/bad/scan_en/run.log

# KNOWN FAULTS
# Two directed bench tests of faults that releases 1.0 and 1.1 carry in the partition, and that release 1.2
# fixes. Each runs alone in the simulator and in Verilator, on the 1.0 RTL and bench, where it must fail with its
# own KNOWN FAIL line naming the fault, and on the patched 1.2 copy, where it must pass with its KNOWN PASS line
# and BENCH PASS. A missing line, a crash, the time limit or any other outcome is a failure of the check.
# KNOWN_ARGS takes more plusargs, such as +seed=3.
KNOWN ?= $(CHECKS)/known
KNOWN_TESTS := known_tiny_line known_black_window
KNOWN_THREADS ?= 3
KNOWN_SECONDS ?= 900
KNOWN_ARGS ?=
KNOWN_TOP ?= lsched_tb
KNOWN_RTL := $(sort $(PORT_RTL) $(TOP_RTL))
KNOWN_BENCH := model/lsched_model_pkg.sv tb/lsched_tb_pkg.sv tb/lsched_tb_ahb.sv tb/lsched_tb_camera.sv \
  tb/lsched_tb_sink.sv tb/lsched_tb_exceptions.sv tb/lsched_tb.sv
KNOWN_RTL_1_2 = $(sort $(ECO12_PORT_RTL) $(ECO12_TOP_RTL))
KNOWN_BENCH_1_2 = $(addprefix $(ECO12_SRC)/,$(ECO_BENCH_FILES))
KNOWN_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: check-known-faults

# $(call known_build,BINARY,FILES)
define known_build
	@mkdir -p $(dir $1)
	verilator --binary --timing -Wno-fatal -j $(KNOWN_THREADS) --top-module $(KNOWN_TOP) --Mdir $(dir $1)obj -o $(abspath $1) \
	  $(KNOWN_KIT_MODELS) $(SRAM_MODELS) $2 > $(dir $1)build.log 2>&1 || { tail -20 $(dir $1)build.log; exit 1; }
endef

# About two minutes on three threads each, and only again when a source changes.
$(KNOWN)/1.0/verilator/lsched_tb: $(KNOWN_RTL) $(SRAM_MODELS) $(KNOWN_BENCH) tb/lsched_tb_known.sv
	$(call known_build,$@,$(KNOWN_RTL) $(KNOWN_BENCH))

$(KNOWN)/1.2/verilator/lsched_tb: $(ECO12)/lsched_port.json $(SRAM_MODELS)
	$(call known_build,$@,$(KNOWN_RTL_1_2) $(KNOWN_BENCH_1_2))

# $(call known_runs,RELEASE,RTL,BENCH,EXPECTED): every test in both simulators, judged against EXPECTED (PASS or FAIL)
define known_runs
	@mkdir -p $(KNOWN)/$1/sim
	printf '%s\n' $(foreach model,$(KNOWN_KIT_MODELS),$(CHECK_SIM_LIBRARY) $(model)) $2 \
	  $(foreach model,$(SRAM_MODELS),$(CHECK_SIM_LIBRARY) $(model)) $3 > $(KNOWN)/$1/sim/files.f
	@status=0; \
	judge() { \
	  verdict=$$(grep -m 1 "^KNOWN $$1 " $$3); \
	  case "$4:$$verdict:$$4" in \
	    "PASS:KNOWN $$1 PASS:0") grep -q "^BENCH PASS" $$3 && ok=1 || ok=0 ;; \
	    "FAIL:KNOWN $$1 FAIL: "*) case "$$verdict" in *"none of them the known fault"*) ok=0 ;; *) ok=1 ;; esac ;; \
	    *) ok=0 ;; \
	  esac; \
	  if [ $$ok -eq 1 ]; then \
	    echo "$1 $$1, $$2: $4 as expected, $$5 s: $${verdict}"; \
	  else \
	    echo "$1 $$1, $$2: WRONG, expected $4, exit $$4, $$5 s: $${verdict:-no verdict line}"; status=1; \
	  fi; \
	}; \
	for test in $(KNOWN_TESTS); do \
	  start=$$(date +%s); \
	  if timeout $(KNOWN_SECONDS) $(call CHECK_SIM_RUN,$(KNOWN)/$1/sim/files.f,$(KNOWN_TOP)) +test=$$test $(KNOWN_ARGS) \
	      +period_ns=0.943 > $(KNOWN)/$1/sim/$$test.log 2>&1; then code=0; else code=$$?; fi; \
	  judge $$test simulator $(KNOWN)/$1/sim/$$test.log $$code $$(( $$(date +%s) - start )); \
	  start=$$(date +%s); \
	  if timeout $(KNOWN_SECONDS) $(KNOWN)/$1/verilator/lsched_tb +test=$$test $(KNOWN_ARGS) +period_ns=0.943 \
	      > $(KNOWN)/$1/verilator/$$test.log 2>&1; then code=0; else code=$$?; fi; \
	  judge $$test Verilator $(KNOWN)/$1/verilator/$$test.log $$code $$(( $$(date +%s) - start )); \
	done; \
	exit $$status
endef

check-known-faults: CHECK_THREADS = $(KNOWN_THREADS)
check-known-faults: tb/lsched_tb_known.sv $(KNOWN)/1.0/verilator/lsched_tb $(KNOWN)/1.2/verilator/lsched_tb
	$(call known_runs,1.0,$(KNOWN_RTL),$(KNOWN_BENCH),FAIL)
	$(call known_runs,1.2,$(KNOWN_RTL_1_2),$(KNOWN_BENCH_1_2),PASS)

# KNOWN FAULTS OF RELEASE 1.2 FIXED IN 1.4
# The four directed tests of the 1.4 bench, each on the 1.2 RTL, where it must fail with its own KNOWN
# FAIL line, and on the 1.4 RTL, where it must pass, in both simulators. They run under the wrapper
# lsched_known_tb, which watches one partition's request pins and holds its lnk_ready low for
# known_flush_queue_port; sign-off's bench may not reach inside the design, so that test runs here alone.
KNOWN14_TESTS := known_line_2047 known_flush_queue known_lost_after_flush known_flush_queue_port
KNOWN_BENCH_1_4 = $(addprefix $(ECO14_SRC)/,$(ECO_BENCH_FILES) tb/lsched_known_tb.sv)
KNOWN_RTL_1_4 = $(sort $(ECO14_PORT_RTL) $(ECO14_TOP_RTL))
KNOWN14_BINARIES := $(KNOWN)/1.4-on-1.2/verilator/lsched_tb $(KNOWN)/1.4/verilator/lsched_tb

.PHONY: check-known-faults-1-4

$(KNOWN14_BINARIES) check-known-faults-1-4: KNOWN_TOP = lsched_known_tb

$(KNOWN)/1.4-on-1.2/verilator/lsched_tb: $(ECO14)/lsched_port.json $(ECO12)/lsched_port.json $(SRAM_MODELS)
	$(call known_build,$@,$(KNOWN_RTL_1_2) $(KNOWN_BENCH_1_4))

$(KNOWN)/1.4/verilator/lsched_tb: $(ECO14)/lsched_port.json $(SRAM_MODELS)
	$(call known_build,$@,$(KNOWN_RTL_1_4) $(KNOWN_BENCH_1_4))

check-known-faults-1-4: CHECK_THREADS = $(KNOWN_THREADS)
check-known-faults-1-4: KNOWN_TESTS = $(KNOWN14_TESTS)
check-known-faults-1-4: $(KNOWN14_BINARIES)
	$(call known_runs,1.4-on-1.2,$(KNOWN_RTL_1_2),$(KNOWN_BENCH_1_4),FAIL)
	$(call known_runs,1.4,$(KNOWN_RTL_1_4),$(KNOWN_BENCH_1_4),PASS)

# REFUSALS
# Each check must fail on a bad input made from the good one by a generator in tests/cases.
checks-refuse: check-clocks-refuses check-flat-timing-refuses check-vt-refuses check-floorplan-refuses \
	check-scan-refuses check-reset-x-refuses check-routing-count-refuses check-exceptions-refuses

# The partition's parasitics with every capacitance eight times its extracted value.
$(CHECKS)/bad/heavy.spef: $(PORT_SPEF) tests/cases/heavy_spef.py
	@mkdir -p $(@D)
	python3 -B tests/cases/heavy_spef.py $< $@

$(CHECKS)/bad/flat/%.txt: $(CHECKS)/flat/sdc/%.sdc $(CHECKS)/bad/heavy.spef $(PORT_FINAL).v $(TOP_FINAL).v $(TOP_SPEF) scripts/flat_timing.tcl
	$(call flat_run,$@,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CHECKS)/bad/heavy.spef)

check-clocks-refuses: $(CHECKS)/bad/flat/r1_SS.txt $(FLAT_CLOCK_RUNS:%=$(CHECKS)/flat/%.txt) tests/cases/clock_slew_limit.sdc
	if python3 -B scripts/check_clocks.py --sdc constraints/lsched_top.r1.sdc $< > $(CHECKS)/bad/check_clocks.log; then \
	  echo "check_clocks passed heavy partition parasitics"; exit 1; \
	fi
	grep MISS $(CHECKS)/bad/check_clocks.log
	if python3 -B scripts/check_clocks.py --sdc tests/cases/clock_slew_limit.sdc $(FLAT_CLOCK_RUNS:%=$(CHECKS)/flat/%.txt) \
	    > $(CHECKS)/bad/check_clock_slew.log; then \
	  echo "check_clocks passed a clock-path slew limit of 50 ps"; exit 1; \
	fi
	grep MISS $(CHECKS)/bad/check_clock_slew.log

check-flat-timing-refuses: $(CHECKS)/bad/flat/r1_SS.txt
	if python3 -B scripts/check_flat_timing.py $< > $(CHECKS)/bad/check_flat_timing.log; then \
	  echo "check_flat_timing passed heavy partition parasitics"; exit 1; \
	fi
	grep MISS $(CHECKS)/bad/check_flat_timing.log

check-vt-refuses: $(PORT_FINAL).v tests/cases/slvt_netlist.py
	@mkdir -p $(CHECKS)/bad
	python3 -B tests/cases/slvt_netlist.py $< $(CHECKS)/bad/slvt.v
	if python3 -B scripts/check_vt.py --top lsched_port $(CHECKS)/bad/slvt.v > $(CHECKS)/bad/check_vt.log; then \
	  echo "check_vt passed a netlist of 40% SLVT"; exit 1; \
	fi
	grep MISS $(CHECKS)/bad/check_vt.log

check-floorplan-refuses: $(PORT_FINAL).def $(TOP_FINAL).def tests/cases/floorplan_bad.py
	@mkdir -p $(CHECKS)/bad
	python3 -B tests/cases/floorplan_bad.py --level lsched_port $(PORT_FINAL).def $(CHECKS)/bad/port.def
	python3 -B tests/cases/floorplan_bad.py --level lsched_top $(TOP_FINAL).def $(CHECKS)/bad/top.def
	if python3 -B scripts/check_floorplan.py --level lsched_port --def $(CHECKS)/bad/port.def --synth $(PORT)/synth.v \
	    $(foreach lef,$(KIT_LEFS) $(PORT_MACRO_LEFS),--lef $(lef)) > $(CHECKS)/bad/check_floorplan_port.log; then \
	  echo "check_floorplan passed a stretched partition"; exit 1; \
	fi
	if python3 -B scripts/check_floorplan.py --level lsched_top --def $(CHECKS)/bad/top.def \
	    $(foreach lef,$(KIT_LEFS) $(TOP_MACRO_LEFS),--lef $(lef)) > $(CHECKS)/bad/check_floorplan_top.log; then \
	  echo "check_floorplan passed a top with a wide channel"; exit 1; \
	fi
	grep MISS $(CHECKS)/bad/check_floorplan_port.log $(CHECKS)/bad/check_floorplan_top.log

check-scan-refuses: $(CHECKS)/cells/asap7_cells.v $(PORT_FINAL).v tests/cases/scan_bad.py
	@mkdir -p $(CHECKS)/bad
	python3 -B tests/cases/scan_bad.py $(PORT_FINAL).v $(CHECKS)/bad/scan_bad.v
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-bad-netlist > $(CHECKS)/bad/check_scan.log 2>&1; then \
	  echo "the scan check passed a flop with its scan enable tied off"; exit 1; \
	fi
	grep -E "^SCAN chain [0-9]+: (the pattern|netlist)" $(CHECKS)/bad/check_scan.log

# The final stage must fail on a routed partition with one cell mirrored under its wires, whose
# router check leaves markers.
check-routing-count-refuses: $(PORT)/5_3_eco.odb tests/cases/routing_violations_bad.tcl
	@mkdir -p $(CHECKS)/bad/routing/logs
	env $(PORT_ENV) DB_IN=$< DB_OUT=$(CHECKS)/bad/routing/mirrored.odb REPORT_OUT=$(CHECKS)/bad/routing/cut_drc.rpt \
	  $(PNR) tests/cases/routing_violations_bad.tcl > $(CHECKS)/bad/routing/logs/generator.log 2>&1
	if env $(PORT_ENV) LEVEL_SETTINGS=$(PORT_SETTINGS) DB_IN=$(CHECKS)/bad/routing/mirrored.odb \
	    DB_OUT=$(CHECKS)/bad/routing/6_final.odb $(PNR) flow/final.tcl > $(CHECKS)/bad/routing/logs/final.log 2>&1; then \
	  echo "the final stage passed a layout with routing violations"; exit 1; \
	fi
	grep -E "^final: [1-9][0-9]* routing violations" $(CHECKS)/bad/routing/logs/final.log

.PHONY: check-scan-bad-netlist
check-scan-bad-netlist:
	$(call scan_run,$(CHECKS)/bad/scan,lsched_port,$(CHECKS)/bad/scan_bad.v,--netlist $(CHECKS)/bad/scan_bad.v)

check-reset-x-refuses: tests/cases/reset_x_bad.py
	python3 -B tests/cases/reset_x_bad.py $(CHECKS)/bad/reset_x_rtl
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset-x CHECKS=$(CHECKS)/bad/reset_x \
	    RESET_X_FILES="$(patsubst rtl/%,$(CHECKS)/bad/reset_x_rtl/rtl/%,$(sort $(PORT_RTL) $(TOP_RTL))) $(SRAM_MODELS) scripts/reset_x_tb.sv" \
	    > $(CHECKS)/bad/check_reset_x.log 2>&1; then \
	  echo "the four-state run passed a stream register without reset"; exit 1; \
	fi
	grep -m 3 "RESET-X unknown" $(CHECKS)/bad/check_reset_x.log

# SIGN-OFF
# The current release, 1.4: its partition, then its top, one whole sign-off at a time, then every own
# check on the 1.4 layouts. The 1.0, 1.1 and 1.2 layouts are built on the way, since each ECO starts
# from the one before. Only SIGNOFF PASS at both levels and no failed check passes. SIGNOFF_ARGS (such
# as --only lock) serves a quick trial of the target, which then cannot pass.
SIGNOFF_ARGS ?=

# $(call signoff_levels,LEVELS): each configuration in turn, with its verdict
define signoff_levels
	@mkdir -p $(CHECKS)
	status=0; \
	for level in $1; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) > $(CHECKS)/signoff_$$level.log 2>&1 || status=1; \
	  verdict=$$(grep -E "^SIGNOFF (PASS|FAIL)" $(CHECKS)/signoff_$$level.log | tail -1); \
	  echo "$$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS $$level:"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
endef

signoff: $(PORT_FINAL).def $(PORT_FINAL).gds $(TOP_FINAL).def $(TOP_FINAL).gds $(ECO_TOP)/6_final.gds \
    $(ECO12)/lsched_port.json $(PORT12)/6_final.gds $(PORT12)/lsched_port.lef $(TOP12)/6_final.gds \
    $(ECO14)/lsched_port.json $(PORT14)/6_final.gds $(PORT14)/lsched_port.lef $(TOP14)/6_final.gds
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-levels-1-4 || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-1-4 || status=1; \
	exit $$status

.PHONY: signoff-levels-1-4 signoff-1-3 signoff-levels-1-3 signoff-1-2 signoff-levels-1-2 signoff-1-0-1-1
signoff-levels-1-4:
	$(call signoff_levels,lsched_port_1_4 lsched_top_1_4)

# Release 1.3, the recovery of the 1.2 layouts, which is not signed off.
signoff-1-3: $(ECO12)/lsched_port.json $(PORT13)/6_final.gds $(PORT13)/lsched_port.lef $(TOP13)/6_final.gds
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-levels-1-3 || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-1-3 || status=1; \
	exit $$status

signoff-levels-1-3:
	$(call signoff_levels,lsched_port_1_3 lsched_top_1_3)

# Release 1.2, whose layouts are those of run 018 while the hashes in runs/018-release-1.2.rst hold.
signoff-1-2: $(ECO12)/lsched_port.json $(PORT12)/6_final.gds $(PORT12)/lsched_port.lef $(TOP12)/6_final.gds
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-levels-1-2 || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-1-2 || status=1; \
	exit $$status

signoff-levels-1-2:
	$(call signoff_levels,lsched_port_1_2 lsched_top_1_2)

# The releases before: both 1.0 levels and the 1.1 top, then every own check on 1.0 and on the 1.1
# top. Their layouts are those of runs 012 and 015 while the hashes in runs/018-release-1.2.rst hold.
signoff-1-0-1-1: $(PORT_FINAL).def $(PORT_FINAL).gds $(TOP_FINAL).def $(TOP_FINAL).gds $(ECO)/lsched_top.json $(ECO_TOP)/6_final.gds
	@mkdir -p $(CHECKS)
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-levels-1-0-1-1 || status=1; \
	for check in check-clocks check-flat-timing check-vt check-floorplan check-scan check-reset-x check-exceptions; do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  else \
	    echo "$$check: FAIL (see $(CHECKS)/$$check.log)"; status=1; \
	  fi; \
	done; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-checks || status=1; \
	exit $$status

.PHONY: signoff-levels-1-0-1-1
signoff-levels-1-0-1-1:
	$(call signoff_levels,lsched_port lsched_top lsched_top_eco)
