source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# GLOBAL ROUTE
# No tree is built, so each clock is routed as one net on the clock layers, and the
# clocks stay ideal for timing.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

set ::env(STAGE_ODB) 5_1_grt.odb
set ::env(STAGE_SDC) 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/ideal_timing.tcl
