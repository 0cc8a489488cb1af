# The top of the 150 MHz grade: the released top's settings with the grade's
# partition views, and below them what the grade changes. The die, the
# partitions' places and the pins come from the released scripts unchanged,
# so that the grade is a drop-in for the released top.
PIPE_VIEWS = $(BUILD_DIR)/tmu_pipe_150
include $(PROJECT_DIR)/flow/loach_tmu/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/loach_tmu_150.func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/loach_tmu_150/synth/loach_tmu.v
