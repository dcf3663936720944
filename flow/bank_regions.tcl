# BANK REGIONS
# Each bank's cells are kept in a strip along the west edge of its table, where the
# table's pins are. Without it the placer drew the south arm's banks about 80 um west of
# their tables, and every path of the bank loop into the tables carried that distance.
# The strips are inclusive, so other cells may use what the banks leave free.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_width [ord::microns_to_dbu 30.0]
set strip_margin [ord::microns_to_dbu 1.0]

foreach bank {0 1 2 3} {
  set prefix "g_bank\[$bank\]."
  set table ""
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0} continue
    if {[[$inst getMaster] isBlock]} {
      set table $inst
    } else {
      lappend members $inst
    }
  }
  if {$table eq "" || ![llength $members]} { utl::error FLW 780 "bank $bank: no table or no cells found" }

  set box [$table getBBox]
  set x_min [expr {max([$core xMin], [$box xMin] - $strip_width)}]
  set y_min [expr {max([$core yMin], [$box yMin] - $strip_margin)}]
  set x_max [$box xMin]
  set y_max [expr {min([$core yMax], [$box yMax] + $strip_margin)}]
  set region [odb::dbRegion_create $block bank${bank}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region bank${bank}_cells]

  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set fill [expr {100.0 * $area / (double($x_max - $x_min) * ($y_max - $y_min))}]
  utl::info FLW 781 [format "bank %d: %d cells in (%.1f, %.1f) to (%.1f, %.1f) um, %.0f%% of the strip" $bank \
    [llength $members] [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] \
    [ord::dbu_to_microns $y_max] $fill]
}
