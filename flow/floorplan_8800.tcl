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
source $::env(PROJECT_DIR)/flow/ideal_offsets.tcl
