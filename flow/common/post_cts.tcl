# port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SOURCE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
