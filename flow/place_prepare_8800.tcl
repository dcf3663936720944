source $::env(PROJECT_DIR)/flow/bank_regions.tcl
source $::env(PROJECT_DIR)/flow/memory_gates.tcl
