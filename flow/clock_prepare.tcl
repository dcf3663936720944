# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um, where the trunk on M5 and above
# has 19, so the tree would be built for a far longer insertion than it gets.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The memories are taken off their clocks before the tree is built, because the
# builder would give them a branch of their own, apart from the flops. The offset
# script hangs each group on its own buffer afterwards.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} continue
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 720 "[llength $::memory_clock_pins] memory clock pins taken off their clocks"
