# included by the top Makefile after the level rules, whose variables it reads

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_BLOCKS = u_pipe0 u_pipe1 u_pipe2 u_pipe3

# sign-off's names of the corners
signoff_corner_slow = slow_1p08V_125C
signoff_corner_typ = typ_1p20V_25C
signoff_corner_fast = fast_1p32V_m40C

# the kit's views with the assembly's bank macro, the released one unless
# the assembly names its own: $(1) assembly, $(2) corner
std_lib_slow = $(STD_SLOW_LIB)
std_lib_typ = $(STD_TYP_LIB)
std_lib_fast = $(STD_FAST_LIB)
sram_corner_slow = slow_1p08V_125C
sram_corner_typ = typ_1p20V_25C
sram_corner_fast = fast_1p32V_m55C
bank_macro = $(or $($(1)_SRAM),$(SRAM))
kit_libs = $(std_lib_$(2)) $(KIT)/sg13g2_sram/lib/$(call bank_macro,$(1))_$(sram_corner_$(2)).lib
sram_lef = $(KIT)/sg13g2_sram/lef/$(call bank_macro,$(1)).lef
kit_lefs = $(TECH_LEF_KIT) $(STD_LEF) $(call sram_lef,$(1))

# OpenROAD writes the SDCs, because in the layout tool the SDC helper takes
# its other branch and picks another reference register than sign-off does.
SDC_WRITER = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# The views of the unit are checked in sign-off's timer, since the layout
# tool's timer puts an output's reference register at its early arrival.
UNIT_TIMER = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
UNIT_GROUPS = frag=frag_* pix=pix_* m_axi=m_axi_* scan=scan_*
# the writer's own error on the routed top is below 5 ps
UNIT_BOUND = 0.005

# frozen design
frozen_pipe_DIR = $(pipe_DIR)
frozen_top_DIR = $(top_DIR)
frozen_pipe_DB = $(pipe_RESULTS)/6_final.odb
frozen_top_DB = $(top_RESULTS)/6_final.odb
frozen_pipe_SIGNOFF = $(BUILD)/signoff/tmu_pipe
frozen_top_SIGNOFF = $(BUILD)/signoff/loach_tmu
frozen_FLAT ?= $(BUILD)/checks/flat_timing.txt
frozen_FLAT_SESSIONS ?= $(BUILD)/checks/final/flat_timing

# late change
eco_pipe_DIR = $(BUILD)/tmu_pipe_eco
eco_top_DIR = $(BUILD)/loach_tmu_eco
eco_pipe_DB ?= $(BUILD_DIR)/tmu_pipe_eco/results/ihp-sg13g2/tmu_pipe/base/6_final.odb
eco_top_DB ?= $(BUILD_DIR)/loach_tmu_eco/results/ihp-sg13g2/loach_tmu/base/6_final.odb
eco_pipe_SIGNOFF = $(BUILD)/signoff/tmu_pipe_eco
eco_top_SIGNOFF = $(BUILD)/signoff/loach_tmu_eco
eco_FLAT ?= $(BUILD)/checks/eco/flat_timing.txt
eco_FLAT_SESSIONS ?= $(BUILD)/checks/eco/final/flat_timing

# 150 MHz grade
grade_pipe_DIR = $(BUILD)/tmu_pipe_150
grade_top_DIR = $(BUILD)/loach_tmu_150
grade_pipe_DB ?= $(BUILD_DIR)/tmu_pipe_150/results/ihp-sg13g2/tmu_pipe/base/6_final.odb
grade_top_DB ?= $(BUILD_DIR)/loach_tmu_150/results/ihp-sg13g2/loach_tmu/base/6_final.odb
grade_pipe_SIGNOFF = $(BUILD)/signoff/tmu_pipe_150
grade_top_SIGNOFF = $(BUILD)/signoff/loach_tmu_150
grade_FLAT ?= $(BUILD)/checks/grade/flat_timing.txt
grade_FLAT_SESSIONS ?= $(BUILD)/checks/grade/final/flat_timing
grade_pipe_CONSTRAINTS = constraints/tmu_pipe_150
grade_top_CONSTRAINTS = constraints/loach_tmu_150
# the grade's abstract must equal the released changed top's
grade_DROPIN = eco

# revision B0, with spare cells, at the released constraints
b0_pipe_DIR = $(BUILD)/tmu_pipe_b0
b0_top_DIR = $(BUILD)/loach_tmu_b0
b0_pipe_DB ?= $(BUILD_DIR)/tmu_pipe_b0/results/ihp-sg13g2/tmu_pipe/base/6_final.odb
b0_top_DB ?= $(BUILD_DIR)/loach_tmu_b0/results/ihp-sg13g2/loach_tmu/base/6_final.odb
b0_pipe_SIGNOFF = $(BUILD)/signoff/tmu_pipe_b0
b0_top_SIGNOFF = $(BUILD)/signoff/loach_tmu_b0
b0_FLAT ?= $(BUILD)/checks/b0/flat_timing.txt
b0_FLAT_SESSIONS ?= $(BUILD)/checks/b0/final/flat_timing
b0_DROPIN = eco
b0_SPARES = yes
# its ports are buffered at their pins, so its model is held to the level
# with the driving cells as well (run R21)
b0_BIND_DRIVEN = yes

# revision B1, the metal-only change of B0
b1_pipe_DIR = $(BUILD)/tmu_pipe_b1
b1_top_DIR = $(BUILD)/loach_tmu_b1
b1_pipe_DB ?= $(BUILD_DIR)/tmu_pipe_b1/results/ihp-sg13g2/tmu_pipe/base/6_final.odb
b1_top_DB ?= $(BUILD_DIR)/loach_tmu_b1/results/ihp-sg13g2/loach_tmu/base/6_final.odb
b1_pipe_SIGNOFF = $(BUILD)/signoff/tmu_pipe_b1
b1_top_SIGNOFF = $(BUILD)/signoff/loach_tmu_b1
b1_FLAT ?= $(BUILD)/checks/b1/flat_timing.txt
b1_FLAT_SESSIONS ?= $(BUILD)/checks/b1/final/flat_timing
b1_DROPIN = eco
b1_SPARES = yes
b1_BIND_DRIVEN = yes

# B1's layers that differ from B0's, from the mask list of revb/masks.mk,
# which is read after this file, so its paths are spelled out here
b1_MASKS_BASE = b0
b1_pipe_MASKS = $(BUILD)/revb/masks_pipe.txt
b1_top_MASKS = $(BUILD)/revb/masks_top.txt

# revision C, B1's function with less power, laid out afresh with spare
# cells and port buffers at the released constraints
c_pipe_DIR = $(BUILD)/tmu_pipe_c
c_top_DIR = $(BUILD)/loach_tmu_c
c_pipe_DB ?= $(BUILD_DIR)/tmu_pipe_c/results/ihp-sg13g2/tmu_pipe/base/6_final.odb
c_top_DB ?= $(BUILD_DIR)/loach_tmu_c/results/ihp-sg13g2/loach_tmu/base/6_final.odb
c_pipe_SIGNOFF = $(BUILD)/signoff/tmu_pipe_c
c_top_SIGNOFF = $(BUILD)/signoff/loach_tmu_c
c_FLAT ?= $(BUILD)/checks/c/flat_timing.txt
c_FLAT_SESSIONS ?= $(BUILD)/checks/c/final/flat_timing
c_DROPIN = eco
c_SPARES = yes
c_BIND_DRIVEN = yes

# derivative D, revision C with a 32-line cache on 512 x 32 banks, laid out
# afresh at both levels with its own outlines, spare cells and port buffers.
# revd/revd.mk is read after this file, so its paths are spelled out here.
d_pipe_DIR = $(BUILD)/tmu_pipe_d
d_top_DIR = $(BUILD)/loach_tmu_d
d_pipe_DB ?= $(BUILD_DIR)/tmu_pipe_d/results/ihp-sg13g2/tmu_pipe/base/6_final.odb
d_top_DB ?= $(BUILD_DIR)/loach_tmu_d/results/ihp-sg13g2/loach_tmu/base/6_final.odb
d_pipe_SIGNOFF = $(BUILD)/signoff/tmu_pipe_d
d_top_SIGNOFF = $(BUILD)/signoff/loach_tmu_d
d_FLAT ?= $(BUILD)/checks/d/flat_timing.txt
d_FLAT_SESSIONS ?= $(BUILD)/checks/d/final/flat_timing
d_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
d_SPARES = yes
d_BIND_DRIVEN = yes
# D is no drop-in for the released top, whose outline and scan ports differ,
# so it has no drop-in check and its abstract is held to its own DEF alone.

.PHONY: handoff handoff-frozen handoff-eco handoff-grade handoff-b0 handoff-b1 handoff-c handoff-d

handoff: handoff-frozen handoff-eco handoff-grade handoff-b0 handoff-b1 handoff-c handoff-d

# Sign-off's outputs and the flat timing report have no rule here, since only
# a whole sign-off run or the own check makes them, and they are taken only
# when newer than the layout that they describe.
# $(1) file, $(2) layout, $(3) what to run
newer = @test $(1) -nt $(2) || { echo "$(1) is older than $(2): run $(3) again"; exit 1; }

# a level's constraints by mode, constraints/NAME.MODE.sdc unless the
# assembly names its own: $(1) assembly, $(2) level, $(3) mode
constraints = $(or $($(1)_$(2)_CONSTRAINTS),constraints/$($(2)_NAME)).$(3).sdc

# $(1) assembly, $(2) level
define handoff_level
$(1)_$(2)_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$($(1)_$(2)_SIGNOFF)/parasitics/$(signoff_corner_$(corner)).spef)

$(1)_FILES += $(addprefix $(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME),.def .odb .gds .v .pg.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).$(mode).$(corner).sdc))

$($(1)_$(2)_SIGNOFF)/layout/final.v $($(1)_$(2)_SIGNOFF)/layout/final.pg.v $$($(1)_$(2)_SPEFS) $($(1)_$(2)_SIGNOFF)/report.json:
	@echo "$$@ is missing: run sign-off of $($(2)_NAME) in the $(1) design first"; exit 1

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).def: $($(1)_$(2)_DIR)/final.def
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).odb: $($(1)_$(2)_DIR)/final.def
	@test -f $($(1)_$(2)_DB) || { echo "$($(1)_$(2)_DB) is missing"; exit 1; }
	mkdir -p $$(@D)
	cp $($(1)_$(2)_DB) $$@

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).gds: $($(1)_$(2)_DIR)/final.gds $($(1)_$(2)_SIGNOFF)/report.json
	$$(call newer,$($(1)_$(2)_SIGNOFF)/report.json,$$<,sign-off of the level)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).v: $($(1)_$(2)_SIGNOFF)/layout/final.v $($(1)_$(2)_DIR)/final.def
	$$(call newer,$$<,$($(1)_$(2)_DIR)/final.def,sign-off of the level)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).pg.v: $($(1)_$(2)_SIGNOFF)/layout/final.pg.v $($(1)_$(2)_DIR)/final.def
	$$(call newer,$$<,$($(1)_$(2)_DIR)/final.def,sign-off of the level)
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(1),$(2),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(1),$(2),$(mode),$(corner)))))
$(if $($(1)_SPARES),$(eval $(call handoff_spares,$(1),$(2))))
$(if $($(1)_$(2)_MASKS),$(eval $(call handoff_masks,$(1),$(2))))
endef

# $(1) assembly, $(2) level, $(3) corner
define handoff_spef
$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME)_$(3).spef: $($(1)_$(2)_SIGNOFF)/parasitics/$(signoff_corner_$(3)).spef $($(1)_$(2)_DIR)/final.def
	$$(call newer,$$<,$($(1)_$(2)_DIR)/final.def,sign-off of the level)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# spare cells left unused in the level's hand-off DEF
# $(1) assembly, $(2) level
define handoff_spares
$(1)_FILES += $(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).spares.txt

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).spares.txt: $(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).def scripts/spare_list.py
	python3 scripts/spare_list.py --def $$< --out $$@
endef

# The mask list reads both GDS files as they stand and has no rule to build
# them, so it is taken only when newer than both.
# $(1) assembly, $(2) level
define handoff_masks
$(1)_FILES += $(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).masks.txt

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).masks.txt: $($(1)_$(2)_MASKS) $(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).gds
	$$(call newer,$$<,$($(1)_$(2)_DIR)/final.gds,the mask list)
	$$(call newer,$$<,$($($(1)_MASKS_BASE)_$(2)_DIR)/final.gds,the mask list)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# The SDC is written from the hand-off's own netlist, parasitics and
# partition views, read back on the netlist alone in the layout tool and
# written again, and enters the hand-off only if both writes agree.
# $(1) assembly, $(2) level, $(3) mode, $(4) corner
define handoff_sdc
$(1)_$(2)_$(3)_$(4)_LIBS = $(call kit_libs,$(1),$(4)) $(if $(filter top,$(2)),$(HANDOFF)/$(1)/tmu_pipe/tmu_pipe_$(4).lib)
$(1)_$(2)_$(3)_$(4)_INPUTS = $(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).v $(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME)_$(4).spef \
  $(if $(filter top,$(2)),$(HANDOFF)/$(1)/tmu_pipe/tmu_pipe_$(4).lib $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef)

$(HANDOFF_WORK)/$(1)/$($(2)_NAME).$(3).$(4).sdc: $$($(1)_$(2)_$(3)_$(4)_INPUTS) $(call constraints,$(1),$(2),$(3)) scripts/write_sdc.tcl
	mkdir -p $$(@D)
	SDC_LEFS="$(call kit_lefs,$(1)) $(if $(filter top,$(2)),$(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef)" SDC_LIBS="$$($(1)_$(2)_$(3)_$(4)_LIBS)" \
	SDC_NETLIST=$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).v SDC_TOP=$($(2)_NAME) \
	SDC_SPEF=$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME)_$(4).spef SDC_MODE=$(3) SDC_IN=$(call constraints,$(1),$(2),$(3)) \
	SDC_OUT=$$@ $(SDC_WRITER) scripts/write_sdc.tcl > $$(@:.sdc=.write.log) 2>&1

$(HANDOFF_WORK)/$(1)/$($(2)_NAME).$(3).$(4).check: $(HANDOFF_WORK)/$(1)/$($(2)_NAME).$(3).$(4).sdc scripts/read_sdc.tcl scripts/handoff.py
	$$(call layout_run,SDC_LIBS="$$($(1)_$(2)_$(3)_$(4)_LIBS)" SDC_NETLIST=$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).v \
	  SDC_TOP=$($(2)_NAME) SDC_FILE=$$< SDC_AGAIN=$$(@:.check=.again.sdc) \
	  $(if $(filter top,$(2)),CLOCK_PINS="$(addsuffix /clk,$(HANDOFF_BLOCKS))" SDC_SPEF=$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME)_$(4).spef),scripts/read_sdc.tcl) \
	  > $$(@:.check=.read.log) 2>&1
	python3 scripts/handoff.py sdc-check --sdc $$< --again $$(@:.check=.again.sdc) --log $$(@:.check=.read.log) > $$@
	@cat $$@

$(HANDOFF)/$(1)/$($(2)_NAME)/$($(2)_NAME).$(3).$(4).sdc: $(HANDOFF_WORK)/$(1)/$($(2)_NAME).$(3).$(4).check
	cp $(HANDOFF_WORK)/$(1)/$($(2)_NAME).$(3).$(4).sdc $$@
endef

# Timing model of the unit at one corner, in func, written from the level's
# hand-off netlist, parasitics and SDC with the partition's views, and
# timed in a wrapper against the level before it enters the hand-off.
# $(1) assembly, $(2) corner
define handoff_unit_lib
$(1)_unit_$(2)_LIBS = $(call kit_libs,$(1),$(2)) $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe_$(2).lib
$(1)_unit_$(2)_INPUTS = $(addprefix $(HANDOFF)/$(1)/loach_tmu/loach_tmu,.v _$(2).spef .func.$(2).sdc) \
  $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe_$(2).lib $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef

$(HANDOFF_WORK)/$(1)/unit/$(2)/loach_tmu_$(2).lib: $$($(1)_unit_$(2)_INPUTS) $(HANDOFF_WORK)/$(1)/unit/loach_tmu.lef scripts/unit_lib.tcl scripts/handoff.py
	mkdir -p $$(@D)
	$$(call layout_run,VIEW_LEFS="$(call kit_lefs,$(1)) $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef" VIEW_LIBS="$$($(1)_unit_$(2)_LIBS)" \
	  VIEW_NETLIST=$(HANDOFF)/$(1)/loach_tmu/loach_tmu.v VIEW_TOP=loach_tmu VIEW_SPEF=$(HANDOFF)/$(1)/loach_tmu/loach_tmu_$(2).spef \
	  VIEW_SDC_IN=$(HANDOFF)/$(1)/loach_tmu/loach_tmu.func.$(2).sdc VIEW_SDC=$$(@D)/view.sdc \
	  VIEW_LIBRARY=loach_tmu_$(2) VIEW_LIB=$$(@D)/written.lib,scripts/unit_lib.tcl) > $$(@D)/written.log 2>&1
	python3 scripts/handoff.py unit-lib --lib $$(@D)/written.lib --lef $(HANDOFF_WORK)/$(1)/unit/loach_tmu.lef \
	  --cell loach_tmu --drop-arcs rst_n --out $$@

$(HANDOFF_WORK)/$(1)/unit/$(2)/unit_timing.txt: $(HANDOFF_WORK)/$(1)/unit/$(2)/loach_tmu_$(2).lib $$($(1)_unit_$(2)_INPUTS) \
  $($(1)_top_SIGNOFF)/report.json scripts/unit_timing.py
	python3 scripts/unit_timing.py --timer "$(UNIT_TIMER)" --top loach_tmu --model $$< \
	  --model-lef $(HANDOFF_WORK)/$(1)/unit/loach_tmu.lef --tech-lef $(TECH_LEF_KIT) \
	  --lefs $(STD_LEF) $(call sram_lef,$(1)) $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef --driver-lib $(std_lib_$(2)) \
	  --libs $$($(1)_unit_$(2)_LIBS) --netlist $(HANDOFF)/$(1)/loach_tmu/loach_tmu.v \
	  --spef $(HANDOFF)/$(1)/loach_tmu/loach_tmu_$(2).spef --sdc $(HANDOFF)/$(1)/loach_tmu/loach_tmu.func.$(2).sdc \
	  --report $($(1)_top_SIGNOFF)/report.json --signoff-corner $(signoff_corner_$(2)) --mode func \
	  --group $(UNIT_GROUPS) --bound $(UNIT_BOUND) $(if $($(1)_BIND_DRIVEN),--bind-driven) \
	  --out $$(@D)/timing > $$@.log 2>&1 || { cat $$@.log; exit 1; }
	cp $$(@D)/timing/unit_timing.txt $$@

$(HANDOFF)/$(1)/loach_tmu/loach_tmu_$(2).lib: $(HANDOFF_WORK)/$(1)/unit/$(2)/unit_timing.txt
	cp $(HANDOFF_WORK)/$(1)/unit/$(2)/loach_tmu_$(2).lib $$@
endef

# The abstract of a grade or revision enters the hand-off only if it equals
# the released one in outline, pins and obstructions, so that a chip can take
# either.
# $(1) assembly, $(2) released assembly
define handoff_dropin
$(HANDOFF_WORK)/$(1)/unit/dropin.check: $(HANDOFF_WORK)/$(1)/unit/loach_tmu.lef $(HANDOFF)/$(2)/loach_tmu/loach_tmu.lef scripts/check_dropin.py
	python3 scripts/check_dropin.py --lef $$< --released $(HANDOFF)/$(2)/loach_tmu/loach_tmu.lef --macro loach_tmu --out $$@.new
	mv $$@.new $$@
endef

# $(1) assembly
define handoff_assembly
$(eval $(call handoff_level,$(1),pipe))
$(eval $(call handoff_level,$(1),top))

# partition views for the top
$(1)_VIEWS = $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/tmu_pipe/tmu_pipe_$(corner).lib)
$(1)_FILES += $$($(1)_VIEWS)

$$($(1)_VIEWS): $(HANDOFF)/$(1)/tmu_pipe/%: $($(1)_pipe_DIR)/%
	mkdir -p $$(@D)
	cp $$< $$@

# read-back results and the clock at the partitions' clock pins
$(1)_CHECKS = $(foreach level,pipe top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(1)/$($(level)_NAME).$(mode).$(corner).check)))
$(1)_FILES += $(HANDOFF)/$(1)/sdc_readback.txt $(HANDOFF)/$(1)/clock_pins.txt

$(HANDOFF)/$(1)/sdc_readback.txt: $$($(1)_CHECKS)
	mkdir -p $$(@D)
	cat $$^ > $$@

$(HANDOFF)/$(1)/clock_pins.txt: $$($(1)_CHECKS) $($(1)_top_SIGNOFF)/report.json $($(1)_pipe_SIGNOFF)/report.json scripts/handoff.py
	python3 scripts/handoff.py clock-pins --top loach_tmu --mode func \
	  --log $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/$(1)/loach_tmu.func.$(corner).read.log) \
	  --block-lib $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)/tmu_pipe/tmu_pipe_$(corner).lib) \
	  --signoff-corner $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(signoff_corner_$(corner))) \
	  --top-report $($(1)_top_SIGNOFF)/report.json --block-report $($(1)_pipe_SIGNOFF)/report.json --out $$@

# the unit's abstract and timing models, each checked against the level
$(1)_UNIT = $(HANDOFF)/$(1)/loach_tmu
$(1)_UNIT_WORK = $(HANDOFF_WORK)/$(1)/unit
$(1)_UNIT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_UNIT)/loach_tmu_$(corner).lib)
$(1)_FILES += $$($(1)_UNIT)/loach_tmu.lef $$($(1)_UNIT_LIBS) $(HANDOFF)/$(1)/unit_views.txt

$$($(1)_UNIT_WORK)/loach_tmu.lef: $$($(1)_UNIT)/loach_tmu.odb scripts/unit_lef.tcl
	mkdir -p $$(@D)
	$$(call layout_run,ODB_FILE=$$< VIEW_LEF=$$@,scripts/unit_lef.tcl) > $$@.log 2>&1

$$($(1)_UNIT_WORK)/lef.check: $$($(1)_UNIT_WORK)/loach_tmu.lef $$($(1)_UNIT)/loach_tmu.def $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef scripts/check_lef.py
	python3 scripts/check_lef.py --lef $$< --def $$($(1)_UNIT)/loach_tmu.def --macro loach_tmu \
	  --blocks $(HANDOFF)/$(1)/tmu_pipe/tmu_pipe.lef $(call sram_lef,$(1)) --out $$@.new
	mv $$@.new $$@

$(if $($(1)_DROPIN),$(eval $(call handoff_dropin,$(1),$($(1)_DROPIN))))

$$($(1)_UNIT)/loach_tmu.lef: $$($(1)_UNIT_WORK)/lef.check $(if $($(1)_DROPIN),$$($(1)_UNIT_WORK)/dropin.check)
	cp $$($(1)_UNIT_WORK)/loach_tmu.lef $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_unit_lib,$(1),$(corner))))

$(HANDOFF)/$(1)/unit_views.txt: $$($(1)_UNIT_WORK)/lef.check $(if $($(1)_DROPIN),$$($(1)_UNIT_WORK)/dropin.check) $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_UNIT_WORK)/$(corner)/unit_timing.txt)
	cat $$^ > $$@

# flat timing of the assembly, from the own check, which no rule here runs
$(1)_FILES += $(HANDOFF)/$(1)/flat_timing/flat_timing.txt

$($(1)_FLAT):
	@echo "$$@ is missing: run the flat timing check of the $(1) design first"; exit 1

$(HANDOFF)/$(1)/flat_timing/flat_timing.txt: $($(1)_FLAT) $($(1)_pipe_DIR)/final.def $($(1)_top_DIR)/final.def
	$$(call newer,$$<,$($(1)_pipe_DIR)/final.def,the flat timing check)
	$$(call newer,$$<,$($(1)_top_DIR)/final.def,the flat timing check)
	@ls $($(1)_FLAT_SESSIONS)/*.log > /dev/null || { echo "$($(1)_FLAT_SESSIONS) holds no session report"; exit 1; }
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $($(1)_FLAT_SESSIONS)/*.log $$(@D)/
	cp $$< $$@

# the list of the half, once every file of it is made
$(HANDOFF_WORK)/$(1).files: $$($(1)_FILES)
	mkdir -p $$(@D)
	{ for file in $$^; do echo $$$$file; done; find $(HANDOFF)/$(1)/flat_timing -type f; } | sort -u > $$@

handoff-$(1): $(HANDOFF_WORK)/$(1).files
	python3 scripts/handoff.py manifest --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt $(HANDOFF_WORK)/*.files
endef

$(eval $(call handoff_assembly,frozen))
$(eval $(call handoff_assembly,eco))
$(eval $(call handoff_assembly,grade))
$(eval $(call handoff_assembly,b0))
$(eval $(call handoff_assembly,b1))
$(eval $(call handoff_assembly,c))
$(eval $(call handoff_assembly,d))
