source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
estimate_parasitics -placement
set out $::env(REPORT_DIR)

# SLACK BY CLOCK
# Setup at the slow corner for each capturing clock, the bounded crossings and the
# reset recovery; hold at the fast corner for each clock, since the crossings have none.
set summary [open $out/slack.tsv w]
puts $summary "group\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing"
foreach group {mclk fclk rclk {path delay} asynchronous} {
  set row [list $group]
  foreach {delay corner} {max slow min fast} {
    if {$delay eq "min" && $group ni {mclk fclk rclk}} {
      lappend row - - 0
      continue
    }
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      lappend row - - 0
    } else {
      lappend row [format %.1f $worst] [format %.1f $total] $failing
    }
  }
  puts $summary [join $row \t]
}
close $summary

# WORST PATHS
foreach group {mclk fclk rclk {path delay}} {
  set name [string map {" " _} $group]
  report_checks -path_group [list $group] -path_delay max -corner slow -group_path_count 30 \
    -endpoint_path_count 1 -format end > $out/${name}_endpoints.txt
  report_checks -path_group [list $group] -path_delay max -corner slow -group_path_count 8 \
    -endpoint_path_count 1 -fields {fanout cap slew} > $out/${name}_paths.txt
}
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out/hold_endpoints.txt
report_design_area > $out/area.txt
report_cell_usage > $out/cells.txt
