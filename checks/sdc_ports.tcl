set report [open $::env(REPORT) w]
fconfigure $report -buffering line

set failures 0
proc item {text passed} {
  puts $::report "$text  [expr {$passed ? "PASS" : "FAIL"}]"
  if {!$passed} { incr ::failures }
}

set standalone [expr {[info exists ::env(REFERENCE)]}]
set sdc $::env(SDC)

# TEXT OF THE HAND-OFF CONSTRAINTS
if {$standalone} {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach {pattern what} {
    {(^|[;\[\{]\s*)source\s}       "sources no other file"
    {/opt/signoff}                 "names no path of the sign-off tool"
    {\m(at_mean_arrival|mean_clock_arrival)\M} "calls no helper of the sign-off tool"
  } {
    set lines {}
    foreach line [split $text "\n"] {
      if {[regexp $pattern $line]} { lappend lines [string trim $line] }
    }
    item "$sdc $what[expr {[llength $lines] ? ": [lindex $lines 0]" : ""}]" [expr {![llength $lines]}]
  }
}

# DESIGN
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The committed constraints need the helper, which marks the clock tree as built and
# propagates the clocks. The hand-off copy is read in a plain session, in which a name
# that matches nothing is counted instead of only warned about.
if {$standalone} {
  item "the session has no helper of the sign-off tool" [expr {[info commands at_mean_arrival] eq ""}]
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list @ $command] {
      set found [::checked_@ {*}$args]
      set options [lrange $args 0 end-1]
      if {[llength $args] && ![string match -* [lindex $args end]] && [lindex $options end] ni {-of_objects -filter}} {
        foreach pattern [lindex $args end] {
          if {![llength [::checked_@ {*}$options -quiet [list $pattern]]]} { lappend ::unmatched "@ $pattern" }
        }
      }
      return $found
    }]
  }
} else {
  set ::clock_tree_built 1
}
set loaded [expr {![catch {read_sdc $sdc} message]}]
item "$sdc loads[expr {$loaded ? "" : ": $message"}]" $loaded
if {$standalone} {
  item "every object named in $sdc exists[expr {[llength $::unmatched] ? " ([llength $::unmatched] unmatched, first: [lindex $::unmatched 0])" : ""}]" \
    [expr {![llength $::unmatched]}]
  set propagated {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { lappend propagated [get_name $clock] }
  }
  item "every clock of $sdc is propagated[expr {[llength $propagated] ? " (ideal: $propagated)" : ""}]" [expr {![llength $propagated]}]
}

# PORT TIMES
# A port's arrival is found only as far as its own level, which comes before its
# reference register's clock arrival, so the whole design is timed first.
report_worst_slack -max
report_worst_slack -min

# Inputs give their arrival, which is the input delay counted from its reference
# register. Outputs give their slack, because the data arrival is the same in both
# readings and only the output delay moves the required time.
set rows {}
foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
  set pin [sta::get_port_pin [get_ports $port]]
  if {[sta::is_clock $pin]} continue
  lappend rows [list $port in {*}[lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property $pin $property }]]
}
foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
  set pin [sta::get_port_pin [get_ports $port]]
  lappend rows [list $port out {*}[lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    get_property $pin $property }]]
}

proc number {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

if {!$standalone} {
  set out [open $::env(TIMES) w]
  foreach row $rows { puts $out [join $row "\t"] }
  close $out
  puts $report "[llength $rows] port rows written to $::env(TIMES)"
  close $report
  exit [expr {$failures > 0}]
}

# COMPARISON WITH THE COMMITTED CONSTRAINTS
set file [open $::env(REFERENCE)]
set reference {}
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line "\t"]
  dict set reference [lindex $fields 0] [lrange $fields 1 end]
}
close $file
set tolerance $::env(TOLERANCE_PS)
set worst 0.0
set worst_port ""
set differing {}
foreach row $rows {
  set port [lindex $row 0]
  if {![dict exists $reference $port]} {
    lappend differing "$port (not in the reference)"
    continue
  }
  foreach value [lrange $row 2 end] expected [lrange [dict get $reference $port] 1 end] {
    if {[number $value] != [number $expected]} {
      lappend differing "$port ($value against $expected)"
    } elseif {[number $value]} {
      set gap [expr {abs($value - $expected)}]
      if {$gap > $worst} { set worst $gap; set worst_port $port }
      if {$gap > $tolerance} { lappend differing "$port ([format %.2f $value] against [format %.2f $expected] ps)" }
    }
  }
}
set differing [lsort -unique $differing]
puts $report "[llength $rows] ports compared with $::env(REFERENCE), largest difference [format %.3f $worst] ps\
  [expr {$worst_port eq "" ? "" : "at $worst_port"}]"
item "every port delay within $tolerance ps of the committed constraints[expr {[llength $differing] ?\
  " ([llength $differing] values differ, first: [lrange $differing 0 2])" : ""}]" [expr {![llength $differing]}]

close $report
exit [expr {$failures > 0}]
