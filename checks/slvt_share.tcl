source [file join [file dirname [info script]] layout_cells.tcl]

# THRESHOLD FLAVOURS
# The kit's master names end in the flavour: _L, _R, _SL and _SRAM.
set flavours {}
foreach inst $standard_cells {
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [[$inst getMaster] getName] -> flavour]} {
    set flavour unknown
  }
  dict incr flavours $flavour
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / [llength $standard_cells]}]
set limit $::env(SLVT_SHARE_LIMIT_PCT)
puts $report "flavours of the standard cells: [join [lmap {name count} $flavours { format "%s %d" $name $count }] ", "]"
item "SLVT cells: $slvt of [llength $standard_cells] standard cells = [format %.2f $share]% (limit $limit%)"\
  [expr {$share <= $limit}]

set unknown [expr {[dict exists $flavours unknown] ? [dict get $flavours unknown] : 0}]
item "standard cells of no known flavour: $unknown" [expr {!$unknown}]

# Taps, fill and decap are not counted, because they hold no logic and the cell count
# of the budget is that of placed logic cells. Any of them in SLVT is shown here.
set physical_slvt 0
foreach inst [concat $tap_cells $physical_cells] {
  if {[string match *_SL [[$inst getMaster] getName]]} { incr physical_slvt }
}
puts $report "SLVT taps, fill and decap, not counted: $physical_slvt"
close $report

if {$failures} { exit 1 }
