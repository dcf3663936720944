# TIMING AT GLOBAL ROUTE
# The endpoint tables of the placed stage, from the router's parasitics and the built
# trees, written beside the flow's reports.
set ::env(REPORT_DIR) $::env(REPORTS_DIR)/global_route_timing
file mkdir $::env(REPORT_DIR)
foreach bound {SETUP_BOUND HOLD_BOUND} {
  if {![info exists ::env($bound)]} { set ::env($bound) 150 }
}
source $::env(PROJECT_DIR)/flow/stage_timing.tcl
