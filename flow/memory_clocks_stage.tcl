source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
if {$::env(PARASITICS) eq "placement"} {
  source $::env(PROJECT_DIR)/flow/ideal_offsets.tcl
}
estimate_parasitics -$::env(PARASITICS)
source $::env(PROJECT_DIR)/checks/memory_clocks.tcl
