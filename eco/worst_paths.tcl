set report [open $::env(REPORT) w]
fconfigure $report -buffering line

# PORT BUDGETS
# With the tree taken as built, the constraints' at_mean_arrival hangs each port budget on
# the register nearest the clock's mean arrival, as sign-off reads them. Without it, the
# budgets start at the ideal clock edge.
if {[info exists ::env(BUDGETS_AT_MEAN)]} {
  set ::clock_tree_built 1
}
source $::env(PROJECT_DIR)/checks/timing_design.tcl
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set comma [string first , $key]
    puts $report "port budgets of [string range $key 0 $comma-1] count from [string range $key $comma+1 end]"
  }
}

# Sign-off's 5% on-chip variation, so that slacks read close to its own.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK GATES
# The timer passes no clock edge through a clock gate whose test enable is held at 1, as
# shift mode holds it, and so leaves every register behind the gate untimed. Where the
# make rule asks for it, the test enables are held at 0 instead, which lets the clock by.
if {[info exists ::env(FREE_CLOCK_GATES)]} {
  set enables [lmap gate [get_cells -quiet -filter "ref_name =~ ICG*" *] { get_pins [get_full_name $gate]/SE }]
  if {[llength $enables]} { set_case_analysis 0 $enables }
  puts $report "clock gates whose test enable is held at 0: [llength $enables]"
}

# Times are in the constraints' unit, ps.
set delay [dict get {SS max FF min} $::env(CORNER)]
set bound $::env(BOUND)

proc name {object} {
  string map {\\ {}} [get_full_name $object]
}

# ENDPOINTS
# Every endpoint whose slack lies within the bound, with its worst path's start, capture
# clock and the nets that the path's drivers drive.
proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    if {[catch {get_property $point pin} pin] || $pin eq "NULL" || $pin eq ""} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net ne "NULL"} { lappend nets [name $net] }
    }
  }
  return [lsort -unique $nets]
}

set out [open $::env(PATHS) w]
puts $out "endpoint\tslack_ps\tstartpoint\tclock\tnets"
set count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $bound] {
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
  puts $out [join [list [name [get_property $path endpoint]] [format %.1f [get_property $path slack]] \
    [name [get_property $path startpoint]] $clock_name [join [path_nets $path] " "]] "\t"]
  incr count
}
close $out
puts $report "$count endpoints within $bound ps at $::env(CORNER), $delay delay"
close $report
