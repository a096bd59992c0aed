# HAND-OFF
# The views of both routed levels of releases 1.0, 1.2, 1.3 and 1.4 and of the release 1.1 top for the chip,
# one folder each. None of them is committed; each folder's listing gives every view with its size, hash and
# writer.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := r1 r2 shift
HANDOFF_STA = sta -no_init -threads $(NUM_CORES) -exit
# ASAP7's extraction rules have a single corner, so one SPEF a level serves the slow, fast and
# typical corners alike, as in sign-off.
HANDOFF_SPEF := slow_fast_typical
PORT_HANDOFF := $(HANDOFF)/lsched_port
TOP_HANDOFF := $(HANDOFF)/lsched_top
# The ECO'd top keeps the block's name and pins, so its files are named as the 1.0 top's.
ECO_HANDOFF := $(HANDOFF)/lsched_top_eco
# The libraries that time each level at SS besides the kit's cells; the top takes the handed-off view
# of the partition.
PORT_HANDOFF_LIBS := $(PORT_MACRO_LIBS)
TOP_HANDOFF_LIBS := $(TOP_SRAM_LIBS) $(PORT_HANDOFF)/lsched_port_slow.lib
PORT12_HANDOFF := $(HANDOFF)/lsched_port_1_2
TOP12_HANDOFF := $(HANDOFF)/lsched_top_1_2
TOP12_HANDOFF_LIBS := $(TOP_SRAM_LIBS) $(PORT12_HANDOFF)/lsched_port_slow.lib
PORT13_HANDOFF := $(HANDOFF)/lsched_port_1_3
TOP13_HANDOFF := $(HANDOFF)/lsched_top_1_3
TOP13_HANDOFF_LIBS := $(TOP_SRAM_LIBS) $(PORT13_HANDOFF)/lsched_port_slow.lib
PORT14_HANDOFF := $(HANDOFF)/lsched_port_1_4
TOP14_HANDOFF := $(HANDOFF)/lsched_top_1_4
TOP14_HANDOFF_LIBS := $(TOP_SRAM_LIBS) $(PORT14_HANDOFF)/lsched_port_slow.lib

.PHONY: handoff handoff-refuses

handoff: $(PORT_HANDOFF)/listing.txt $(TOP_HANDOFF)/listing.txt $(ECO_HANDOFF)/listing.txt \
  $(PORT12_HANDOFF)/listing.txt $(TOP12_HANDOFF)/listing.txt $(PORT13_HANDOFF)/listing.txt $(TOP13_HANDOFF)/listing.txt \
  $(PORT14_HANDOFF)/listing.txt $(TOP14_HANDOFF)/listing.txt

# $(call sdc_alone,FOLDER,LEVEL,SDC,REPORT_STEM,LIBS): the SDC read alone in a fresh timer, away from
# the repository, on the handed-off netlist and parasitics; REPORT_STEM.txt holds its worst slacks.
sdc_alone = (cd $(HANDOFF)/$1/sdc_check && env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$2 NETLIST=$(abspath $(HANDOFF)/$1/$2.v) \
  SPEF=$(abspath $(HANDOFF)/$1/$2_$(HANDOFF_SPEF).spef) MACRO_LIBS="$(abspath $5)" SDC_FILE=$(abspath $3) \
  REPORT=$(abspath $4).txt $(HANDOFF_STA) $(CURDIR)/flow/handoff_sdc.tcl > $(abspath $4).log 2>&1)

# EACH LEVEL
# $(call handoff_level,FOLDER,LEVEL,LAYOUT_DIR,ENVIRONMENT,LIBS): the views of LEVEL in
# $(HANDOFF)/FOLDER, from the final layout in LAYOUT_DIR.
define handoff_level
$(HANDOFF)/$1/$2.odb: $3/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$2.def: $3/6_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$2.gds: $3/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$2_$(HANDOFF_SPEF).spef: $3/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/$2.v: $3/6_final.odb flow/handoff.tcl flow/setup.tcl
	@mkdir -p $$(@D)/logs
	$$(call pnr,$(HANDOFF)/$1,netlists,flow/handoff.tcl,$4 DB_IN=$3/6_final.odb OUT_DIR=$(HANDOFF)/$1)

$(HANDOFF)/$1/$2_physical.v: $(HANDOFF)/$1/$2.v ;

# Each mode's constraints as the timer holds them on the routed tree, then read alone: both sessions
# must give the same worst slack in every path group.
$(HANDOFF)/$1/$2.%.sdc: $(HANDOFF)/$1/$2.v $(HANDOFF)/$1/$2_$(HANDOFF_SPEF).spef $5 flow/handoff_sdc.tcl \
    $(wildcard constraints/$2.*.sdc) constraints/derates.sdc
	@mkdir -p $(HANDOFF)/$1/logs $(HANDOFF)/$1/sdc_check
	env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$2 NETLIST=$(HANDOFF)/$1/$2.v SPEF=$(HANDOFF)/$1/$2_$(HANDOFF_SPEF).spef \
	  MACRO_LIBS="$5" SDC_FILE=constraints/$2.$$*.sdc SDC_OUT=$$@ REPORT=$(HANDOFF)/$1/sdc_check/$$*.original.txt \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF)/$1/logs/sdc_$$*.log 2>&1 || { tail -5 $(HANDOFF)/$1/logs/sdc_$$*.log; exit 1; }
	$$(call sdc_alone,$1,$2,$$@,$(HANDOFF)/$1/sdc_check/$$*.alone,$5) || { tail -5 $(HANDOFF)/$1/sdc_check/$$*.alone.log; exit 1; }
	diff $(HANDOFF)/$1/sdc_check/$$*.original.txt $(HANDOFF)/$1/sdc_check/$$*.alone.txt \
	  || { echo "$$@: read alone, it times otherwise than constraints/$2.$$*.sdc"; exit 1; }

$(HANDOFF)/$1/$2.pins.rst: $(HANDOFF)/$1/$2.def scripts/def_pins.py
	python3 -B scripts/def_pins.py $$< --out $$@
endef

$(eval $(call handoff_level,lsched_port,lsched_port,$(PORT),$(PORT_ENV),$(PORT_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_top,lsched_top,$(TOP),$(TOP_ENV),$(TOP_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_top_eco,lsched_top,$(ECO_TOP),$(TOP_ENV),$(TOP_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_port_1_2,lsched_port,$(PORT12),$(PORT_ENV),$(PORT_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_top_1_2,lsched_top,$(TOP12),$(TOP12_ENV),$(TOP12_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_port_1_3,lsched_port,$(PORT13),$(PORT_ENV),$(PORT_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_top_1_3,lsched_top,$(TOP13),$(TOP13_ENV),$(TOP13_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_port_1_4,lsched_port,$(PORT14),$(PORT_ENV),$(PORT_HANDOFF_LIBS)))
$(eval $(call handoff_level,lsched_top_1_4,lsched_top,$(TOP14),$(TOP14_ENV),$(TOP14_HANDOFF_LIBS)))

# PARTITION VIEWS
# The abstract and timing views that the top was built with.
$(PORT_HANDOFF)/lsched_port.lef: $(PORT)/lsched_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(PORT_HANDOFF)/lsched_port_%.lib: $(PORT)/lsched_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(PORT12_HANDOFF)/lsched_port.lef: $(PORT12)/lsched_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(PORT12_HANDOFF)/lsched_port_%.lib: $(PORT12)/lsched_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(PORT13_HANDOFF)/lsched_port.lef: $(PORT13)/lsched_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(PORT13_HANDOFF)/lsched_port_%.lib: $(PORT13)/lsched_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(PORT14_HANDOFF)/lsched_port.lef: $(PORT14)/lsched_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(PORT14_HANDOFF)/lsched_port_%.lib: $(PORT14)/lsched_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# The top as a block: its abstract with the notch open and a timing view a corner, each corner in a
# session of its own, from the r1 constraints and the partition's view at that corner.
# $(call top_view_env,CORNER,LAYOUT_DIR,OUT_DIR,PORT_DIR)
top_view_env = MACRO_LEFS="$(TOP_SRAM_LEFS) $4/lsched_port.lef" MACRO_LIBS="$(TOP_SRAM_LIBS) $4/lsched_port_$1.lib" \
  DB_IN=$2/6_final.odb SDC_FILE=constraints/lsched_top.r1.sdc OUT_DIR=$3
TOP_VIEW_INPUTS = flow/block_views.tcl flow/setup.tcl $(TOP_SDC) $(foreach view,slow fast typical,$1/lsched_port_$(view).lib)

# $(call top_views,FOLDER,LAYOUT_DIR,PORT_DIR): the views of the top in $(HANDOFF)/FOLDER, from the
# final layout in LAYOUT_DIR with the partition's views in PORT_DIR.
define top_views
$(HANDOFF)/$1/lsched_top.lef: $2/6_final.odb $(call TOP_VIEW_INPUTS,$3)
	@mkdir -p $$(@D)/logs
	$$(call pnr,$(HANDOFF)/$1,views_slow,flow/block_views.tcl,$$(call top_view_env,slow,$2,$(HANDOFF)/$1,$3) CORNER=SS,$(TOP_UNLOADED))

$(HANDOFF)/$1/lsched_top_slow.lib: $(HANDOFF)/$1/lsched_top.lef ;

$(HANDOFF)/$1/lsched_top_fast.lib: $2/6_final.odb $(call TOP_VIEW_INPUTS,$3)
	@mkdir -p $$(@D)/logs
	$$(call pnr,$(HANDOFF)/$1,views_fast,flow/block_views.tcl,$$(call top_view_env,fast,$2,$(HANDOFF)/$1,$3) CORNER=FF,$(TOP_UNLOADED))

$(HANDOFF)/$1/lsched_top_typical.lib: $2/6_final.odb $(call TOP_VIEW_INPUTS,$3)
	@mkdir -p $$(@D)/logs
	$$(call pnr,$(HANDOFF)/$1,views_typical,flow/block_views.tcl,$$(call top_view_env,typical,$2,$(HANDOFF)/$1,$3) CORNER=TT,$(TOP_UNLOADED))
endef

$(eval $(call top_views,lsched_top,$(TOP),$(PORT)))
$(eval $(call top_views,lsched_top_eco,$(ECO_TOP),$(PORT)))
$(eval $(call top_views,lsched_top_1_2,$(TOP12),$(PORT12)))
$(eval $(call top_views,lsched_top_1_3,$(TOP13),$(PORT13)))
$(eval $(call top_views,lsched_top_1_4,$(TOP14),$(PORT14)))

# LISTINGS
# $(call handoff_views,FOLDER,LEVEL,LAYOUT_DIR,LAYOUT_WRITER,LEF_AND_LIBERTY_WRITER): every view in
# the folder with its writer.
handoff_views = \
  --view $(HANDOFF)/$1/$2.odb "$4, copied from $3/6_final.odb" \
  --view $(HANDOFF)/$1/$2.def "$4, copied from $3/6_final.def" \
  --view $(HANDOFF)/$1/$2.gds "GDS merge (flow/stream_gds.py), copied from $3/6_final.gds" \
  --view $(HANDOFF)/$1/$2.lef "$5 at SS" \
  --view $(HANDOFF)/$1/$2_slow.lib "$5 at SS" \
  --view $(HANDOFF)/$1/$2_fast.lib "$5 at FF" \
  --view $(HANDOFF)/$1/$2_typical.lib "$5 at TT" \
  --view $(HANDOFF)/$1/$2.v "flow/handoff.tcl without fill and tap cells" \
  --view $(HANDOFF)/$1/$2_physical.v "flow/handoff.tcl with fill and tap cells and supplies" \
  --view $(HANDOFF)/$1/$2_$(HANDOFF_SPEF).spef "extraction of the $4, copied from $3/6_final.spef" \
  $(foreach mode,$(HANDOFF_MODES),--view $(HANDOFF)/$1/$2.$(mode).sdc "flow/handoff_sdc.tcl from constraints/$2.$(mode).sdc and read alone") \
  --view $(HANDOFF)/$1/$2.pins.rst "scripts/def_pins.py from the DEF"

# $(call HANDOFF_FILES,FOLDER,LEVEL)
HANDOFF_FILES = $(addprefix $(HANDOFF)/$1/$2,.odb .def .gds .lef _slow.lib _fast.lib _typical.lib .v _physical.v \
  _$(HANDOFF_SPEF).spef $(HANDOFF_MODES:%=.%.sdc) .pins.rst)

$(PORT_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_port,lsched_port) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_port --out $@ \
	  $(call handoff_views,lsched_port,lsched_port,$(PORT),final stage,abstract stage (flow/abstract.tcl) copied from $(PORT))

$(TOP_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_top,lsched_top) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_top --out $@ \
	  $(call handoff_views,lsched_top,lsched_top,$(TOP),final stage,flow/block_views.tcl)

$(ECO_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_top_eco,lsched_top) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_top --out $@ \
	  --layout "the release 1.1 ECO of the routed release 1.0 top (scripts/eco.mk and flow/eco_stage.tcl)" \
	  $(call handoff_views,lsched_top_eco,lsched_top,$(ECO_TOP),release 1.1 ECO stage (flow/eco_stage.tcl),flow/block_views.tcl)

$(PORT12_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_port_1_2,lsched_port) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_port --out $@ \
	  --layout "the release 1.2 ECO of the routed release 1.0 partition (scripts/eco12.mk and flow/eco_stage.tcl)" \
	  $(call handoff_views,lsched_port_1_2,lsched_port,$(PORT12),release 1.2 ECO stage (flow/eco_stage.tcl),abstract stage (flow/abstract.tcl) copied from $(PORT12))

$(TOP12_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_top_1_2,lsched_top) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_top --out $@ \
	  --layout "the release 1.2 ECO of the routed release 1.1 top (scripts/eco12.mk and flow/eco_stage.tcl)" \
	  $(call handoff_views,lsched_top_1_2,lsched_top,$(TOP12),release 1.2 ECO stage (flow/eco_stage.tcl),flow/block_views.tcl)

$(PORT13_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_port_1_3,lsched_port) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_port --out $@ \
	  --layout "the release 1.3 recovery of the routed release 1.2 partition (scripts/eco13.mk, flow/recover_stage.tcl and flow/hold_stage.tcl)" \
	  $(call handoff_views,lsched_port_1_3,lsched_port,$(PORT13),release 1.3 hold stage (flow/hold_stage.tcl),abstract stage (flow/abstract.tcl) copied from $(PORT13))

$(TOP13_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_top_1_3,lsched_top) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_top --out $@ \
	  --layout "the release 1.3 recovery of the routed release 1.2 top (scripts/eco13.mk, flow/recover_stage.tcl and flow/hold_stage.tcl)" \
	  $(call handoff_views,lsched_top_1_3,lsched_top,$(TOP13),release 1.3 hold stage (flow/hold_stage.tcl),flow/block_views.tcl)

$(PORT14_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_port_1_4,lsched_port) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_port --out $@ \
	  --layout "the release 1.4 ECO of the routed release 1.2 partition (scripts/eco14.mk and flow/eco_stage.tcl)" \
	  $(call handoff_views,lsched_port_1_4,lsched_port,$(PORT14),release 1.4 ECO stage (flow/eco_stage.tcl),abstract stage (flow/abstract.tcl) copied from $(PORT14))

$(TOP14_HANDOFF)/listing.txt: $(call HANDOFF_FILES,lsched_top_1_4,lsched_top) scripts/handoff_listing.py
	python3 -B scripts/handoff_listing.py --level lsched_top --out $@ \
	  --layout "the release 1.4 ECO of the routed release 1.2 top (scripts/eco14.mk and flow/eco_stage.tcl)" \
	  $(call handoff_views,lsched_top_1_4,lsched_top,$(TOP14),release 1.4 ECO stage (flow/eco_stage.tcl),flow/block_views.tcl)

# REFUSALS
# The listing must refuse an empty view, and the SDC check must refuse a written SDC whose core
# clock is faster and one that names a port that the partition lacks.
HANDOFF_BAD := $(HANDOFF)/bad
PORT_SDC_ALONE = $(call sdc_alone,lsched_port,lsched_port,$1,$(HANDOFF_BAD)/$2,$(PORT_HANDOFF_LIBS))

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
