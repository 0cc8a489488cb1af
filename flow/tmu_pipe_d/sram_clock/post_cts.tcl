source $::env(PROJECT_DIR)/flow/tmu_pipe_d/sram_clock/attach.tcl
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
