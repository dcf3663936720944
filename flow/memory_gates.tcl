# MEMORY CLOCK GATES
# Each memory clock gate is fixed on the free sites nearest its memory's clock pin,
# just outside the memory's halo, before global placement. Its output wire then stays
# a few microns long, so that the gate drives little more than the memory pin, and the
# placer draws the gate's enable logic to it. The gate and that wire are kept from
# repair, which must neither size the gate nor buffer the wire.
set block [ord::get_db_block]
set search_rows 4
set search_um 20.0

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}

set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq ""} continue

    lassign [$iterm getAvgXY] ok pin_x pin_y
    set box [$inst getBBox]
    set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]

    # Nearest free place in each row near the pin, walking away from the memory.
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y) > $search_rows * $height} continue
      set step [[$row getSite] getWidth]
      lassign [$row getOrigin] row_x row_y
      set sites [expr {int([ord::microns_to_dbu $search_um] / $step)}]
      for {set index 0} {$index < $sites} {incr index} {
        if {$west} {
          set x [expr {$row_x + (([$box xMin] - $row_x - $width) / $step - $index) * $step}]
        } else {
          set x [expr {$row_x + (([$box xMax] - $row_x + $step - 1) / $step + $index) * $step}]
        }
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set free 1
        foreach obstacle $obstacles {
          if {[overlaps $obstacle $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} { set free 0; break }
        }
        if {!$free} continue
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y [$row getOrient]]
        }
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 770 "no free site within $search_um um of [$inst getName]/[[$iterm getMTerm] getName] for [$gate getName]"
    }

    lassign $best distance x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    lappend obstacles [$gate getBBox]
    incr gates
    utl::info FLW 771 [format "%s at (%.2f, %.2f) um, %.2f um from %s/%s" [$gate getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance] [$inst getName] [[$iterm getMTerm] getName]]
  }
}
utl::info FLW 772 "$gates memory clock gates fixed beside their memory clock pins"
