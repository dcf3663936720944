read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NOTCH
# The notch is the hard placement blockage that reaches the die's north-east corner.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set notch $box }
}
if {$notch eq ""} {
  error "no hard placement blockage reaches the die's north-east corner"
}

# The notch is open to the north and east, so shapes that stand out of the die there
# count as in the notch too.
set notch [list [expr {double([$notch xMin]) / $micron}] [expr {double([$notch yMin]) / $micron}] \
  [expr {2.0 * [$die xMax] / $micron}] [expr {2.0 * [$die yMax] / $micron}]]

# The router's own obstructions in the notch kept the block's wires out. They are no
# shape of the block, so they are taken out of this session before the abstracts are
# written. The database itself is not saved.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [lindex $notch 0] * $micron && [$box yMin] >= [lindex $notch 1] * $micron} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ABSTRACTS
# The full abstract blocks each layer in use over the whole square. The exact one,
# whose shapes are not grown, tells what really lies in the notch.
set full_lef $::env(LEF).full
set exact_lef $::env(LEF).exact
write_abstract_lef -bloat_occupied_layers $full_lef
write_abstract_lef -bloat_factor 0 $exact_lef

proc clip {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box nx0 ny0 nx1 ny1
  set piece [list [expr {max($x0, $nx0)}] [expr {max($y0, $ny0)}] [expr {min($x1, $nx1)}] [expr {min($y1, $ny1)}]]
  lassign $piece px0 py0 px1 py1
  expr {$px0 < $px1 && $py0 < $py1 ? $piece : ""}
}

# Up to four pieces of the rectangle that lie outside the box.
proc subtract {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box nx0 ny0 nx1 ny1
  if {[clip $rect $box] eq ""} { return [list $rect] }
  set pieces {}
  if {$y0 < $ny0} { lappend pieces [list $x0 $y0 $x1 $ny0] }
  if {$y1 > $ny1} { lappend pieces [list $x0 $ny1 $x1 $y1] }
  set low [expr {max($y0, $ny0)}]
  set high [expr {min($y1, $ny1)}]
  if {$x0 < $nx0} { lappend pieces [list $x0 $low $nx0 $high] }
  if {$x1 > $nx1} { lappend pieces [list $nx1 $low $x1 $high] }
  return $pieces
}

proc rect_line {rect} {
  set words [lmap value $rect { string trimright [string trimright [format %.3f $value] 0] . }]
  format "     RECT  %s ;" [join $words " "]
}

# SHAPES IN THE NOTCH
set in_notch {}
set file [open $exact_lef]
set layer ""
set in_obs 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1; continue }
  if {!$in_obs} continue
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*POLYGON\M} $line]} { error "the exact abstract has a polygon, which this script cannot clip: $line" }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set piece [clip [list $x0 $y0 $x1 $y1] $notch]
    if {$piece ne ""} { dict lappend in_notch $layer $piece }
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
}
close $file
dict for {layer pieces} $in_notch {
  puts "[llength $pieces] shapes on $layer lie in the notch"
}

# L-SHAPED OBSTRUCTIONS
# Every obstruction of the full abstract loses the notch, and gets back the shapes that
# really lie there, so the abstract never hides them.
set input [open $full_lef]
set output [open $::env(LEF) w]
set layer ""
set in_obs 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    puts $output $line
    if {[dict exists $in_notch $layer]} {
      foreach piece [dict get $in_notch $layer] { puts $output [rect_line $piece] }
      dict unset in_notch $layer
    }
    continue
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    foreach piece [subtract [list $x0 $y0 $x1 $y1] $notch] { puts $output [rect_line $piece] }
    continue
  } elseif {$in_obs && [regexp {^\s*(END|POLYGON)\M} $line -> word]} {
    if {$word eq "POLYGON"} { error "the abstract has a polygon obstruction, which this script cannot cut: $line" }
    set in_obs 0
  }
  puts $output $line
}
close $input
close $output
if {[dict size $in_notch]} {
  error "shapes in the notch on [dict keys $in_notch], which the full abstract does not block"
}
file delete $full_lef $exact_lef
