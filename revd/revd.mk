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
piped_FLOW_EXTRA = $(pipeb0_FLOW) flow/common/spare_clocks.tcl
piped_CTS_EXTRA = $(pipe_CTS_INPUTS)
piped_GRT_EXTRA = $(pipe_GRT_INPUTS)
piped_ROUTE_EXTRA = $(pipe_ROUTE_INPUTS)

$(eval $(call level_rules,piped))

# the level's own macro in synthesis, the proof and the pictures
piped_LIBS := $(STD_SLOW_LIB) $(SRAM_D_SLOW_LIB)
piped_LEFS := $(TECH_LEF_KIT) $(STD_LEF) $(SRAM_D_LEF)

$(sort $(piped_RTL)): $(REVD_DIR)/src.applied ;
