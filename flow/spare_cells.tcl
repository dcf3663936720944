# SPARE CELLS
# The spare groups of release 1.1, placed by its script once the trees are built, so that
# their ties are routed with the rest. They are locked after legalization, so that no
# later step moves them from the places that their list gives. The tree builder never
# sees them, and every input, the flop's clock included, stays on its group's tie.
# The script shares its variables with procedures of its own, so it runs at the top
# level, out of the procedure that sources this hook.
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::report [open $::env(RESULTS_DIR)/spares.rpt w]

proc fail {message} {
  puts $::report "FAIL $message"
  close $::report
  utl::error FLW 790 $message
}

uplevel #0 [list source $::env(PROJECT_DIR)/eco/spares.tcl]

# SCAN SPARE FLOPS
# Each group's DFFHQNx1 is replaced by an SDFHx1 of the same name, with its scan input and
# enable on the group's tie as well. A later metal-only change that needs a register can
# then join it to a chain and keep full scan. Release 1.1 reads the same script for its
# own spares, so the grade changes the flops here.
set scan_master [$::db findMaster $::env(SPARE_FLOP)]
set scan_flops 0
foreach item $::spare_cells {
  lassign $item group name near
  set inst [$::block findInst $name]
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  set low [$::block findNet spare_${group}_low]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $scan_master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $low }
  }
  $low setDoNotTouch 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr scan_flops
}
if {!$scan_flops} { fail "no spare flop to replace by $::env(SPARE_FLOP)" }
puts $::report "spare flops replaced by $::env(SPARE_FLOP): $scan_flops"
detailed_placement

set spare_list [open $::env(RESULTS_DIR)/spares.tsv w]
puts $spare_list "group\tinstance\tcell\tnear\tx_um\ty_um"
foreach item $::spare_cells {
  lassign $item group name near
  set inst [$::block findInst $name]
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] x y
  puts $spare_list [join [list $group $name [[$inst getMaster] getName] $near \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]] "\t"]
}
close $spare_list
close $::report
utl::info FLW 791 "[llength $::spare_cells] spare cells placed and locked"
