source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# STANDARD-CELL LEAKAGE AT SS, in mW
# The memories' leakage is fixed, so only the standard cells' groups count.
proc cell_leakage {file} {
  report_power -corner slow > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
      utl::error FLW 796 "no $group row in $file"
    }
    set leakage [expr {$leakage + $value}]
  }
  expr {$leakage * 1e3}
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { return $vt }
  return ""
}

# VT OF EACH CELL AFTER SYNTHESIS
set synthesized {}
set stream [open $::env(SYNTH_NETLIST)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(} $line -> master name]} {
    dict set synthesized [string trimleft $name \\] [vt_of $master]
  }
}
close $stream

# COUNTS AND LEAKAGE AS LAID OUT
set counts {R 0 L 0 SL 0}
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set vt [vt_of $master]
  if {$vt eq "" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} continue
  dict incr counts $vt
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synthesized $name] && [dict get $synthesized $name] ne $vt} {
    lappend swapped [list $inst [dict get $synthesized $name]]
  }
}
set report [open $::env(VT_REPORT) w]
set laid_out [cell_leakage $::env(VT_REPORT).final.rpt]
puts $report "cells R [dict get $counts R] L [dict get $counts L] SL [dict get $counts SL]"
puts $report "standard-cell leakage at SS as laid out: [format %.3f $laid_out] mW"

# The same cells at their synthesized Vt, each at its laid-out size where that exists.
set changed 0
foreach entry $swapped {
  lassign $entry inst vt
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt" other
  set other_master [$db findMaster $other]
  if {$other_master eq "NULL"} continue
  $inst swapMaster $other_master
  incr changed
}
set back [cell_leakage $::env(VT_REPORT).synthesized_vt.rpt]
puts $report "cells whose Vt differs from synthesis: [llength $swapped], put back for the estimate: $changed"
puts $report "standard-cell leakage at SS with those at their synthesized Vt: [format %.3f $back] mW"
puts $report "cost of the Vt changes: [format %.3f [expr {$laid_out - $back}]] mW"
close $report
