# CLOCK TRUNK
# The three upper levels of each tree are routed on M6 and M7, above the signal
# wiring of the lower layers.
set trunk [get_nets -quiet {clknet_0_* clknet_1_* clknet_2_*}]
set_net_routing -layers M6-M7 $trunk
utl::info FLW 730 "[llength $trunk] clock trunk nets kept to M6 and M7"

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
