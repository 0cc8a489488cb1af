BUILD ?= build
# not taken from the environment, so that every machine runs the same
NUM_CORES = 4
FLOW_HOME ?= /opt/orfs/flow
SDC_HELPER_DIR ?= /opt/signoff

include tools/tools.mk
include flow/common/kit.mk

BUILD_DIR := $(abspath $(BUILD))
PLATFORM_DIR := $(BUILD_DIR)/platform/ihp-sg13g2
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

.PHONY: help ci platform clean
.DELETE_ON_ERROR:

help:
	@echo "each level, LEVEL = pipe or top:"
	@echo "  synth-LEVEL floorplan-LEVEL gpl-LEVEL place-LEVEL"
	@echo "  check-LEVEL equiv-LEVEL timing-LEVEL picture-LEVEL"
	@echo "  cts-LEVEL grt-LEVEL route-LEVEL final-LEVEL gds-LEVEL spef-LEVEL layout-LEVEL"
	@echo "partition only: outline-pipe abstract-pipe abstract-pipe150 abstract-pipeb0 abstract-pipec"
	@echo "signoff: the released designs, the 150 MHz grade, revisions B and C and derivative D to GDS, sign-off of each level and the own checks"
	@echo "  signoff-released, signoff-grade, signoff-revb, signoff-revc, signoff-revd: one of the five parts"
	@echo "revision C: revc-copy, revc-traces (port traces against B1), revc-rc3 (error bit with a zero u fraction)"
	@echo "derivative D: revd-copy, revd-tb, revd-cases, revd-own, revd-pixels, revd-reads, revd-hazards, revd-errors, spare-reach, spare-free-list,"
	@echo "  sram-timing-piped-routed, floorplan-check-piped, floorplan-check-topd, revd-power-tables, revd-reach-tables, revd-budget, revd-picture; levels piped and topd"
	@echo "each level of the 150 MHz grade and of revisions B0 and C: the targets above with LEVEL = pipe150, top150, pipeb0, topb0, pipec or topc"
	@echo "revision B1 on B0's routed databases: revb-synth revb-pipe revb-top mask-list"
	@echo "handoff: the hand-off files of the released designs, the grade, revisions B and C and derivative D (handoff-d)"
	@echo "make -j7 drc-extra: the seven tops and the seven partitions against the extra rules, D's as drc-extra-d and drc-extra-pipe-tmu_pipe_d"
	@echo "ci: what continuous integration runs; model: the protocol models"
	@echo "bench, bench-sim: the testbench in Verilator and in the simulator"

# continuous integration: sources, bench and mutants, the bench again with
# the checks inside the design that sign-off does not compile, the partition
# through global placement with its checks and proof, both levels placed for
# the early sign-off runs, the floorplan check, and the late change's copy
SIGNOFF = signoff run
CI_OUT = $(BUILD)/signoff/ci

.PHONY: ci ci-model ci-bench ci-layout ci-early ci-floorplan model bench bench-sim floorplan-files readme-picture partition-picture

ci: ci-model ci-bench bench ci-layout ci-early ci-floorplan own-checks-test ci-eco ci-grade ci-revb ci-revc ci-revd

ci-model:
	python3 model/tmu_model.py --self-test
	python3 tests/gen_cases.py --check
	tests/region/run.sh

# Sign-off's lock, design, bench, coverage and mutant checks of every
# configuration built from RTL, five runs side by side, each in its own
# folder. A run's log is shown once it ends.
# The tops' mutant runs take about twice the partitions', so they start first.
CI_BENCH_CONFIGS = loach_tmu loach_tmu_150 loach_tmu_b0 loach_tmu_b1 loach_tmu_c loach_tmu_d \
  tmu_pipe tmu_pipe_150 tmu_pipe_b0 tmu_pipe_b1 tmu_pipe_c tmu_pipe_d

ci-bench: eco-copy grade-copy revb-copy revc-copy revd-copy
	$(MAKE) --no-print-directory -j 5 $(addprefix ci-bench-,$(CI_BENCH_CONFIGS))

ci-bench-%:
	@mkdir -p $(CI_OUT)
	@$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI_OUT)/$* \
	  > $(CI_OUT)/$*.log 2>&1; status=$$?; cat $(CI_OUT)/$*.log; exit $$status

ci-layout: check-pipe equiv-pipe place-pipe abstract-pipe place-top check-top

ci-early: ci-layout
	$(SIGNOFF) signoff/tmu_pipe.toml --early $(pipe_DIR)/gpl.def --out $(CI_OUT)/tmu_pipe.early
	$(SIGNOFF) signoff/loach_tmu.toml --early $(top_DIR)/place.def --out $(CI_OUT)/loach_tmu.early

ci-floorplan: ci-layout
	python3 flow/loach_tmu/floorplan.py --check
	python3 scripts/check_floorplan.py --pipe-def $(pipe_DIR)/gpl.def --top-def $(top_DIR)/place.def
	python3 tests/floorplan/run.py

# the top's die, straps and feed points follow the partition outline
floorplan-files:
	python3 flow/loach_tmu/floorplan.py

# protocol models, outside CI
model:
	model/murphi/run.sh $(BUILD)/murphi

# the bench in Verilator and in the simulator, outside sign-off
bench:
	BUILD_DIR=$(BUILD)/tb tb/run.sh verilator

bench-sim:
	BUILD_DIR=$(BUILD)/tb-sim SIM_CMD="$(SIM_CMD)" tb/run.sh sim

# run-time copy of the platform
platform: $(PLATFORM_DIR)/views.txt

$(PLATFORM_DIR)/views.txt: flow/common/platform.sh
	flow/common/platform.sh $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM_DIR)

clean:
	rm -rf $(BUILD_DIR)/tmu_pipe $(BUILD_DIR)/loach_tmu $(BUILD_DIR)/platform

# levels
pipe_NAME = tmu_pipe
pipe_DESIGN ?= designs/tmu_pipe.json
pipe_SDC ?= constraints/tmu_pipe.func.sdc
pipe_BOXES =
pipe_VIEWS =
pipe_GDS_INPUTS = flow/common/pin_shapes.py

top_NAME = loach_tmu
top_DESIGN ?= design.json
top_SDC ?= constraints/loach_tmu.func.sdc
top_BOXES = tmu_pipe
top_VIEWS = $(BUILD)/tmu_pipe/tmu_pipe.lef $(BUILD)/tmu_pipe/tmu_pipe_slow.lib $(BUILD)/tmu_pipe/tmu_pipe_fast.lib $(BUILD)/tmu_pipe/tmu_pipe_typ.lib
top_GDS_INPUTS = flow/common/pin_shapes.py $(BUILD)/tmu_pipe/final.gds

# The sources are the "files" and "inc" lists of a level's JSON file.
json_list = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2], [])))' $(1) $(2)))

LAYOUT_INPUTS = $(addprefix flow/common/,kit.mk platform.mk tracks.tcl fastroute.tcl scan_swap.tcl scan_stitch.tcl port_nets.tcl)

stage_time = /usr/bin/time -f '%e s' -o

# Each stage keeps a digest of its own settings, rewritten only when they
# change, so that a stage restarts for an edit of its settings and not for a
# touched file. $(1) digest, $(2) files, $(3) make values
settings = @mkdir -p $(dir $(1)); { md5sum $(2) /dev/null; echo '$(3)'; } > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# settings read only by the stages after placement
LATE_INPUTS = cts.mk route.mk pre_global_route.tcl

.PHONY: FORCE
FORCE:

# layout tool alone on a saved stage: $(1) variables, $(2) script
layout_run = $(1) $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(2)

# $(1) level
define level_rules
$(1)_RTL := $$(call json_list,$$($(1)_DESIGN),files)
$(1)_INC := $$(call json_list,$$($(1)_DESIGN),inc)
$(1)_WORK ?= $$($(1)_NAME)
$(1)_FLOWDIR ?= flow/$$($(1)_NAME)
$(1)_DIR := $(BUILD)/$$($(1)_WORK)
$(1)_RESULTS := $(BUILD_DIR)/$$($(1)_WORK)/results/ihp-sg13g2/$$($(1)_NAME)/base
$(1)_LIBS := $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $$(filter %_slow.lib,$$($(1)_VIEWS))
$(1)_LEFS := $(TECH_LEF_KIT) $(STD_LEF) $(SRAM_LEF) $$(filter %.lef,$$($(1)_VIEWS))
$(1)_CONFIG := $$($(1)_FLOWDIR)/config.mk
$(1)_FLOW := $$($(1)_CONFIG) $$(filter-out $$(addprefix $$($(1)_FLOWDIR)/,$$(LATE_INPUTS)),$$(wildcard $$($(1)_FLOWDIR)/*.tcl $$($(1)_FLOWDIR)/*.mk)) $(LAYOUT_INPUTS) $$($(1)_FLOW_EXTRA)
$(1)_CTS_INPUTS := $$(wildcard $$($(1)_FLOWDIR)/cts.mk) flow/common/post_cts.tcl $$($(1)_CTS_EXTRA)
$(1)_GRT_INPUTS := $$(wildcard $$($(1)_FLOWDIR)/route.mk $$($(1)_FLOWDIR)/pre_global_route.tcl) flow/common/fastroute.tcl $$($(1)_GRT_EXTRA)
$(1)_ROUTE_INPUTS := $$(wildcard $$($(1)_FLOWDIR)/route.mk) $$($(1)_ROUTE_EXTRA)
$(1)_FINAL_INPUTS := flow/common/final.mk
$(1)_SPEFS := $$(foreach corner,slow typ fast,$(BUILD)/$$($(1)_WORK)/$$($(1)_NAME)_$$(corner).spef)

# The stock flow runs the layout stages. Synthesis is done here, and its
# results are handed over as old files that the flow must not remake.
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$$($(1)_CONFIG) PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD_DIR) \
  WORK_HOME=$(BUILD_DIR)/$$($(1)_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(LAYOUT_EXE) SDC_FILE=$$(abspath $$($(1)_SDC)) $(LAYOUT_FLOW_ARGS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) check-$(1) equiv-$(1) timing-$(1) picture-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) spef-$(1) area-$(1) layout-$(1)

synth-$(1): $$($(1)_DIR)/synth/$$($(1)_NAME).v
floorplan-$(1): $$($(1)_DIR)/floorplan.def
gpl-$(1): $$($(1)_DIR)/gpl.def
place-$(1): $$($(1)_DIR)/place.def $$($(1)_DIR)/place.png $$($(1)_DIR)/timing.rpt
check-$(1): $$($(1)_DIR)/gpl.check
equiv-$(1): $$($(1)_DIR)/equiv/proved
timing-$(1): $$($(1)_DIR)/timing.rpt
picture-$(1): $$($(1)_DIR)/place.png
cts-$(1): $$($(1)_DIR)/cts.def
grt-$(1): $$($(1)_DIR)/grt.def
route-$(1): $$($(1)_DIR)/route.def
final-$(1): $$($(1)_DIR)/final.def
gds-$(1): $$($(1)_DIR)/final.gds
spef-$(1): $$($(1)_SPEFS)
area-$(1): $$($(1)_DIR)/area.rpt
layout-$(1): $$($(1)_DIR)/final.gds $$($(1)_SPEFS) $$($(1)_DIR)/area.rpt $$($(1)_DIR)/final.png

$$($(1)_DIR)/synth/$$($(1)_NAME).v: $$($(1)_DESIGN) $$($(1)_RTL) $$($(1)_SDC) $$($(1)_VIEWS) tools/synth.tcl
	@test -f $$($(1)_DESIGN) || { echo "$$($(1)_DESIGN) is missing"; exit 1; }
	mkdir -p $$(@D)
	rm -rf $$(@D)/stages
	SYNTH_TOP=$$($(1)_NAME) SYNTH_OUT=$$(@D) SYNTH_FILES="$$($(1)_RTL)" SYNTH_INCLUDES="$$($(1)_INC)" \
	SYNTH_BLACKBOXES="$$($(1)_BOXES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) \
	$(stage_time) $$(@D)/time.txt $(SYNTH_RUN) > $$(@D)/synth.log 2>&1
	@cat $$(@D)/figures.txt

# floorplan: macros, pins, scan flops and the power grid
$$($(1)_DIR)/floorplan.settings: FORCE
	$$(call settings,$$@,$$($(1)_FLOW),$(LAYOUT_PLACE_ARGS))

$$($(1)_DIR)/floorplan.def: $$($(1)_DIR)/synth/$$($(1)_NAME).v $$($(1)_SDC) $$($(1)_DIR)/floorplan.settings $(PLATFORM_DIR)/views.txt
	mkdir -p $$($(1)_RESULTS)
	rm -f $$($(1)_RESULTS)/[123]_*
	cp $$< $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$(stage_time) $$($(1)_DIR)/floorplan.time $$($(1)_ORFS) do-1_synth do-floorplan
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/2_floorplan.odb DEF_FILE=$$@,flow/common/write_def.tcl)

# global placement, with the scan chains stitched by location
$$($(1)_DIR)/gpl.def: $$($(1)_DIR)/floorplan.def
	$(stage_time) $$($(1)_DIR)/gpl.time $$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/3_3_place_gp.odb DEF_FILE=$$@,flow/common/write_def.tcl)

# repair and detailed placement
$$($(1)_DIR)/place.def: $$($(1)_DIR)/gpl.def
	$(stage_time) $$($(1)_DIR)/place.time $$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/3_place.odb DEF_FILE=$$@,flow/common/write_def.tcl)

# clock tree, then timing repair on constraints read again over the tree
$$($(1)_DIR)/cts.settings: FORCE
	$$(call settings,$$@,$$($(1)_CTS_INPUTS),$(LAYOUT_CTS_ARGS))

$$($(1)_DIR)/cts.def: $$($(1)_DIR)/place.def $$($(1)_DIR)/cts.settings
	$(stage_time) $$($(1)_DIR)/cts.time $$($(1)_ORFS) do-4_1_cts do-4_cts
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/4_cts.odb DEF_FILE=$$@,flow/common/write_def.tcl)

# global route with repair and antenna diodes
$$($(1)_DIR)/grt.settings: FORCE
	$$(call settings,$$@,$$($(1)_GRT_INPUTS),)

$$($(1)_DIR)/grt.def: $$($(1)_DIR)/cts.def $$($(1)_DIR)/grt.settings
	$(stage_time) $$($(1)_DIR)/grt.time $$($(1)_ORFS) do-5_1_grt
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/5_1_grt.odb DEF_FILE=$$@,flow/common/write_def.tcl)

# detailed route, antenna repair and filler cells
$$($(1)_DIR)/route.settings: FORCE
	$$(call settings,$$@,$$($(1)_ROUTE_INPUTS),)

$$($(1)_DIR)/route.def: $$($(1)_DIR)/grt.def $$($(1)_DIR)/route.settings
	$(stage_time) $$($(1)_DIR)/route.time $$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/5_route.odb DEF_FILE=$$@,flow/common/write_def.tcl)

# final database, netlist and parasitics
$$($(1)_DIR)/final.settings: FORCE
	$$(call settings,$$@,$$($(1)_FINAL_INPUTS),)

$$($(1)_DIR)/final.def: $$($(1)_DIR)/route.def $$($(1)_DIR)/final.settings
	$(stage_time) $$($(1)_DIR)/final.time $$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $$($(1)_RESULTS)/6_final.def $$@
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_DIR)/final.v

# GDS by the flow's merge, with the pin shapes also on the drawing datatype
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def $$($(1)_GDS_INPUTS)
	$(stage_time) $$($(1)_DIR)/gds.time $$($(1)_ORFS) do-gds
	klayout -b -r flow/common/pin_shapes.py -rd input=$$($(1)_RESULTS)/6_final.gds -rd output=$$@

# standard-cell area over the core less the macros, as routed
$$($(1)_DIR)/area.rpt: $$($(1)_DIR)/final.def flow/common/area.tcl
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/6_final.odb FILL_PATTERN=sg13g2_fill_* AREA_REPORT=$$@,flow/common/area.tcl)
	@cat $$@

# parasitics of the routed level at each corner
$$($(1)_SPEFS) &: $$($(1)_DIR)/final.def flow/common/spef.tcl
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/6_final.odb RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF_KIT) \
	  SPEF_STEM=$$($(1)_DIR)/$$($(1)_NAME),flow/common/spef.tcl)

$$($(1)_DIR)/final.png: $$($(1)_DIR)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$$($(1)_LEFS)" PICTURE_DEF=$$< PICTURE_FILE=$$@ \
	openroad -no_init -no_splash -exit flow/common/picture.tcl

$$($(1)_DIR)/gpl.check: $$($(1)_DIR)/gpl.def flow/common/check_place.tcl
	CHECK_STAGE=3_3_place_gp CHECK_SDC=2_floorplan.sdc CHECK_SDC_SOURCE=$$(abspath $$($(1)_SDC)) \
	CHECK_REPORT=$$(abspath $$@).rpt $$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	RUN_LOG_NAME_STEM=check_gpl
	touch $$@

$$($(1)_DIR)/timing.rpt: $$($(1)_DIR)/place.def flow/common/timing.tcl
	TIMING_STAGE=3_place TIMING_SDC=3_place.sdc TIMING_REPORT=$$(abspath $$@) TIMING_HELD=scan_en \
	TIMING_HOOKS="$(TIMING_HOOKS)" $$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl \
	RUN_LOG_NAME_STEM=timing_place

$$($(1)_DIR)/place.png: $$($(1)_DIR)/place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$$($(1)_LEFS)" PICTURE_DEF=$$< PICTURE_FILE=$$@ \
	openroad -no_init -no_splash -exit flow/common/picture.tcl

# Equivalence of the globally placed netlist with the RTL, scan shift held
# off and the scan outputs left out of both.
$$($(1)_DIR)/equiv/proved: $$($(1)_DIR)/gpl.def flow/common/write_netlist.tcl $(EQUIV_RUN)
	mkdir -p $$(@D)
	rm -f $$@
	$$(call layout_run,ODB_FILE=$$($(1)_RESULTS)/3_3_place_gp.odb VERILOG_FILE=$$(@D)/netlist.v \
	  REMOVED_PORTS=scan_out,flow/common/write_netlist.tcl)
	$(stage_time) $$(@D)/time.txt $(EQUIV_RUN) $$(@D) $$($(1)_NAME) $$(@D)/netlist.v $$($(1)_DIR)/synth/stages \
	  "$$($(1)_LIBS)" "$$($(1)_RTL)" "$$($(1)_INC)" scan_out scan_en=0 test_mode=0
	touch $$@
endef

$(eval $(call level_rules,pipe))
$(eval $(call level_rules,top))

# partition outline from the synthesized area
.PHONY: outline-pipe abstract-pipe

outline-pipe: $(pipe_DIR)/synth/tmu_pipe.v
	python3 flow/tmu_pipe/outline.py $(pipe_DIR)/synth/figures.txt $(SRAM_LEF) $(STD_SLOW_LIB)

# Views of the partition for the top, one corner a session, from the routed
# database once it exists and else from the placed one, which CI uses
pipe_VIEW_STAGE ?= $(if $(wildcard $(pipe_DIR)/final.def),final,place)
pipe_VIEW_DB = $(if $(filter final,$(pipe_VIEW_STAGE)),6_final,3_place)

abstract-pipe: $(top_VIEWS)

# $(1) corner, $(2) Liberty files
view_run = $(call layout_run,ODB_FILE=$(pipe_RESULTS)/$(pipe_VIEW_DB).odb SDC_IN=$(pipe_RESULTS)/$(pipe_VIEW_DB).sdc \
  PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(2)" VIEW_LIB=$(pipe_DIR)/tmu_pipe_$(1).lib VIEW_SDC=$(pipe_DIR)/tmu_pipe_views.sdc \
  $(if $(filter final,$(pipe_VIEW_STAGE)),VIEW_SPEF=$(pipe_DIR)/tmu_pipe_$(1).spef) \
  $(if $(filter slow,$(1)),VIEW_LEF=$(pipe_DIR)/tmu_pipe.lef),flow/common/abstract.tcl)

$(top_VIEWS) &: $(pipe_DIR)/$(pipe_VIEW_STAGE).def $(if $(filter final,$(pipe_VIEW_STAGE)),$(pipe_SPEFS)) flow/common/abstract.tcl
	$(call view_run,slow,$(STD_SLOW_LIB) $(SRAM_SLOW_LIB))
	$(call view_run,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB))
	$(call view_run,typ,$(STD_TYP_LIB) $(SRAM_TYP_LIB))

# the README's picture: the routed top after the late change, from its
# merged GDS, with the partitions' own layout in place
readme-picture: $(BUILD)/loach_tmu_eco/final.gds flow/common/gds_picture.py
	mkdir -p doc/images
	klayout -b -r flow/common/gds_picture.py -rd input=$< \
	  -rd output=doc/images/loach_tmu.png -rd width=1000

# the specification's picture of the routed partition
partition-picture: $(pipe_DIR)/final.png
	mkdir -p doc/images
	cp $< doc/images/tmu_pipe.png

# Whole sign-off from a clean checkout: the released designs, the 150 MHz
# grade, then revision B. Released: the partition to GDS, its routed views, the top to
# GDS, then the late change on the partition's routed database and the top
# read with its views, one sign-off run a configuration and the own checks
# on both assemblies. The grade: both levels laid out afresh, their sign-off
# runs and the own checks on its assembly. Every part runs even after a
# failure, and any failure fails the target. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
.PHONY: signoff signoff-released signoff-grade signoff-revb signoff-revc signoff-revd

SIGNOFF_FAILED = $(BUILD)/signoff.failed
SIGNOFF_CONFIGS = tmu_pipe loach_tmu tmu_pipe_eco loach_tmu_eco
GRADE_CONFIGS = tmu_pipe_150 loach_tmu_150
REVB_CONFIGS = tmu_pipe_b0 loach_tmu_b0 tmu_pipe_b1 loach_tmu_b1
REVC_CONFIGS = tmu_pipe_c loach_tmu_c

signoff:
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) signoff-released || touch $(SIGNOFF_FAILED)
	$(MAKE) signoff-grade || touch $(SIGNOFF_FAILED)
	$(MAKE) signoff-revb || touch $(SIGNOFF_FAILED)
	$(MAKE) signoff-revc || touch $(SIGNOFF_FAILED)
	$(MAKE) signoff-revd || touch $(SIGNOFF_FAILED)
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "signoff: a level or a check failed"; exit 1; fi

signoff-released:
	rm -f $(SIGNOFF_FAILED).released
	$(MAKE) layout-pipe || touch $(SIGNOFF_FAILED).released
	$(MAKE) abstract-pipe layout-top || touch $(SIGNOFF_FAILED).released
	$(MAKE) eco-copy || touch $(SIGNOFF_FAILED).released
	$(MAKE) eco-synth eco-equiv eco-pipe eco-top || touch $(SIGNOFF_FAILED).released
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED).released; \
	done
	$(MAKE) -k own-checks || touch $(SIGNOFF_FAILED).released
	$(MAKE) -k own-checks ASSEMBLY=eco || touch $(SIGNOFF_FAILED).released
	@if [ -f $(SIGNOFF_FAILED).released ]; then echo "signoff: a released level or check failed"; exit 1; fi

# The grade's top is held to the released changed top's pins and outline, so
# that top is built first, without its sign-off.
signoff-grade:
	rm -f $(SIGNOFF_FAILED).grade
	$(MAKE) grade-copy layout-pipe150 || touch $(SIGNOFF_FAILED).grade
	$(MAKE) abstract-pipe150 layout-top150 || touch $(SIGNOFF_FAILED).grade
	$(MAKE) eco-top || touch $(SIGNOFF_FAILED).grade
	for config in $(GRADE_CONFIGS); do \
	  $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED).grade; \
	done
	$(MAKE) -k own-checks ASSEMBLY=grade || touch $(SIGNOFF_FAILED).grade
	@if [ -f $(SIGNOFF_FAILED).grade ]; then echo "signoff: a level or check of the grade failed"; exit 1; fi

# Revision B: B0 laid out afresh at both levels, B1 made on B0's routed
# databases, one sign-off run a configuration, the own checks on both
# assemblies and B1's mask list. B0's top is held to the released changed
# top's pins, so that top is built first, without its sign-off.
signoff-revb:
	rm -f $(SIGNOFF_FAILED).revb
	$(MAKE) eco-copy revb-copy layout-pipeb0 || touch $(SIGNOFF_FAILED).revb
	$(MAKE) abstract-pipeb0 layout-topb0 || touch $(SIGNOFF_FAILED).revb
	$(MAKE) eco-top || touch $(SIGNOFF_FAILED).revb
	$(MAKE) revb-synth revb-pipe revb-top || touch $(SIGNOFF_FAILED).revb
	for config in $(REVB_CONFIGS); do \
	  $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED).revb; \
	done
	$(MAKE) -k own-checks ASSEMBLY=b0 || touch $(SIGNOFF_FAILED).revb
	$(MAKE) -k own-checks ASSEMBLY=b1 || touch $(SIGNOFF_FAILED).revb
	$(MAKE) mask-list || touch $(SIGNOFF_FAILED).revb
	@if [ -f $(SIGNOFF_FAILED).revb ]; then echo "signoff: a level or check of revision B failed"; exit 1; fi

# Revision C: both levels laid out afresh, one sign-off run a configuration
# and the own checks on its assembly. C's top is held to the released changed
# top's pins, so that top is built first, without its sign-off.
signoff-revc:
	rm -f $(SIGNOFF_FAILED).revc
	$(MAKE) eco-copy revb-copy revc-copy layout-pipec || touch $(SIGNOFF_FAILED).revc
	$(MAKE) abstract-pipec layout-topc || touch $(SIGNOFF_FAILED).revc
	$(MAKE) eco-top || touch $(SIGNOFF_FAILED).revc
	for config in $(REVC_CONFIGS); do \
	  $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED).revc; \
	done
	$(MAKE) -k own-checks ASSEMBLY=c || touch $(SIGNOFF_FAILED).revc
	$(MAKE) revc-traces revc-rc3 revc-reads || touch $(SIGNOFF_FAILED).revc
	@if [ -f $(SIGNOFF_FAILED).revc ]; then echo "signoff: a level or check of revision C failed"; exit 1; fi

# The tops' layouts against the kit's extra rules as well, which a release
# of over 10,000 cells leaves out, after make signoff has signed off the
# partitions. Each run takes over half an hour, so they run side by side.
# drc-extra-pipes does the same for the partitions: sign-off's DRC of
# each partition's own configuration without --release, which runs the extra
# rules (about 11 minutes each on 2 threads).
.PHONY: drc-extra drc-extra-tops drc-extra-pipes drc-extra-frozen drc-extra-eco drc-extra-grade drc-extra-b0 drc-extra-b1 drc-extra-c drc-extra-d

DRC_EXTRA = $(BUILD)/signoff/drc_extra
DRC_EXTRA_PIPES = tmu_pipe tmu_pipe_eco tmu_pipe_150 tmu_pipe_b0 tmu_pipe_b1 tmu_pipe_c tmu_pipe_d

drc-extra: drc-extra-tops drc-extra-pipes

drc-extra-tops: drc-extra-frozen drc-extra-eco drc-extra-grade drc-extra-b0 drc-extra-b1 drc-extra-c drc-extra-d

drc-extra-pipes: $(addprefix drc-extra-pipe-,$(DRC_EXTRA_PIPES))

# not phony, so that the pattern applies; no such file is ever made
drc-extra-pipe-%:
	$(SIGNOFF) signoff/$*.toml --only drc -j 2 --out $(DRC_EXTRA)/$*

drc-extra-frozen:
	$(SIGNOFF) signoff/loach_tmu_drc.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA)/loach_tmu

drc-extra-eco:
	$(SIGNOFF) signoff/loach_tmu_drc.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA)/loach_tmu_eco \
	  -D top=$(BUILD)/loach_tmu_eco -D pipe=$(BUILD)/tmu_pipe_eco -D pipe_report=$(BUILD)/signoff/tmu_pipe_eco/report.json

drc-extra-grade:
	$(SIGNOFF) signoff/loach_tmu_drc.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA)/loach_tmu_150 \
	  -D top=$(BUILD)/loach_tmu_150 -D pipe=$(BUILD)/tmu_pipe_150 -D pipe_report=$(BUILD)/signoff/tmu_pipe_150/report.json

drc-extra-b0:
	$(SIGNOFF) signoff/loach_tmu_drc.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA)/loach_tmu_b0 \
	  -D top=$(BUILD)/loach_tmu_b0 -D pipe=$(BUILD)/tmu_pipe_b0 -D pipe_report=$(BUILD)/signoff/tmu_pipe_b0/report.json

drc-extra-b1:
	$(SIGNOFF) signoff/loach_tmu_drc.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA)/loach_tmu_b1 \
	  -D top=$(BUILD)/loach_tmu_b1 -D pipe=$(BUILD)/tmu_pipe_b1 -D pipe_report=$(BUILD)/signoff/tmu_pipe_b1/report.json

drc-extra-c:
	$(SIGNOFF) signoff/loach_tmu_drc.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA)/loach_tmu_c \
	  -D top=$(BUILD)/loach_tmu_c -D pipe=$(BUILD)/tmu_pipe_c -D pipe_report=$(BUILD)/signoff/tmu_pipe_c/report.json

# D's banks, die and feed points are its own, so its top has a configuration
# of its own rather than variables on the released one.
drc-extra-d:
	$(SIGNOFF) signoff/loach_tmu_d_drc.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA)/loach_tmu_d \
	  -D top=$(BUILD)/loach_tmu_d -D pipe=$(BUILD)/tmu_pipe_d -D pipe_report=$(BUILD)/signoff/tmu_pipe_d/report.json

-include scripts/checks.mk
-include scripts/handoff.mk
-include eco/eco.mk
-include flow/eco.mk
-include grade/grade.mk
-include revb/revb.mk
-include revc/revc.mk
-include revd/revd.mk
