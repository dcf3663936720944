foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS WITHOUT PORT BUDGETS
# The hand-off constraints give the clocks, case analysis, derates and exceptions. Port
# delays and driving cells are left out, because the model's tables start at the
# port with a zero slew and have the outside delay added at the top.
set file [open $::env(SDC)]
set kept {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell)\M} $line]} continue
  lappend kept $line
}
close $file
set sdc $::env(OUT).sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]

# PORTS
# Each measured port gets a zero delay against the clock of its arcs in the model.
set file [open $::env(PORTS)]
set ports {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] port clock direction
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $::env(OUTPUT_LOAD_FF) [get_ports $port]
  }
  lappend ports $port $clock $direction
}
close $file

# MEASUREMENT
# Setup and hold at an input are the period less the setup slack and the negative of the
# hold slack, with the derates on. Clock-to-output times are the arrivals at the output
# without derates, because the model's delay arcs get the derate of the top that uses it.
proc measure {port clock direction kind} {
  set pin [sta::get_port_pin [get_ports $port]]
  set period [get_property [get_clocks $clock] period]
  if {$kind eq "constraint"} {
    return [list [expr {$period - [get_property $pin slack_max_rise]}] [expr {$period - [get_property $pin slack_max_fall]}] \
      [expr {-[get_property $pin slack_min_rise]}] [expr {-[get_property $pin slack_min_fall]}]]
  }
  lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} { get_property $pin $property }
}

report_worst_slack -max
set rows {}
foreach {port clock direction} $ports {
  if {$direction eq "input"} { lappend rows [list $port $clock setup_hold {*}[measure $port $clock $direction constraint]] }
}
unset_timing_derate
report_worst_slack -max
foreach {port clock direction} $ports {
  if {$direction ne "input"} { lappend rows [list $port $clock late_early {*}[measure $port $clock $direction arrival]] }
}

set file [open $::env(OUT) w]
foreach row $rows { puts $file [join $row "\t"] }
close $file
