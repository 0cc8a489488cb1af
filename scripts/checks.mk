# included by the top Makefile after the level rules, whose variables it reads

# The checks read what the flow has built and never ask make to build it, so
# that a check cannot start a layout run. A missing input fails the check.
# CHECK_STAGE=place reads the placed databases instead, with parasitics
# estimated from placement, while the final ones do not exist yet.
# ASSEMBLY=eco checks the assembly after the late change, whose levels are
# built and signed off under their own names, and writes under checks/eco.
# ASSEMBLY=grade checks the 150 MHz grade the same way under checks/grade,
# ASSEMBLY=b0 and b1 revision B0 and B1 under checks/b0 and checks/b1,
# ASSEMBLY=c revision C under checks/c, and ASSEMBLY=d derivative D, with its
# 512 x 32 banks and five chains a partition, under checks/d.
CHECK_STAGE ?= final
ASSEMBLY ?= frozen
CHECK_LAYOUT = $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
SIGNOFF_REPORTS = $(BUILD)/signoff

# levels of the assembly
ifeq ($(ASSEMBLY),frozen)
CHECKS = $(BUILD)/checks
check_pipe_DIR = $(pipe_DIR)
check_top_DIR = $(top_DIR)
check_pipe_RESULTS = $(pipe_RESULTS)
check_top_RESULTS = $(top_RESULTS)
check_top_LIBS = $(top_LIBS)
check_pipe_SYNTH = $(pipe_DIR)/synth/tmu_pipe.v
check_top_SYNTH = $(top_DIR)/synth/loach_tmu.v
check_pipe_DESIGN = $(pipe_DESIGN)
check_top_DESIGN = $(top_DESIGN)
check_pipe_RTL = $(pipe_RTL)
check_top_RTL = $(top_RTL)
check_pipe_SIGNOFF = $(SIGNOFF_REPORTS)/tmu_pipe
check_top_SIGNOFF = $(SIGNOFF_REPORTS)/loach_tmu
check_pipe_CHAINS = $(pipe_DIR)/reports/ihp-sg13g2/tmu_pipe/base/scan_chains.rpt
check_top_CHAINS = $(top_DIR)/reports/ihp-sg13g2/loach_tmu/base/scan_chains.rpt
check_func_SDC = constraints/loach_tmu.func.sdc
check_shift_SDC = constraints/loach_tmu.shift.sdc
else ifeq ($(ASSEMBLY),eco)
CHECKS = $(BUILD)/checks/eco
check_pipe_DIR = $(BUILD)/tmu_pipe_eco
check_top_DIR = $(BUILD)/loach_tmu_eco
check_pipe_RESULTS = $(BUILD_DIR)/tmu_pipe_eco/results/ihp-sg13g2/tmu_pipe/base
check_top_RESULTS = $(BUILD_DIR)/loach_tmu_eco/results/ihp-sg13g2/loach_tmu/base
check_top_LIBS = $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $(check_pipe_DIR)/tmu_pipe_slow.lib
# as in the changed design's sign-off: the partition synthesized from the
# patched copy, the top's own logic unchanged
check_pipe_SYNTH = $(BUILD)/eco/synth/tmu_pipe.v
check_top_SYNTH = $(top_DIR)/synth/loach_tmu.v
check_pipe_DESIGN = designs/tmu_pipe_eco.json
check_top_DESIGN = designs/loach_tmu_eco.json
check_pipe_RTL = $(call json_list,$(check_pipe_DESIGN),files)
check_top_RTL = $(call json_list,$(check_top_DESIGN),files)
check_pipe_SIGNOFF = $(SIGNOFF_REPORTS)/tmu_pipe_eco
check_top_SIGNOFF = $(SIGNOFF_REPORTS)/loach_tmu_eco
# The late change adds and removes no flop and leaves the top as it was, so
# the chains are those that the frozen levels stitched. The shift simulation
# of the changed netlists checks them there.
check_pipe_CHAINS = $(pipe_DIR)/reports/ihp-sg13g2/tmu_pipe/base/scan_chains.rpt
check_top_CHAINS = $(top_DIR)/reports/ihp-sg13g2/loach_tmu/base/scan_chains.rpt
check_func_SDC = constraints/loach_tmu.func.sdc
check_shift_SDC = constraints/loach_tmu.shift.sdc
else ifeq ($(ASSEMBLY),grade)
# grade/grade.mk is read after this file, so the paths are spelled out here
CHECKS = $(BUILD)/checks/grade
check_pipe_DIR = $(BUILD)/tmu_pipe_150
check_top_DIR = $(BUILD)/loach_tmu_150
check_pipe_RESULTS = $(BUILD_DIR)/tmu_pipe_150/results/ihp-sg13g2/tmu_pipe/base
check_top_RESULTS = $(BUILD_DIR)/loach_tmu_150/results/ihp-sg13g2/loach_tmu/base
check_top_LIBS = $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $(check_pipe_DIR)/tmu_pipe_slow.lib
check_pipe_SYNTH = $(check_pipe_DIR)/synth/tmu_pipe.v
check_top_SYNTH = $(check_top_DIR)/synth/loach_tmu.v
check_pipe_DESIGN = designs/tmu_pipe_150.json
check_top_DESIGN = designs/loach_tmu_150.json
check_pipe_RTL = $(call json_list,$(check_pipe_DESIGN),files)
check_top_RTL = $(call json_list,$(check_top_DESIGN),files)
check_pipe_SIGNOFF = $(SIGNOFF_REPORTS)/tmu_pipe_150
check_top_SIGNOFF = $(SIGNOFF_REPORTS)/loach_tmu_150
# laid out afresh, so the chains are those that the grade's own levels stitched
check_pipe_CHAINS = $(check_pipe_DIR)/reports/ihp-sg13g2/tmu_pipe/base/scan_chains.rpt
check_top_CHAINS = $(check_top_DIR)/reports/ihp-sg13g2/loach_tmu/base/scan_chains.rpt
check_func_SDC = constraints/loach_tmu_150.func.sdc
check_shift_SDC = constraints/loach_tmu_150.shift.sdc
else ifeq ($(ASSEMBLY),b0)
# revb/revb.mk is read after this file, so the paths are spelled out here
CHECKS = $(BUILD)/checks/b0
check_pipe_DIR = $(BUILD)/tmu_pipe_b0
check_top_DIR = $(BUILD)/loach_tmu_b0
check_pipe_RESULTS = $(BUILD_DIR)/tmu_pipe_b0/results/ihp-sg13g2/tmu_pipe/base
check_top_RESULTS = $(BUILD_DIR)/loach_tmu_b0/results/ihp-sg13g2/loach_tmu/base
check_top_LIBS = $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $(check_pipe_DIR)/tmu_pipe_slow.lib
check_pipe_SYNTH = $(check_pipe_DIR)/synth/tmu_pipe.v
check_top_SYNTH = $(check_top_DIR)/synth/loach_tmu.v
check_pipe_DESIGN = designs/tmu_pipe_b0.json
check_top_DESIGN = designs/loach_tmu_b0.json
check_pipe_RTL = $(call json_list,$(check_pipe_DESIGN),files)
check_top_RTL = $(call json_list,$(check_top_DESIGN),files)
check_pipe_SIGNOFF = $(SIGNOFF_REPORTS)/tmu_pipe_b0
check_top_SIGNOFF = $(SIGNOFF_REPORTS)/loach_tmu_b0
# stitched with the spare flops, which the reports count
check_pipe_CHAINS = $(check_pipe_DIR)/reports/ihp-sg13g2/tmu_pipe/base/scan_chains.rpt
check_top_CHAINS = $(check_top_DIR)/reports/ihp-sg13g2/loach_tmu/base/scan_chains.rpt
check_func_SDC = constraints/loach_tmu.func.sdc
check_shift_SDC = constraints/loach_tmu.shift.sdc
else ifeq ($(ASSEMBLY),b1)
CHECKS = $(BUILD)/checks/b1
check_pipe_DIR = $(BUILD)/tmu_pipe_b1
check_top_DIR = $(BUILD)/loach_tmu_b1
check_pipe_RESULTS = $(BUILD_DIR)/tmu_pipe_b1/results/ihp-sg13g2/tmu_pipe/base
check_top_RESULTS = $(BUILD_DIR)/loach_tmu_b1/results/ihp-sg13g2/loach_tmu/base
check_top_LIBS = $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $(check_pipe_DIR)/tmu_pipe_slow.lib
# the partition synthesized from B1's copy for the proof, the top's own
# logic as B0's
check_pipe_SYNTH = $(BUILD)/revb/b1/synth/tmu_pipe.v
check_top_SYNTH = $(BUILD)/loach_tmu_b0/synth/loach_tmu.v
check_pipe_DESIGN = designs/tmu_pipe_b1.json
check_top_DESIGN = designs/loach_tmu_b1.json
check_pipe_RTL = $(call json_list,$(check_pipe_DESIGN),files)
check_top_RTL = $(call json_list,$(check_top_DESIGN),files)
check_pipe_SIGNOFF = $(SIGNOFF_REPORTS)/tmu_pipe_b1
check_top_SIGNOFF = $(SIGNOFF_REPORTS)/loach_tmu_b1
# B1 rewires spare gates in metal and adds no flop, so the chains are B0's
check_pipe_CHAINS = $(BUILD)/tmu_pipe_b0/reports/ihp-sg13g2/tmu_pipe/base/scan_chains.rpt
check_top_CHAINS = $(BUILD)/loach_tmu_b0/reports/ihp-sg13g2/loach_tmu/base/scan_chains.rpt
check_func_SDC = constraints/loach_tmu.func.sdc
check_shift_SDC = constraints/loach_tmu.shift.sdc
else ifeq ($(ASSEMBLY),c)
CHECKS = $(BUILD)/checks/c
check_pipe_DIR = $(BUILD)/tmu_pipe_c
check_top_DIR = $(BUILD)/loach_tmu_c
check_pipe_RESULTS = $(BUILD_DIR)/tmu_pipe_c/results/ihp-sg13g2/tmu_pipe/base
check_top_RESULTS = $(BUILD_DIR)/loach_tmu_c/results/ihp-sg13g2/loach_tmu/base
check_top_LIBS = $(STD_SLOW_LIB) $(SRAM_SLOW_LIB) $(check_pipe_DIR)/tmu_pipe_slow.lib
check_pipe_SYNTH = $(check_pipe_DIR)/synth/tmu_pipe.v
check_top_SYNTH = $(check_top_DIR)/synth/loach_tmu.v
check_pipe_DESIGN = designs/tmu_pipe_c.json
check_top_DESIGN = designs/loach_tmu_c.json
check_pipe_RTL = $(call json_list,$(check_pipe_DESIGN),files)
check_top_RTL = $(call json_list,$(check_top_DESIGN),files)
check_pipe_SIGNOFF = $(SIGNOFF_REPORTS)/tmu_pipe_c
check_top_SIGNOFF = $(SIGNOFF_REPORTS)/loach_tmu_c
check_pipe_CHAINS = $(check_pipe_DIR)/reports/ihp-sg13g2/tmu_pipe/base/scan_chains.rpt
check_top_CHAINS = $(check_top_DIR)/reports/ihp-sg13g2/loach_tmu/base/scan_chains.rpt
check_func_SDC = constraints/loach_tmu.func.sdc
check_shift_SDC = constraints/loach_tmu.shift.sdc
else ifeq ($(ASSEMBLY),d)
# revd/revd.mk is read after this file, so the paths are spelled out here
CHECKS = $(BUILD)/checks/d
check_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
check_BLOCK_CHAINS = 5
# a closed capture gate holds the bank output registers in test mode
check_TESTMODE_EXPECT = keep
check_pipe_DIR = $(BUILD)/tmu_pipe_d
check_top_DIR = $(BUILD)/loach_tmu_d
check_pipe_RESULTS = $(BUILD_DIR)/tmu_pipe_d/results/ihp-sg13g2/tmu_pipe/base
check_top_RESULTS = $(BUILD_DIR)/loach_tmu_d/results/ihp-sg13g2/loach_tmu/base
check_pipe_LIBS = $(STD_SLOW_LIB) $(check_SRAM_SLOW_LIB)
check_top_LIBS = $(STD_SLOW_LIB) $(check_SRAM_SLOW_LIB) $(check_pipe_DIR)/tmu_pipe_slow.lib
check_pipe_SYNTH = $(check_pipe_DIR)/synth/tmu_pipe.v
check_top_SYNTH = $(check_top_DIR)/synth/loach_tmu.v
check_pipe_DESIGN = designs/tmu_pipe_d.json
check_top_DESIGN = designs/loach_tmu_d.json
check_pipe_RTL = $(call json_list,$(check_pipe_DESIGN),files)
check_top_RTL = $(call json_list,$(check_top_DESIGN),files)
check_pipe_SIGNOFF = $(SIGNOFF_REPORTS)/tmu_pipe_d
check_top_SIGNOFF = $(SIGNOFF_REPORTS)/loach_tmu_d
check_pipe_CHAINS = $(check_pipe_DIR)/reports/ihp-sg13g2/tmu_pipe/base/scan_chains.rpt
check_top_CHAINS = $(check_top_DIR)/reports/ihp-sg13g2/loach_tmu/base/scan_chains.rpt
check_func_SDC = constraints/loach_tmu.func.sdc
check_shift_SDC = constraints/loach_tmu.shift.sdc
else
$(error ASSEMBLY must be frozen, eco, grade, b0, b1, c or d, not $(ASSEMBLY))
endif
CHECK_DIR = $(CHECKS)/$(CHECK_STAGE)

# the bank macro and the partition's chains, where the assembly differs
check_SRAM ?= $(SRAM)
check_BLOCK_CHAINS ?= 4
check_TESTMODE_EXPECT ?= zero
check_pipe_LIBS ?= $(pipe_LIBS)
check_SRAM_SLOW_LIB = $(KIT)/sg13g2_sram/lib/$(check_SRAM)_slow_1p08V_125C.lib
check_SRAM_FAST_LIB = $(KIT)/sg13g2_sram/lib/$(check_SRAM)_fast_1p32V_m55C.lib

CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/$(check_SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

PIPE_BLOCKS = u_pipe0,u_pipe1,u_pipe2,u_pipe3
TOP_CONTROLS = frag_ready,pix_valid,m_axi_arvalid,m_axi_rready
PIPE_CONTROLS = frag_ready,pix_valid,miss_valid
SHIFT_PERIOD = 40.0

# sign-off's corners, by the names of its figures and parasitics
FLAT_CORNERS = slow=slow_1p08V_125C fast=fast_1p32V_m40C
flat_corner = $(patsubst $(1)=%,%,$(filter $(1)=%,$(FLAT_CORNERS)))

# a check stops at its first missing input
need = @for file in $(1); do test -e $$file || { echo "$@: FAIL missing input $$file"; exit 1; }; done

# netlists and parasitics of the stage
# Flat timing reads the netlists and parasitics that sign-off timed each
# level with, so that it times the same layout with the same extraction.
ifeq ($(CHECK_STAGE),final)
pipe_CHECK_NETLIST = $(check_pipe_DIR)/final.v
top_CHECK_NETLIST = $(check_top_DIR)/final.v
pipe_FLAT_NETLIST = $(check_pipe_SIGNOFF)/layout/final.v
top_FLAT_NETLIST = $(check_top_SIGNOFF)/layout/final.v
pipe_FLAT_SPEF = $(check_pipe_SIGNOFF)/parasitics/$(call flat_corner,$(1)).spef
top_FLAT_SPEF = $(check_top_SIGNOFF)/parasitics/$(call flat_corner,$(1)).spef
FLAT_LABEL = --level-report tmu_pipe=$(check_pipe_SIGNOFF)/report.json \
  --level-report loach_tmu=$(check_top_SIGNOFF)/report.json
PLACED_NETLISTS =
PLACED_SPEFS =
else ifeq ($(CHECK_STAGE),place)
pipe_CHECK_NETLIST = $(CHECK_DIR)/tmu_pipe.v
top_CHECK_NETLIST = $(CHECK_DIR)/loach_tmu.v
pipe_FLAT_NETLIST = $(pipe_CHECK_NETLIST)
top_FLAT_NETLIST = $(top_CHECK_NETLIST)
pipe_FLAT_SPEF = $(CHECK_DIR)/tmu_pipe.spef
top_FLAT_SPEF = $(CHECK_DIR)/loach_tmu.spef
FLAT_LABEL = --estimated
PLACED_NETLISTS = $(pipe_CHECK_NETLIST) $(top_CHECK_NETLIST)
PLACED_SPEFS = $(pipe_FLAT_SPEF) $(top_FLAT_SPEF)
else
$(error CHECK_STAGE must be final or place, not $(CHECK_STAGE))
endif

.PHONY: own-checks own-checks-test scan-shift xcheck xcheck-testmode flat-timing ir-split

# make -k own-checks runs every check even when one fails
own-checks: scan-shift xcheck xcheck-testmode flat-timing ir-split

# placed netlists and estimated parasitics, from the layout tool's databases
$(CHECK_DIR)/tmu_pipe.v: $(check_pipe_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call layout_run,ODB_FILE=$< VERILOG_FILE=$@ REMOVED_PORTS=,flow/common/write_netlist.tcl)

$(CHECK_DIR)/loach_tmu.v: $(check_top_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call layout_run,ODB_FILE=$< VERILOG_FILE=$@ REMOVED_PORTS=,flow/common/write_netlist.tcl)

$(CHECK_DIR)/tmu_pipe.spef: $(check_pipe_RESULTS)/3_place.odb scripts/estimate_spef.tcl
	$(call layout_run,ODB_FILE=$(check_pipe_RESULTS)/3_place.odb LIBS="$(check_pipe_LIBS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	  SPEF_FILE=$@,scripts/estimate_spef.tcl)

$(CHECK_DIR)/loach_tmu.spef: $(check_top_RESULTS)/3_place.odb scripts/estimate_spef.tcl
	$(call layout_run,ODB_FILE=$(check_top_RESULTS)/3_place.odb LIBS="$(check_top_LIBS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	  SPEF_FILE=$@,scripts/estimate_spef.tcl)

# scan shift through every chain, the top flat with its partitions
scan-shift: $(PLACED_NETLISTS)
	$(call need,$(pipe_CHECK_NETLIST) $(top_CHECK_NETLIST) $(check_pipe_CHAINS) $(check_top_CHAINS))
	python3 scripts/scan_shift.py --simulator "$(CHECK_SIM)" --top tmu_pipe --netlist $(pipe_CHECK_NETLIST) \
	  --models $(CELL_MODELS) --report tmu_pipe=$(check_pipe_CHAINS) --period $(SHIFT_PERIOD) --out $(CHECK_DIR)/scan_shift/tmu_pipe
	python3 scripts/scan_shift.py --simulator "$(CHECK_SIM)" --top loach_tmu \
	  --netlist $(top_CHECK_NETLIST) $(pipe_CHECK_NETLIST) --models $(CELL_MODELS) \
	  --report loach_tmu=$(check_top_CHAINS) tmu_pipe=$(check_pipe_CHAINS) --blocks $(PIPE_BLOCKS) --block-chains $(check_BLOCK_CHAINS) \
	  --period $(SHIFT_PERIOD) --out $(CHECK_DIR)/scan_shift/loach_tmu

# reset from an unknown state, on the RTL, the synthesized and the final netlists
# The RTL's ports are read from the synthesized netlist, since the script
# does not evaluate the package's widths.
xcheck: $(PLACED_NETLISTS)
	$(call need,$(check_pipe_DESIGN) $(check_top_DESIGN) $(check_pipe_RTL) $(check_top_RTL) \
	  $(check_pipe_SYNTH) $(check_top_SYNTH) $(pipe_CHECK_NETLIST) $(top_CHECK_NETLIST))
	python3 scripts/xcheck.py --simulator "$(CHECK_SIM)" --top tmu_pipe --label rtl --files $(check_pipe_RTL) $(CELL_MODELS) \
	  --ports-from $(check_pipe_SYNTH) --outputs $(PIPE_CONTROLS) --out $(CHECKS)/xcheck/tmu_pipe.rtl
	python3 scripts/xcheck.py --simulator "$(CHECK_SIM)" --top loach_tmu --label rtl --files $(check_top_RTL) $(CELL_MODELS) \
	  --ports-from $(check_top_SYNTH) --outputs $(TOP_CONTROLS) --low-in-reset $(TOP_CONTROLS) \
	  --out $(CHECKS)/xcheck/loach_tmu.rtl
	python3 scripts/xcheck.py --simulator "$(CHECK_SIM)" --top tmu_pipe --label synth \
	  --files $(check_pipe_SYNTH) $(CELL_MODELS) --outputs $(PIPE_CONTROLS) --out $(CHECKS)/xcheck/tmu_pipe.synth
	python3 scripts/xcheck.py --simulator "$(CHECK_SIM)" --top loach_tmu --label synth \
	  --files $(check_top_SYNTH) $(check_pipe_SYNTH) $(CELL_MODELS) --outputs $(TOP_CONTROLS) \
	  --low-in-reset $(TOP_CONTROLS) --out $(CHECKS)/xcheck/loach_tmu.synth
	python3 scripts/xcheck.py --simulator "$(CHECK_SIM)" --top tmu_pipe --label $(CHECK_STAGE) \
	  --files $(pipe_CHECK_NETLIST) $(CELL_MODELS) --outputs $(PIPE_CONTROLS) --out $(CHECK_DIR)/xcheck/tmu_pipe
	python3 scripts/xcheck.py --simulator "$(CHECK_SIM)" --top loach_tmu --label $(CHECK_STAGE) \
	  --files $(top_CHECK_NETLIST) $(pipe_CHECK_NETLIST) $(CELL_MODELS) --outputs $(TOP_CONTROLS) \
	  --low-in-reset $(TOP_CONTROLS) --out $(CHECK_DIR)/xcheck/loach_tmu

# design review DR-5: one capture in test mode with the SRAM outputs unknown
xcheck-testmode: $(PLACED_NETLISTS)
	$(call need,$(pipe_CHECK_NETLIST))
	python3 scripts/xcheck_testmode.py --simulator "$(CHECK_SIM)" --top tmu_pipe --netlist $(pipe_CHECK_NETLIST) --models $(CELL_MODELS) \
	  --registers 'u_banks\.texel\[\d+\]' --count 128 --expect $(check_TESTMODE_EXPECT) --out $(CHECK_DIR)/xcheck_testmode

# flat timing of the top with the four partitions, each mode and corner in a session of its own
flat-timing: $(PLACED_NETLISTS) $(PLACED_SPEFS)
	python3 scripts/flat_timing.py --layout "$(CHECK_LAYOUT)" --top loach_tmu \
	  --netlists $(pipe_FLAT_NETLIST) $(top_FLAT_NETLIST) --blocks $(PIPE_BLOCKS) \
	  --mode func=$(check_func_SDC) --mode shift=$(check_shift_SDC) \
	  --corner slow=$(STD_SLOW_LIB),$(check_SRAM_SLOW_LIB) --corner fast=$(STD_FAST_LIB),$(check_SRAM_FAST_LIB) \
	  $(foreach corner,slow fast,--signoff-corner $(corner)=$(call flat_corner,$(corner))) \
	  --spef slow=$(call top_FLAT_SPEF,slow) --spef fast=$(call top_FLAT_SPEF,fast) \
	  --block-spef slow=$(call pipe_FLAT_SPEF,slow) --block-spef fast=$(call pipe_FLAT_SPEF,fast) \
	  $(FLAT_LABEL) --out $(CHECK_DIR)/flat_timing --summary $(CHECKS)/flat_timing.txt

# IR drop shares of the two levels, from sign-off's reports
ir-split:
	python3 scripts/ir_split.py --partition $(check_pipe_SIGNOFF)/report.json \
	  --top $(check_top_SIGNOFF)/report.json --summary $(CHECKS)/ir_split.txt

# every check seen to fail on a bad input
own-checks-test:
	CHECK_SIM="$(CHECK_SIM)" python3 tests/scan_shift/run.py $(CHECKS)/tests/scan_shift
	CHECK_SIM="$(CHECK_SIM)" python3 tests/xcheck/run.py $(CHECKS)/tests/xcheck
	CHECK_SIM="$(CHECK_SIM)" python3 tests/xcheck_testmode/run.py $(CHECKS)/tests/xcheck_testmode
	CHECK_LAYOUT="$(CHECK_LAYOUT)" STD_SLOW_LIB=$(STD_SLOW_LIB) python3 tests/flat_timing/run.py $(CHECKS)/tests/flat_timing
	python3 tests/ir_split/run.py $(CHECKS)/tests/ir_split
	CHECK_LAYOUT="$(CHECK_LAYOUT)" UNIT_TIMER="$(UNIT_TIMER)" STD_SLOW_LIB=$(STD_SLOW_LIB) TECH_LEF_KIT=$(TECH_LEF_KIT) \
	  STD_LEF=$(STD_LEF) python3 tests/unit_views/run.py $(CHECKS)/tests/unit_views
	python3 tests/dropin/run.py $(CHECKS)/tests/dropin
