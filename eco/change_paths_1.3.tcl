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

# MISS_HOLD INTO THE BANKS
# Each bank's hold decision reads miss_hold at one pin of its tree; the worst path
# through each pin is timed from the flop.
set flop [get_cells {u_miss_queue.miss_hold$_SDFF_PP0_}]
if {$::env(MODE) eq "func"} {
  foreach pin $::env(BANK_PINS) {
    worst miss_hold $pin -from [get_pins [name $flop]/CLK] -through [get_pins $pin]
  }

  # READ DATA
  # The two changed bits of the read-data register, whatever starts their paths.
  foreach bit {0 7} {
    set pins {}
    foreach cell [get_cells -quiet *access_rdata*] {
      if {[string match "u_register_file.access_rdata\\\[$bit\\\]*" [name $cell]]} { lappend pins [get_pins -of_objects $cell -filter "name == D"] }
    }
    if {[llength $pins] != 1} { error "no single register for access_rdata\[$bit\]" }
    worst read_data "access_rdata\[$bit\]/D" -to [lindex $pins 0]
  }
  if {[llength [get_cells -quiet $::env(BRANCH_CELL)]]} {
    worst miss_held $::env(BRANCH_CELL)/Y -from [get_pins [name $flop]/CLK] -through [get_pins $::env(BRANCH_CELL)/Y]
  }
} else {
  # SHIFT MODE
  # Hold at the register port, where release 1.1 had its smallest shift-mode margin.
  foreach port $::env(SHIFT_PORTS) {
    worst shift_port $port -from [get_ports $port]
  }
}
close $out
puts $report "timed $::env(MODE) at $::env(CORNER), $delay delay"
close $report
