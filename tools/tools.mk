# synthesis
SYNTH_RUN = gatesyn $(CURDIR)/tools/synth.tcl

# layout, through the stock flow's Makefile, with the placer's seed fixed
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_FLOW_ARGS = GLOBAL_PLACEMENT_ARGS="-random_seed 1"

# equivalence of a netlist with the RTL
EQUIV_RUN = $(CURDIR)/tools/equiv.sh

# simulation
SIM_CMD = $(CURDIR)/tools/sim.sh

# extra reports of the layout tool after timing
TIMING_HOOKS = $(CURDIR)/tools/hooks/failing_paths.tcl
