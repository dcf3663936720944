# IDEAL CLOCK OFFSETS
# Until a tree is built, each memory clock pin of an offset group takes its group's
# intended offset as ideal latency, against 0 at the flops, so that the paths into
# and out of the groups are timed as the tree will clock them.
# A memory behind its own clock gate gets the gate's clock pin earlier by the gate's
# delay (MEMORY_GATE_DELAY), since the tree will clock the gate and the gate the memory,
# and the gate's enable is timed at that pin.
set offset_pins 0
set gate_pins 0
set stream [open $::env(OFFSET_TABLE)]
foreach line [lrange [split [read $stream] \n] 1 end] {
  if {$line eq ""} continue
  lassign [split $line ,] group pattern pin offset
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isBlock] || ![string match $pattern $name]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set_clock_latency $offset [get_pins "[$inst getName]/$pin"]
    incr offset_pins

    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal] || ![string match ICG* [[[$other getInst] getMaster] getName]]} continue
      set_clock_latency [expr {$offset - $::env(MEMORY_GATE_DELAY)}] [get_pins "[[$other getInst] getName]/CLK"]
      incr gate_pins
    }
  }
}
close $stream
set expected 18
if {[info exists ::env(MEMORY_CLOCK_PINS)]} { set expected $::env(MEMORY_CLOCK_PINS) }
if {$offset_pins != $expected} { utl::error FLW 762 "$offset_pins memory clock pins match the offset table, not $expected" }
utl::info FLW 763 "$offset_pins memory clock pins take their intended offsets as ideal latency"
if {$gate_pins} {
  utl::info FLW 765 "$gate_pins memory clock gates take their memory's offset less $::env(MEMORY_GATE_DELAY) ps as ideal latency"
}
