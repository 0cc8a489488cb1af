# Revision C: revision B1's function laid out afresh at both levels with
# less power. Its RTL is the late change's copy with B1's patches and C's
# own in name order. Included after revb/revb.mk, whose variables it reads.

REVC_DIR = $(BUILD)/revc
REVC_SRC = $(REVC_DIR)/src
REVC_PATCHES = $(ECO_PATCHES) $(sort $(wildcard revb/b1/*.patch)) $(sort $(wildcard revc/*.patch))

.PHONY: revc-copy

revc-copy: $(REVC_DIR)/src.applied

$(REVC_DIR)/src.settings: FORCE
	$(call settings,$@,$(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | sort) $(REVC_PATCHES),)

$(REVC_DIR)/src.applied: $(REVC_DIR)/src.settings
	rm -rf $(REVC_DIR)/stage $@
	mkdir -p $(REVC_DIR)/stage $(REVC_SRC)
	cp -r $(ECO_TREES) $(REVC_DIR)/stage/
	find $(REVC_DIR)/stage -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REVC_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(REVC_DIR)/stage -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	rsync -rc --delete $(REVC_DIR)/stage/ $(REVC_SRC)/
	rm -rf $(REVC_DIR)/stage
	touch $@

# levels of C, the design's own names under their own folders
pipec_NAME = tmu_pipe
pipec_WORK = tmu_pipe_c
pipec_FLOWDIR = flow/tmu_pipe_c
pipec_DESIGN = designs/tmu_pipe_c.json
pipec_SDC = constraints/tmu_pipe.func.sdc
pipec_BOXES =
pipec_VIEWS =
pipec_GDS_INPUTS = flow/common/pin_shapes.py
pipec_FLOW_EXTRA = $(pipeb0_FLOW) flow/common/spare_clocks.tcl
pipec_CTS_EXTRA = $(pipe_CTS_INPUTS)
pipec_GRT_EXTRA = $(pipe_GRT_INPUTS)
pipec_ROUTE_EXTRA = $(pipe_ROUTE_INPUTS)

topc_NAME = loach_tmu
topc_WORK = loach_tmu_c
topc_FLOWDIR = flow/loach_tmu_c
topc_DESIGN = designs/loach_tmu_c.json
topc_SDC = constraints/loach_tmu.func.sdc
topc_BOXES = tmu_pipe
topc_VIEWS = $(BUILD)/tmu_pipe_c/tmu_pipe.lef $(BUILD)/tmu_pipe_c/tmu_pipe_slow.lib \
  $(BUILD)/tmu_pipe_c/tmu_pipe_fast.lib $(BUILD)/tmu_pipe_c/tmu_pipe_typ.lib
topc_GDS_INPUTS = flow/common/pin_shapes.py $(BUILD)/tmu_pipe_c/final.gds
topc_FLOW_EXTRA = $(top_FLOW) flow/common/spares.tcl flow/common/spare_clocks.tcl flow/loach_tmu_b0/port_buffers.tcl
topc_CTS_EXTRA = $(top_CTS_INPUTS)
topc_GRT_EXTRA = $(top_GRT_INPUTS)
topc_ROUTE_EXTRA = $(top_ROUTE_INPUTS)

$(eval $(call level_rules,pipec))
$(eval $(call level_rules,topc))

$(sort $(pipec_RTL) $(topc_RTL)): $(REVC_DIR)/src.applied ;

# views of C's partition for its top, one corner a session, from the routed
# database once it exists and else from the placed one
.PHONY: abstract-pipec

pipec_VIEW_STAGE ?= $(if $(wildcard $(pipec_DIR)/final.def),final,place)
pipec_VIEW_DB = $(if $(filter final,$(pipec_VIEW_STAGE)),6_final,3_place)

abstract-pipec: $(topc_VIEWS)

# $(1) corner, $(2) Liberty files
viewc_run = $(call layout_run,ODB_FILE=$(pipec_RESULTS)/$(pipec_VIEW_DB).odb \
  SDC_IN=$(pipec_RESULTS)/$(pipec_VIEW_DB).sdc PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(2)" \
  VIEW_LIB=$(pipec_DIR)/tmu_pipe_$(1).lib VIEW_SDC=$(pipec_DIR)/tmu_pipe_views.sdc \
  $(if $(filter final,$(pipec_VIEW_STAGE)),VIEW_SPEF=$(pipec_DIR)/tmu_pipe_$(1).spef) \
  $(if $(filter slow,$(1)),VIEW_LEF=$(pipec_DIR)/tmu_pipe.lef),flow/common/abstract.tcl)

$(topc_VIEWS) &: $(pipec_DIR)/$(pipec_VIEW_STAGE).def \
  $(if $(filter final,$(pipec_VIEW_STAGE)),$(pipec_SPEFS)) flow/common/abstract.tcl
	$(call viewc_run,slow,$(STD_SLOW_LIB) $(SRAM_SLOW_LIB))
	$(call viewc_run,fast,$(STD_FAST_LIB) $(SRAM_FAST_LIB))
	$(call viewc_run,typ,$(STD_TYP_LIB) $(SRAM_TYP_LIB))

# continuous integration of revision C (its lock, design, bench and mutant
# checks run in ci-bench): C's partition through global placement with its
# checks and proof, both levels placed for the early sign-off runs, the
# floorplan check with the gated spare clocks and its bad inputs, and the
# port trace comparison's bad inputs
.PHONY: ci-revc ci-revc-layout ci-revc-early ci-revc-floorplan

ci-revc: ci-revc-early ci-revc-floorplan revc-traces-test revc-rc3 revc-reads-test revc-victim-test

ci-revc-layout: check-pipec equiv-pipec place-pipec abstract-pipec place-topc check-topc

ci-revc-early: ci-revc-layout
	$(SIGNOFF) signoff/tmu_pipe_c.toml --early $(pipec_DIR)/gpl.def --out $(CI_OUT)/tmu_pipe_c.early
	$(SIGNOFF) signoff/loach_tmu_c.toml --early $(topc_DIR)/place.def --out $(CI_OUT)/loach_tmu_c.early

REVC_FLOORPLAN_INPUTS = $(pipec_DIR)/gpl.def $(topc_DIR)/place.def $(pipec_DIR)/tmu_pipe.lef \
  $(pipeb0_DIR)/gpl.def $(topb0_DIR)/place.def $(pipeb0_DIR)/tmu_pipe.lef

ci-revc-floorplan: ci-revc-layout ci-revb-layout
	@for file in $(REVC_FLOORPLAN_INPUTS); do test -e $$file || { echo "$@: FAIL missing input $$file"; exit 1; }; done
	python3 scripts/check_floorplan.py --pipe-config $(pipec_CONFIG) --top-config $(topc_CONFIG) \
	  --pipe-def $(pipec_DIR)/gpl.def --top-def $(topc_DIR)/place.def --pipe-lef $(pipec_DIR)/tmu_pipe.lef
	python3 tests/floorplan/gated_spares.py --pipe-def $(pipec_DIR)/gpl.def --top-def $(topc_DIR)/place.def \
	  --pipe-lef $(pipec_DIR)/tmu_pipe.lef --b0-pipe-def $(pipeb0_DIR)/gpl.def --b0-top-def $(topb0_DIR)/place.def \
	  --b0-pipe-lef $(pipeb0_DIR)/tmu_pipe.lef

# C's routed top, drawn as the README's picture is, from its GDS as it
# stands, so that the picture cannot start a layout run
.PHONY: revc-picture

revc-picture: flow/common/gds_picture.py
	@test -e $(topc_DIR)/final.gds || { echo "$@: FAIL missing $(topc_DIR)/final.gds"; exit 1; }
	mkdir -p doc/images
	klayout -b -r flow/common/gds_picture.py -rd input=$(topc_DIR)/final.gds \
	  -rd output=doc/images/loach_tmu_c.png -rd width=1000

# port traces against B1, the case of review row RC-3 and the bank reads
-include revc/traces.mk
-include revc/reads.mk

# B1's and C's power side by side from their sign-off runs, for the
# specification; the tables are generated files and committed
.PHONY: revc-power-tables

revc-power-tables: scripts/power_table.py
	mkdir -p doc/power
	python3 scripts/power_table.py $(BUILD)/signoff/tmu_pipe_b1 $(BUILD)/tmu_pipe_b1/final.v \
	  --against $(BUILD)/signoff/tmu_pipe_c $(BUILD)/tmu_pipe_c/final.v --labels B1 C --rst doc/power/tmu_pipe.rst
	python3 scripts/power_table.py $(BUILD)/signoff/loach_tmu_b1 $(BUILD)/loach_tmu_b1/final.v \
	  --against $(BUILD)/signoff/loach_tmu_c $(BUILD)/loach_tmu_c/final.v --labels B1 C --rst doc/power/loach_tmu.rst
	for level in tmu_pipe loach_tmu; do \
	  sed -i '1i .. generated by make revc-power-tables with scripts/power_table.py from the sign-off runs of B1 and C\n' doc/power/$$level.rst; \
	done
