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

# RELEASE 1.1 NETS
# Each net that the terms read is named with the cell that drives it, and the names
# are checked against the start layout before anything changes.
set sources {
  _032305_      _070383_      AND2x2_ASAP7_75t_R
  _032306_      _070384_      INVx1_ASAP7_75t_R
  eco11_net_49  eco11_cell_49 AND3x1_ASAP7_75t_R
  _025905_      _064049_      AND4x1_ASAP7_75t_R
  net2604       rebuffer2604  INVx2_ASAP7_75t_L
  eco11_net_10  eco11_cell_10 AO32x1_ASAP7_75t_R
  _032376_      _070454_      AO21x1_ASAP7_75t_R
}
foreach {net driver master} $sources {
  set inst [find_inst $driver]
  if {[[$inst getMaster] getName] ne $master} { fail "$driver is [[$inst getMaster] getName], not $master" }
  if {[pin_net $driver Y] ne $net} { fail "$driver/Y drives [pin_net $driver Y], not $net" }
}
foreach {gate bit term} {eco11_cell_0 0 eco11_net_10 _070455_ 7 _032376_} {
  set flop "u_register_file.access_rdata\[$bit\]\$_SDFFE_PP0P_"
  if {[pin_net $gate B] ne $term || [pin_net $flop D] ne [pin_net $gate Y]} {
    fail "$gate does not take $term into access_rdata\[$bit\]"
  }
}

# SPARE GATES
# ID: the AOI21 clears the ID term's complement on a read of word 0, so bit 0 loads 1.
# STATUS: the NAND2 and OAI21 clear the status term on a read of word 5 while the miss
# queue holds, and the inverter gives the term back its sense, so bit 7 loads miss_hold.
# The branch of miss_hold leaves the tree at its last inverter through the spare buffer
# beside it, so that neither the flop's net nor the tree's long wire gets the new load.
set group $::env(TERM_GROUP)
set branch_group $::env(BRANCH_GROUP)
set edits [list \
  spare_${group}_inv_0       A  eco11_net_10 \
  spare_${group}_inv_0       Y  eco13_id_term_n \
  spare_${group}_aoi_0       A1 _032305_ \
  spare_${group}_aoi_0       A2 eco11_net_49 \
  spare_${group}_aoi_0       B  eco13_id_term_n \
  spare_${group}_aoi_0       Y  eco13_id_term \
  eco11_cell_0               B  eco13_id_term \
  spare_${branch_group}_buf_0 A net2604 \
  spare_${branch_group}_buf_0 Y eco13_miss_held \
  spare_${group}_nand_0      A  _025905_ \
  spare_${group}_nand_0      B  eco13_miss_held \
  spare_${group}_nand_0      Y  eco13_status_held_n \
  spare_${group}_oai_0       A1 _032306_ \
  spare_${group}_oai_0       A2 eco13_status_held_n \
  spare_${group}_oai_0       B  _032376_ \
  spare_${group}_oai_0       Y  eco13_status_term_n \
  spare_${group}_inv_1       A  eco13_status_term_n \
  spare_${group}_inv_1       Y  eco13_status_term \
  _070455_                   B  eco13_status_term]

set functions [list \
  spare_${group}_inv_0        "bit 0: read-data term of access_rdata[0], inverted" \
  spare_${group}_aoi_0        "bit 0: that term, cleared on a read of ID (word 0)" \
  spare_${branch_group}_buf_0 "miss_hold branch from its last tree inverter to the register file" \
  spare_${group}_nand_0       "bit 7: not (STATUS word (5) and miss_hold)" \
  spare_${group}_oai_0        "bit 7: read-data term of access_rdata[7], cleared on a read of STATUS while held, inverted" \
  spare_${group}_inv_1        "bit 7: that term"]
set out [open $::env(SPARE_USE) w]
puts $out "instance\tfunction"
foreach {inst_name function} $functions { puts $out "$inst_name\t$function" }
close $out

# Each spare input must leave its group's tie net, and each output must be open.
foreach {inst_name pin net_name} $edits {
  if {![string match spare_* $inst_name]} continue
  set now [pin_net $inst_name $pin]
  if {$pin eq "Y" && $now ne ""} { fail "$inst_name/Y already drives $now" }
  if {$pin ne "Y" && ![regexp {^spare_\d+_low$} $now]} { fail "$inst_name/$pin is on $now, not its tie net" }
}

# NETS OF THE CHANGE
# Routed anew: the nets that lose a pin (the two terms, the tie nets), the new nets, and
# the nets that gain a pin and have no wiring above the change's top layer. A net with
# wiring above it keeps its wiring, and the router adds a stub from its driver to the
# new pin. A stub's first wires can lie on the net's own wires at the driver, which
# OpenROAD's extraction reads as a loop and cuts (seen on _032305_, which sign-off then
# found without full parasitics), so stubs are kept to the nets that need them.
set top_layer $::env(TOP_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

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

set lose_pin [list eco11_net_10 _032376_ spare_${group}_low spare_${branch_group}_low]
set gain_pin {}
foreach net_name {_032305_ eco11_net_49 _025905_ _032306_ net2604} {
  if {[wiring_level [find_net $net_name]] > $top_level} {
    lappend gain_pin $net_name
  } else {
    lappend lose_pin $net_name
  }
}
set new_nets {}
foreach {inst_name pin net_name} $edits {
  if {[string match eco13_* $net_name] && [lsearch $new_nets $net_name] < 0} { lappend new_nets $net_name }
}

# Record the start connections of every net of the change, for the splice.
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
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
set patched $::env(PATCHED_CONNECTIONS)
set out [open $patched w]
foreach net_name [concat $lose_pin $gain_pin $new_nets] {
  set pins {}
  foreach iterm [[find_net $net_name] getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $out "$net_name\t[expr {[lsearch $gain_pin $net_name] >= 0 ? "stub" : "routed"}]\t[join $pins " "]"
}
close $out
puts $report "patched [expr {[llength $edits] / 3}] pins: [llength $new_nets] new nets, [llength $lose_pin] nets routed again, [llength $gain_pin] kept with a stub ([join $gain_pin " "])"

# SCRATCH SESSION
# Only the nets of the change stay ordinary nets. Every other net is made special,
# and where its wiring lies near the change its shapes become special wires, so that
# the router can neither move nor rip them. A net that gains a pin is held too, less
# its shapes on its driver's pin, and a stub net from that pin to the new pins is
# routed in its place.
foreach net_name $gain_pin {
  set net [find_net $net_name]
  set stub [odb::dbNet_create $block ${net_name}__stub]
  set driver [dict get $anchors $net_name]
  $driver disconnect
  $driver connect $stub
}
foreach {inst_name pin net_name} $edits {
  if {[lsearch $gain_pin $net_name] < 0} continue
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net ${net_name}__stub]
}

set routed_names [concat $lose_pin $new_nets [lmap name $gain_pin { string cat $name __stub }]]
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

# A via's shape is split into its boxes on each layer.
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
# The change is routed on the lowest layers that carry it.
foreach net_name $lose_pin {
  set wire [[find_net $net_name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $::env(METAL_DRC) -verbose 1

# The router also counts faults among the held shapes: pieces cut at the window's
# edge and the remains of the dropped shapes, which the final layout has whole. Only
# those that involve a routed net count.
set drc [open $::env(METAL_DRC)]
set violations 0
set total 0
foreach line [split [read $drc] "\n"] {
  if {![regexp {^\s*srcs:(.*)} $line -> sources]} continue
  incr total
  foreach source $sources {
    if {[lsearch -exact $routed_names [regsub {^net:} $source ""]] >= 0} { incr violations; break }
  }
}
close $drc
puts $report "router violations on the routed nets: $violations (of $total, the rest on held wiring), M2 to $top_layer"

# Beyond the window no wiring is held, so every routed shape must lie inside it.
foreach net_name $routed_names {
  $itr begin [[find_net $net_name] getWire]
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
  set wire [[find_net $net_name] getWire]
  if {$wire eq "NULL"} { fail "$net_name was not routed" }
  set owner [regsub {__stub$} $net_name ""]
  $itr begin $wire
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
