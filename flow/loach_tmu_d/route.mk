# antenna diodes at the partition edges before global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/loach_tmu/pre_global_route.tcl

# global route: repair on its parasitics, then antenna diodes
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
