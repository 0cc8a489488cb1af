# Checks of revision B. Included by revb/revb.mk after B0's level rules,
# whose variables it reads.

# The floorplan check of B0 with its spare settings, and the check's bad
# inputs made from B0's layouts. Like the own checks, it reads the placed
# layouts and never asks make to build them, so that it cannot start a
# layout run. A missing input fails.
.PHONY: ci-revb-floorplan

REVB_FLOORPLAN_INPUTS = $(pipeb0_DIR)/gpl.def $(topb0_DIR)/place.def $(pipeb0_DIR)/tmu_pipe.lef $(top_DIR)/place.def

ci-revb-floorplan: ci-revb-layout ci-layout
	@for file in $(REVB_FLOORPLAN_INPUTS); do test -e $$file || { echo "$@: FAIL missing input $$file"; exit 1; }; done
	python3 scripts/check_floorplan.py --pipe-config $(pipeb0_CONFIG) --top-config $(topb0_CONFIG) \
	  --pipe-def $(pipeb0_DIR)/gpl.def --top-def $(topb0_DIR)/place.def --pipe-lef $(pipeb0_DIR)/tmu_pipe.lef
	python3 tests/floorplan/run.py --spares --work $(REVB_DIR)/tests/floorplan \
	  --pipe-def $(pipeb0_DIR)/gpl.def --top-def $(topb0_DIR)/place.def --pipe-lef $(pipeb0_DIR)/tmu_pipe.lef \
	  --released-top-def $(top_DIR)/place.def
