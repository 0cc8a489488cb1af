# The 150 MHz grade: the changed design laid out afresh at 6.666 ns.
# Included by the top Makefile after the level rules and eco/eco.mk, whose
# variables it reads.

GRADE_DIR = $(BUILD)/grade
GRADE_SRC = $(GRADE_DIR)/src
# the late change's patches first, then the grade's own, in name order
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))

.PHONY: grade-copy grade-tb grade-region grade-equiv-region

# patched copy, as the late change's, redone when a source or a patch changes
grade-copy: $(GRADE_DIR)/src.applied

$(GRADE_DIR)/src.settings: FORCE
	$(call settings,$@,$(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | sort) $(GRADE_PATCHES),)

$(GRADE_DIR)/src.applied: $(GRADE_DIR)/src.settings
	rm -rf $(GRADE_DIR)/stage $@
	mkdir -p $(GRADE_DIR)/stage $(GRADE_SRC)
	cp -r $(ECO_TREES) $(GRADE_DIR)/stage/
	find $(GRADE_DIR)/stage -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(GRADE_DIR)/stage -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	rsync -rc --delete $(GRADE_DIR)/stage/ $(GRADE_SRC)/
	rm -rf $(GRADE_DIR)/stage
	touch $@

# levels of the grade: the design's own names, built under their own folders
pipe150_NAME = tmu_pipe
pipe150_WORK = tmu_pipe_150
pipe150_FLOWDIR = flow/tmu_pipe_150
pipe150_DESIGN = designs/tmu_pipe_150.json
pipe150_SDC = constraints/tmu_pipe_150.func.sdc
pipe150_BOXES =
pipe150_VIEWS =
pipe150_GDS_INPUTS = flow/common/pin_shapes.py
# the grade's flow reads the released partition's settings and overrides some
pipe150_FLOW_EXTRA = $(pipe_FLOW)
pipe150_CTS_EXTRA = $(pipe_CTS_INPUTS)
pipe150_GRT_EXTRA = $(pipe_GRT_INPUTS)
pipe150_ROUTE_EXTRA = $(pipe_ROUTE_INPUTS)

top150_NAME = loach_tmu
top150_WORK = loach_tmu_150
top150_FLOWDIR = flow/loach_tmu_150
top150_DESIGN = designs/loach_tmu_150.json
top150_SDC = constraints/loach_tmu_150.func.sdc
top150_BOXES = tmu_pipe
top150_VIEWS = $(BUILD)/tmu_pipe_150/tmu_pipe.lef $(BUILD)/tmu_pipe_150/tmu_pipe_slow.lib \
  $(BUILD)/tmu_pipe_150/tmu_pipe_fast.lib $(BUILD)/tmu_pipe_150/tmu_pipe_typ.lib
top150_GDS_INPUTS = flow/common/pin_shapes.py $(BUILD)/tmu_pipe_150/final.gds
top150_FLOW_EXTRA = $(top_FLOW)
top150_CTS_EXTRA = $(top_CTS_INPUTS)
top150_GRT_EXTRA = $(top_GRT_INPUTS)
top150_ROUTE_EXTRA = $(top_ROUTE_INPUTS)

$(eval $(call level_rules,pipe150))
$(eval $(call level_rules,top150))

# the sources of the grade's levels come from the copy
$(sort $(pipe150_RTL) $(top150_RTL)): $(GRADE_DIR)/src.applied ;

# Views of the grade's partition for its top, one corner a session, from the
# routed database once it exists and else from the placed one
.PHONY: abstract-pipe150

pipe150_VIEW_STAGE ?= $(if $(wildcard $(pipe150_DIR)/final.def),final,place)
pipe150_VIEW_DB = $(if $(filter final,$(pipe150_VIEW_STAGE)),6_final,3_place)

abstract-pipe150: $(top150_VIEWS)

# $(1) corner, $(2) Liberty files
view150_run = $(call layout_run,ODB_FILE=$(pipe150_RESULTS)/$(pipe150_VIEW_DB).odb \
  SDC_IN=$(pipe150_RESULTS)/$(pipe150_VIEW_DB).sdc PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(2)" \
  VIEW_LIB=$(pipe150_DIR)/tmu_pipe_$(1).lib VIEW_SDC=$(pipe150_DIR)/tmu_pipe_views.sdc \
  $(if $(filter final,$(pipe150_VIEW_STAGE)),VIEW_SPEF=$(pipe150_DIR)/tmu_pipe_$(1).spef) \
  $(if $(filter slow,$(1)),VIEW_LEF=$(pipe150_DIR)/tmu_pipe.lef),flow/common/abstract.tcl)

$(top150_VIEWS) &: $(pipe150_DIR)/$(pipe150_VIEW_STAGE).def \
  $(if $(filter final,$(pipe150_VIEW_STAGE)),$(pipe150_SPEFS)) flow/common/abstract.tcl
	$(call view150_run,slow,$(STD_SLOW_LIB) $(SRAM_SLOW_LIB))
	$(call view150_run,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB))
	$(call view150_run,typ,$(STD_TYP_LIB) $(SRAM_TYP_LIB))

# bench, model and region test on the grade's copy
grade-tb: grade-copy
	python3 $(GRADE_SRC)/model/tmu_model.py --self-test
	python3 $(GRADE_SRC)/tests/gen_cases.py --check
	BUILD_DIR=$(abspath $(GRADE_DIR))/tb $(GRADE_SRC)/tb/run.sh verilator

grade-region: grade-copy
	REGION_BUILD=$(abspath $(GRADE_DIR))/region $(GRADE_SRC)/tests/region/run.sh

# worst setup (slow) and hold (fast) by class of path, on the routed level
# and its extracted parasitics
.PHONY: classes-pipe150 classes-top150

classes-pipe150: $(pipe150_DIR)/classes.txt
classes-top150: $(top150_DIR)/classes.txt

# $(1) level, $(2) corner, $(3) Liberty files
class_paths = $(call layout_run,LIBS="$(3)" ODB_FILE=$($(1)_RESULTS)/6_final.odb SDC_FILE=$($(1)_SDC) \
  SPEF_FILE=$($(1)_DIR)/$($(1)_NAME)_$(2).spef PATHS_FILE=$($(1)_DIR)/classes_$(2).tsv PATH_COUNT=5000 SLACK_MAX=1.0,\
  grade/class_timing.tcl) > $($(1)_DIR)/classes_$(2).log 2>&1

$(pipe150_DIR)/classes.txt: $(pipe150_SPEFS) grade/class_timing.tcl grade/classes.py
	$(call class_paths,pipe150,slow,$(STD_SLOW_LIB) $(SRAM_SLOW_LIB))
	$(call class_paths,pipe150,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB))
	grep '^setup' $(pipe150_DIR)/classes_slow.tsv > $(pipe150_DIR)/classes_setup.tsv
	grep '^hold' $(pipe150_DIR)/classes_fast.tsv > $(pipe150_DIR)/classes_hold.tsv
	python3 grade/classes.py $(pipe150_DIR)/classes_setup.tsv $(pipe150_DIR)/classes_hold.tsv > $@
	@cat $@

$(top150_DIR)/classes.txt: $(top150_SPEFS) $(top150_VIEWS) grade/class_timing.tcl grade/classes.py
	$(call class_paths,top150,slow,$(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $(pipe150_DIR)/tmu_pipe_slow.lib)
	$(call class_paths,top150,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB) $(pipe150_DIR)/tmu_pipe_fast.lib)
	grep '^setup' $(top150_DIR)/classes_slow.tsv > $(top150_DIR)/classes_setup.tsv
	grep '^hold' $(top150_DIR)/classes_fast.tsv > $(top150_DIR)/classes_hold.tsv
	python3 grade/classes.py $(top150_DIR)/classes_setup.tsv $(top150_DIR)/classes_hold.tsv > $@
	@cat $@

# continuous integration of the grade (its lock, design, bench and mutant
# checks run in ci-bench): the partition through global placement with its proof, both
# levels placed for the early sign-off runs, and the floorplan check
.PHONY: ci-grade ci-grade-bench ci-grade-layout ci-grade-early ci-grade-floorplan

ci-grade: ci-grade-early ci-grade-floorplan grade-cases

# the grade's bench checks run with the others in ci-bench
ci-grade-bench: grade-copy
	$(MAKE) --no-print-directory -j 2 ci-bench-loach_tmu_150 ci-bench-tmu_pipe_150

ci-grade-layout: check-pipe150 equiv-pipe150 place-pipe150 abstract-pipe150 place-top150 check-top150

ci-grade-early: ci-grade-layout
	$(SIGNOFF) signoff/tmu_pipe_150.toml --early $(pipe150_DIR)/gpl.def --out $(CI_OUT)/tmu_pipe_150.early
	$(SIGNOFF) signoff/loach_tmu_150.toml --early $(top150_DIR)/place.def --out $(CI_OUT)/loach_tmu_150.early

ci-grade-floorplan: ci-grade-layout
	python3 scripts/check_floorplan.py --pipe-config $(pipe150_CONFIG) --top-config $(top150_CONFIG) \
	  --pipe-def $(pipe150_DIR)/gpl.def --top-def $(top150_DIR)/place.def --pipe-lef $(pipe150_DIR)/tmu_pipe.lef

# design review GR-1: the grade's cases against the changed design's, which
# may differ only in the latency that they expect, and the check seen to fail
.PHONY: grade-cases

grade-cases: eco-copy grade-copy
	python3 scripts/compare_cases.py $(ECO_SRC)/tests/cases $(GRADE_SRC)/tests/cases --summary $(GRADE_DIR)/compare_cases.txt
	python3 tests/compare_cases/run.py --work $(abspath $(GRADE_DIR))/tests/compare_cases

# the grade's routed top, drawn as the README's picture is
.PHONY: grade-picture

grade-picture: $(top150_DIR)/final.gds flow/common/gds_picture.py
	mkdir -p doc/images
	klayout -b -r flow/common/gds_picture.py -rd input=$< \
	  -rd output=doc/images/loach_tmu_150.png -rd width=1000
