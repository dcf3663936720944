set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeram7_256x32.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set misses 0

proc judge {condition what} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr misses
  }
}

proc um {dbu} { format %.3f [ord::dbu_to_microns $dbu] }

proc area_of {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# FLOW SETTINGS
set settings {}
set config [open $::env(PROJECT_DIR)/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
judge {[dict get $settings MIN_ROUTING_LAYER] eq "M2"} "signal routing starts on M2"
judge {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "signal routing ends on M7, below the grid on M8 and M9"

# OUTLINE AND NOTCH
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
judge {$width == $height} "the die is square ([um $width] x [um $height] um)"
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]
set slack [ord::microns_to_dbu 0.3]

set notch_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([$box xMin] - $notch_x) <= $slack && abs([$box yMin] - $notch_y) <= $slack \
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_blocked 1
  }
}
judge $notch_blocked "a hard placement blockage covers the north-east quarter"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([$box xMin] - $notch_x) <= $slack && abs([$box yMin] - $notch_y) <= $slack \
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  judge {$layer in $blocked_layers} "routing on $layer is blocked in the notch"
}

set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} { incr rows_in_notch }
}
judge {$rows_in_notch == 0} "no row reaches into the notch ($rows_in_notch do)"

set cells_in_notch 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} { incr cells_in_notch }
}
judge {$cells_in_notch == 0} "no cell or macro lies in the notch ($cells_in_notch do)"

# UTILIZATION OF THE L
# Standard cells, taps and macros over the L; a swapped netlist counts every flop at
# its scan flop's area already.
set l_area [expr {double($width) * $height - double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]
set used 0.0
set unswapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} { incr unswapped }
  if {[$master getType] in {CORE CORE_WELLTAP BLOCK CORE_TIEHIGH CORE_TIELOW CORE_SPACER}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / $l_area}]
set low [expr {[info exists ::env(UTILIZATION_MIN)] ? $::env(UTILIZATION_MIN) : 50.0}]
set high [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 60.0}]
judge {$utilization >= $low && $utilization <= $high} \
  "utilization of the L is [format %.1f $utilization]% (from $low% to $high%)"
judge {$unswapped == 0} "every DFFHQN flop is swapped to a scan flop ($unswapped left)"

# MACROS
# Pins are on the west edge in R0 and on the east edge in MY. The channel in front of
# them reaches to the die edge or to the next memory across it.
set memories [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}
}]
set channel [ord::microns_to_dbu [expr {[info exists ::env(CHANNEL_MIN)] ? $::env(CHANNEL_MIN) : 19.0}]]
foreach inst $memories {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge {$orient in {R0 MY}} "[$inst getName] is placed R0 or MY ($orient)"
  judge {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed"
  set room [expr {$orient eq "MY" ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
  foreach other $memories {
    set facing [$other getBBox]
    if {$other eq $inst || [$facing yMin] >= [$box yMax] || [$facing yMax] <= [$box yMin]} continue
    if {$orient eq "MY" && [$facing xMin] >= [$box xMax]} {
      set room [expr {min($room, [$facing xMin] - [$box xMax])}]
    }
    if {$orient ne "MY" && [$facing xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$facing xMax])}]
    }
  }
  judge {$room >= $channel} "[$inst getName] has [um $room] um of channel in front of its pins"
}
judge {[llength $memories] == 10} "ten memories are placed ([llength $memories])"

# PINS
# Each group sits on its edge, on its two layers.
set sides {
  {fab_* fclk frst_n} west {M4 M6}
  {reg_* rclk rrst_n scan_*} south {M5 M7}
  {mem_rsp_*} notch_south {M5 M7}
  {mem_req_* mclk mrst_n} notch_west {M4 M6}
}
set placed_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {patterns edge layers} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge; set allowed $layers }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    judge 0 "$name has one pin on a known side"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west        { set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $notch_y}] }
    south       { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $notch_x}] }
    notch_south { set ok [expr {abs([$box yMax] - $notch_y) <= $slack && [$box xMin] >= $notch_x - $slack}] }
    notch_west  { set ok [expr {abs([$box xMax] - $notch_x) <= $slack && [$box yMin] >= $notch_y - $slack}] }
  }
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
    set on_track [expr {[lsearch -sorted -integer -exact [$grid getGridY] [expr {([$box yMin] + [$box yMax]) / 2}]] >= 0}]
  } else {
    set on_track [expr {[lsearch -sorted -integer -exact [$grid getGridX] [expr {([$box xMin] + [$box xMax]) / 2}]] >= 0}]
  }
  if {!$ok || $layer ni $allowed} {
    judge 0 "$name is on the $side edge on [join $allowed { or }] (found $layer at [um [$box xMin]], [um [$box yMin]])"
  } elseif {!$on_track} {
    judge 0 "$name sits on a $layer track (found at [um [$box xMin]], [um [$box yMin]])"
  } else {
    incr placed_ports
  }
}
judge {$placed_ports > 0} "$placed_ports ports sit on their edges, layers and tracks"

# SCAN CHAINS
# Each chain is followed from its scan input, through buffers, from scan input pin to
# the next flop's scan input, and must end on its scan output.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and output ports reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

set chained {}
set chains 0
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $scan_inputs {
  set expected [string map {scan_in scan_out} $port]
  set loads [scan_loads [[$block findBTerm $port] getNet]]
  set domains {}
  set length 0
  set last ""
  set ended ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set flop [lindex $loads 0 1]
    if {[dict exists $chained [$flop getName]]} break
    dict set chained [$flop getName] 1
    dict set domains [clock_port [$flop findITerm CLK]] 1
    incr length
    set last $flop
    set loads [lmap load [scan_loads [[$flop findITerm QN] getNet]] {
      expr {[lindex $load 0] eq "port" && ![string match scan_out* [lindex $load 1]] ? [continue] : $load}
    }]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} { set ended [lindex $loads 0 1] }
  judge {$ended eq $expected} "$port runs through $length flops to $expected (ends at [expr {$ended eq {} ? {no scan output} : $ended}])"
  judge {[dict size $domains] == 1} "$port stays in one clock domain ([dict keys $domains])"
  if {$last ne ""} {
    judge {![string match *stage1* [$last getName]]} "$port does not end on a synchronizer's first stage"
  }
  if {$ended eq $expected && $length > 0} { incr chains }
}
judge {$chains == 8} "eight scan chains are complete ($chains)"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
judge {[dict size $chained] == $scan_flops} "every scan flop is on a chain ([dict size $chained] of $scan_flops)"

if {$misses > 0} {
  puts "floorplan and scan targets: $misses missed"
  exit 1
}
puts "floorplan and scan targets: all met"
