proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}

set block [ord::get_db_block]
set db [ord::get_db]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# OUTLINE
# The L is sized for 52% utilization: the cells with every flop at its scan flop's
# area, the taps and the memories, over three quarters of the square. Its side is a
# whole number of rows and sites in each half, so the notch edges fall on the grid.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set side [expr {sqrt($used / 0.52 / 0.75)}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set used [expr {$used + 4.0 * $side / $row_height * [$tap getWidth] * [$tap getHeight]}]
set grid [expr {2 * $row_height * $site_width / [gcd $row_height $site_width]}]
set side [expr {int(ceil(sqrt($used / 0.52 / 0.75) / $grid)) * $grid}]
set side_um [ord::dbu_to_microns $side]
initialize_floorplan -die_area [list 0 0 $side_um $side_um] -core_area [list 0 0 $side_um $side_um] -site [$site getName]
source $::env(MAKE_TRACKS)
set die [$block getDieArea]
set core [$block getCoreArea]
utl::info FLW 702 "L of [format %.2f $side_um] um for [format %.0f [expr {$used / 1e6}]] um2 of cells, taps and memories, [format %.1f [expr {100.0 * $used / (0.75 * $side * $side)}]]% of the L"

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
# The keep-out on M1 to M7 starts 0.2 um inside the notch, so that the pins on its
# edges and the last rail under it keep their spacing and vias. On M8 and M9, which
# carry no pins there, it starts at the edge, and the grid trims its straps to it.
odb::dbBlockage_create $block {*}$::notch
set margin [ord::microns_to_dbu 0.2]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set inset [expr {[$layer getRoutingLevel] > 7 ? 0 : $margin}]
  odb::dbObstruction_create $block $layer [expr {$notch_x + $inset}] [expr {$notch_y + $inset}] [$die xMax] [$die yMax]
}

utl::info FLW 700 "notch from ([ord::dbu_to_microns $notch_x], [ord::dbu_to_microns $notch_y]) to the north-east corner, rows cut and every routing layer blocked"

source $::env(PROJECT_DIR)/flow/pins.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
