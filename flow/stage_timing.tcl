set out $::env(REPORT_DIR)

proc name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

# Location in microns of a pin or port.
proc location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} {
    set object [[ord::get_db_block] findBTerm [get_full_name $pin]]
  }
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] ok x y
  } else {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# SLACK BY CLOCK
set summary [open $out/slack.tsv w]
puts $summary "group\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\tsetup_endpoints\thold_wns_ps\thold_tns_ps\thold_failing"
foreach group {mclk fclk rclk {path delay} asynchronous} {
  set row [list $group]
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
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
    if {$delay eq "max"} { lappend row [llength $ends] }
  }
  puts $summary [join $row \t]
}
close $summary

# SETUP PATHS
# Every setup endpoint within the bound, at the slow corner, with its worst path cut
# into stages: the launch (clock to output, or the input delay), cell and wire delay,
# and at the capture end the setup time or output delay, and the uncertainty.
set paths [open $out/setup_paths.tsv w]
puts $paths [join {endpoint slack_ps group startpoint start_kind end_kind launch_latency_ps launch_ps
  cells cell_ps wires wire_ps wire_um capture_latency_ps setup_ps uncertainty_ps period_ps
  start_x start_y end_x end_y instances} \t]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $::env(SETUP_BOUND)] {
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]

  set start_kind port
  set start_object [sta::sta_to_db_pin $start_pin]
  if {$start_object ne "NULL"} {
    set start_kind [expr {[[[$start_object getInst] getMaster] isBlock] ? "macro" : "register"}]
  }
  set end_kind port
  set end_object [sta::sta_to_db_pin $end_pin]
  if {$end_object ne "NULL"} {
    set end_kind [expr {[[[$end_object getInst] getMaster] isBlock] ? "macro" : "register"}]
  }

  set source_latency [sta::time_sta_ui [$end source_clk_latency]]
  set previous [get_property [lindex $points 0] arrival]
  set launch [expr {$previous - $source_latency}]
  set previous_location [location $start_pin]
  set cells 0
  set cell_delay 0.0
  set wires 0
  set wire_delay 0.0
  set wire_length 0.0
  set instances {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_location [location $pin]
    set object [sta::sta_to_db_pin $pin]
    if {$object ne "NULL" && [$object isOutputSignal]} {
      incr cells
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
      lappend instances [string map {\\ {}} [[$object getInst] getName]]
    } else {
      incr wires
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
      set wire_length [expr {$wire_length + abs([lindex $pin_location 0] - [lindex $previous_location 0]) \
        + abs([lindex $pin_location 1] - [lindex $previous_location 1])}]
    }
    set previous $arrival
    set previous_location $pin_location
  }

  set period [sta::time_sta_ui [$end target_clk_time]]
  set capture_latency [sta::time_sta_ui [$end target_clk_delay]]
  set setup [sta::time_sta_ui [$end margin]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set uncertainty [expr {$period + $capture_latency - $setup - $required}]
  puts $paths [join [list [name $end_pin] [ps [$end slack]] [$end path_group_name] [name $start_pin] \
    $start_kind $end_kind [format %.1f $source_latency] [format %.1f $launch] \
    $cells [format %.1f $cell_delay] $wires [format %.1f $wire_delay] [format %.1f $wire_length] \
    [format %.1f $capture_latency] [format %.1f $setup] [format %.1f $uncertainty] [format %.1f $period] \
    {*}[lmap value [concat [location $start_pin] [location $end_pin]] { format %.1f $value }] \
    [join $instances " "]] \t]
}
close $paths

# HOLD PATHS
# Every hold endpoint within the bound, at the fast corner, with the clock pin that
# captures it, so that the memory ports and the offset groups can be told apart.
set paths [open $out/hold_paths.tsv w]
puts $paths [join {endpoint slack_ps group startpoint capture_pin} \t]
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $::env(HOLD_BOUND)] {
  set clock_pin [get_property $end endpoint_clock_pin]
  set capture [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "-" : [name $clock_pin]}]
  puts $paths [join [list [name [get_property $end endpoint]] [ps [$end slack]] [$end path_group_name] \
    [name [get_property $end startpoint]] $capture] \t]
}
close $paths

# WORST PATHS
foreach group {mclk fclk} {
  report_checks -path_group $group -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
    -fields {fanout cap slew} > $out/${group}_paths.txt
}
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out/hold_endpoints.txt
