set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set notch_x [ord::dbu_to_microns [[$blockage getBBox] xMin]]
  set notch_y [ord::dbu_to_microns [[$blockage getBBox] yMin]]
}

# MEMORIES BY NAME
# Every memory is found by its instance name, since a derivative may use one macro for
# all ten of them.
set ::memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set ::memories [string map {\\ {}} [$inst getName]] $inst }
}
proc memory_named {name} {
  if {![dict exists $::memories $name]} { utl::error FLW 710 "no memory $name" }
  dict get $::memories $name
}
set tables [lmap bank {0 1 2 3} { memory_named "g_bank\[$bank\].u_bank_pipeline.u_table.u_macro" }]
set reorder [lmap index {0 1 2 3} { memory_named "u_reorder_buffer.g_memory\[$index\].u_sram.u_macro" }]
set waiters [lmap pair {0 1} { memory_named "g_pair\[$pair\].u_waiter_store.u_memory.u_macro" }]
if {[dict size $::memories] != 10} { utl::error FLW 714 "expected 10 memories, found [dict size $::memories]" }

# PLACES
# Lower-left corners and orientations from the specification, section Floorplan, for
# an L of 167.4 um. Their centres scale with the notch, so a resized L keeps the
# arrangement.
set scale [expr {($notch_x - $core_x0) / 83.7}]
set places [list \
  [lindex $waiters 0] MY 10.8 104.4 \
  [lindex $tables 0] R0 60.0 127.0 \
  [lindex $tables 1] R0 60.0 90.0 \
  [lindex $waiters 1] MY 97.2 17.0 \
  [lindex $tables 2] R0 148.0 40.0 \
  [lindex $tables 3] R0 148.0 3.0 \
  [lindex $reorder 0] MY 22.0 10.0 \
  [lindex $reorder 2] MY 22.0 48.0 \
  [lindex $reorder 1] R0 54.0 10.0 \
  [lindex $reorder 3] R0 54.0 48.0]

# The waiter memories' places are given for the single-port memory, 42.0 um tall, so
# that a shorter two-port one keeps the same lower-left corner.
set place_heights [dict create [lindex $waiters 0] 42.0 [lindex $waiters 1] 42.0]

foreach {inst orient x y} $places {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {[dict exists $place_heights $inst]} { set height [dict get $place_heights $inst] }
  set x [expr {$core_x0 + ($x + $width / 2) * $scale - $width / 2}]
  set y [expr {$core_y0 + ($y + $height / 2) * $scale - $height / 2}]
  place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 711 "[[$inst getMaster] getName] [$inst getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) $orient"
}

# PIN ACCESS
# The memory pins are 24 nm wide at the edge. Where a vertical M3 or M5 track
# crosses them, the router drops its vias right at the edge and breaks the spacing
# to the ends of the M4 supply bars, which stop 48 nm inside. Each memory is moved
# by a few nanometres until no such track falls on its pins, so that they are
# reached along M4.
set tech [ord::get_db_tech]
set grids {}
foreach layer {M3 M5} {
  lappend grids [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
}
foreach {inst orient x y} $places {
  set box [$inst getBBox]
  set edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax] - 24}]
  set found ""
  for {set step 0} {$step <= 100 && $found eq ""} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set clear 1
      foreach tracks $grids {
        foreach track $tracks {
          if {$track >= $edge + $shift - 2 && $track <= $edge + $shift + 26} { set clear 0; break }
        }
      }
      if {$clear} { set found $shift; break }
    }
  }
  if {$found eq ""} {
    utl::warn FLW 712 "no shift within 100 nm keeps the M3 and M5 tracks off the pins of [$inst getName]"
    continue
  }
  lassign [$inst getLocation] location_x location_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$location_x + $found}] $location_y
  $inst setPlacementStatus FIRM
  utl::info FLW 713 "[$inst getName] moved by $found nm for pin access"
}
