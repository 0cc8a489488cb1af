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
# the east channel's end, a tile cut by the core's edge, holds the port
# buffers of the pixel pins and gets a cluster of its own
export SPARE_EDGE_TILES = 1

# A buffer at the pin of every signal port but the clock, fixed within
# PORT_BUFFER_REACH um of its pin after the power grid and before global
# placement, in place of the flow's own port buffers, which placement pulls
# to the logic. The long wire from a pin group to the logic then lies behind
# the buffer, and the top's timing model counts it.
export POST_PDN_TCL = $(PROJECT_DIR)/flow/loach_tmu_b0/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_SKIP = clk
export PORT_BUFFER_INPUT = sg13g2_buf_2
export PORT_BUFFER_OUTPUT = sg13g2_buf_4
export PORT_BUFFER_REACH = 100
