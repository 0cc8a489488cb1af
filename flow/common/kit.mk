KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

# Standard cells come from the flow's platform, whose LEF and Liberty
# sign-off also reads; the kit's copies name the top via rules differently.
CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2
STD_SLOW_LIB = $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_FAST_LIB = $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_TYP_LIB = $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LEF = $(CELLS)/lef/sg13g2_stdcell.lef
TECH_LEF_KIT = $(CELLS)/lef/sg13g2_tech.lef

SRAM_SLOW_LIB = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST_LIB = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_TYP_LIB = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SRAM_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds

# the layout platform's list, which synthesis must respect too
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
