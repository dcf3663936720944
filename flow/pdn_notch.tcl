# NOTCH
# The core straps on M9 are laid over the whole square, so the parts of them and of
# their pins that lie over the notch are cut away. A keep-out on M9 in the notch made
# the grid drop the stacks of the rails beside it, which then read 13% of drop. The
# rail on the notch's south edge keeps its full width, 9 nm of it in the notch.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $notch notch_x notch_y notch_right notch_top

# The parts of a box that lie outside the notch, at most two.
proc outside_notch {x1 y1 x2 y2} {
  global notch_x notch_y
  if {$x2 <= $notch_x || $y2 <= $notch_y} { return [list [list $x1 $y1 $x2 $y2]] }
  set parts {}
  if {$y1 < $notch_y} { lappend parts [list $x1 $y1 $x2 $notch_y] }
  if {$x1 < $notch_x} { lappend parts [list $x1 [expr {max($y1, $notch_y)}] $notch_x $y2] }
  return $parts
}

set trimmed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getRoutingLevel] < 8} continue
      set x1 [$sbox xMin]; set y1 [$sbox yMin]; set x2 [$sbox xMax]; set y2 [$sbox yMax]
      if {$x2 <= $notch_x || $y2 <= $notch_y} continue
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set direction [$sbox getDirection]
      odb::dbSBox_destroy $sbox
      foreach part [outside_notch $x1 $y1 $x2 $y2] {
        odb::dbSBox_create $swire $layer {*}$part $shape $direction
      }
      incr trimmed
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set inside 0
      foreach box [$bpin getBoxes] {
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        if {$x2 > $notch_x && $y2 > $notch_y && [[$box getTechLayer] getRoutingLevel] >= 8} { incr inside }
        foreach part [outside_notch $x1 $y1 $x2 $y2] { lappend boxes [list [$box getTechLayer] {*}$part] }
      }
      if {!$inside} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes { odb::dbBox_create $bpin {*}$box }
      $bpin setPlacementStatus $status
    }
  }
}
utl::info FLW 740 "$trimmed strap shapes cut back to the edge of the notch"
