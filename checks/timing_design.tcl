# DESIGN, CORNER AND CONSTRAINTS
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts $report "cannot read the $name file $::env($name)  FAIL"
    exit 1
  }
}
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

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
