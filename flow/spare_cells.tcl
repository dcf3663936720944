# SPARE CELLS
# The spare groups of release 1.1, placed by its script once the trees are built, so that
# their ties are routed with the rest. They are locked after legalization, so that no
# later step moves them from the places that their list gives.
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
