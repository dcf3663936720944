source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
source $::env(PROJECT_DIR)/flow/ideal_offsets.tcl
set_dont_use $::env(DONT_USE_CELLS)
set margin $::env(TRIAL_MARGIN)

# Slack, cell mix, area and leakage at the slow corner.
proc figures {stage} {
  global margin
  estimate_parasitics -placement
  set worst [sta::time_sta_ui [[find_timing_paths -path_group mclk -path_delay max -corner slow] slack]]
  set failing 0
  set guarded 0
  foreach end [find_timing_paths -path_group mclk -path_delay max -corner slow -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    if {[sta::time_sta_ui [$end slack]] < 0} { incr failing }
    incr guarded
  }
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set file $::env(REPORT_DIR)/power_$stage.rpt
  report_power -corner slow > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  # Leakage of the standard cells alone, since the memories' is fixed.
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
      utl::error FLW 764 "no $group row in the power report"
    }
    set leakage [expr {$leakage + $value}]
  }
  list $stage [format %.1f $worst] $failing $guarded $cells [format %.2f [expr {100.0 * $slvt / $cells}]] \
    [format %.1f $area] [format %.3f [expr {$leakage * 1e3}]]
}

set table [open $::env(REPORT_DIR)/trial.tsv w]
puts $table "stage\tmclk_wns_ps\tfailing\tbelow_margin\tcells\tslvt_pct\tcell_area_um2\tcell_leakage_mw"
puts $table [join [figures placed] \t]

# SIZING AND VT ONLY
repair_timing -setup -setup_margin $margin -sequence "size,vt_swap"
detailed_placement
puts $table [join [figures repaired] \t]
close $table

if {[info exists ::env(TRIAL_ODB)]} {
  write_db $::env(RESULTS_DIR)/$::env(TRIAL_ODB)
}
