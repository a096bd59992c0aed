# MEASUREMENT OF A SIGNED-OFF LEVEL
# Hold-repair cells, power by group and threshold flavours of one level, from sign-off's own
# outputs in $(BUILD)/signoff/$(NAME): make measure NAME=lsched_port_1_2 (or lsched_top_1_2).
NAME ?= lsched_port_1_2
MEASURE_JOBS ?= 6
MEASURE_SIGNOFF := $(BUILD)/signoff/$(NAME)
MEASURE := $(BUILD)/measure_$(NAME)
MEASURE_LEVEL := $(if $(filter lsched_top%,$(NAME)),lsched_top,lsched_port)
# The top's partition is the one of the same release, whose views and report sit beside it.
MEASURE_PORT := $(subst lsched_top,lsched_port,$(NAME))
MEASURE_SESSIONS := r1_SS r1_FF r2_SS r2_FF shift_SS shift_FF
MEASURE_STA = openroad -no_splash -exit -threads 1
MEASURE_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PORT_MACRO_LEFS) $(TOP_SRAM_LEFS) $(if $(filter lsched_top,$(MEASURE_LEVEL)),$(BUILD)/$(MEASURE_PORT)/lsched_port.lef)

.PHONY: measure measure-tables

measure:
	@mkdir -p $(MEASURE)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(MEASURE_JOBS) measure-tables NAME=$(NAME)

measure-tables: $(MEASURE)/tables.txt

$(MEASURE)/%.tsv: scripts/hold_census.tcl $(MEASURE_SIGNOFF)/layout/final.odb
	@mkdir -p $(@D)
	rm -f $@
	env PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(MEASURE_SIGNOFF) LEVEL=$(MEASURE_LEVEL) PORT_VIEWS=$(BUILD)/$(MEASURE_PORT) \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$@ \
	  $(MEASURE_STA) scripts/hold_census.tcl > $(MEASURE)/$*.log 2>&1 || { tail -20 $(MEASURE)/$*.log; rm -f $@; exit 1; }

$(MEASURE)/hold.txt: $(MEASURE_SESSIONS:%=$(MEASURE)/%.tsv) scripts/hold_census.py
	python3 -B scripts/hold_census.py --report $(MEASURE_SIGNOFF)/report.json --chains $(MEASURE)/chains.tsv \
	  $(MEASURE_SESSIONS:%=$(MEASURE)/%.tsv) > $@.new \
	  || { rm -f $@.new; exit 1; }
	mv -f $@.new $@

$(MEASURE)/power.txt: $(MEASURE)/r1_SS.tsv $(MEASURE)/r2_SS.tsv scripts/power_groups.py
	python3 -B scripts/power_groups.py --level $(MEASURE_LEVEL) --report $(MEASURE_SIGNOFF)/report.json \
	  --instances $(MEASURE_SIGNOFF)/power/instances.tsv --def $(MEASURE_SIGNOFF)/layout/final.def \
	  --limits signoff/$(MEASURE_LEVEL).limits.toml $(if $(filter lsched_top,$(MEASURE_LEVEL)),--partition-report $(BUILD)/signoff/$(MEASURE_PORT)/report.json) \
	  $(foreach lef,$(MEASURE_LEFS),--lef $(lef)) --setup $(MEASURE)/r1_SS.tsv --setup $(MEASURE)/r2_SS.tsv > $@.new \
	  || { rm -f $@.new; exit 1; }
	mv -f $@.new $@

$(MEASURE)/tables.txt: $(MEASURE)/hold.txt $(MEASURE)/power.txt
	cat $^ > $@
	@echo "$@ written"
