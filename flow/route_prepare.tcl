# PORT BUFFERS
# Every port that meets logic directly gets a buffer of its own, because repair
# leaves some ports unbuffered (mrst_n, and a scan output after stitching).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $port in {mclk fclk rclk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set name [string map {[ _ ] {}} $port]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name ${name}_port -net_name ${name}_port]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $port] \
      -buffer_name ${name}_port -net_name ${name}_port]
  }
  set_dont_touch $buffer
  utl::info FLW 731 "$port buffered by [get_full_name $buffer]"
}
detailed_placement

# MODES
# Repair after global routing keeps shift-mode hold as well.
source $::env(PROJECT_DIR)/flow/modes.tcl

# SPARE CELLS
# A part whose flow places its own spares names the script here.
if {[info exists ::env(SPARE_CELLS_TCL)]} { source $::env(SPARE_CELLS_TCL) }
