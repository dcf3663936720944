set report [open $::env(REPORT) w]
fconfigure $report -buffering line

source [file join [file dirname [info script]] timing_design.tcl]

# Setup is read at the slow corner and hold at the fast one.
set corner $::env(CORNER)
set path_delay [dict get {SS max FF min} $corner]

proc ps {value} {
  format %.2f [expr {$value * $::to_ps}]
}

proc name {object} {
  string map {\\ {}} [get_full_name $object]
}

# NOMINAL ARRIVALS
# The mean late rise arrival at the flops of each clock, memories left out, as in
# the clock sink check.
set totals {}
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend totals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
}
if {![dict size $totals]} { error "no register clock pins found" }

set costs [open $::env(COSTS).part w]
puts $costs "# $::env(DEF) with $::env(SPEF) at $corner"
dict for {clock arrivals} $totals {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $costs [join [list nominal $clock [ps $mean] [llength $arrivals]] "\t"]
}

# MACRO CLOCK PINS
# The pins that a clock pin times are found from the macro's own arcs: its checks
# lead to the inputs that it captures, and its clock-to-output arcs to the outputs
# that it launches.
set clock_pins {}
set captured {}
set launched {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      set clock_pin [name $pin]
      lappend clock_pins $pin
      dict set captured $clock_pin {}
      dict set launched $clock_pin {}
      foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if {[get_property $to direction] eq "output"} {
          dict lappend launched $clock_pin $to
        } else {
          dict lappend captured $clock_pin $to
        }
      }
    }
  }
}
if {![llength $clock_pins]} { error "no macro clock pins found" }

foreach pin $clock_pins {
  set clock_pin [name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set inputs [lsort -unique [lmap input [dict get $captured $clock_pin] { name $input }]]
  set outputs [lsort -unique [lmap output [dict get $launched $clock_pin] { name $output }]]
  puts $costs [join [list clock_pin $clock_pin [get_property [$pin instance] ref_name] [join $clocks +] \
    [ps [get_property $pin arrival_max_rise]] [llength $inputs] [llength $outputs]] "\t"]
}

# PATHS INTO THE MACROS
# One path for each timed input, with the clock pin that captures it.
set inputs {}
dict for {clock_pin pins} $captured { lappend inputs {*}$pins }
set path_ends [find_timing_paths -to [lsort -unique $inputs] -path_delay $path_delay \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $path_ends {
  puts $costs [join [list into [name [get_property $path_end endpoint_clock_pin]] \
    [name [get_property $path_end startpoint]] [name [get_property $path_end endpoint]] \
    [ps [get_property $path_end slack]]] "\t"]
}
puts $report "paths into the macros at $corner: [llength $path_ends] timed inputs of [llength [lsort -unique $inputs]]"

# An input that no path reaches is listed with the master of its driver, so that the
# table can tell the tied inputs from the rest.
set timed [lmap path_end $path_ends { name [get_property $path_end endpoint] }]
dict for {clock_pin pins} $captured {
  foreach pin [lsort -unique $pins] {
    if {[name $pin] in $timed} continue
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    set driver [expr {[llength $drivers] ? [get_property [[lindex $drivers 0] instance] ref_name] : "none"}]
    puts $costs [join [list untimed $clock_pin [name $pin] $driver] "\t"]
  }
}

# PATHS OUT OF THE MACROS
# The worst path from each clock pin into each path group.
set out_count 0
foreach pin $clock_pins {
  if {![llength [dict get $launched [name $pin]]]} continue
  foreach path_end [find_timing_paths -from $pin -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    puts $costs [join [list out_of [name $pin] [name [get_property $path_end startpoint]] \
      [name [get_property $path_end endpoint]] [ps [get_property $path_end slack]]] "\t"]
    incr out_count
  }
}
puts $report "paths out of the macros at $corner: worst of $out_count path groups"

# HOLD BUFFERS
# A hold buffer sits on a clock pin's paths where it is in the fan-in of an input
# that the pin captures, or in the fan-out of an output that it launches, and on
# the port paths where it is in the fan-out of an input port or the fan-in of an
# output port. Every cone stops at registers. The region of a buffer is the quarter
# of the L that holds its origin.
if {$path_delay eq "min"} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} { set notch $box }
  }
  if {$notch eq ""} { error "no hard placement blockage at the core's north-east corner, so the L has no regions" }

  set hold_paths {}
  foreach inst [$block getInsts] {
    if {[regexp $::env(HOLD_NAME_REGEX) [$inst getName]]} { dict set hold_paths [$inst getName] {} }
  }
  foreach {cone cells} [list ports_in [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] \
                             ports_out [get_fanin -to [all_outputs] -flat -only_cells]] {
    foreach cell $cells {
      set cell_name [name $cell]
      if {[dict exists $hold_paths $cell_name]} { dict lappend hold_paths $cell_name $cone }
    }
  }
  dict for {clock_pin pins} $captured {
    if {![llength $pins]} continue
    foreach cell [get_fanin -to $pins -flat -only_cells] {
      set cell_name [name $cell]
      if {[dict exists $hold_paths $cell_name]} { dict lappend hold_paths $cell_name into:$clock_pin }
    }
  }
  dict for {clock_pin pins} $launched {
    if {![llength $pins]} continue
    foreach cell [get_fanout -from $pins -flat -only_cells] {
      set cell_name [name $cell]
      if {[dict exists $hold_paths $cell_name]} { dict lappend hold_paths $cell_name out_of:$clock_pin }
    }
  }
  dict for {cell_name paths} $hold_paths {
    set inst [$block findInst $cell_name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set region [lindex {corner {south arm} {west arm} notch} [expr {($x >= [$notch xMin]) + 2 * ($y >= [$notch yMin])}]]
    puts $costs [join [list hold_buffer $cell_name [$master getName] \
      [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]] \
      [format %.2f [expr {double($x) / $micron}]] [format %.2f [expr {double($y) / $micron}]] $region \
      [join [lsort -unique $paths] " "]] "\t"]
  }
  puts $report "hold buffers named by $::env(HOLD_NAME_REGEX): [dict size $hold_paths]"
}

close $costs
file rename -force $::env(COSTS).part $::env(COSTS)
puts $report "costs written to $::env(COSTS)"
close $report
