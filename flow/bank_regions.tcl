# BANK REGIONS
# Each bank's cells are kept in a strip along the west edge of its table, where the
# table's pins are. Without it the placer drew the south arm's banks about 80 um west of
# their tables, and every path of the bank loop into the tables carried that distance.
# The detailed placer keeps every other cell out of a region, inclusive or not, so a
# strip that the bank leaves free is lost to the rest of the block. Each strip is sized
# from its bank's cell area to BANK_REGION_FILL, below the placer's target density, and
# runs the table's height.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_fill $::env(BANK_REGION_FILL)
set strip_margin [ord::microns_to_dbu 1.0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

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

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  set box [$table getBBox]
  set y_min [expr {max([$core yMin], [$box yMin] - $strip_margin)}]
  set y_max [expr {min([$core yMax], [$box yMax] + $strip_margin)}]
  set strip_width [expr {int(ceil($area / $strip_fill / ($y_max - $y_min) / $site_width)) * $site_width}]
  set x_min [expr {max([$core xMin], [$box xMin] - $strip_width)}]
  set x_max [$box xMin]
  set region [odb::dbRegion_create $block bank${bank}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region bank${bank}_cells]

  foreach inst $members {
    $group addInst $inst
  }
  set fill [expr {100.0 * $area / (double($x_max - $x_min) * ($y_max - $y_min))}]
  utl::info FLW 781 [format "bank %d: %d cells, %.1f um2, in (%.1f, %.1f) to (%.1f, %.1f) um, %.0f%% of the strip" $bank \
    [llength $members] [expr {$area / [$block getDbUnitsPerMicron] ** 2}] [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] \
    [ord::dbu_to_microns $y_max] $fill]
}
