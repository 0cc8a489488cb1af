source $::env(PROJECT_DIR)/flow/common/spares.tcl
source $::env(PROJECT_DIR)/flow/common/spare_clocks.tcl
source $::env(PROJECT_DIR)/flow/common/spare_reach.tcl
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
