# Mask list of revision B1: the layers where B1's merged GDS differs from
# B0's, each of which must be a metal or via layer from Metal1 to Metal5.
# Included from revb/revb.mk, whose REVB_DIR it reads.

.PHONY: mask-list mask-list-test

masks_pipe_TOP = tmu_pipe
masks_pipe_B0 ?= $(BUILD)/tmu_pipe_b0/final.gds
masks_pipe_B1 ?= $(BUILD)/tmu_pipe_b1/final.gds
masks_top_TOP = loach_tmu
masks_top_B0 ?= $(BUILD)/loach_tmu_b0/final.gds
masks_top_B1 ?= $(BUILD)/loach_tmu_b1/final.gds

mask-list: $(REVB_DIR)/masks_pipe.txt $(REVB_DIR)/masks_top.txt

# The list reads the GDS files as they stand and never asks make to build
# them, so that it cannot start a layout run, and a missing file fails it.
# A failing list is kept as masks_LEVEL.txt.new for reading, because make
# deletes a failed target.
$(REVB_DIR)/masks_%.txt: scripts/mask_list.py FORCE
	@mkdir -p $(dir $@)
	rm -f $@
	python3 scripts/mask_list.py --before $(masks_$*_B0) --after $(masks_$*_B1) --top $(masks_$*_TOP) \
	  --report $@.new --json $(@:.txt=.json)
	mv $@.new $@

mask-list-test:
	python3 tests/mask_list/run.py --work $(abspath $(BUILD))/revb/tests/mask_list
