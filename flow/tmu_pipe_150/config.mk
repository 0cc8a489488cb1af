# The partition of the 150 MHz grade: the released partition's settings, and
# below them what the grade changes.
include $(PROJECT_DIR)/flow/tmu_pipe/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/tmu_pipe_150.func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/tmu_pipe_150/synth/tmu_pipe.v
