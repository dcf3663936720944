# NOTCH
# The controller's command scheduler fills the north-east quarter.
set notch_x [expr {[$die xMin] + $side / 2}]
set notch_y [expr {[$die yMin] + $side / 2}]
set ::notch [list $notch_x $notch_y [$die xMax] [$die yMax]]

# ROWS
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y} continue
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [$box xMin]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
}

# KEEP-OUTS
# The router keeps out of the notch, 0.2 um inside the edges along which a layer has
# pins or rails, so that those keep their spacing and vias, and from the edge itself
# elsewhere. M8 and M9 carry the grid alone, whose straps are cut back to the notch
# after they are laid.
odb::dbBlockage_create $block {*}$::notch
set margin [ord::microns_to_dbu 0.2]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
  set name [$layer getName]
  set inset_x [expr {$name in {M1 M2 M4 M6} ? $margin : 0}]
  set inset_y [expr {$name in {M1 M2 M3 M5 M7} ? $margin : 0}]
  odb::dbObstruction_create $block $layer [expr {$notch_x + $inset_x}] [expr {$notch_y + $inset_y}] [$die xMax] [$die yMax]
}

utl::info FLW 700 "notch from ([ord::dbu_to_microns $notch_x], [ord::dbu_to_microns $notch_y]) to the north-east corner, rows cut and M1 to M7 blocked"

source $::env(PROJECT_DIR)/flow/pins.tcl

# The strip that the pins on the notch's west edge keep free ends 0.2 um below the
# lowest of them, so that no wire turns round the notch's corner in it.
set lowest [$die yMax]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { set lowest [expr {min($lowest, [$box yMin])}] }
    }
  }
}
if {$lowest == [$die yMax]} { utl::error FLW 703 "no pin found on the notch's west edge" }
foreach name {M4 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer $notch_x $notch_y [expr {$notch_x + $margin}] [expr {$lowest - $margin}]
}

source $::env(PROJECT_DIR)/flow/scan_swap.tcl
