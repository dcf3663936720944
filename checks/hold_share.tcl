source [file join [file dirname [info script]] layout_cells.tcl]

# HOLD BUFFERS
# A hold buffer is an instance named by the hold repair's pattern whose master has one
# signal input and one signal output. A named cell of any other shape fails the
# check, since the pattern would then be catching cells that repair did not insert.
set hold_cells {}
set misnamed {}
set masters {}
foreach inst $standard_cells {
  if {![regexp $::env(HOLD_NAME_REGEX) [$inst getName]]} continue
  set inputs 0
  set outputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    switch [$term getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  if {$inputs != 1 || $outputs != 1} {
    lappend misnamed [$inst getName]
    continue
  }
  lappend hold_cells $inst
  dict incr masters [[$inst getMaster] getName]
}

set hold_area [area_um2 $hold_cells]
set cell_area [area_um2 $standard_cells]
set share [expr {100.0 * $hold_area / $cell_area}]
set limit $::env(HOLD_SHARE_LIMIT_PCT)
set by_master [join [lmap {name count} $masters { format "%s %d" $name $count }] ", "]
item "hold buffers: [llength $hold_cells] cells ($by_master), [format %.1f $hold_area] um2 of\
  [format %.1f $cell_area] um2 of standard cells = [format %.2f $share]% (limit $limit%)" [expr {$share < $limit}]
item "cells named like hold buffers but not one-input buffers: [join [concat [llength $misnamed] [lrange $misnamed 0 4]]]"\
  [expr {![llength $misnamed]}]
item "hold buffers found by the name pattern $::env(HOLD_NAME_REGEX): [llength $hold_cells]\
  (none would mean the naming of repair changed and the share cannot be told)" [llength $hold_cells]
close $report

if {$failures} { exit 1 }
