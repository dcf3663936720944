# CLOCK TRUNK
# The three upper levels of each tree are routed on M6 and M7, above the signal
# wiring of the lower layers.
set trunk [get_nets -quiet {clknet_0_* clknet_1_* clknet_2_*}]
set_net_routing -layers M6-M7 $trunk
utl::info FLW 730 "[llength $trunk] clock trunk nets kept to M6 and M7"

source $::env(PROJECT_DIR)/flow/route_prepare.tcl
