# Revision B: B0 is the changed design laid out afresh with spare cells at
# both levels, B1 a metal-only change of B0. Included by the top Makefile
# after the level rules and eco/eco.mk, whose variables it reads.

REVB_DIR = $(BUILD)/revb

# levels of B0: the design's own names, built under their own folders from
# the late change's copy
pipeb0_NAME = tmu_pipe
pipeb0_WORK = tmu_pipe_b0
pipeb0_FLOWDIR = flow/tmu_pipe_b0
pipeb0_DESIGN = designs/tmu_pipe_b0.json
pipeb0_SDC = constraints/tmu_pipe.func.sdc
pipeb0_BOXES =
pipeb0_VIEWS =
pipeb0_GDS_INPUTS = flow/common/pin_shapes.py
pipeb0_FLOW_EXTRA = $(pipe_FLOW) flow/common/spares.tcl
pipeb0_CTS_EXTRA = $(pipe_CTS_INPUTS)
pipeb0_GRT_EXTRA = $(pipe_GRT_INPUTS)
pipeb0_ROUTE_EXTRA = $(pipe_ROUTE_INPUTS)

topb0_NAME = loach_tmu
topb0_WORK = loach_tmu_b0
topb0_FLOWDIR = flow/loach_tmu_b0
topb0_DESIGN = designs/loach_tmu_b0.json
topb0_SDC = constraints/loach_tmu.func.sdc
topb0_BOXES = tmu_pipe
topb0_VIEWS = $(BUILD)/tmu_pipe_b0/tmu_pipe.lef $(BUILD)/tmu_pipe_b0/tmu_pipe_slow.lib \
  $(BUILD)/tmu_pipe_b0/tmu_pipe_fast.lib $(BUILD)/tmu_pipe_b0/tmu_pipe_typ.lib
topb0_GDS_INPUTS = flow/common/pin_shapes.py $(BUILD)/tmu_pipe_b0/final.gds
topb0_FLOW_EXTRA = $(top_FLOW) flow/common/spares.tcl
topb0_CTS_EXTRA = $(top_CTS_INPUTS)
topb0_GRT_EXTRA = $(top_GRT_INPUTS)
topb0_ROUTE_EXTRA = $(top_ROUTE_INPUTS)

$(eval $(call level_rules,pipeb0))
$(eval $(call level_rules,topb0))

$(filter-out $(eco_RTL),$(sort $(pipeb0_RTL) $(topb0_RTL))): $(ECO_DIR)/src.applied ;

# Views of B0's partition for its top, one corner a session, from the routed
# database once it exists and else from the placed one
.PHONY: abstract-pipeb0

pipeb0_VIEW_STAGE ?= $(if $(wildcard $(pipeb0_DIR)/final.def),final,place)
pipeb0_VIEW_DB = $(if $(filter final,$(pipeb0_VIEW_STAGE)),6_final,3_place)

abstract-pipeb0: $(topb0_VIEWS)

# $(1) corner, $(2) Liberty files
viewb0_run = $(call layout_run,ODB_FILE=$(pipeb0_RESULTS)/$(pipeb0_VIEW_DB).odb \
  SDC_IN=$(pipeb0_RESULTS)/$(pipeb0_VIEW_DB).sdc PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(2)" \
  VIEW_LIB=$(pipeb0_DIR)/tmu_pipe_$(1).lib VIEW_SDC=$(pipeb0_DIR)/tmu_pipe_views.sdc \
  $(if $(filter final,$(pipeb0_VIEW_STAGE)),VIEW_SPEF=$(pipeb0_DIR)/tmu_pipe_$(1).spef) \
  $(if $(filter slow,$(1)),VIEW_LEF=$(pipeb0_DIR)/tmu_pipe.lef),flow/common/abstract.tcl)

$(topb0_VIEWS) &: $(pipeb0_DIR)/$(pipeb0_VIEW_STAGE).def \
  $(if $(filter final,$(pipeb0_VIEW_STAGE)),$(pipeb0_SPEFS)) flow/common/abstract.tcl
	$(call viewb0_run,slow,$(STD_SLOW_LIB) $(SRAM_SLOW_LIB))
	$(call viewb0_run,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB))
	$(call viewb0_run,typ,$(STD_TYP_LIB) $(SRAM_TYP_LIB))

# B1's copy: the late change's patches, then B1's own in name order
REVB_B1_DIR = $(REVB_DIR)/b1
REVB_B1_SRC = $(REVB_B1_DIR)/src
REVB_B1_PATCHES = $(ECO_PATCHES) $(sort $(wildcard revb/b1/*.patch))

.PHONY: revb-copy

revb-copy: $(REVB_B1_DIR)/src.applied

$(REVB_B1_DIR)/src.settings: FORCE
	$(call settings,$@,$(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | sort) $(REVB_B1_PATCHES),)

$(REVB_B1_DIR)/src.applied: $(REVB_B1_DIR)/src.settings
	rm -rf $(REVB_B1_DIR)/stage $@
	mkdir -p $(REVB_B1_DIR)/stage $(REVB_B1_SRC)
	cp -r $(ECO_TREES) $(REVB_B1_DIR)/stage/
	find $(REVB_B1_DIR)/stage -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REVB_B1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(REVB_B1_DIR)/stage -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	rsync -rc --delete $(REVB_B1_DIR)/stage/ $(REVB_B1_SRC)/
	rm -rf $(REVB_B1_DIR)/stage
	touch $@

pipeb1_DESIGN = designs/tmu_pipe_b1.json
pipeb1_RTL := $(call json_list,$(pipeb1_DESIGN),files)
topb1_DESIGN = designs/loach_tmu_b1.json
topb1_RTL := $(call json_list,$(topb1_DESIGN),files)

$(sort $(pipeb1_RTL) $(topb1_RTL)): $(REVB_B1_DIR)/src.applied ;

# synthesis of B1's partition, as B0's, for the proof of the final netlist
.PHONY: revb-synth

revb-synth: $(REVB_B1_DIR)/synth/tmu_pipe.v

$(REVB_B1_DIR)/synth/tmu_pipe.v: $(pipeb1_DESIGN) $(pipeb1_RTL) $(pipeb0_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_TOP=tmu_pipe SYNTH_OUT=$(@D) SYNTH_FILES="$(pipeb1_RTL)" SYNTH_INCLUDES="$(pipeb0_INC)" \
	SYNTH_BLACKBOXES="$(pipeb0_BOXES)" SYNTH_SDC=$(pipeb0_SDC) SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	SYNTH_LIBS="$(pipeb0_LIBS)" SYNTH_LEFS="$(pipeb0_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) \
	$(stage_time) $(@D)/time.txt $(SYNTH_RUN) > $(@D)/synth.log 2>&1
	@cat $(@D)/figures.txt

# B1's partition: a metal-only change on B0's routed database. The edit and
# the routing of the changed nets run in a scratch session, whose wiring of
# those nets is spliced into B0's DEF; every other net keeps B0's wiring.
.PHONY: revb-pipe revb-top

pipeb1_DIR := $(BUILD)/tmu_pipe_b1
pipeb1_RESULTS := $(BUILD_DIR)/tmu_pipe_b1/results/ihp-sg13g2/tmu_pipe/base
pipeb1_SPEFS := $(foreach corner,slow typ fast,$(pipeb1_DIR)/tmu_pipe_$(corner).spef)
pipeb1_VIEWS := $(pipeb1_DIR)/tmu_pipe.lef $(foreach corner,slow fast typ,$(pipeb1_DIR)/tmu_pipe_$(corner).lib)
pipeb1_STEP = $(pipeb1_DIR)/step

# the site of the change: the level lerp's alpha registers, gated by its
# error register ahead of the pixel skid; their scan loads stay ungated
REVB_SOURCE = ^u_level_lerp\.pixel\\?\[(2[4-9]|3[01])\\?\]
REVB_CONTROL = ^u_level_lerp\.err_out
REVB_BITS = 8
REVB_KEEP_PINS = SCD
REVB_AND2_PENALTY = 100
# Liberty's fanout limit, which the control's new loads must keep
REVB_MAX_FANOUT = 8
# new wiring stays below Metal5, so that Metal5 and Via4 change only where a
# changed net had them in B0
REVB_BOTTOM_LAYER = Metal2
REVB_TOP_LAYER = Metal4

pipeb1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(pipeb0_CONFIG) PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD_DIR) \
  WORK_HOME=$(BUILD_DIR)/tmu_pipe_b1 FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(LAYOUT_EXE) SDC_FILE=$(abspath $(pipeb0_SDC)) $(LAYOUT_FLOW_ARGS)

revb-pipe: $(pipeb1_DIR)/final.gds $(pipeb1_SPEFS) $(pipeb1_DIR)/area.rpt $(pipeb1_DIR)/views.checked \
  $(pipeb1_DIR)/timing.rpt

$(pipeb1_STEP)/routed.def: $(pipeb0_DIR)/final.def flow/tmu_pipe_b1/edit.tcl flow/tmu_pipe_b1/route.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call layout_run,$(stage_time) $(pipeb1_DIR)/route.time env ODB_FILE=$(pipeb0_RESULTS)/6_final.odb \
	  PROJECT_DIR=$(CURDIR) STEP_DIR=$(@D) ECO_SOURCE='$(REVB_SOURCE)' ECO_CONTROL='$(REVB_CONTROL)' \
	  ECO_BITS=$(REVB_BITS) ECO_KEEP_PINS='$(REVB_KEEP_PINS)' ECO_AND2_PENALTY=$(REVB_AND2_PENALTY) ECO_MAX_FANOUT=$(REVB_MAX_FANOUT) \
	  ECO_BOTTOM_LAYER=$(REVB_BOTTOM_LAYER) ECO_TOP_LAYER=$(REVB_TOP_LAYER),flow/tmu_pipe_b1/route.tcl) \
	  > $(pipeb1_DIR)/route.log 2>&1 || { tail -20 $(pipeb1_DIR)/route.log; exit 1; }
	grep 'ECO-00' $(pipeb1_DIR)/route.log
	@if [ -s $(@D)/route_drc.rpt ]; then echo "revb: the router left violations"; head $(@D)/route_drc.rpt; exit 1; fi
	@cat $(@D)/spares_used.txt

$(pipeb1_STEP)/b1.def: $(pipeb1_STEP)/routed.def flow/tmu_pipe_b1/splice.py
	python3 flow/tmu_pipe_b1/splice.py --start $(pipeb0_DIR)/final.def --routed $< \
	  --changed $(@D)/changed_nets.txt --out $@ --report $(@D)/splice.rpt

$(pipeb1_RESULTS)/6_1_fill.odb: $(pipeb1_STEP)/b1.def flow/loach_tmu_eco/read.tcl
	mkdir -p $(@D)
	cp $(pipeb0_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	$(call layout_run,LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)" \
	  DEF_FILE=$< OUT_ODB=$@,flow/loach_tmu_eco/read.tcl) > $(pipeb1_DIR)/read.log 2>&1

$(pipeb1_DIR)/final.def: $(pipeb1_RESULTS)/6_1_fill.odb
	cp $(pipeb1_RESULTS)/6_1_fill.sdc $(pipeb1_RESULTS)/6_final.sdc
	$(stage_time) $(pipeb1_DIR)/final.time $(pipeb1_ORFS) do-6_report
	cp $(pipeb1_RESULTS)/6_final.def $@
	cp $(pipeb1_RESULTS)/6_final.v $(pipeb1_DIR)/final.v

$(pipeb1_DIR)/final.gds: $(pipeb1_DIR)/final.def flow/common/pin_shapes.py
	$(stage_time) $(pipeb1_DIR)/gds.time $(pipeb1_ORFS) do-gds
	klayout -b -r flow/common/pin_shapes.py -rd input=$(pipeb1_RESULTS)/6_final.gds -rd output=$@

$(pipeb1_DIR)/area.rpt: $(pipeb1_DIR)/final.def flow/common/area.tcl
	$(call layout_run,ODB_FILE=$(pipeb1_RESULTS)/6_final.odb FILL_PATTERN=sg13g2_fill_* AREA_REPORT=$@,flow/common/area.tcl)
	@cat $@

$(pipeb1_SPEFS) &: $(pipeb1_DIR)/final.def flow/common/spef.tcl
	$(call layout_run,ODB_FILE=$(pipeb1_RESULTS)/6_final.odb RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF_KIT) \
	  SPEF_STEM=$(pipeb1_DIR)/tmu_pipe,flow/common/spef.tcl)

# Views for the top, one corner a session. B1 keeps B0's outline, pins and
# blockages, so its abstract must equal B0's, pin order aside, which the
# DEF read in again sets.
# $(1) corner, $(2) Liberty files
viewb1_run = $(call layout_run,ODB_FILE=$(pipeb1_RESULTS)/6_final.odb SDC_IN=$(pipeb1_RESULTS)/6_final.sdc \
  PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(2)" VIEW_LIB=$(pipeb1_DIR)/tmu_pipe_$(1).lib \
  VIEW_SDC=$(pipeb1_DIR)/tmu_pipe_views.sdc VIEW_SPEF=$(pipeb1_DIR)/tmu_pipe_$(1).spef \
  $(if $(filter slow,$(1)),VIEW_LEF=$(pipeb1_DIR)/tmu_pipe.lef),flow/common/abstract.tcl)

$(pipeb1_VIEWS) &: $(pipeb1_DIR)/final.def $(pipeb1_SPEFS) flow/common/abstract.tcl
	$(call viewb1_run,slow,$(STD_SLOW_LIB) $(SRAM_SLOW_LIB))
	$(call viewb1_run,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB))
	$(call viewb1_run,typ,$(STD_TYP_LIB) $(SRAM_TYP_LIB))

$(pipeb1_DIR)/views.checked: $(pipeb1_VIEWS) $(pipeb0_DIR)/tmu_pipe.lef scripts/check_dropin.py
	rm -f $@
	python3 scripts/check_dropin.py --lef $(pipeb1_DIR)/tmu_pipe.lef --released $(pipeb0_DIR)/tmu_pipe.lef \
	  --macro tmu_pipe --out $(pipeb1_DIR)/views.txt
	touch $@

# B1's top keeps B0's netlist, placement and wiring: B0's routed DEF read
# with B1's partition views, then its report, GDS and parasitics
topb1_DIR := $(BUILD)/loach_tmu_b1
topb1_RESULTS := $(BUILD_DIR)/loach_tmu_b1/results/ihp-sg13g2/loach_tmu/base
topb1_SPEFS := $(foreach corner,slow typ fast,$(topb1_DIR)/loach_tmu_$(corner).spef)

topb1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(topb0_CONFIG) PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD_DIR) \
  WORK_HOME=$(BUILD_DIR)/loach_tmu_b1 PIPE_VIEWS=$(BUILD_DIR)/tmu_pipe_b1 FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYOUT_EXE) SDC_FILE=$(abspath $(topb0_SDC)) $(LAYOUT_FLOW_ARGS)

revb-top: $(topb1_DIR)/final.gds $(topb1_SPEFS) $(topb1_DIR)/area.rpt $(topb1_DIR)/layout.checked

$(topb1_RESULTS)/6_1_fill.odb: $(topb0_DIR)/final.def $(pipeb1_DIR)/views.checked flow/loach_tmu_eco/read.tcl
	mkdir -p $(@D) $(topb1_DIR)
	cp $(topb0_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	$(call layout_run,LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	  $(pipeb1_DIR)/tmu_pipe.lef" DEF_FILE=$(topb0_DIR)/final.def OUT_ODB=$@,flow/loach_tmu_eco/read.tcl) \
	  > $(topb1_DIR)/read.log 2>&1

$(topb1_DIR)/final.def: $(topb1_RESULTS)/6_1_fill.odb
	cp $(topb1_RESULTS)/6_1_fill.sdc $(topb1_RESULTS)/6_final.sdc
	$(stage_time) $(topb1_DIR)/final.time $(topb1_ORFS) do-6_report
	cp $(topb1_RESULTS)/6_final.def $@
	cp $(topb1_RESULTS)/6_final.v $(topb1_DIR)/final.v

$(topb1_DIR)/final.gds: $(topb1_DIR)/final.def $(pipeb1_DIR)/final.gds flow/common/pin_shapes.py
	$(stage_time) $(topb1_DIR)/gds.time $(topb1_ORFS) do-gds
	klayout -b -r flow/common/pin_shapes.py -rd input=$(topb1_RESULTS)/6_final.gds -rd output=$@

$(topb1_DIR)/area.rpt: $(topb1_DIR)/final.def flow/common/area.tcl
	$(call layout_run,ODB_FILE=$(topb1_RESULTS)/6_final.odb FILL_PATTERN=sg13g2_fill_* AREA_REPORT=$@,flow/common/area.tcl)
	@cat $@

$(topb1_SPEFS) &: $(topb1_DIR)/final.def flow/common/spef.tcl
	$(call layout_run,ODB_FILE=$(topb1_RESULTS)/6_final.odb RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF_KIT) \
	  SPEF_STEM=$(topb1_DIR)/loach_tmu,flow/common/spef.tcl)

# The top's own layout does not change, so its DEF must equal B0's.
$(topb1_DIR)/layout.checked: $(topb1_DIR)/final.def $(topb0_DIR)/final.def
	rm -f $@
	@if cmp -s $(topb0_DIR)/final.def $(topb1_DIR)/final.def; then \
	  echo "revb: B1's top DEF equals B0's"; \
	else \
	  diff $(topb0_DIR)/final.def $(topb1_DIR)/final.def | head -20; \
	  echo "revb: B1's top DEF differs from B0's"; exit 1; \
	fi
	touch $@

# B1's cases, the mask list, the spare checks and the picture
-include revb/cases.mk
-include revb/masks.mk
-include revb/checks.mk

# continuous integration of revision B (its lock, design, bench and mutant
# checks run in ci-bench): B0's partition through global placement with its
# spares, checks and proof, both B0 levels placed for the early sign-off
# runs, the floorplan check with the spares, and the bad-input tests of the
# case comparison, the mask list and the spare list
.PHONY: ci-revb ci-revb-bench ci-revb-layout ci-revb-early

ci-revb: ci-revb-early ci-revb-floorplan revb-cases mask-list-test ci-revb-spares

# the unused spare list of the hand-off, seen to fail on bad DEFs
.PHONY: ci-revb-spares

ci-revb-spares:
	python3 tests/spare_list/run.py $(REVB_DIR)/tests/spare_list

# B0's and B1's bench checks run with the others in ci-bench
ci-revb-bench: eco-copy revb-copy
	$(MAKE) --no-print-directory -j 4 $(addprefix ci-bench-,loach_tmu_b0 tmu_pipe_b0 loach_tmu_b1 tmu_pipe_b1)

ci-revb-layout: check-pipeb0 equiv-pipeb0 place-pipeb0 abstract-pipeb0 place-topb0 check-topb0

ci-revb-early: ci-revb-layout
	$(SIGNOFF) signoff/tmu_pipe_b0.toml --early $(pipeb0_DIR)/gpl.def --out $(CI_OUT)/tmu_pipe_b0.early
	$(SIGNOFF) signoff/loach_tmu_b0.toml --early $(topb0_DIR)/place.def --out $(CI_OUT)/loach_tmu_b0.early

# slack through the spare gates of the change, and of the whole partition, on
# extracted parasitics
$(pipeb1_DIR)/timing.rpt: $(pipeb1_SPEFS) flow/tmu_pipe_b1/timing.tcl
	$(call layout_run,ODB_FILE=$(pipeb1_RESULTS)/6_final.odb SDC_FILE=$(pipeb1_RESULTS)/6_final.sdc \
	  LIBS_SLOW="$(ECO_LIBS_SLOW)" LIBS_FAST="$(ECO_LIBS_FAST)" SPEF_SLOW=$(pipeb1_DIR)/tmu_pipe_slow.spef \
	  SPEF_FAST=$(pipeb1_DIR)/tmu_pipe_fast.spef SPARES_USED=$(pipeb1_STEP)/spares_used.txt \
	  TIMING_REPORT=$@,flow/tmu_pipe_b1/timing.tcl) > $(@:.rpt=.log) 2>&1
	@head -4 $@
-include revb/picture.mk
