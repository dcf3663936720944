set report [open $::env(REPORT) w]
fconfigure $report -buffering line

source [file join [file dirname [info script]] timing_design.tcl]

# CLOCK SINKS
# Arrivals are the late rise arrivals at SS with the constraints' derates, in ps.
# A pin that no clock reaches gets no arrival, and the judging script fails it.
proc sink_row {pin cell master kind} {
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[llength $clocks]} {
    set arrival [format %.2f [expr {[get_property $pin arrival_max_rise] * $::to_ps}]]
  } else {
    set clocks none
    set arrival -
  }
  join [list [get_full_name $cell] [get_property $pin lib_pin_name] $master $kind [join $clocks +] $arrival] "\t"
}

set falling [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins]
if {[llength $falling]} {
  error "[llength $falling] falling-edge registers, which this check does not judge"
}

set sinks [open $::env(SINKS).part w]
puts $sinks "# $::env(DEF) with $::env(SPEF) at SS"
puts $sinks "instance\tpin\tmaster\tkind\tclock\tarrival_ps"
set flop_count 0
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} continue
  puts $sinks [sink_row $pin $cell $master flop]
  incr flop_count
}

set macro_pin_count 0
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      puts $sinks [sink_row $pin $cell $master macro]
      incr macro_pin_count
    }
  }
}
close $sinks

if {$flop_count == 0} { error "no register clock pins found" }
file rename -force $::env(SINKS).part $::env(SINKS)
puts $report "sinks: $flop_count register clock pins and $macro_pin_count macro clock pins, written to $::env(SINKS)"
close $report
