set report [open $::env(REPORT) w]
fconfigure $report -buffering line

# DESIGN AND SLOW CORNER
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts $report "read $::env(DEF), $::env(SPEF), $::env(SDC) and [llength $::env(LIBERTY)] Liberty files, clocks propagated"

# PARASITICS ON THE CLOCK NETWORK
# A clock net without extracted parasitics would be timed on a guess, so any such
# driver stops the check. Unannotated drivers elsewhere (open outputs) are only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set clock_drivers {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [sta::get_port_pin [get_ports -quiet $name]] }
  if {$pin eq ""} { error "cannot find the unannotated driver $name" }
  if {[sta::is_clock $pin]} { lappend clock_drivers $name }
}
if {[llength $clock_drivers]} {
  error "clock drivers without parasitics: [lrange $clock_drivers 0 9]"
}
puts $report "parasitics: $unannotated unannotated drivers, none on a clock net"

# MACRO MASTERS
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}

# CLOCK SINKS
# Arrivals are the late rise arrivals at SS with the constraints' derates, in ps.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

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
