# The partition of revision B0: the released partition's settings, with spare
# cell clusters inserted after global placement.
include $(PROJECT_DIR)/flow/tmu_pipe/config.mk

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/tmu_pipe_b0/synth/tmu_pipe.v

# spares, then the chains, so that every spare flop is stitched
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tmu_pipe_b0/post_global_place.tcl
export SPARE_PITCH = 105
export SPARE_CLEARANCE = 5
export SPARE_MIN_OPEN = 0.2
export SPARE_CLOCK = clk

# B1 is made in metal on this placement and inherits its hold margin. With
# the released 0.1 ns the SRAM address kept under 1 ps at sign-off, so the
# repair here aims higher.
export HOLD_SLACK_MARGIN = 0.15
