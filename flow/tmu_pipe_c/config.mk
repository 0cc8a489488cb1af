# The partition of revision C: B0's settings, with the spare flops clocked
# from functional gates that the workload seldom opens.
include $(PROJECT_DIR)/flow/tmu_pipe_b0/config.mk

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/tmu_pipe_c/synth/tmu_pipe.v
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tmu_pipe_c/post_global_place.tcl

# gates open on fewer than one cycle in a hundred on the workload (power
# table, row PW-7)
export SPARE_CLOCK_GATES = u_tags.g_line*.u_tag_gate.u_cell u_region.u_window_gate.u_cell u_cfg_gate.u_cell u_miss.u_request_gate.u_cell
