source $::env(PROJECT_DIR)/flow/revd/spares.tcl
source $::env(PROJECT_DIR)/flow/revd/spare_clocks.tcl
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
