include $(PROJECT_DIR)/flow/common/kit.mk

export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(BUILD_DIR)/platform/$(PLATFORM)

# views
export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_GDS += $(SRAM_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2

# placement
export OR_SEED = 1
