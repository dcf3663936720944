foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ODB)
if {[info exists ::env(BREAK)]} {
  source $::env(BREAK)
}

set block [ord::get_db_block]
set failures 0
set report [open $::env(REPORT) w]

proc result {ok text} {
  upvar report report failures failures
  if {$ok} {
    puts $report "PASS  $text"
  } else {
    puts $report "FAIL  $text"
    incr failures
  }
}

# CONSTRAINTS MATCH THE DESIGN
# Every query of the SDC goes through one of these, so a name that finds nothing is
# counted here instead of passing as a warning in the log.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list @QUERY@ $query] {
    set found [sdc_@QUERY@ -quiet {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "@QUERY@ [lindex $args end]"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
foreach item $unmatched {
  puts $report "      $item matches nothing"
}
result [expr {[llength $unmatched] == 0}] "every object named in the constraints exists ([llength $unmatched] unmatched)"

# EVERY ENDPOINT TIMED
set setup_report [file rootname $::env(REPORT)].setup
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
set unconstrained 0
set stream [open $setup_report]
foreach line [split [read $stream] \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} { set unconstrained $count }
  if {[regexp {^Warning} $line]} { puts $report "      [string trim $line]" }
}
close $stream
result [expr {$unconstrained == 0}] "every endpoint is constrained ($unconstrained unconstrained)"

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts $report "      $name lies outside the die"
    incr illegal
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts $report "      $name is off the manufacturing grid at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    incr illegal
  }
  if {![$macro isFixed]} {
    puts $report "      $name is not fixed"
    incr illegal
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts $report "      $name overlaps [$other getName]"
      incr illegal
    }
  }
}
result [expr {$illegal == 0}] "[llength $macros] memories inside the die, on the grid, fixed and apart ($illegal faults)"

set placement_faults [catch {check_placement -verbose} message]
if {$placement_faults} { puts $report "      $message" }
result [expr {!$placement_faults}] "placement is legal"

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open_pins < 20} { puts $report "      [$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
      incr open_pins
    } elseif {[[$iterm getNet] getSigType] ne $type} {
      if {$open_pins < 20} { puts $report "      [$inst getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName]" }
      incr open_pins
    }
  }
}
result [expr {$open_pins == 0}] "every supply pin is on a net of its kind ($open_pins open)"

foreach net {VDD VSS} {
  set grid_faults [catch {check_power_grid -net $net} message]
  if {$grid_faults} { puts $report "      $message" }
  result [expr {!$grid_faults}] "the $net grid is connected"
}

close $report
exit [expr {$failures > 0}]
