# The top of revision B0: the released top's settings with B0's partition
# views, and spare cell clusters over the spine inserted after global
# placement. The die, the partitions' places and the pins come from the
# released scripts unchanged, so that B0 is a drop-in for the released top.
PIPE_VIEWS = $(BUILD_DIR)/tmu_pipe_b0
include $(PROJECT_DIR)/flow/loach_tmu/config.mk

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/loach_tmu_b0/synth/loach_tmu.v

# spares, then the chains, so that every spare flop is stitched
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/loach_tmu_b0/post_global_place.tcl
export SPARE_PITCH = 105
export SPARE_CLEARANCE = 5
export SPARE_MIN_OPEN = 0.2
export SPARE_CLOCK = clk
