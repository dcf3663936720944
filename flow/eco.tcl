source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
source $::env(PROJECT_DIR)/flow/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set scenes {slow fast shift_slow shift_fast}

# The timer takes extracted parasitics only through SPEF.
proc extract {} {
  set spef $::env(RESULTS_DIR)/eco.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Endpoints whose slack lies under the margin in a scene, worst first.
proc failing_ends {scene delay margin} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    lappend found [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
  lsort -real -index 0 $found
}

proc summary {title} {
  global report scenes
  puts $report "== $title"
  foreach scene $scenes {
    foreach delay {max min} {
      set ends [failing_ends $scene $delay 0.0]
      set worst [lindex [lsort -real [lmap end [find_timing_paths -path_delay $delay -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1] { sta::time_sta_ui [$end slack] }]] 0]
      puts $report [format "%-10s %-5s failing %5d  worst %.1f ps" $scene [dict get {max setup min hold} $delay] \
        [llength $ends] $worst]
    }
  }
  puts $report "slew violations [sta::max_slew_violation_count]"
  puts $report "capacitance violations [sta::max_capacitance_violation_count]"
  flush $report
}

proc cell_table {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# BEFORE
extract
summary "before"
set before [cell_table]

# HOLD
# A hold miss under the extracted parasitics gets a buffer in front of its endpoint,
# where the endpoint's setup slack in both modes can pay for it. The buffers are
# named like the flow's own hold buffers, so that the hold share counts them.
set hold_cell BUFx2_ASAP7_75t_R
set hold_delay 25.0
set hold_ends {}
foreach scene $scenes {
  foreach end [failing_ends $scene min $hold_margin] {
    lassign $end slack pin
    if {![dict exists $hold_ends $pin]} { dict set hold_ends $pin $slack }
  }
}
set skipped {}
dict for {pin slack} $hold_ends {
  set setup [lindex [lsort -real [lmap scene $scenes {
    set path [find_timing_paths -path_delay max -scenes $scene -to [get_pins -quiet $pin]]
    expr {[llength $path] ? [sta::time_sta_ui [[lindex $path 0] slack]] : 1e6}
  }]] 0]
  if {$setup < $hold_delay + $setup_margin} {
    lappend skipped [list $pin $slack $setup]
    continue
  }
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] ok x y
  insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name hold -net_name hold_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "== hold"
puts $report "endpoints under the hold margin of $hold_margin ps: [dict size $hold_ends]"
puts $report "left without a buffer for want of setup slack: [llength $skipped] $skipped"

# SETUP, SLEW AND CAPACITANCE
# Repair estimates the wires of the nets that it changes from the placement. Sign-off
# reads slew and capacitance on the nets that case analysis holds constant too, such as
# the scan enable's tree, so the test controls are left free while the limits are counted
# and repaired.
set setup_ends [concat {*}[lmap scene $scenes { failing_ends $scene max $setup_margin }]]
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "setup endpoints under the margin of $setup_margin ps: [llength $setup_ends]"
puts $report "slew and capacitance violations with the test controls free: $limits"
if {$limits} { repair_design }
set_case_analysis 0 $test_controls
if {[llength $setup_ends]} { repair_timing -setup -setup_margin $setup_margin -skip_pin_swap }

# PLACEMENT
# Cells that were placed stay where they are, so only new and resized cells move.
set changed [expr {[dict size $hold_ends] - [llength $skipped] + [llength $setup_ends] + $limits}]
if {$changed} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# CHANGES
set after [cell_table]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name data} $after {
  if {![dict exists $before $name]} {
    if {![string match FILLER* $name]} { lappend added $name }
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $data 0]} {
    lappend resized $name
  } elseif {[lindex [dict get $before $name] 1] ne [lindex $data 1]} {
    lappend moved $name
  }
}
dict for {name data} $before {
  if {![dict exists $after $name] && ![string match FILLER* $name]} { lappend removed $name }
}
puts $report "== changes"
puts $report "added [llength $added]: [lsort $added]"
puts $report "resized [llength $resized]: [lmap name [lsort $resized] { list $name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0] }]"
puts $report "moved [llength $moved]: [lsort $moved]"
puts $report "removed [llength $removed]: [lsort $removed]"
flush $report

# ROUTING
# Every net on a changed cell loses its wires and is routed again.
if {$changed} {
  set touched {}
  foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $report "nets routed again: [dict size $touched]"
  global_route
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
  puts $report "router violations after the ECO: [detailed_route_num_drvs]"
  filler_placement $::env(FILL_CELLS)
  global_connect

  # AFTER
  extract
  summary "after"
} else {
  puts $report "nothing to mend: the routed database is kept as it is"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
