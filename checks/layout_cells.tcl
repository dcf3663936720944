set report [open $::env(REPORT) w]
fconfigure $report -buffering line

# DESIGN
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CELLS BY LEF CLASS
# Fill and decap (CORE SPACER), taps (CORE WELLTAP) and end caps are physical cells
# and stay out of the standard cells, as in the placed-cell figures of sign-off.
set standard_cells {}
set tap_cells {}
set physical_cells {}
set macro_cells {}
foreach inst [$block getInsts] {
  set class [[$inst getMaster] getType]
  switch -glob -- $class {
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL { lappend standard_cells $inst }
    CORE_WELLTAP - ENDCAP* { lappend tap_cells $inst }
    CORE_SPACER { lappend physical_cells $inst }
    BLOCK* { lappend macro_cells $inst }
    default { error "[$inst getName] has master [[$inst getMaster] getName] of class $class" }
  }
}
if {![llength $standard_cells]} { error "no standard cells in $::env(DEF)" }

proc area_um2 {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / $::micron / $::micron}
}

puts $report "read $::env(DEF): [llength $standard_cells] standard cells, [llength $tap_cells] taps and end caps,\
  [llength $physical_cells] fill and decap cells, [llength $macro_cells] macros"

set failures 0
proc item {text passed} {
  puts $::report "$text  [expr {$passed ? "PASS" : "FAIL"}]"
  if {!$passed} { incr ::failures }
}
