# FUNCTIONAL AND SHIFT MODES
# The functional constraints time the scenes of the flow's two corners. Shift mode
# gets a scene at each corner of its own, and the functional mode stays the mode of
# commands and of the saved constraints.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)

set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
  set file [get_property $lib filename]
  if {![string match *_FF_* $file]} { lappend slow_libs $file }
  if {![string match *_SS_* $file]} { lappend fast_libs $file }
}
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
