set report [open $::env(REPORT) w]
fconfigure $report -buffering line
source $::env(PROJECT_DIR)/checks/timing_design.tcl

# Sign-off's 5% on-chip variation, as in eco/worst_paths.tcl.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set delay [dict get {SS max FF min} $::env(CORNER)]
set out [open $::env(PATHS) w]
puts $out "kind\tthrough\tslack_ps\tstartpoint\tendpoint"

proc name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc worst {kind through args} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts $::out "$kind\t$through\tnone\t\t"
    return
  }
  set path [lindex $paths 0]
  puts $::out [join [list $kind $through [format %.1f [get_property $path slack]] \
    [name [get_property $path startpoint]] [name [get_property $path endpoint]]] "\t"]
}

proc data_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    lappend pins [get_pins -of_objects $cell -filter "name == D"]
  }
  if {![llength $pins]} { error "no register matches $pattern" }
  return $pins
}

proc through_cell {kind cell pin} {
  if {[llength [get_cells -quiet $cell]]} {
    worst $kind $cell/$pin -through [get_pins $cell/$pin]
  } else {
    puts $::out "$kind\t$cell/$pin\tnone\t\t"
  }
}

if {$::env(MODE) eq "func"} {
  # INDEX PORT
  foreach register {drop list_owed_inc} {
    worst index_port "$register/D" -to [data_pins "u_index_fifo.$register\$*"]
  }
  through_cell index_port $::env(FIFO_CELL) Y

  # REGISTER PORT
  # The worst of the 32 result bits, the two moved drivers, and state[0], which reads one of them.
  worst result "result\[*\]/D" -to [data_pins "u_register_port.result\[*\]*"]
  foreach {cell pin} $::env(RESULT_PINS) {
    through_cell result $cell $pin
  }
  worst result "state\[0\]/D" -to [data_pins "u_register_port.state\[0\]*"]
} else {
  # SHIFT MODE
  foreach port $::env(SHIFT_PORTS) {
    worst shift_port $port -from [get_ports $port]
  }
}
close $out
puts $report "timed $::env(MODE) at $::env(CORNER), $delay delay"
close $report
