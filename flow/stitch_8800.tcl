source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/test_controls.tcl
source $::env(PROJECT_DIR)/flow/bypass_select.tcl
