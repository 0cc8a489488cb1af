# reach from each spare flop's clock pin to the free clock, on the routed
# levels of C and D
REACH_DIR = $(BUILD)/reach
SPARE_REACH = 100

REACH_LEVELS_C = tmu_pipe_c loach_tmu_c
REACH_LEVELS_D = tmu_pipe_d loach_tmu_d
reach_tmu_pipe_c_LEFS = $(pipec_LEFS)
reach_loach_tmu_c_LEFS = $(topc_LEFS)
reach_tmu_pipe_d_LEFS = $(or $(piped_LEFS),$(TECH_LEF_KIT) $(STD_LEF) $(SRAM_D_LEF))
reach_loach_tmu_d_LEFS = $(or $(topd_LEFS),$(TECH_LEF_KIT) $(STD_LEF) $(BUILD)/tmu_pipe_d/tmu_pipe.lef)

.PHONY: spare-reach spare-reach-c spare-reach-d spare-reach-test
.PHONY: $(addprefix spare-reach-,$(REACH_LEVELS_C) $(REACH_LEVELS_D))

spare-reach: spare-reach-c spare-reach-d
spare-reach-c: $(addprefix spare-reach-,$(REACH_LEVELS_C))
spare-reach-d: $(addprefix spare-reach-,$(REACH_LEVELS_D))

# The routed DEF is checked here rather than made a prerequisite, which
# would start the level's whole layout.
$(addprefix spare-reach-,$(REACH_LEVELS_C) $(REACH_LEVELS_D)): spare-reach-%:
	@test -f $(BUILD)/$*/final.def || { echo "spare reach: $(BUILD)/$*/final.def is missing, $* is not routed yet"; exit 1; }
	python3 scripts/spare_reach.py --def $(BUILD)/$*/final.def --lef $(reach_$*_LEFS) --label $* \
	  --reach $(SPARE_REACH) --out $(REACH_DIR)/$*.rst

spare-reach-test:
	python3 tests/spare_reach/run.py $(REACH_DIR)/tests --real-def $(BUILD)/tmu_pipe_c/final.def --real-lef $(pipec_LEFS)
