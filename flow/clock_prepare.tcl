# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um, where the trunk on M5 and above
# has 19, so the tree would be built for a far longer insertion than it gets.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The memories are taken off their clocks before the tree is built, because the
# builder would give them a branch of their own, apart from the flops. The offset
# script hangs each group on its own buffer afterwards.
# A memory clock pin behind its own clock gate stays on the gate, and the gate's clock
# pin is taken off instead, so that the gate keeps driving the memory. Placement fixed
# the gate and kept it from repair, which the disconnection must lift until the offset
# script has hung the gate on its group. Its output net stays kept from repair.
set ::memory_clock_pins {}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} continue
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq ""} {
      lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$gate_clock getNet] getName] [$gate getName]]
    $gate setDoNotTouch 0
    $gate_clock disconnect
    incr gates
  }
}
if {$gates} {
  utl::info FLW 726 "$gates of [llength $::memory_clock_pins] memory clock pins keep their gates, whose clock pins are taken off their clocks"
}
utl::info FLW 720 "[llength $::memory_clock_pins] memory clock pins taken off their clocks"
