# reach from each spare flop's clock pin to the free-clock pins, on the
# routed levels of C and D, with the clock arrivals at both corners
REACH_DIR = $(BUILD)/reach
SPARE_REACH = 100
REACH_CORNERS = slow fast
REACH_TIMER = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

REACH_LEVELS_C = tmu_pipe_c loach_tmu_c
REACH_LEVELS_D = tmu_pipe_d loach_tmu_d
reach_tmu_pipe_c_LEFS = $(pipec_LEFS)
reach_loach_tmu_c_LEFS = $(topc_LEFS)
reach_tmu_pipe_d_LEFS = $(or $(piped_LEFS),$(TECH_LEF_KIT) $(STD_LEF) $(SRAM_D_LEF))
reach_loach_tmu_d_LEFS = $(or $(topd_LEFS),$(TECH_LEF_KIT) $(STD_LEF) $(piped_DIR)/tmu_pipe.lef)

# D's levels must hold every spare flop within reach, and D's partition
# writes the list of flops that its layout keeps on the free clock
reach_tmu_pipe_d_ARGS = --require --free-list $(REACH_DIR)/tmu_pipe_d_free_flops.txt
reach_loach_tmu_d_ARGS = --require

# each level's folder
reach_tmu_pipe_c_DIR = $(BUILD)/tmu_pipe_c
reach_loach_tmu_c_DIR = $(BUILD)/loach_tmu_c
reach_tmu_pipe_d_DIR = $(piped_DIR)
reach_loach_tmu_d_DIR = $(topd_DIR)

# each level's prefix in the layout rules, and its Liberty at a corner:
# $(1) SLOW or FAST, $(2) slow or fast
reach_tmu_pipe_c_LEVEL = pipec
reach_loach_tmu_c_LEVEL = topc
reach_tmu_pipe_d_LEVEL = piped
reach_loach_tmu_d_LEVEL = topd
reach_tmu_pipe_c_LIBS = $(STD_$(1)_LIB) $(SRAM_$(1)_LIB)
reach_loach_tmu_c_LIBS = $(STD_$(1)_LIB) $(SRAM_$(1)_LIB) $(BUILD)/tmu_pipe_c/tmu_pipe_$(2).lib
reach_tmu_pipe_d_LIBS = $(STD_$(1)_LIB) $(SRAM_D_$(1)_LIB)
reach_loach_tmu_d_LIBS = $(STD_$(1)_LIB) $(SRAM_D_$(1)_LIB) $(piped_DIR)/tmu_pipe_$(2).lib
reach_upper_slow = SLOW
reach_upper_fast = FAST

.PHONY: spare-reach spare-reach-c spare-reach-d spare-reach-test
.PHONY: $(addprefix spare-reach-,$(REACH_LEVELS_C) $(REACH_LEVELS_D))

spare-reach: spare-reach-c spare-reach-d
spare-reach-c: $(addprefix spare-reach-,$(REACH_LEVELS_C))
spare-reach-d: $(addprefix spare-reach-,$(REACH_LEVELS_D))

# Clock arrivals of a routed level at one corner, a session each. The routed
# DEF and parasitics are checked here rather than made prerequisites, which
# would start the level's whole layout, and the arrivals are made again once
# any input is newer. $(1) level, $(2) corner
define reach_arrival
reach_$(1)_$(2)_INPUTS = $$(reach_$(1)_DIR)/final.def $$(filter %_$(2).spef,$$($$(reach_$(1)_LEVEL)_SPEFS)) \
  $$($$(reach_$(1)_LEVEL)_RESULTS)/6_final.sdc $$(reach_$(1)_LEFS) \
  $$(call reach_$(1)_LIBS,$(reach_upper_$(2)),$(2)) scripts/clock_arrival.tcl

$(REACH_DIR)/$(1)_$(2).arrival: FORCE
	@for file in $$(reach_$(1)_$(2)_INPUTS); do \
	  test -f $$$$file || { echo "spare reach: $$$$file is missing, $(1) is not routed and extracted yet"; exit 1; }; done
	@if [ -f $$@ ] && [ -z "$$$$(find $$(reach_$(1)_$(2)_INPUTS) -newer $$@)" ]; then exit 0; fi; \
	mkdir -p $(REACH_DIR); \
	echo "clock arrival: $(1) at the $(2) corner"; \
	ARRIVAL_LEFS="$$(reach_$(1)_LEFS)" ARRIVAL_LIBS="$$(call reach_$(1)_LIBS,$(reach_upper_$(2)),$(2))" \
	ARRIVAL_DEF=$$(reach_$(1)_DIR)/final.def ARRIVAL_SDC=$$($$(reach_$(1)_LEVEL)_RESULTS)/6_final.sdc \
	ARRIVAL_SPEF=$$(filter %_$(2).spef,$$($$(reach_$(1)_LEVEL)_SPEFS)) ARRIVAL_CLOCK=clk ARRIVAL_CORNER=$(2) \
	ARRIVAL_OUT=$$@ $(REACH_TIMER) scripts/clock_arrival.tcl > $$@.log 2>&1 || { tail -20 $$@.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(REACH_LEVELS_C) $(REACH_LEVELS_D),$(foreach corner,$(REACH_CORNERS),\
  $(eval $(call reach_arrival,$(level),$(corner)))))

reach_arrivals = $(foreach corner,$(REACH_CORNERS),$(REACH_DIR)/$(1)_$(corner).arrival)

$(foreach level,$(REACH_LEVELS_C) $(REACH_LEVELS_D),$(eval spare-reach-$(level): $(call reach_arrivals,$(level))))

$(addprefix spare-reach-,$(REACH_LEVELS_C) $(REACH_LEVELS_D)): spare-reach-%:
	python3 scripts/spare_reach.py --def $(reach_$*_DIR)/final.def --lef $(reach_$*_LEFS) --label $* \
	  --arrival $(foreach corner,$(REACH_CORNERS),$(corner)=$(REACH_DIR)/$*_$(corner).arrival) \
	  --reach $(SPARE_REACH) --out $(REACH_DIR)/$*.rst $(reach_$*_ARGS)

# The list that the partition's layout reads must equal the one written from
# the routed partition, so that no spare flop of it went out of reach or
# could leave the free clock.
.PHONY: spare-free-list
spare-free-list: spare-reach-tmu_pipe_d
	@grep -v '^#' flow/tmu_pipe_d/spare_free_flops.txt > $(REACH_DIR)/free_flops.committed
	@grep -v '^#' $(REACH_DIR)/tmu_pipe_d_free_flops.txt > $(REACH_DIR)/free_flops.routed
	@diff $(REACH_DIR)/free_flops.committed $(REACH_DIR)/free_flops.routed \
	  && echo "spare free list: PASS flow/tmu_pipe_d/spare_free_flops.txt equals the routed partition's" \
	  || { echo "spare free list: FAIL flow/tmu_pipe_d/spare_free_flops.txt differs from $(REACH_DIR)/tmu_pipe_d_free_flops.txt"; exit 1; }

# The arrival script is tried on C's partition, and on D's parasitics as
# those of another layout.
spare-reach-test: $(call reach_arrivals,tmu_pipe_c)
	python3 tests/spare_reach/run.py $(REACH_DIR)/tests --real-def $(BUILD)/tmu_pipe_c/final.def --real-lef $(pipec_LEFS) \
	  --real-arrival $(foreach corner,$(REACH_CORNERS),$(corner)=$(REACH_DIR)/tmu_pipe_c_$(corner).arrival)
	python3 tests/spare_reach/arrival.py $(REACH_DIR)/tests/arrival --timer "$(REACH_TIMER)" \
	  --def $(BUILD)/tmu_pipe_c/final.def --lef $(reach_tmu_pipe_c_LEFS) --lib $(call reach_tmu_pipe_c_LIBS,SLOW,slow) \
	  --sdc $(pipec_RESULTS)/6_final.sdc --spef $(filter %_slow.spef,$(pipec_SPEFS)) \
	  --other-spef $(filter %_slow.spef,$(piped_SPEFS))
