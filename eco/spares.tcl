# SPARE CELLS
# Groups of spare gates for later metal-only changes. The kit has no mux cell, so an
# AO22 with one of the inverters serves as one. Each group's inputs, the flop's clock
# included, are tied low by a tie cell of its own, and the outputs stay open. Nothing
# may size, buffer or remove them.
set spare_mix {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand  NAND2x1_ASAP7_75t_R  2
  nor   NOR2x1_ASAP7_75t_R   2
  aoi   AOI21x1_ASAP7_75t_R  1
  oai   OAI21x1_ASAP7_75t_R  1
  ao    AO22x1_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# PLACES
# A 7 by 7 grid over the square, less the notch and the memories, and ten groups
# around each of the control units, whose small changes are the likeliest.
set core [$block getCoreArea]
set side_x [expr {[$core xMax] - [$core xMin]}]
set side_y [expr {[$core yMax] - [$core yMin]}]
set notch_x [expr {[$core xMin] + $side_x / 2}]
set notch_y [expr {[$core yMin] + $side_y / 2}]

proc over_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

set spare_places {}
for {set i 0} {$i < 7} {incr i} {
  for {set j 0} {$j < 7} {incr j} {
    set x [expr {[$core xMin] + int(($i + 0.5) * $side_x / 7)}]
    set y [expr {[$core yMin] + int(($j + 0.5) * $side_y / 7)}]
    if {($x >= $notch_x && $y >= $notch_y) || [over_macro $x $y]} continue
    lappend spare_places [list grid $x $y]
  }
}

set ring [expr {[ord::microns_to_dbu 20.0]}]
foreach unit {u_register_file u_bank_dispatch u_miss_queue} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} { fail "no cells of $unit for its spares" }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  for {set k 0} {$k < 10} {incr k} {
    set angle [expr {$k * acos(-1) / 5}]
    lappend spare_places [list $unit [expr {int($center_x + $ring * cos($angle))}] [expr {int($center_y + $ring * sin($angle))}]]
  }
}

# LEAST CROWDED SPOT
# Each group moves to the spot within 10 um of its place with the fewest cells around
# it, because the router moves the wires of a crowded spot out of the group's way and
# slows the paths that they carry.
set bucket [ord::microns_to_dbu 2.5]
set crowd {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict incr crowd "[expr {$x / $bucket}] [expr {$y / $bucket}]"
}
proc crowding {x y} {
  global crowd bucket
  set count 0
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key "[expr {$x / $bucket + $i}] [expr {$y / $bucket + $j}]"
      if {[dict exists $crowd $key]} { incr count [dict get $crowd $key] }
    }
  }
  return $count
}
set refined {}
foreach place $spare_places {
  lassign $place near x y
  set best [list [crowding $x $y] 0 $x $y]
  for {set i -4} {$i <= 4} {incr i} {
    for {set j -4} {$j <= 4} {incr j} {
      set cx [expr {$x + $i * $bucket}]
      set cy [expr {$y + $j * $bucket}]
      if {$cx < [$core xMin] || $cy < [$core yMin] || $cx > [$core xMax] || $cy > [$core yMax]} continue
      if {($cx >= $notch_x && $cy >= $notch_y) || [over_macro $cx $cy]} continue
      set candidate [list [crowding $cx $cy] [expr {abs($i) + abs($j)}] $cx $cy]
      if {[lindex $candidate 0] < [lindex $best 0] ||
          ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
  }
  lappend refined [list $near [lindex $best 2] [lindex $best 3]]
}
set spare_places $refined

# CELLS
set spare_cells {}
set group 0
foreach place $spare_places {
  lassign $place near x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind master_name count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend spare_cells [list $group [$inst getName] $near]
  }
  $low setDoNotTouch 1
  incr group
}
set spare_count [expr {[llength $spare_cells] - $group}]
puts $report "spare groups: $group, $spare_count spare cells and $group ties"
