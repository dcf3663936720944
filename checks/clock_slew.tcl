set report [open $::env(REPORT) w]
fconfigure $report -buffering line
set case "$::env(MODE) $::env(CORNER)"

# DESIGN
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_def $::env(DEF)

# CLOCK PATH LIMITS
# set_max_transition is wrapped while the constraints are read, so that every
# -clock_path limit is kept with its clocks and edges.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} { lappend ::clock_path_limits $args }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $::env(SDC)
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

if {![llength $clock_path_limits]} {
  puts $report "clock slew $case: N/A, $::env(SDC) sets no set_max_transition -clock_path, so no parasitics were read"
  close $report
  exit 0
}

set limits {}
foreach command $clock_path_limits {
  set edges {}
  set values {}
  foreach word $command {
    switch -- $word {
      -clock_path - -data_path {}
      -rise { lappend edges rise }
      -fall { lappend edges fall }
      default { lappend values $word }
    }
  }
  if {[llength $values] != 2} { error "cannot read set_max_transition $command" }
  lassign $values limit objects
  if {![llength $edges]} { set edges {rise fall} }
  foreach clock [get_clocks $objects] {
    foreach edge $edges {
      set key [list [get_name $clock] $edge]
      if {![dict exists $limits $key] || $limit < [dict get $limits $key]} { dict set limits $key $limit }
    }
  }
}
if {![dict size $limits]} { error "the -clock_path limits name no clock" }

# PARASITICS
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
puts $report "clock slew $case: read $::env(DEF), $::env(SPEF), $::env(SDC) and [llength $::env(LIBERTY)] Liberty files"

# CLOCK TREE PINS
# Every pin of the clock network is measured: ports, buffers, gates, muxes and the
# clock pins of registers and macros.
set tree_pins {}
foreach pin [concat [lmap port [get_ports *] { sta::get_port_pin $port }] [get_pins -hierarchical *]] {
  if {[sta::is_clock $pin]} { lappend tree_pins $pin }
}

set worst {}
set over {}
set measured {}
foreach pin $tree_pins {
  foreach clock [get_property $pin clocks] {
    foreach edge {rise fall} {
      set key [list [get_name $clock] $edge]
      if {![dict exists $limits $key]} continue
      set slew [get_property $pin slew_max_$edge]
      dict incr measured $key
      if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slew [get_full_name $pin]]
      }
      if {$slew > [dict get $limits $key]} { dict lappend over $key [list $slew [get_full_name $pin]] }
    }
  }
}

# RESULTS
set failures 0
dict for {key limit} $limits {
  lassign $key clock edge
  if {![dict exists $measured $key]} {
    puts $report "clock slew $case $clock $edge: no clock tree pin measured  FAIL"
    incr failures
    continue
  }
  lassign [dict get $worst $key] slew pin
  set violators [expr {[dict exists $over $key] ? [dict get $over $key] : {}}]
  puts $report "clock slew $case $clock $edge: worst [format %.1f $slew] ps at $pin over [dict get $measured $key]\
    pins, [llength $violators] over $limit ps  [expr {[llength $violators] ? "FAIL" : "PASS"}]"
  foreach violator [lrange [lsort -real -decreasing -index 0 $violators] 0 9] {
    puts $report "  [format %.1f [lindex $violator 0]] ps at [lindex $violator 1]"
  }
  if {[llength $violators]} { incr failures }
}
close $report

if {$failures} { exit 1 }
