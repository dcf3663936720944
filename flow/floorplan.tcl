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

source $::env(PROJECT_DIR)/flow/notch.tcl
