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

source $::env(PROJECT_DIR)/flow/notch.tcl

# NOTCH EDGE STRIP
# The router ran the grade's signal wires along the notch's south edge in the 0.2 um strip
# that the keep-outs leave for the rails and pins, up to 0.17 um into the notch on M2 and
# M3. Those two layers are kept out of the strip from 32 nm inside the edge. The M2 track
# nearest the edge then stays usable with its wire 18 nm inside, within the 22 nm that a
# cell's shapes may cross the edge, and the vias on the rails at the edge keep room for
# their M2 enclosure, which a keep-out from 22 nm took away.
set edge [ord::microns_to_dbu 0.032]
foreach name {M2 M3} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer $notch_x [expr {$notch_y + $edge}] [$die xMax] [expr {$notch_y + $margin}]
}
source $::env(PROJECT_DIR)/flow/ideal_offsets.tcl
