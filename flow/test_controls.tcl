# TEST CONTROL NET
# Repair reads no slew on a net that case analysis holds constant. In the grade it shrank
# the buffer of scan_mode's net to the three reset synchronizers to a BUFx2, where sign-off
# read 347 ps against the 320 ps limit, and in another run it drove half of the pins
# through inverters after one synchronizer's own. Once the chains are stitched, the
# buffers between the port and those pins are replaced by one BUFx12, and repair must
# keep it and its net.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_mode] getNet]
set nets [list $port_net]
set buffers {}
set sinks {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $port_net
}
foreach inst $buffers {
  set output [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  if {$output ne $port_net} {
    $output setDoNotTouch 0
    odb::dbNet_destroy $output
  }
}
set driver [insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [get_nets [$port_net getName]] \
  -buffer_name scan_mode_driver -net_name scan_mode_driven]
set_dont_touch $driver
set_dont_touch [get_nets -of_objects [get_pins [get_full_name $driver]/Y]]
utl::info FLW 795 "scan_mode drives [llength $sinks] pins through one BUFx12 in place of [llength $buffers] buffers"
