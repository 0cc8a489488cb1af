# The top of revision C: the released top's settings with C's partition
# views, B0's spare clusters and port buffers, and the spare flops clocked
# from functional gates that the workload seldom opens.
PIPE_VIEWS = $(BUILD_DIR)/tmu_pipe_c
include $(PROJECT_DIR)/flow/loach_tmu/config.mk

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/loach_tmu_c/synth/loach_tmu.v

# spares, their clocks, then the chains
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/loach_tmu_c/post_global_place.tcl
export SPARE_PITCH = 105
export SPARE_CLEARANCE = 5
export SPARE_MIN_OPEN = 0.2
export SPARE_CLOCK = clk
export SPARE_EDGE_TILES = 1

# gates open on fewer than one cycle in a hundred on the workload (power
# table, row PW-7)
export SPARE_CLOCK_GATES = u_level_table.gen_row*.u_gate.u_cell u_level_table.u_broadcast_gate.u_cell u_axi_master.gen_pipe*.u_skid.u_*_gate.u_cell

# port buffers as in B0
export POST_PDN_TCL = $(PROJECT_DIR)/flow/loach_tmu_b0/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_SKIP = clk
export PORT_BUFFER_INPUT = sg13g2_buf_2
export PORT_BUFFER_OUTPUT = sg13g2_buf_4
export PORT_BUFFER_REACH = 100

# clock tree of buffers alone
include $(PROJECT_DIR)/flow/loach_tmu_c/cts.mk
