# synthesis
SYNTH_RUN = gatesyn $(CURDIR)/tools/synth.tcl

# layout, through the stock flow's Makefile, with the placer's seed fixed
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_PLACE_ARGS = GLOBAL_PLACEMENT_ARGS="-random_seed 1"
LAYOUT_FLOW_ARGS = $(LAYOUT_PLACE_ARGS)

# equivalence of a netlist with the RTL
EQUIV_RUN = $(CURDIR)/tools/equiv.sh

# simulation
SIM_CMD = $(CURDIR)/tools/sim.sh

# extra reports of the layout tool after timing
TIMING_HOOKS = $(CURDIR)/tools/hooks/failing_paths.tcl

# The layout tool's tree builder spends skew on timing unless -max_skew bounds
# it. The levels' settings add this to their own tree options.
LAYOUT_CTS_ARGS = -max_skew 0.15
LAYOUT_FLOW_ARGS += LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)"

# simulator of the own checks, on netlists with the kit's cell models
CHECK_SIM = $(CURDIR)/tools/sim_check.sh
