source [file join [file dirname [info script]] layout_cells.tcl]

# NOTCH
# The notch is the hard placement blockage that reaches the core's north-east corner.
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} { set notch $box }
}
if {$notch eq ""} {
  item "no hard placement blockage at the core's north-east corner, so the L cannot be measured" 0
  close $report
  exit 1
}
set notch_width [expr {min([$notch xMax], [$core xMax]) - max([$notch xMin], [$core xMin])}]
set notch_height [expr {min([$notch yMax], [$core yMax]) - max([$notch yMin], [$core yMin])}]
set l_area [expr {(double([$core dx]) * [$core dy] - double($notch_width) * $notch_height) / $micron / $micron}]

# UTILIZATION OF THE L
# The floorplan was sized for 52%. The final figure is reported and has no limit of its own.
set cell_area [area_um2 $standard_cells]
set tap_area [area_um2 $tap_cells]
set macro_area [area_um2 $macro_cells]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]
puts $report "L: core [format %.2f [expr {[$core dx] / double($micron)}]] x [format %.2f [expr {[$core dy] / double($micron)}]] um\
  less the notch from ([format %.2f [expr {[$notch xMin] / double($micron)}]], [format %.2f [expr {[$notch yMin] / double($micron)}]])\
  = [format %.1f $l_area] um2"
puts $report "utilization of the L: ([format %.1f $cell_area] um2 standard cells + [format %.1f $tap_area] um2 taps\
  + [format %.1f $macro_area] um2 macros) / [format %.1f $l_area] um2 = [format %.1f $utilization]%\
  (52% at the floorplan)  REPORTED"
close $report
