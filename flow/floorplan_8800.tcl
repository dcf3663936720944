set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]

# OUTLINE
# The grade is frozen to release 1.0's L, so the die is the square that the flow set
# from DIE_AREA and is not sized again from the netlist, which is the grade's own.
set die [$block getDieArea]
set side [$die dx]
if {$side != [$die dy]} { utl::error FLW 760 "the die is not square" }
utl::info FLW 761 "L of [format %.2f [ord::dbu_to_microns $side]] um kept from release 1.0"

# NOTCH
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
# As in release 1.0: 0.2 um inside the notch edges along which a layer has pins or rails.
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

# PIN STRIP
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
source $::env(PROJECT_DIR)/flow/ideal_offsets.tcl
