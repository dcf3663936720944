# MCLK RESET BYPASS SELECT
# The bypass's scan_mode arcs are disabled by case analysis in the functional mode, but static
# timing still takes the slew on that constant net as the bypass's output slew, and the timing
# model writer does not. With the one BUFx12 of the whole net, the late arcs of mem_req_valid
# and mem_rsp_ready came out up to 1.74 ps apart in the two. The bypass's scan_mode pins are
# given a buffer of their own beside it, so that their edge is sharp, and repair must keep it.
set block [ord::get_db_block]
set bypass [$block findInst u_mclk_reset.u_bypass]
if {$bypass eq "NULL"} {
  utl::error FLW 800 "u_mclk_reset.u_bypass is not in the design"
}
set select_net [[$bypass findITerm A1] getNet]

set loads {}
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal] && [string match u_mclk_reset.* [[$iterm getInst] getName]]} {
    lappend loads [$iterm getName]
  }
}
if {[llength $loads] != 2} {
  utl::error FLW 801 "scan_mode reaches [llength $loads] pins of u_mclk_reset, not the bypass and its select inverter: $loads"
}

# The test control step marks the net dont_touch, so the mark is lifted while the pins move.
lassign [$bypass getLocation] x y
set kept [$select_net isDoNotTouch]
$select_net setDoNotTouch 0
set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name scan_mode_mclk_bypass -net_name scan_mode_mclk_bypass_net]
$select_net setDoNotTouch $kept
set_dont_touch $buffer
set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
utl::info FLW 802 "scan_mode reaches [join $loads {, }] through [get_full_name $buffer]"
