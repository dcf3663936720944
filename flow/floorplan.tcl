set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

# NOTCH
# The controller's command scheduler fills the north-east quarter. Its edges are
# snapped to the row and site grid, so rows end cleanly at its west edge.
set notch_x [expr {[$core xMin] + round(([$die xMax] + [$die xMin]) / 2.0 - [$core xMin]) / $site_width * $site_width}]
set notch_y [expr {[$core yMin] + round((([$die yMax] + [$die yMin]) / 2.0 - [$core yMin]) / $row_height) * $row_height}]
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
# The routing keep-out starts 0.2 um inside the notch, so that the pins on its edges
# and the last rail under it keep their spacing and vias.
odb::dbBlockage_create $block {*}$::notch
set margin [ord::microns_to_dbu 0.2]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > 7} continue
  odb::dbObstruction_create $block $layer [expr {$notch_x + $margin}] [expr {$notch_y + $margin}] [$die xMax] [$die yMax]
}

utl::info FLW 700 "notch from ([ord::dbu_to_microns $notch_x], [ord::dbu_to_microns $notch_y]) to the north-east corner, rows cut and M1 to M7 blocked"

source $::env(PROJECT_DIR)/flow/pins.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
