BUILD ?= build
# not taken from the environment, so that every machine runs the same
NUM_CORES = 4
FLOW_HOME ?= /opt/orfs/flow
SDC_HELPER_DIR ?= /opt/signoff

include tools/tools.mk
include flow/common/kit.mk

BUILD_DIR := $(abspath $(BUILD))
PLATFORM_DIR := $(BUILD_DIR)/platform/ihp-sg13g2

.PHONY: help ci platform clean
.DELETE_ON_ERROR:

help:
	@echo "each level, LEVEL = pipe or top:"
	@echo "  synth-LEVEL floorplan-LEVEL gpl-LEVEL place-LEVEL"
	@echo "  check-LEVEL equiv-LEVEL timing-LEVEL picture-LEVEL"
	@echo "partition only: outline-pipe abstract-pipe"
	@echo "ci: what continuous integration runs; model: the protocol models"
	@echo "bench, bench-sim: the testbench in Verilator and in the simulator"

# continuous integration: sources, bench and mutants, the partition through
# global placement with its checks and proof, both levels placed for the
# early sign-off runs, and the floorplan check
SIGNOFF = signoff run
CI_OUT = $(BUILD)/signoff/ci

.PHONY: ci ci-model ci-bench ci-layout ci-early ci-floorplan model bench bench-sim floorplan-files readme-picture

ci: ci-model ci-bench ci-layout ci-early ci-floorplan

ci-model:
	python3 model/tmu_model.py --self-test
	python3 tests/gen_cases.py --check
	tests/region/run.sh

ci-bench:
	$(SIGNOFF) signoff/loach_tmu.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/loach_tmu
	$(SIGNOFF) signoff/tmu_pipe.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tmu_pipe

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

top_NAME = loach_tmu
top_DESIGN ?= design.json
top_SDC ?= constraints/loach_tmu.func.sdc
top_BOXES = tmu_pipe
top_VIEWS = $(BUILD)/tmu_pipe/tmu_pipe.lef $(BUILD)/tmu_pipe/tmu_pipe_slow.lib $(BUILD)/tmu_pipe/tmu_pipe_fast.lib $(BUILD)/tmu_pipe/tmu_pipe_typ.lib

# The sources are the "files" and "inc" lists of a level's JSON file.
json_list = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2], [])))' $(1) $(2)))

LAYOUT_INPUTS = $(addprefix flow/common/,kit.mk platform.mk tracks.tcl fastroute.tcl scan_swap.tcl scan_stitch.tcl)

stage_time = /usr/bin/time -f '%e s' -o

# layout tool alone on a saved stage: $(1) variables, $(2) script
layout_run = $(1) $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(2)

# $(1) level
define level_rules
$(1)_RTL := $$(call json_list,$$($(1)_DESIGN),files)
$(1)_INC := $$(call json_list,$$($(1)_DESIGN),inc)
$(1)_DIR := $(BUILD)/$$($(1)_NAME)
$(1)_RESULTS := $(BUILD_DIR)/$$($(1)_NAME)/results/ihp-sg13g2/$$($(1)_NAME)/base
$(1)_LIBS := $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $$(filter %_slow.lib,$$($(1)_VIEWS))
$(1)_LEFS := $(TECH_LEF_KIT) $(STD_LEF) $(SRAM_LEF) $$(filter %.lef,$$($(1)_VIEWS))
$(1)_CONFIG := flow/$$($(1)_NAME)/config.mk
$(1)_FLOW := $$($(1)_CONFIG) $$(wildcard flow/$$($(1)_NAME)/*.tcl flow/$$($(1)_NAME)/*.mk) $(LAYOUT_INPUTS)

# The stock flow runs the layout stages. Synthesis is done here, and its
# results are handed over as old files that the flow must not remake.
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$$($(1)_CONFIG) PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD_DIR) \
  WORK_HOME=$(BUILD_DIR)/$$($(1)_NAME) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(LAYOUT_EXE) SDC_FILE=$$(abspath $$($(1)_SDC)) $(LAYOUT_FLOW_ARGS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) check-$(1) equiv-$(1) timing-$(1) picture-$(1)

synth-$(1): $$($(1)_DIR)/synth/$$($(1)_NAME).v
floorplan-$(1): $$($(1)_DIR)/floorplan.def
gpl-$(1): $$($(1)_DIR)/gpl.def
place-$(1): $$($(1)_DIR)/place.def $$($(1)_DIR)/place.png $$($(1)_DIR)/timing.rpt
check-$(1): $$($(1)_DIR)/gpl.check
equiv-$(1): $$($(1)_DIR)/equiv/proved
timing-$(1): $$($(1)_DIR)/timing.rpt
picture-$(1): $$($(1)_DIR)/place.png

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
$$($(1)_DIR)/floorplan.def: $$($(1)_DIR)/synth/$$($(1)_NAME).v $$($(1)_SDC) $$($(1)_FLOW) $(PLATFORM_DIR)/views.txt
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

# views of the placed partition for the top, one corner a session
abstract-pipe: $(top_VIEWS)

$(top_VIEWS) &: $(pipe_DIR)/place.def flow/common/abstract.tcl
	$(call layout_run,ODB_FILE=$(pipe_RESULTS)/3_place.odb SDC_IN=$(pipe_RESULTS)/3_place.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(STD_SLOW_LIB) $(SRAM_SLOW_LIB)" VIEW_LIB=$(pipe_DIR)/tmu_pipe_slow.lib \
	  VIEW_LEF=$(pipe_DIR)/tmu_pipe.lef VIEW_SDC=$(pipe_DIR)/tmu_pipe_views.sdc,flow/common/abstract.tcl)
	$(call layout_run,ODB_FILE=$(pipe_RESULTS)/3_place.odb SDC_IN=$(pipe_RESULTS)/3_place.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(STD_FAST_LIB) $(SRAM_FAST_LIB)" VIEW_LIB=$(pipe_DIR)/tmu_pipe_fast.lib \
	  VIEW_SDC=$(pipe_DIR)/tmu_pipe_views.sdc,flow/common/abstract.tcl)
	$(call layout_run,ODB_FILE=$(pipe_RESULTS)/3_place.odb SDC_IN=$(pipe_RESULTS)/3_place.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(STD_TYP_LIB) $(SRAM_TYP_LIB)" VIEW_LIB=$(pipe_DIR)/tmu_pipe_typ.lib \
	  VIEW_SDC=$(pipe_DIR)/tmu_pipe_views.sdc,flow/common/abstract.tcl)

# the README's picture of the top, four microns a pixel
readme-picture: $(top_DIR)/place.def flow/common/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(top_LEFS)" PICTURE_DEF=$< PICTURE_FILE=doc/images/loach_tmu.png \
	PICTURE_RESOLUTION=4 openroad -no_init -no_splash -exit flow/common/picture.tcl
