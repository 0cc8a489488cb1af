# Derivative D: revision C with a 32-line cache on 512 x 32 banks, laid out
# afresh at both levels. Its RTL, model and cases are C's copy with D's own
# patches in name order. Included after revc/revc.mk, whose variables it reads.

REVD_DIR = $(BUILD)/revd
REVD_SRC = $(REVD_DIR)/src
REVD_PATCHES = $(REVC_PATCHES) $(sort $(wildcard revd/*.patch))
SRAM_D = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_D_SLOW_LIB = $(KIT)/sg13g2_sram/lib/$(SRAM_D)_slow_1p08V_125C.lib
SRAM_D_FAST_LIB = $(KIT)/sg13g2_sram/lib/$(SRAM_D)_fast_1p32V_m55C.lib
SRAM_D_TYP_LIB = $(KIT)/sg13g2_sram/lib/$(SRAM_D)_typ_1p20V_25C.lib
SRAM_D_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM_D).lef
SRAM_D_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM_D).gds

.PHONY: revd-copy

revd-copy: $(REVD_DIR)/src.applied

$(REVD_DIR)/src.settings: FORCE
	$(call settings,$@,$(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | sort) $(REVD_PATCHES),)

$(REVD_DIR)/src.applied: $(REVD_DIR)/src.settings
	rm -f $@
	mkdir -p $(REVD_DIR) $(REVD_SRC)
	stage=$$(mktemp -d $(abspath $(REVD_DIR))/stage.XXXXXX) && \
	cp -r $(ECO_TREES) $$stage/ && \
	find $$stage -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(REVD_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $$stage -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || { rm -rf $$stage; exit 1; }; \
	done && \
	rsync -rc --delete $$stage/ $(REVD_SRC)/ && \
	rm -rf $$stage
	touch $@

# levels of D, the design's own names under their own folders
piped_NAME = tmu_pipe
piped_WORK = tmu_pipe_d
piped_FLOWDIR = flow/tmu_pipe_d
piped_DESIGN = designs/tmu_pipe_d.json
piped_SDC = constraints/tmu_pipe.func.sdc
piped_BOXES =
piped_VIEWS =
piped_GDS_INPUTS = flow/common/pin_shapes.py
piped_FLOW_EXTRA = $(pipec_FLOW) flow/revd/spares.tcl flow/revd/spare_clocks.tcl flow/tmu_pipe_d/spare_free_flops.txt
piped_CTS_EXTRA = $(pipe_CTS_INPUTS) $(addprefix flow/tmu_pipe_d/sram_clock/,detach.tcl attach.tcl post_cts.tcl)
piped_GRT_EXTRA = $(pipe_GRT_INPUTS)
piped_ROUTE_EXTRA = $(pipe_ROUTE_INPUTS)

$(eval $(call level_rules,piped))

# the level's own macro in synthesis, the proof and the pictures
piped_LIBS := $(STD_SLOW_LIB) $(SRAM_D_SLOW_LIB)
piped_LEFS := $(TECH_LEF_KIT) $(STD_LEF) $(SRAM_D_LEF)

$(sort $(piped_RTL)): $(REVD_DIR)/src.applied ;

# partition outline from the synthesized area
.PHONY: outline-piped

outline-piped: $(piped_DIR)/synth/tmu_pipe.v
	python3 flow/tmu_pipe_d/outline.py $(piped_DIR)/synth/figures.txt $(SRAM_D_LEF) $(STD_SLOW_LIB)

# Each bank's clock against its registers, its read path and the paths into
# its pins, with propagated clocks at the slow and fast corners, one corner a
# session: after the tree on estimated wires, and routed on the extracted
# parasitics. The routed report reads the layout as it stands rather than
# starting one.
.PHONY: sram-timing-piped sram-timing-piped-routed

# On the routed level every read path keeps READ_MARGIN at the slow corner,
# with no cell between a bank's A_DOUT pin and its capture flop.
READ_MARGIN = 0.4

# $(1) stage, $(2) report, $(3) slow and $(4) fast parasitics or nothing
sram_timing_run = rm -f $(2) && \
  $(call layout_run,ODB_FILE=$(piped_RESULTS)/$(1).odb SDC_FILE=$(piped_RESULTS)/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
    SRAM_MASTER=$(SRAM_D) CORNER=slow LIBS="$(STD_SLOW_LIB) $(SRAM_D_SLOW_LIB)" $(if $(3),SPEF=$(3) READ_MARGIN=$(READ_MARGIN)) TIMING_REPORT=$(2), \
    flow/tmu_pipe_d/sram_clock/report.tcl) > $(2:.rpt=.log) 2>&1 && \
  $(call layout_run,ODB_FILE=$(piped_RESULTS)/$(1).odb SDC_FILE=$(piped_RESULTS)/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
    SRAM_MASTER=$(SRAM_D) CORNER=fast LIBS="$(STD_FAST_LIB) $(SRAM_D_FAST_LIB)" $(if $(4),SPEF=$(4) READ_MARGIN=$(READ_MARGIN)) TIMING_REPORT=$(2), \
    flow/tmu_pipe_d/sram_clock/report.tcl) >> $(2:.rpt=.log) 2>&1 || { tail -20 $(2:.rpt=.log); exit 1; }

sram-timing-piped: $(piped_DIR)/sram_timing_cts.rpt

$(piped_DIR)/sram_timing_cts.rpt: $(piped_DIR)/cts.def flow/tmu_pipe_d/sram_clock/report.tcl
	$(call sram_timing_run,4_cts,$@)
	@cat $@

sram-timing-piped-routed: flow/tmu_pipe_d/sram_clock/report.tcl
	@for file in $(piped_DIR)/final.def $(piped_DIR)/tmu_pipe_slow.spef $(piped_DIR)/tmu_pipe_fast.spef; do \
	  test -e $$file || { echo "$@: FAIL missing $$file"; exit 1; }; done
	$(call sram_timing_run,6_final,$(piped_DIR)/sram_timing_route.rpt,$(piped_DIR)/tmu_pipe_slow.spef,$(piped_DIR)/tmu_pipe_fast.spef)
	@cat $(piped_DIR)/sram_timing_route.rpt

# the floorplan check with D's bank rows, on the placed level and, once it
# exists, on the routed one, whose utilization binds; and its bad inputs
.PHONY: floorplan-check-piped floorplan-check-piped-routed floorplan-check-piped-test floorplan-check-topd

floorplan-check-piped: $(piped_DIR)/gpl.def floorplan-check-piped-test
	python3 scripts/listed_misses.py --misses revd/floorplan_misses.txt -- \
	  python3 scripts/check_floorplan.py --bank-rows --pipe-config $(piped_CONFIG) --pipe-def $<

floorplan-check-piped-routed:
	@test -e $(piped_DIR)/final.def || { echo "$@: FAIL missing $(piped_DIR)/final.def"; exit 1; }
	python3 scripts/check_floorplan.py --bank-rows --routed --pipe-config $(piped_CONFIG) --pipe-def $(piped_DIR)/final.def

# The spare bad inputs are copies of both levels at global placement, so
# they need the top's as well as the partition's.
floorplan-check-piped-test:
	python3 tests/floorplan/bank_rows.py
	python3 tests/listed_misses/run.py
	python3 tests/floorplan/d_spares.py --pipe-def $(piped_DIR)/gpl.def --top-def $(topd_DIR)/gpl.def \
	  --pipe-lef $(filter %.lef,$(topd_VIEWS))

# D's top at global placement, where the spare step chose the clusters that
# take flops. Legalization moves the cells that the choice was measured from.
floorplan-check-topd: floorplan-check-piped-test
	@for file in $(topd_DIR)/gpl.def $(filter %.lef,$(topd_VIEWS)); do \
	  test -e $$file || { echo "$@: FAIL missing $$file"; exit 1; }; done
	python3 scripts/check_floorplan.py --bank-rows --pipe-config $(piped_CONFIG) --top-config $(topd_CONFIG) \
	  --pipe-lef $(filter %.lef,$(topd_VIEWS)) --top-def $(topd_DIR)/gpl.def

# D's top: revision C's top on a die derived from D's partition abstract
topd_NAME = loach_tmu
topd_WORK = loach_tmu_d
topd_FLOWDIR = flow/loach_tmu_d
topd_DESIGN = designs/loach_tmu_d.json
topd_SDC = constraints/loach_tmu.func.sdc
topd_BOXES = tmu_pipe
topd_VIEWS = $(piped_DIR)/tmu_pipe.lef $(piped_DIR)/tmu_pipe_slow.lib \
  $(piped_DIR)/tmu_pipe_fast.lib $(piped_DIR)/tmu_pipe_typ.lib
topd_GDS_INPUTS = flow/common/pin_shapes.py $(piped_DIR)/final.gds
topd_FLOW_EXTRA = $(addprefix flow/loach_tmu/,partitions.tcl pins.tcl tapcell.tcl pdn.tcl post_floorplan.tcl) \
  flow/loach_tmu_b0/port_buffers.tcl flow/revd/spares.tcl flow/revd/spare_clocks.tcl flow/common/scan_stitch.tcl
topd_CTS_EXTRA =
topd_GRT_EXTRA = flow/loach_tmu/pre_global_route.tcl
topd_ROUTE_EXTRA =

$(eval $(call level_rules,topd))

# the top's layout takes the partition's views from the partition's folder
$(topd_DIR)/%: export PIPE_VIEWS = $(abspath $(piped_DIR))

topd_LIBS := $(STD_SLOW_LIB) $(SRAM_D_SLOW_LIB) $(filter %_slow.lib,$(topd_VIEWS))
topd_LEFS := $(TECH_LEF_KIT) $(STD_LEF) $(SRAM_D_LEF) $(filter %.lef,$(topd_VIEWS))

$(filter-out $(piped_RTL),$(topd_RTL)): $(REVD_DIR)/src.applied ;

# views of D's partition for its top, one corner a session, from the routed
# database once it exists and else from the placed one
.PHONY: abstract-piped

piped_VIEW_STAGE ?= $(if $(wildcard $(piped_DIR)/final.def),final,place)
piped_VIEW_DB = $(if $(filter final,$(piped_VIEW_STAGE)),6_final,3_place)

abstract-piped: $(topd_VIEWS)

# $(1) corner, $(2) Liberty files
viewd_run = $(call layout_run,ODB_FILE=$(piped_RESULTS)/$(piped_VIEW_DB).odb \
  SDC_IN=$(piped_RESULTS)/$(piped_VIEW_DB).sdc PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(2)" \
  VIEW_LIB=$(piped_DIR)/tmu_pipe_$(1).lib VIEW_SDC=$(piped_DIR)/tmu_pipe_views.sdc \
  $(if $(filter final,$(piped_VIEW_STAGE)),VIEW_SPEF=$(piped_DIR)/tmu_pipe_$(1).spef) \
  $(if $(filter slow,$(1)),VIEW_LEF=$(piped_DIR)/tmu_pipe.lef),flow/common/abstract.tcl)

$(topd_VIEWS) &: $(piped_DIR)/$(piped_VIEW_STAGE).def \
  $(if $(filter final,$(piped_VIEW_STAGE)),$(piped_SPEFS)) flow/common/abstract.tcl
	$(call viewd_run,slow,$(STD_SLOW_LIB) $(SRAM_D_SLOW_LIB))
	$(call viewd_run,fast,$(STD_FAST_LIB) $(SRAM_D_FAST_LIB))
	$(call viewd_run,typ,$(STD_TYP_LIB) $(SRAM_D_TYP_LIB))

# The top's die, straps and feed points follow the partition's abstract.
# floorplan-files-d writes them, and the floorplan stage first checks that
# they match the abstract in use.
.PHONY: floorplan-files-d

floorplan-files-d:
	python3 flow/loach_tmu_d/floorplan.py --lef $(piped_DIR)/tmu_pipe.lef

$(topd_DIR)/outline.checked: $(piped_DIR)/tmu_pipe.lef flow/loach_tmu_d/floorplan.py \
  flow/loach_tmu_d/floorplan.mk signoff/loach_tmu_d.power.toml
	python3 flow/loach_tmu_d/floorplan.py --check --lef $<
	@mkdir -p $(@D)
	touch $@

$(topd_DIR)/floorplan.def: $(topd_DIR)/outline.checked

# the generator seen to fail on bad abstracts and stale outputs
.PHONY: floorplan-files-d-test

floorplan-files-d-test:
	python3 tests/floorplan_d/run.py

-include revd/reach.mk

-include revd/cases.mk

-include revd/pixels.mk

# the read path's budget and D's power estimate from the kit's views, for the
# specification; the tables are generated files and committed
.PHONY: revd-budget

revd-budget: scripts/sram_budget.py
	mkdir -p doc/revd
	python3 scripts/sram_budget.py \
	  --sram-d $(SRAM_D_SLOW_LIB) $(SRAM_D_FAST_LIB) $(SRAM_D_TYP_LIB) \
	  --sram-c $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB) $(SRAM_TYP_LIB) \
	  --lef-d $(SRAM_D_LEF) --lef-c $(SRAM_LEF) --cells $(STD_SLOW_LIB) $(STD_FAST_LIB) \
	  --limits signoff/tmu_pipe_d.limits.toml signoff/loach_tmu_d.limits.toml --sdc constraints/tmu_pipe.func.sdc \
	  --power doc/power/tmu_pipe.rst doc/power/loach_tmu.rst --out doc/revd
-include revd/stage_timing.mk
-include revd/ci.mk
-include revd/errors.mk

# C's and D's power side by side from their sign-off runs, for the
# specification; the tables are generated files and committed
.PHONY: revd-power-tables

revd-power-tables: scripts/power_table.py
	mkdir -p doc/power
	python3 scripts/power_table.py $(BUILD)/signoff/tmu_pipe_c $(BUILD)/tmu_pipe_c/final.v \
	  --against $(BUILD)/signoff/tmu_pipe_d $(BUILD)/tmu_pipe_d/final.v --labels C D --rst doc/power/tmu_pipe_d.rst
	python3 scripts/power_table.py $(BUILD)/signoff/loach_tmu_c $(BUILD)/loach_tmu_c/final.v \
	  --against $(BUILD)/signoff/loach_tmu_d $(BUILD)/loach_tmu_d/final.v --labels C D --rst doc/power/loach_tmu_d.rst
	for level in tmu_pipe_d loach_tmu_d; do \
	  sed -i '1i .. generated by make revd-power-tables with scripts/power_table.py from the sign-off runs of C and D\n' doc/power/$$level.rst; \
	done

# the spare reach of C's and D's routed levels, for the specification
.PHONY: revd-reach-tables

revd-reach-tables: spare-reach
	mkdir -p doc/reach
	for level in tmu_pipe_c loach_tmu_c tmu_pipe_d loach_tmu_d; do \
	  { echo '.. generated by make revd-reach-tables with scripts/spare_reach.py from the routed layouts'; echo; \
	    cat $(BUILD)/reach/$$level.rst; } > doc/reach/$$level.rst; \
	done

# bank reads of D against the rule of zero weights, and the check seen to
# fail on the two mutants that only spend power
.PHONY: revd-reads revd-reads-test

revd-reads: revd-copy
	python3 tests/bank_reads/check.py $(REVD_SRC) --victim-slots 32 --jobs $(NUM_CORES) --work $(abspath $(REVD_DIR))/reads/check \
	  --summary $(REVD_DIR)/reads/summary.txt --result $(REVD_DIR)/reads/result.json

revd-reads-test: revd-copy
	python3 tests/bank_reads/mutants.py $(REVD_SRC) --victim-slots 32 --work $(abspath $(REVD_DIR))/reads/test

# D's routed top, drawn as the README's picture is, from its GDS as it
# stands, so that the picture cannot start a layout run
.PHONY: revd-picture

revd-picture: flow/common/gds_picture.py
	@test -e $(topd_DIR)/final.gds || { echo "$@: FAIL missing $(topd_DIR)/final.gds"; exit 1; }
	mkdir -p doc/images
	klayout -b -r flow/common/gds_picture.py -rd input=$(topd_DIR)/final.gds \
	  -rd output=doc/images/loach_tmu_d.png -rd width=1000

# Derivative D in make signoff: both levels laid out afresh, one sign-off run
# a configuration, the own checks on its assembly, and D's own checks of the
# routed levels (floorplan, read path margin, spare reach) and of its function
# (pixels against C, bank reads, errors case).
.PHONY: signoff-revd
REVD_CONFIGS = tmu_pipe_d loach_tmu_d

signoff-revd:
	rm -f $(SIGNOFF_FAILED).revd
	$(MAKE) revc-copy revd-copy layout-piped || touch $(SIGNOFF_FAILED).revd
	$(MAKE) abstract-piped layout-topd || touch $(SIGNOFF_FAILED).revd
	for config in $(REVD_CONFIGS); do \
	  $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED).revd; \
	done
	$(MAKE) -k own-checks ASSEMBLY=d || touch $(SIGNOFF_FAILED).revd
	$(MAKE) -k floorplan-check-piped-routed sram-timing-piped-routed spare-reach-d spare-free-list || touch $(SIGNOFF_FAILED).revd
	$(MAKE) -k revd-pixels revd-reads revd-errors || touch $(SIGNOFF_FAILED).revd
	@if [ -f $(SIGNOFF_FAILED).revd ]; then echo "signoff: a level or check of derivative D failed"; exit 1; fi
