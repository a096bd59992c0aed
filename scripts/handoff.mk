# HAND-OFF
# The views of both routed levels for the chip, one folder a level. None of them is committed; each
# folder's listing gives every view with its size, hash and writer.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := r1 r2 shift
HANDOFF_STA = sta -no_init -threads $(NUM_CORES) -exit
# ASAP7's extraction rules have a single corner, so one SPEF a level serves the slow, fast and
# typical corners alike, as in sign-off.
HANDOFF_SPEF := slow_fast_typical
PORT_HANDOFF := $(HANDOFF)/lsched_port
TOP_HANDOFF := $(HANDOFF)/lsched_top
# The libraries that time each level at SS besides the kit's cells; the top takes the handed-off view
# of the partition.
PORT_HANDOFF_LIBS := $(PORT_MACRO_LIBS)
TOP_HANDOFF_LIBS := $(TOP_SRAM_LIBS) $(PORT_HANDOFF)/lsched_port_slow.lib

.PHONY: handoff handoff-refuses

handoff: $(PORT_HANDOFF)/listing.txt $(TOP_HANDOFF)/listing.txt

# $(call sdc_alone,LEVEL,SDC,REPORT_STEM,LIBS): the SDC read alone in a fresh timer, away from the
# repository, on the handed-off netlist and parasitics; REPORT_STEM.txt holds its worst slacks.
sdc_alone = (cd $(HANDOFF)/$1/sdc_check && env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$1 NETLIST=$(abspath $(HANDOFF)/$1/$1.v) \
  SPEF=$(abspath $(HANDOFF)/$1/$1_$(HANDOFF_SPEF).spef) MACRO_LIBS="$(abspath $4)" SDC_FILE=$(abspath $2) \
  REPORT=$(abspath $3).txt $(HANDOFF_STA) $(CURDIR)/flow/handoff_sdc.tcl > $(abspath $3).log 2>&1)

# EACH LEVEL
# $(call handoff_level,LEVEL,ENVIRONMENT,LIBS)
define handoff_level
$(HANDOFF)/$1/$1.odb: $(BUILD)/$1/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$1.def: $(BUILD)/$1/6_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$1.gds: $(BUILD)/$1/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$1_$(HANDOFF_SPEF).spef: $(BUILD)/$1/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$1.v: $(BUILD)/$1/6_final.odb flow/handoff.tcl flow/setup.tcl
	@mkdir -p $$(@D)/logs
	$$(call pnr,$(HANDOFF)/$1,netlists,flow/handoff.tcl,$2 DB_IN=$(BUILD)/$1/6_final.odb OUT_DIR=$(HANDOFF)/$1)

$(HANDOFF)/$1/$1_physical.v: $(HANDOFF)/$1/$1.v ;

# Each mode's constraints as the timer holds them on the routed tree, then read alone: both sessions
# must give the same worst slack in every path group.
$(HANDOFF)/$1/$1.%.sdc: $(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_$(HANDOFF_SPEF).spef $3 flow/handoff_sdc.tcl \
    $(wildcard constraints/$1.*.sdc) constraints/derates.sdc
	@mkdir -p $(HANDOFF)/$1/logs $(HANDOFF)/$1/sdc_check
	env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$1 NETLIST=$(HANDOFF)/$1/$1.v SPEF=$(HANDOFF)/$1/$1_$(HANDOFF_SPEF).spef \
	  MACRO_LIBS="$3" SDC_FILE=constraints/$1.$$*.sdc SDC_OUT=$$@ REPORT=$(HANDOFF)/$1/sdc_check/$$*.original.txt \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF)/$1/logs/sdc_$$*.log 2>&1 || { tail -5 $(HANDOFF)/$1/logs/sdc_$$*.log; exit 1; }
	$$(call sdc_alone,$1,$$@,$(HANDOFF)/$1/sdc_check/$$*.alone,$3) || { tail -5 $(HANDOFF)/$1/sdc_check/$$*.alone.log; exit 1; }
	diff $(HANDOFF)/$1/sdc_check/$$*.original.txt $(HANDOFF)/$1/sdc_check/$$*.alone.txt \
	  || { echo "$$@: read alone, it times otherwise than constraints/$1.$$*.sdc"; exit 1; }

$(HANDOFF)/$1/$1.pins.rst: $(HANDOFF)/$1/$1.def scripts/def_pins.py
	python3 -B scripts/def_pins.py $$< --out $$@
endef

$(eval $(call handoff_level,lsched_port,$(PORT_ENV),$(PORT_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_top,$(TOP_ENV),$(TOP_HANDOFF_LIBS)))

# PARTITION VIEWS
# The abstract and timing views that the top was built with.
$(PORT_HANDOFF)/lsched_port.lef: $(PORT)/lsched_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(PORT_HANDOFF)/lsched_port_%.lib: $(PORT)/lsched_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# The top as a block: its abstract with the notch open and a timing view a corner, each corner in a
# session of its own, from the r1 constraints and the partition's view at that corner.
top_view_env = MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_SRAM_LIBS) $(PORT)/lsched_port_$1.lib" \
  DB_IN=$(TOP)/6_final.odb SDC_FILE=constraints/lsched_top.r1.sdc OUT_DIR=$(TOP_HANDOFF)
TOP_VIEW_INPUTS := $(TOP)/6_final.odb flow/block_views.tcl flow/setup.tcl $(TOP_SDC) $(PORT_VIEWS)

$(TOP_HANDOFF)/lsched_top.lef: $(TOP_VIEW_INPUTS)
	@mkdir -p $(@D)/logs
	$(call pnr,$(TOP_HANDOFF),views_slow,flow/block_views.tcl,$(call top_view_env,slow) CORNER=SS,$(TOP_UNLOADED))

$(TOP_HANDOFF)/lsched_top_slow.lib: $(TOP_HANDOFF)/lsched_top.lef ;

$(TOP_HANDOFF)/lsched_top_fast.lib: $(TOP_VIEW_INPUTS)
	@mkdir -p $(@D)/logs
	$(call pnr,$(TOP_HANDOFF),views_fast,flow/block_views.tcl,$(call top_view_env,fast) CORNER=FF,$(TOP_UNLOADED))

$(TOP_HANDOFF)/lsched_top_typical.lib: $(TOP_VIEW_INPUTS)
	@mkdir -p $(@D)/logs
	$(call pnr,$(TOP_HANDOFF),views_typical,flow/block_views.tcl,$(call top_view_env,typical) CORNER=TT,$(TOP_UNLOADED))

# LISTINGS
# $(call handoff_views,LEVEL,LEF_AND_LIBERTY_WRITER): every view of the level with its writer.
handoff_views = \
  --view $(HANDOFF)/$1/$1.odb "final stage, copied from $(BUILD)/$1/6_final.odb" \
  --view $(HANDOFF)/$1/$1.def "final stage, copied from $(BUILD)/$1/6_final.def" \
  --view $(HANDOFF)/$1/$1.gds "GDS merge (flow/stream_gds.py), copied from $(BUILD)/$1/6_final.gds" \
  --view $(HANDOFF)/$1/$1.lef "$2 at SS" \
  --view $(HANDOFF)/$1/$1_slow.lib "$2 at SS" \
  --view $(HANDOFF)/$1/$1_fast.lib "$2 at FF" \
  --view $(HANDOFF)/$1/$1_typical.lib "$2 at TT" \
  --view $(HANDOFF)/$1/$1.v "flow/handoff.tcl without fill and tap cells" \
  --view $(HANDOFF)/$1/$1_physical.v "flow/handoff.tcl with fill and tap cells and supplies" \
  --view $(HANDOFF)/$1/$1_$(HANDOFF_SPEF).spef "extraction of the final stage, copied from $(BUILD)/$1/6_final.spef" \
  $(foreach mode,$(HANDOFF_MODES),--view $(HANDOFF)/$1/$1.$(mode).sdc "flow/handoff_sdc.tcl from constraints/$1.$(mode).sdc and read alone") \
  --view $(HANDOFF)/$1/$1.pins.rst "scripts/def_pins.py from the DEF"

HANDOFF_FILES = $(addprefix $(HANDOFF)/$1/$1,.odb .def .gds .lef _slow.lib _fast.lib _typical.lib .v _physical.v \
  _$(HANDOFF_SPEF).spef $(HANDOFF_MODES:%=.%.sdc) .pins.rst)

$(PORT_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_port) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_port --out $@ \
	  $(call handoff_views,lsched_port,abstract stage (flow/abstract.tcl) copied from $(PORT))

$(TOP_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_top) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_top --out $@ \
	  $(call handoff_views,lsched_top,flow/block_views.tcl)

# REFUSALS
# The listing must refuse an empty view, and the SDC check must refuse a written SDC whose core
# clock is faster and one that names a port that the partition lacks.
HANDOFF_BAD := $(HANDOFF)/bad
PORT_SDC_ALONE = $(call sdc_alone,lsched_port,$1,$(HANDOFF_BAD)/$2,$(PORT_HANDOFF_LIBS))

handoff-refuses: $(PORT_HANDOFF)/lsched_port.r1.sdc scripts/handoff_listing.py
	@mkdir -p $(HANDOFF_BAD) $(PORT_HANDOFF)/sdc_check
	: > $(HANDOFF_BAD)/empty.lib
	if python3 -B scripts/handoff_listing.py --level lsched_port --out $(HANDOFF_BAD)/listing.txt \
	    --view $< "flow/handoff_sdc.tcl" --view $(HANDOFF_BAD)/empty.lib "an empty file" > $(HANDOFF_BAD)/listing.log 2>&1; then \
	  echo "handoff_listing passed an empty view"; exit 1; \
	fi
	grep MISS $(HANDOFF_BAD)/listing.log
	sed 's/-name clk_core -period 943.0000 /-name clk_core -period 900.0000 /' $< > $(HANDOFF_BAD)/period.sdc
	$(call PORT_SDC_ALONE,$(HANDOFF_BAD)/period.sdc,period) || { tail -3 $(HANDOFF_BAD)/period.log; exit 1; }
	if diff $(PORT_HANDOFF)/sdc_check/r1.original.txt $(HANDOFF_BAD)/period.txt > $(HANDOFF_BAD)/period.diff; then \
	  echo "the SDC check passed a core clock of 900 ps"; exit 1; \
	fi
	cat $(HANDOFF_BAD)/period.diff
	{ cat $<; echo 'set_load 4.0 [get_ports no_such_port]'; } > $(HANDOFF_BAD)/port.sdc
	if $(call PORT_SDC_ALONE,$(HANDOFF_BAD)/port.sdc,port); then \
	  echo "the SDC check read a port that the partition lacks"; exit 1; \
	fi
	grep "does not read alone" $(HANDOFF_BAD)/port.log
