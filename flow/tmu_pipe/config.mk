export DESIGN_NAME = tmu_pipe
export DESIGN_NICKNAME = tmu_pipe

include $(PROJECT_DIR)/flow/common/platform.mk

export SDC_FILE ?= $(PROJECT_DIR)/constraints/tmu_pipe.func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/tmu_pipe/synth/tmu_pipe.v

# floorplan, outline from outline.py
export DIE_AREA = 0 0 827.04 752.22
export CORE_AREA = 4.80 3.78 822.24 748.44
export SRAM_MASTER = $(SRAM)
export SRAM_HALO = 10
export SRAM_PIN_HALO = 40
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/tmu_pipe/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/tmu_pipe/pins.tcl
export PIN_PITCH = 1.26
export PDN_TCL = $(PROJECT_DIR)/flow/tmu_pipe/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export MAX_ROUTING_LAYER = Metal5

# scan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/tmu_pipe/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/tmu_pipe/post_global_place.tcl
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 600
export SCAN_NOT_LAST = *u_reset.first_q*

# placement
export PLACE_DENSITY = 0.72

# stages after placement, each in a file of its own so that an edit restarts
# the flow from that stage
include $(PROJECT_DIR)/flow/tmu_pipe/cts.mk
include $(PROJECT_DIR)/flow/tmu_pipe/route.mk
include $(PROJECT_DIR)/flow/common/final.mk
