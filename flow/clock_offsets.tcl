set block [ord::get_db_block]
set buffer_cell BUFx12_ASAP7_75t_L

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# The mean late arrival at the flops of a clock, memories and clock gates left out.
proc nominal_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fake* $master] || [string match ICG* $master]} continue
    set total [expr {$total + [late_arrival $pin]}]
    incr count
  }
  expr {$total / $count}
}

# Nets of a clock's tree reached from its port through buffers alone, with the
# driving pin and cell of each. The port's own net comes first, with no driver.
proc buffered_nets {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set found [list [list [lindex $nets 0] "" ""]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend found [list $next "[$inst getName]/Y" $inst]
      lappend nets $next
    }
  }
  return $found
}

proc group_arrivals {pins} {
  lmap pin $pins { late_arrival [get_pins $pin] }
}

# OFFSET GROUPS
# Every memory clock pin that a row of the offset table names joins that row's group.
# The group's buffer drives the memory pins, or the clock pins of their gates where
# the memories have gates, and the arrivals are judged at the memory pins.
set groups {}
set stream [open $::env(OFFSET_TABLE)]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line] || [string match group,* $line]} continue
  lassign [split $line ,] group pattern pin offset
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern]
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name clock_net gate_name
    if {$pin_name ne $pin || ![string match $pattern [string map {\\ {}} $inst_name]]} continue
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create offset $offset clock $clock_net pins {} loads {}]
    }
    set load [expr {$gate_name eq "" ? "$inst_name/$pin_name" : "$gate_name/CLK"}]
    dict set groups $group pins [linsert [dict get $groups $group pins] end "$inst_name/$pin_name"]
    dict set groups $group loads [linsert [dict get $groups $group loads] end $load]
  }
}
close $stream

# A memory pin in no group goes back on its clock unchanged, through its gate if it has one.
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name clock_net gate_name
  set grouped 0
  dict for {group data} $groups {
    if {"$inst_name/$pin_name" in [dict get $data pins]} { set grouped 1 }
  }
  if {!$grouped} {
    if {$gate_name eq ""} {
      [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $clock_net]
    } else {
      [[$block findInst $gate_name] findITerm CLK] connect [$block findNet $clock_net]
    }
    utl::warn FLW 721 "$inst_name/$pin_name is in no offset group and goes back on $clock_net"
  }
}

# TAPS
# Each group hangs on a buffer at the centroid of its loads, which is nearest the
# tables, since their four pins carry most of the load and the wire to them is slow.
# Behind gates the tap comes earlier by the gate's delay, which the arrivals at the
# memory pins include.
# The buffer is tried on the tree's nets that arrive early enough, nearest first,
# and stays on the one that brings the group closest to its intent. The new
# branches load the tree, so later passes tune the taps against the nominal arrival
# that they leave.
set buffers {}
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set nominal {}
  foreach clock [lsort -unique [lmap {group data} $groups { dict get $data clock }]] {
    dict set nominal $clock [nominal_arrival $clock]
  }

  dict for {group data} $groups {
    set clock [dict get $data clock]
    set pins [dict get $data pins]
    set loads [dict get $data loads]
    set target [expr {[dict get $nominal $clock] + [dict get $data offset]}]

    set x 0
    set y 0
    foreach pin $loads {
      lassign [split $pin /] inst_name pin_name
      lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] ok pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $loads])}]
      set y [expr {$y + $pin_y / double([llength $loads])}]
    }

    set candidates {}
    foreach tap [buffered_nets $clock] {
      lassign $tap net driver_pin inst
      # A tap on the port's own net loads the external driver, which delays the
      # whole tree and moves the nominal arrival that the taps aim at.
      if {[$net isDoNotTouch] || $driver_pin eq ""} continue
      set arrival [late_arrival [get_pins $driver_pin]]
      lassign [$inst getLocation] tap_x tap_y
      if {$arrival > $target - 10.0 || $arrival < $target - 200.0} continue
      lappend candidates [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net $arrival]
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 23]
    if {![llength $candidates]} {
      utl::error FLW 722 "no net of the $clock tree arrives early enough for $group at [format %.1f $target] ps"
    }

    if {![dict exists $buffers $group]} {
      foreach pin $loads {
        lassign [split $pin /] inst_name pin_name
        [[$block findInst $inst_name] findITerm $pin_name] connect [lindex $candidates 0 1]
      }
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] \
        -buffer_name ${group}_clock -net_name ${group}_clock \
        -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]]
      dict set buffers $group [get_full_name $buffer]
    }
    set input [[$block findInst [dict get $buffers $group]] findITerm A]

    set best ""
    foreach candidate $candidates {
      lassign $candidate distance net
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set arrivals [group_arrivals $pins]
      set error [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $target)} }]]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net] }
    }
    $input disconnect
    $input connect [lindex $best 1]

    # A smaller buffer comes later where the tap alone cannot reach the intent. A part
    # may allow larger ones than release 1.0's (OFFSET_BUFFER_SIZES).
    set buffer_inst [$block findInst [dict get $buffers $group]]
    set best_master [$buffer_inst getMaster]
    set sizes {12 10 8 6f 5 4f 4 3}
    if {[info exists ::env(OFFSET_BUFFER_SIZES)]} { set sizes $::env(OFFSET_BUFFER_SIZES) }
    foreach size $sizes {
      $buffer_inst swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
      estimate_parasitics -placement
      set arrivals [group_arrivals $pins]
      set error [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $target)} }]]
      if {$error < [lindex $best 0]} {
        lset best 0 $error
        set best_master [$buffer_inst getMaster]
      }
    }
    $buffer_inst swapMaster $best_master
    estimate_parasitics -placement
    set arrivals [group_arrivals $pins]
    utl::info FLW 723 [format "pass %d, %s: %d pins on %s (%s), nominal %.1f ps, intent %.1f ps, arrivals %.1f to %.1f ps, tapped from %s" \
      $pass $group [llength $pins] [dict get $buffers $group] [$best_master getName] [dict get $nominal $clock] $target \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [[lindex $best 1] getName]]
  }
}

# TREE BALANCE
# In shift mode the tester drives one scan clock into all three clock ports, so a
# path from the shorter fabric or register tree into the memory clock tree loses
# the difference in insertion as hold slack. Each shorter tree gets a chain of
# buffers at its root that brings its mean arrival to the memory clock's, and the
# last buffer's size trims what a whole buffer would overshoot.
set delay_cell BUFx4_ASAP7_75t_L
set delay_sizes {2 3 4 4f 5 6f 8 10 12}
set delay_buffers {}
estimate_parasitics -placement
set reference [nominal_arrival mclk]
foreach clock {fclk rclk} {
  set port_net [get_nets -of_objects [get_ports $clock]]
  set port_box [[$block findBTerm $clock] getBBox]
  set location [list [ord::dbu_to_microns [$port_box xMin]] [ord::dbu_to_microns [$port_box yMin]]]
  set count 0
  while {[nominal_arrival $clock] < $reference - 5.0 && $count < 16} {
    incr count
    set buffer [insert_buffer -buffer_cell $delay_cell -net $port_net -location $location \
      -buffer_name ${clock}_delay$count -net_name ${clock}_delay$count]
    set first [$block findInst [get_full_name $buffer]]
    lappend delay_buffers [get_full_name $buffer]
    estimate_parasitics -placement
  }
  if {$count == 0} continue

  set best ""
  foreach size $delay_sizes {
    $first swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set error [expr {abs([nominal_arrival $clock] - $reference)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $size] }
  }
  $first swapMaster [[ord::get_db] findMaster BUFx[lindex $best 1]_ASAP7_75t_L]
  estimate_parasitics -placement
  utl::info FLW 725 [format "%s: %d buffers at the root, nominal %.1f ps against mclk's %.1f ps" \
    $clock $count [nominal_arrival $clock] $reference]
}

# Repair must leave the offset and delay buffers and their nets as they are.
foreach buffer [concat [dict values $buffers] $delay_buffers] {
  set_dont_touch [get_cells $buffer]
  set_dont_touch [get_nets -of_objects [get_pins $buffer/Y]]
}
# The memory clock gates, now on their groups' buffers, are kept from repair again.
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name clock_net gate_name
  if {$gate_name ne ""} { [$block findInst $gate_name] setDoNotTouch 1 }
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the registers, so the constraints
# are read again now that the tree exists. Shift mode joins as a second mode with a
# scene at each corner, so that repair also mends hold between the trees under the
# one scan clock. The functional mode stays the mode of commands and of the saved
# constraints.
source $::env(PROJECT_DIR)/flow/modes.tcl
estimate_parasitics -placement
report_clock_latency

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# OFFSETS AFTER REPAIR
dict for {group data} $groups {
  set clock [dict get $data clock]
  set arrivals [group_arrivals [dict get $data pins]]
  set nominal_now [nominal_arrival $clock]
  utl::info FLW 724 [format "%s: offsets %.1f to %.1f ps from the nominal %.1f ps, intent %s ps" $group \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $nominal_now}] [expr {[tcl::mathfunc::max {*}$arrivals] - $nominal_now}] \
    $nominal_now [dict get $data offset]]
}
