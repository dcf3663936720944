source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(PATCH_REPORT) w]
set prefix $::env(PATCH_PREFIX)

proc cell_table {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc fail {message} {
  global report
  puts $report "FAIL $message"
  close $report
  utl::error ECO 1 $message
}

proc is_filler {name} { string match FILLER* $name }

set before [cell_table]
set before_nets {}
foreach net [$block getNets] { dict set before_nets [$net getName] 1 }

# CONES
# Each line of the patch creates a gate, a net or a connection. A leaf is an output
# pin of a register, memory or hand-placed cell, which keep their names in the layout.
set cells {}
set leaf_pins {}
set roots {}
set touched {}
set patch [open $::env(PATCH_CONES)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name source
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { fail "no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      dict set cells $name $source
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    pin - root {
      lassign $fields kind inst_name pin_name source_kind source_a source_b
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { fail "no instance $inst_name" }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin_name" }
      switch $source_kind {
        new {
          set net [$block findNet $source_a]
        }
        leaf {
          set driver [$block findInst $source_a]
          if {$driver eq "NULL"} { fail "no leaf instance $source_a" }
          set net [[$driver findITerm $source_b] getNet]
          if {$net eq "NULL"} { fail "leaf $source_a/$source_b drives no net" }
          if {$kind eq "pin"} { lappend leaf_pins [list $iterm $net] }
        }
        port {
          set bterm [$block findBTerm $source_a]
          if {$bterm eq "NULL"} { fail "no port $source_a" }
          set net [$bterm getNet]
        }
      }
      if {$kind eq "root"} {
        set old [$iterm getNet]
        $iterm disconnect
        lappend roots [list $inst_name $old]
        dict set touched [$old getName] 1
      }
      $iterm connect $net
    }
  }
}
close $patch
puts $report "gates copied from the new netlist: [dict size $cells]"
puts $report "registers given a new data cone: [llength $roots]"

# DEAD GATES
# A synthesized gate whose outputs no longer reach a load goes, and so on back up its
# inputs. Registers, memories and hand-placed cells are never removed.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set removed {}
set queue [lmap root $roots { lindex $root 1 }]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $cells $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|fake|TAP|FILLER)} $master]} continue
    if {![regexp {^(_[0-9]+_|hold[0-9]+|rebuffer[0-9]+|split[0-9]+|wire[0-9]+|input[0-9]+|output[0-9]+|place[0-9]+|clone[0-9]+)$} $name]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend queue [$iterm getNet]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed [list $name $master]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts $report "dead gates removed: [llength $removed]"
foreach item [lsort -index 0 $removed] { puts $report "  removed [lindex $item 0] [lindex $item 1]" }

# PLACES
# A copied gate starts at the mean of what it connects to, over a few rounds, so that
# a cone gathers between its leaves and its register.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { set location [[$iterm getInst] getLocation]; lassign $location x y }
  return [list $x $y]
}

set places {}
foreach name [dict keys $cells] {
  set inst [$block findInst $name]
  set anchors {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ![dict exists $cells [$other_inst getName]]} { lappend anchors [pin_xy $other] }
    }
  }
  dict set places $name $anchors
}
set xy {}
foreach name [dict keys $cells] {
  set anchors [dict get $places $name]
  if {[llength $anchors]} {
    dict set xy $name [list [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 0 }]] / [llength $anchors]}] \
                            [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 1 }]] / [llength $anchors]}]]
  } else {
    set core [$block getCoreArea]
    dict set xy $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    set points [dict get $places $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $cells $other_name]} { lappend points [dict get $xy $other_name] }
      }
    }
    dict set next $name [list [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double([llength $points]))}] \
                              [expr {round([tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double([llength $points]))}]]
  }
  set xy $next
}

# NEAREST COPY OF A LEAF
# Where a leaf's net is buffered, a copied gate takes the buffered copy nearest to it.
proc equivalent_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUFx[0-9]+f?_ASAP7} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] ne "CLOCK"} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# A register's own output is taken only where it has no buffered copy, because a small
# flop slows by about 4 ps for each femtofarad that the patch hangs on it.
set moved_leaves 0
foreach item $leaf_pins {
  lassign $item iterm net
  set name [[$iterm getInst] getName]
  lassign [dict get $xy $name] x y
  set best $net
  set best_distance 1e18
  set copies [lrange [equivalent_nets $net] 1 end]
  foreach candidate [expr {[llength $copies] ? $copies : [list $net]}] {
    foreach other [$candidate getITerms] {
      if {[$other isOutputSignal]} {
        lassign [pin_xy $other] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
      }
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr moved_leaves
  }
}
puts $report "leaf pins taken from a nearer buffered copy: $moved_leaves of [llength $leaf_pins]"

# TAPS
# A leaf whose driver lies far from the copied gate that reads it is tapped by a buffer
# beside the driver, so that the long wire to the cone loads no path of release 1.0.
# BUFx4 takes no more input load than BUFx2 and drives the wire twice as hard.
set tap_cell [$db findMaster BUFx4_ASAP7_75t_R]
set tap_reach [ord::microns_to_dbu 10.0]
set taps {}
foreach item $leaf_pins {
  set iterm [lindex $item 0]
  set net [$iterm getNet]
  set driver_xy {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver_xy [pin_xy $other] }
  }
  if {![llength $driver_xy]} continue
  lassign [dict get $xy [[$iterm getInst] getName]] x y
  lassign $driver_xy dx dy
  if {abs($dx - $x) + abs($dy - $y) < $tap_reach} continue
  if {![dict exists $taps [$net getName]]} {
    set name ${prefix}_tap_[dict size $taps]
    set tap [odb::dbInst_create $block $tap_cell $name]
    set tap_net [odb::dbNet_create $block ${prefix}_tap_net_[dict size $taps]]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    dict set cells $name tap
    dict set xy $name $driver_xy
    dict set taps [$net getName] $tap_net
  }
  $iterm disconnect
  $iterm connect [dict get $taps [$net getName]]
}
puts $report "leaf nets tapped by a buffer beside their driver: [dict size $taps]"

# The registers whose own output now also drives a copied gate or a tap.
set loaded {}
foreach item $leaf_pins {
  foreach other [[[lindex $item 0] getNet] getITerms] {
    if {[$other isOutputSignal] && ![dict exists $cells [[$other getInst] getName]]} {
      dict set loaded [[$other getInst] getName] 1
    }
  }
}
foreach name [dict keys $taps] {
  foreach other [[$block findNet $name] getITerms] {
    if {[$other isOutputSignal]} { dict set loaded [[$other getInst] getName] 1 }
  }
}
puts $report "cells of release 1.0 whose output takes a new load: [dict size $loaded]"
foreach name [lsort [dict keys $loaded]] { puts $report "  loaded $name" }

# SPARES
source $::env(PROJECT_DIR)/eco/spares.tcl

# PLACEMENT
# The filler goes, every cell of the routed database is locked, and only the new
# cells are legalized into free sites beside their targets.
remove_fillers
foreach name [dict keys $cells] {
  set inst [$block findInst $name]
  lassign [dict get $xy $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect

set spare_list [open $::env(SPARE_LIST) w]
puts $spare_list "group\tinstance\tcell\tnear\tx_um\ty_um"
foreach item $spare_cells {
  lassign $item group name near
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $spare_list [join [list $group $name [[$inst getMaster] getName] $near \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]] "\t"]
}
close $spare_list

# CHANGES
set after [cell_table]
set added {}
set moved {}
set resized {}
dict for {name data} $after {
  if {[is_filler $name]} continue
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $data 0]} {
    lappend resized $name
  } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $data 1 2]} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength $resized]} { fail "cells of the routed database moved ([llength $moved]) or resized ([llength $resized])" }
set displacement 0
dict for {name target} $xy {
  lassign [[$block findInst $name] getLocation] x y
  set displacement [expr {max($displacement, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
}
set copied_count [expr {[dict size $cells] - [dict size $taps]}]
puts $report "cells added: [llength $added] ($copied_count copied gates, [dict size $taps] tap buffers,\
  [expr {[llength $added] - [dict size $cells]}] spare cells and ties)"
puts $report "largest legalization move of a copied gate: [format %.2f [ord::dbu_to_microns $displacement]] um"
puts $report "cells of the routed database moved or resized: 0"

# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again, with the
# new nets.
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "nets routed again or for the first time: [dict size $touched]"
puts $report "[join [lsort [dict keys $touched]] "\n  "]"
flush $report
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/patch_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
puts $report "router violations after the patch: $violations"
filler_placement $::env(FILL_CELLS)
global_connect
close $report
if {$violations} { utl::error ECO 2 "the patch left $violations router violations" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
