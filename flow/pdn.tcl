# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the M9 straps through narrow via stacks, so that M3 to M7
# stay free for routing. M8 is left to the memories, because core straps there stop
# the stacks from the rails.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The offset keeps the via stacks clear of the request pins on the notch's west edge
# at 86.4 um, where a stack at 86 um broke the M6 spacing to seven of them. The VSS
# strap of each pair is centred on the offset.
set strap_width 1.2
set strap_spacing 1.0
set strap_pitch 6.0
set strap_offset 3.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
# Default via arrays break the V6 spacing rule of the deck, so the cuts are pitched
# by hand.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.078 0.078}

# LINKS UNDER EDGE PINS
# Pins on M5 and M7 along the south edge and the notch's south edge cover the two
# outer rails there, so no stack reaches those rails along the pins, and each was fed
# from one end alone. Each such rail gets an M3 link to the next rail of its net
# further in, beside every strap of that net over the pins. The links are drawn
# before the grid and just outside the straps, because the grid drops any stack
# whose crossing already holds a shape.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set notch_x [[$blockage getBBox] xMin]
  set notch_y [[$blockage getBBox] yMin]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [ord::microns_to_dbu 0.1]
set stretches [dict create]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        set inward 1
      } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        set inward -1
      } else {
        continue
      }
      set first [expr {([$box yMin] - $margin + $row_height - 1) / $row_height}]
      set last [expr {([$box yMax] + $margin) / $row_height}]
      for {set row $first} {$row <= $last} {incr row} {
        set key [list [expr {max($row, 0) * $row_height}] $inward]
        if {[dict exists $stretches $key]} {
          lassign [dict get $stretches $key] from to
          dict set stretches $key [list [expr {min($from, [$box xMin])}] [expr {max($to, [$box xMax])}]]
        } else {
          dict set stretches $key [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

set m3 [$tech findLayer M3]
set m3_tracks [[$block findTrackGrid $m3] getGridX]
set half_width [expr {[$m3 getWidth] / 2}]
set cut [$tech findVia VIA23]
set clearance [ord::microns_to_dbu 0.2]
set width [ord::microns_to_dbu $strap_width]
set pitch [ord::microns_to_dbu $strap_pitch]
set first_centres [dict create \
  VSS [ord::microns_to_dbu $strap_offset] \
  VDD [ord::microns_to_dbu [expr {$strap_offset + $strap_width + $strap_spacing}]]]
set links 0
dict for {key stretch} $stretches {
  lassign $key rail inward
  lassign $stretch from to
  # Rows in R0 start at y = 0, so the rails on even row boundaries are VSS.
  set net_name [expr {($rail / $row_height) % 2 == 0 ? "VSS" : "VDD"}]
  set net [$block findNet $net_name]
  set inner [expr {$rail + 2 * $inward * $row_height}]
  set side [expr {$net_name eq "VSS" ? -1 : 1}]
  for {set centre [dict get $first_centres $net_name]} {$centre + $width / 2 <= [$die xMax]} {incr centre $pitch} {
    if {$centre < $from - $width || $centre > $to + $width} continue
    set target [expr {$centre + $side * ($width / 2 + $clearance)}]
    set x [lindex $m3_tracks [lsearch -sorted -integer -bisect $m3_tracks $target]]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m3 [expr {$x - $half_width}] [expr {min($rail, $inner)}] \
      [expr {$x + $half_width}] [expr {max($rail, $inner)}] STRIPE
    odb::dbSBox_create $wire $cut $x $rail STRIPE
    odb::dbSBox_create $wire $cut $x $inner STRIPE
    incr links
  }
}
utl::info FLW 740 "$links M3 links feed the rails under the pins of the south edges"

# MACRO GRID
# An M8 strap lies over every M4 supply bar of a memory, with a single-cut stack from
# the bar to it, because one stack per memory is far too resistive for its current.
# The grid names the masters of the memories that the design holds, which differ
# between the grade and its derivative.
set memory_masters {}
foreach master {fakeregfile_128x64 fakeram7_256x32} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend memory_masters $master; break }
  }
}
define_pdn_grid -name memories -macro -cells $memory_masters \
  -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid memories -layer M8 -width 0.096 -spacing 0.288 -pitch 0.768 -offset 0.0 -starts_with GROUND
add_pdn_connect -grid memories -layers {M4 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch {0.114 0.114}
