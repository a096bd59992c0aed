# SWITCHING TEST
# The bench's switch_workload test on the RTL and on the final netlists of both levels, at zero delay.
SWITCH ?= $(BUILD)/switch
SWITCH_THREADS ?= 3
# Measured at 3 threads: about 10 s for the RTL and 15 to 19 minutes for the netlists, as the machine is loaded.
SWITCH_RTL_SECONDS ?= 600
SWITCH_NETLIST_SECONDS ?= 2400

SWITCH_BENCH := model/lsched_model_pkg.sv tb/lsched_tb_pkg.sv tb/lsched_tb_ahb.sv tb/lsched_tb_camera.sv \
  tb/lsched_tb_sink.sv tb/lsched_tb_exceptions.sv tb/lsched_tb.sv tb/lsched_tb_switch_check.sv tb/lsched_switch_tb.sv
SWITCH_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

# The netlists are read as they stand in build/, so that this test never starts the flow.
SWITCH_PORT_NETLIST ?= $(PORT_FINAL).v
SWITCH_TOP_NETLIST ?= $(TOP_FINAL).v

.PHONY: switch-test switch-test-rtl switch-test-netlist switch-test-refuses

switch-test: switch-test-rtl switch-test-netlist

switch-test-rtl switch-test-netlist switch-test-refuses: CHECK_THREADS = $(SWITCH_THREADS)

# $(call switch_files,RTL_FILES): the file list of an RTL run, with the kit's models for the cells in the wrappers
switch_files = $(foreach model,$(SWITCH_KIT_MODELS),$(CHECK_SIM_LIBRARY) $(model)) $1 \
  $(foreach model,$(SRAM_MODELS),$(CHECK_SIM_LIBRARY) $(model)) $(SWITCH_BENCH)

# $(call switch_sim,FOLDER,TOP,SECONDS): the run alone, its log in FOLDER/run.log
switch_sim = timeout $3 $(call CHECK_SIM_RUN,$1/files.f,$2) +test=switch_workload > $1/run.log 2>&1

# The four switches in the cameras' lines and eight that wait for their landings inside the passes.
SWITCH_COUNT := 12

# $(call switch_judge,LOG): passes only on a whole run, with the bench's verdict and the checker's, every
# switch measured at the mux and landed where it waited to, both pulse records, every camera's rows and no
# error line
switch_judge = grep "^SWITCH " $1 && grep -q "^BENCH PASS" $1 && grep -q "^SWITCH PASS" $1 && ! grep -q "ERROR" $1 \
  && [ $$(grep -c "^SWITCH [0-9]* at " $1) -eq $(SWITCH_COUNT) ] \
  && [ $$(grep -c "^SWITCH [0-9]* landed .*, reached$$" $1) -eq $(SWITCH_COUNT) ] \
  && [ $$(grep -c "^SWITCH pulses " $1) -eq 2 ] && [ $$(grep -c "^SWITCH camera " $1) -eq 8 ]

# $(call switch_run,FOLDER,FILES,TOP,SECONDS)
define switch_run
	@mkdir -p $1
	printf '%s\n' $2 > $1/files.f
	start=$$(date +%s); \
	if $(call switch_sim,$1,$3,$4); then status=0; else status=$$?; fi; \
	echo "$1: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { grep -E "ERROR|FAIL|rror" $1/run.log | head -20; tail -5 $1/run.log; exit 1; }
	$(call switch_judge,$1/run.log)
endef

switch-test-rtl:
	$(call switch_run,$(SWITCH)/rtl,$(call switch_files,$(sort $(PORT_RTL) $(TOP_RTL))),lsched_switch_tb,$(SWITCH_RTL_SECONDS))

# NETLISTS
# Cells come from the kit's Liberty as in the scan check. Its generator also writes the models of the
# clock gates and physical cells, which those leave out, for the cells that these netlists use; its
# scan bench is not used here.
switch-test-netlist: $(CHECKS)/cells/asap7_cells.v scripts/scan_bench.py
	test -f $(SWITCH_PORT_NETLIST) && test -f $(SWITCH_TOP_NETLIST)
	@mkdir -p $(SWITCH)/netlist
	python3 -B scripts/scan_bench.py --top lsched_top --netlist $(SWITCH_TOP_NETLIST) --block $(SWITCH_PORT_NETLIST) \
	  --bench $(SWITCH)/netlist/scan_tb.sv --extra-cells $(SWITCH)/netlist/extra_cells.v --chains $(SWITCH)/netlist/chains.json \
	  > $(SWITCH)/netlist/extra_cells.log || { tail -5 $(SWITCH)/netlist/extra_cells.log; exit 1; }
	$(call switch_run,$(SWITCH)/netlist,$(CHECK_SIM_LIBRARY) $(CHECKS)/cells/asap7_cells.v \
	  $(CHECK_SIM_LIBRARY) $(SWITCH)/netlist/extra_cells.v $(foreach model,$(SRAM_MODELS),$(CHECK_SIM_LIBRARY) $(model)) \
	  $(SWITCH_PORT_NETLIST) $(SWITCH_TOP_NETLIST) $(SWITCH_BENCH),lsched_switch_netlist_tb,$(SWITCH_NETLIST_SECONDS))

# REFUSAL
# The RTL run must fail on a clock mux whose enables no longer wait for each other.
switch-test-refuses: tests/cases/switch_bad_mux.py
	@mkdir -p $(SWITCH)/bad
	python3 -B tests/cases/switch_bad_mux.py rtl/top/top_clock_mux.sv $(SWITCH)/bad/top_clock_mux.sv
	printf '%s\n' $(call switch_files,$(patsubst rtl/top/top_clock_mux.sv,$(SWITCH)/bad/top_clock_mux.sv,\
	  $(sort $(PORT_RTL) $(TOP_RTL)))) > $(SWITCH)/bad/files.f
	if $(call switch_sim,$(SWITCH)/bad,lsched_switch_tb,$(SWITCH_RTL_SECONDS)) && $(call switch_judge,$(SWITCH)/bad/run.log); then \
	  echo "the switching test passed a clock mux without its handshake"; exit 1; \
	fi
	grep -m 4 "narrower than" $(SWITCH)/bad/run.log
	grep "^SWITCH FAIL" $(SWITCH)/bad/run.log
