set report [open $::env(METAL_REPORT) w]
fconfigure $report -buffering line

proc fail {message} {
  puts $::report "FAIL  $message"
  close $::report
  exit 1
}

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(START_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name in the start layout" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "no net $name in the start layout" }
  return $net
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

proc wiring_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set iterator [odb::dbWireShapeItr]
  set item [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $item]} {
    if {[$item isVia]} {
      set via [$item getTechVia]
      if {$via eq "NULL"} { set via [$item getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$item getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# START NETS
# The release's script names each net that the change reads or cuts with its driver and
# master (sources) and some of their loads (loads), and they are checked here before
# anything changes. Its edits list the pins to reconnect; a net of "-" leaves a pin open.
foreach {net_name driver master} $sources {
  set inst [find_inst $driver]
  if {[[$inst getMaster] getName] ne $master} { fail "$driver is [[$inst getMaster] getName], not $master" }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "NULL" || $output eq "" || [$output getName] ne $net_name} { fail "$driver does not drive $net_name" }
}
foreach {inst_name pin net_name} $loads {
  if {[pin_net $inst_name $pin] ne $net_name} { fail "$inst_name/$pin is on [pin_net $inst_name $pin], not $net_name" }
}

set out [open $::env(SPARE_USE) w]
puts $out "instance\tfunction"
foreach {inst_name function} $functions { puts $out "$inst_name\t$function" }
close $out

# Each spare input must leave its group's tie net, and each output must be open.
foreach {inst_name pin net_name} $edits {
  if {![string match spare_* $inst_name]} continue
  set now [pin_net $inst_name $pin]
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm isOutputSignal] && $now ne ""} { fail "$inst_name/$pin already drives $now" }
  if {![$iterm isOutputSignal] && ![regexp {^spare_\d+_low$} $now]} { fail "$inst_name/$pin is on $now, not its tie net" }
}

# NETS OF THE CHANGE
# A net whose wiring stays on the change's layers is routed anew. A net with wiring above
# them keeps it and gets a stub from its driver to its new pins, so it may only gain pins:
# taking a pin off such a net would need part of its held wiring removed.
set top_layer $::env(TOP_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set losing {}
set gaining {}
set new_nets {}
foreach {inst_name pin net_name} $edits {
  set now [pin_net $inst_name $pin]
  if {$now eq $net_name} { fail "$inst_name/$pin is already on $net_name" }
  if {$now ne "" && [lsearch -exact $losing $now] < 0} { lappend losing $now }
  if {$net_name eq "-"} continue
  if {[$block findNet $net_name] eq "NULL"} {
    if {![string match $change_prefix* $net_name]} { fail "new net $net_name does not start with $change_prefix" }
    if {[lsearch -exact $new_nets $net_name] < 0} { lappend new_nets $net_name }
  } elseif {[lsearch -exact $gaining $net_name] < 0} {
    lappend gaining $net_name
  }
}
set routed_again {}
set gain_pin {}
foreach net_name [concat $losing $gaining] {
  if {[lsearch -exact [concat $routed_again $gain_pin] $net_name] >= 0} continue
  set level [wiring_level [find_net $net_name]]
  if {$level <= $top_level} {
    lappend routed_again $net_name
  } elseif {[lsearch -exact $losing $net_name] >= 0} {
    fail "$net_name has wiring above $top_layer and would lose a pin"
  } else {
    lappend gain_pin $net_name
  }
}

set anchors {}
foreach net_name $gain_pin {
  set driver ""
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { fail "$net_name has no driver" }
  dict set anchors $net_name $driver
}

# PATCH
foreach {inst_name pin net_name} $edits {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net_name eq "-"} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  $iterm connect $net
}
foreach net_name [concat $routed_again $new_nets] {
  set drivers 0
  foreach iterm [[find_net $net_name] getITerms] { incr drivers [$iterm isOutputSignal] }
  if {$drivers != 1} { fail "$net_name has $drivers drivers after the change" }
}
set out [open $::env(PATCHED_CONNECTIONS) w]
foreach net_name [concat $routed_again $gain_pin $new_nets] {
  set pins {}
  foreach iterm [[find_net $net_name] getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $out "$net_name\t[expr {[lsearch $gain_pin $net_name] >= 0 ? "stub" : "routed"}]\t[join $pins " "]"
}
close $out
puts $report "patched [expr {[llength $edits] / 3}] pins: [llength $new_nets] new nets, [llength $routed_again] nets routed again, [llength $gain_pin] kept with a stub ([join $gain_pin " "])"

# SCRATCH SESSION
# Only the nets of the change stay ordinary nets. Every other net is made special, and
# where its wiring lies near the change its shapes become special wires, so that the
# router can neither move nor rip them. A net that gains a pin is held too, less its
# shapes on its driver's pin, and a stub net from that pin to the new pins is routed.
foreach net_name $gain_pin {
  set stub [odb::dbNet_create $block ${net_name}__stub]
  set driver [dict get $anchors $net_name]
  $driver disconnect
  $driver connect $stub
}
foreach {inst_name pin net_name} $edits {
  if {[lsearch -exact $gain_pin $net_name] < 0} continue
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net ${net_name}__stub]
}

set routed_names [concat $routed_again $new_nets [lmap name $gain_pin { string cat $name __stub }]]
set margin [ord::microns_to_dbu $::env(HOLD_MARGIN_UM)]
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
foreach net_name $routed_names {
  foreach iterm [[find_net $net_name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set window_x0 [expr {min($window_x0, [$box xMin] - $margin)}]
    set window_y0 [expr {min($window_y0, [$box yMin] - $margin)}]
    set window_x1 [expr {max($window_x1, [$box xMax] + $margin)}]
    set window_y1 [expr {max($window_y1, [$box yMax] + $margin)}]
  }
}
puts $report "held window: [ord::dbu_to_microns $window_x0] [ord::dbu_to_microns $window_y0] [ord::dbu_to_microns $window_x1] [ord::dbu_to_microns $window_y1] um"

proc overlaps {x0 y0 x1 y1 box} {
  expr {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]}
}

set skip_boxes {}
foreach net_name $gain_pin {
  set box [[dict get $anchors $net_name] getBBox]
  dict set skip_boxes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The driver's pins are on M1, so its shapes there, its first via and the M2 landing
# above the pin are left out of the held wiring. The router could then put another
# net's wire where they lie, which is checked after routing.
set dropped {}
proc skipped {net_name layer x0 y0 x1 y1} {
  if {![dict exists $::skip_boxes $net_name] || [lsearch {M1 V1 M2} $layer] < 0} { return 0 }
  lassign [dict get $::skip_boxes $net_name] bx0 by0 bx1 by1
  if {$x0 > $bx1 || $x1 < $bx0 || $y0 > $by1 || $y1 < $by0} { return 0 }
  lappend ::dropped [list $net_name $layer $x0 $y0 $x1 $y1]
  return 1
}

proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  set extent [$via getBBox]
  set dx [expr {[$shape xMin] - [$extent xMin]}]
  set dy [expr {[$shape yMin] - [$extent yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return $boxes
}

set held_nets 0
set held_boxes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[$net isSpecial] || [lsearch -exact $routed_names $net_name] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire ""
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![overlaps $window_x0 $window_y0 $window_x1 $window_y1 $shape]} continue
      if {$swire eq ""} { set swire [odb::dbSWire_create $net ROUTED] }
      foreach box [shape_boxes $shape] {
        lassign $box layer x0 y0 x1 y1
        if {[skipped $net_name [$layer getName] $x0 $y0 $x1 $y1]} continue
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        incr held_boxes
      }
    }
    if {$swire ne ""} { incr held_nets }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts $report "held as special wiring: $held_boxes shapes of $held_nets nets near the change"

# ROUTING
foreach net_name $routed_again {
  set wire [[find_net $net_name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $::env(METAL_DRC) -verbose 1

# The router also counts faults among the held shapes: pieces cut at the window's edge
# and the remains of the dropped shapes, which the final layout has whole. Only those
# that involve a routed net count.
set drc [open $::env(METAL_DRC)]
set violations 0
set total 0
foreach line [split [read $drc] "\n"] {
  if {![regexp {^\s*srcs:(.*)} $line -> drc_sources]} continue
  incr total
  foreach source $drc_sources {
    if {[lsearch -exact $routed_names [regsub {^net:} $source ""]] >= 0} { incr violations; break }
  }
}
close $drc
puts $report "router violations on the routed nets: $violations (of $total, the rest on held wiring), M2 to $top_layer"

# Beyond the window no wiring is held, so every routed shape must lie inside it.
foreach net_name $routed_names {
  set wire [[find_net $net_name] getWire]
  if {$wire eq "NULL"} { fail "$net_name was not routed" }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape xMin] < $window_x0 || [$shape yMin] < $window_y0 || [$shape xMax] > $window_x1 || [$shape yMax] > $window_y1} {
      fail "$net_name has wiring outside the held window"
    }
  }
}
puts $report "every routed shape lies inside the held window"

# A routed wire may meet a dropped shape only where both belong to one net.
set clearance [ord::microns_to_dbu 0.02]
foreach net_name $routed_names {
  set owner [regsub {__stub$} $net_name ""]
  $itr begin [[find_net $net_name] getWire]
  while {[$itr next $shape]} {
    foreach box [shape_boxes $shape] {
      lassign $box layer bx0 by0 bx1 by1
      foreach item $dropped {
        lassign $item dropped_net dropped_layer x0 y0 x1 y1
        if {$dropped_net eq $owner || $dropped_layer ne [$layer getName]} continue
        if {$bx0 <= $x1 + $clearance && $bx1 >= $x0 - $clearance && $by0 <= $y1 + $clearance && $by1 >= $y0 - $clearance} {
          fail "$net_name on [$layer getName] comes within 20 nm of $dropped_net's wiring at its driver"
        }
      }
    }
  }
}
puts $report "no routed wire comes near the dropped shapes of another net ([llength $dropped] shapes)"
write_def $::env(SCRATCH_DEF)
if {$violations} { fail "the change leaves $violations router violations" }
puts $report "scratch layout written: $::env(SCRATCH_DEF)"
close $report
