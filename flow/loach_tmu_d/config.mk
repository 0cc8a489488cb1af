# The top of derivative D: revision C's top on a die derived from D's
# partition abstract, with 28 scan chains at its pins.
export DESIGN_NAME = loach_tmu
export DESIGN_NICKNAME = loach_tmu

include $(PROJECT_DIR)/flow/common/platform.mk

# the partitions hold the 512 x 32 banks
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

export SDC_FILE ?= $(PROJECT_DIR)/constraints/loach_tmu.func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/loach_tmu_d/synth/loach_tmu.v

# partition views
PIPE_VIEWS ?= $(BUILD_DIR)/tmu_pipe_d
export ADDITIONAL_LEFS += $(PIPE_VIEWS)/tmu_pipe.lef
export ADDITIONAL_GDS += $(PIPE_VIEWS)/final.gds
export SLOW_LIB_FILES += $(PIPE_VIEWS)/tmu_pipe_slow.lib
export FAST_LIB_FILES += $(PIPE_VIEWS)/tmu_pipe_fast.lib

# floorplan, with the die from floorplan.py and C's partition places, pins,
# grid and taps
include $(PROJECT_DIR)/flow/loach_tmu_d/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/loach_tmu/partitions.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/loach_tmu/pins.tcl
export PIPE_HALO = 5
export PIPE_PIN_HALO = 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/loach_tmu/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/loach_tmu/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
# signals stay on Metal5 and below, clear of TopMetal2's wide-line spacing
# beside the straps (TM2.bR)
export MAX_ROUTING_LAYER = Metal5

# port buffers as in B0, and the clock's own at its pin
export POST_PDN_TCL = $(PROJECT_DIR)/flow/loach_tmu_d/post_pdn.tcl
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_SKIP =
export CLOCK_PORT_BUFFER = sg13g2_buf_16
export PORT_BUFFER_INPUT = sg13g2_buf_2
export PORT_BUFFER_OUTPUT = sg13g2_buf_4
export PORT_BUFFER_REACH = 100

# scan, the top's own flops on scan_in and scan_out bits 27 to 20 above the
# partitions' five chains each
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/loach_tmu/post_floorplan.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST_CHAIN = 20
export SCAN_MAX_LENGTH = 600
export SCAN_NOT_LAST = *u_reset_sync*first_q*

# Spares and their clocks as in C, then the chains. Only a cluster within
# SPARE_FLOP_REACH of a clock pin of the top's own registers takes flops,
# three of them, since the partitions' clock inputs and the port count as no
# such pin. The 100 um reach less the cluster's half width of about 25 um
# gives 75 um (Loach-TMU specification, section Closure of D).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/loach_tmu_d/post_global_place.tcl
export SPARE_PITCH = 105
export SPARE_FLOPS = 3
export SPARE_FLOP_REACH = 75
export SPARE_CLEARANCE = 5
export SPARE_MIN_OPEN = 0.2
export SPARE_CLOCK = clk
export SPARE_EDGE_TILES = 1
export SPARE_CLOCK_GATES = u_level_table.gen_row*.u_gate.u_cell u_level_table.u_broadcast_gate.u_cell u_axi_master.gen_pipe*.u_skid.u_*_gate.u_cell

# placement
# the spine is far wider than the top's logic needs, and a low target keeps
# each unit's cells together near the partition pins that it serves
export PLACE_DENSITY = 0.6

# stages after placement
include $(PROJECT_DIR)/flow/loach_tmu_d/cts.mk
include $(PROJECT_DIR)/flow/loach_tmu_d/route.mk
include $(PROJECT_DIR)/flow/common/final.mk
