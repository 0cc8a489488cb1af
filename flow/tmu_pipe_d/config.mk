# The partition of derivative D: C's settings with the 512 x 32 banks in two
# rows, five scan chains and the banks clocked ahead of their registers.
include $(PROJECT_DIR)/flow/tmu_pipe_c/config.mk

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/tmu_pipe_d/synth/tmu_pipe.v

# kit.mk names C's 256 x 32 macro, and the views that platform.mk adds follow
# this name
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

# floorplan, outline from outline.py
export DIE_AREA = 0 0 954.24 907.20
export CORE_AREA = 4.80 3.78 949.44 903.42
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/tmu_pipe_d/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/tmu_pipe_d/pins.tcl

# scan
export SCAN_CHAINS = 5

# placement and global route: a site of padding each side spreads the dense
# tag and address logic off the straps' via columns
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/tmu_pipe_d/fastroute.tcl

# Spares on D's own grid: eight columns across the core, five rows across
# the band between the bank rows and two across each end of the strip beside
# the banks (Loach-TMU specification, section Closure of D). The flops listed
# in SPARE_FREE_FLOPS stay on the free clock.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tmu_pipe_d/post_global_place.tcl
export SPARE_COLUMNS = 8
export SPARE_BAND_ROWS = 5
export SPARE_END_ROWS = 2
export SPARE_PITCH =
export SPARE_FREE_FLOPS = $(PROJECT_DIR)/flow/tmu_pipe_d/spare_free_flops.txt

# clock tree with the banks' own clock
include $(PROJECT_DIR)/flow/tmu_pipe_d/cts.mk
