set block [ord::get_db_block]

# FLOP WITHOUT CLOCK
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

# MEMORIES OUT OF PLACE
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
set first [lindex $memories 0]
set second [lindex $memories 1]
$first setPlacementStatus PLACED
$first setLocation -2000 [lindex [$first getLocation] 1]
$second setPlacementStatus PLACED
$second setLocation {*}[[lindex $memories 2] getLocation]

# CELL WITHOUT SUPPLY
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
