# CLOCKS
create_clock -name mclk -period 909.0 [get_ports mclk]
create_clock -name fclk -period 833.3 [get_ports fclk]
create_clock -name rclk -period 10000.0 [get_ports rclk]

set_clock_uncertainty -setup 30.0 [get_clocks mclk]
set_clock_uncertainty -setup 25.0 [get_clocks fclk]
set_clock_uncertainty -setup 300.0 [get_clocks rclk]
set_clock_uncertainty -hold 8.0 [get_clocks {mclk fclk rclk}]

# TEST CONTROLS
# Functional mode holds the reset synchronizers in the path, so the reset ports
# reach only their asynchronous clears.
set_case_analysis 0 [get_ports scan_mode]
# The scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their delays get a wider margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# BOUNDARY LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# MCLK CONTROLLER PORTS
# The controller keeps 40% of the memory clock's period on each side.
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag* mem_rsp_data*}]
set memory_outputs [get_ports {mem_req_valid mem_req_addr* mem_req_tag* mem_rsp_ready}]
set memory_side [at_mean_arrival mclk]
set_input_delay {*}$memory_side -max 364.0 $memory_inputs
set_input_delay {*}$memory_side -min 0.0 $memory_inputs
set_output_delay {*}$memory_side -max 364.0 $memory_outputs
set_output_delay {*}$memory_side -min 0.0 $memory_outputs

# FCLK FABRIC PORTS
set fabric_inputs [get_ports {fab_idx_valid fab_idx_data* fab_idx_keep* fab_idx_last fab_out_ready}]
set fabric_outputs [get_ports {fab_idx_ready fab_out_valid fab_out_data* fab_out_keep* fab_out_last}]
set fabric_side [at_mean_arrival fclk]
set_input_delay {*}$fabric_side -max 420.0 $fabric_inputs
set_input_delay {*}$fabric_side -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_side -max 380.0 $fabric_outputs
set_output_delay {*}$fabric_side -min 0.0 $fabric_outputs

# RCLK REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register_side [at_mean_arrival rclk]
set_input_delay {*}$register_side -max 5000.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 4500.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# CLOCK CROSSINGS
# Every crossing goes through a synchronizer or is held stable and qualified by one,
# so only the wire and logic delay between the two registers is bounded, one fabric
# period at most, and hold is not checked across clocks.
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks mclk]
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks fclk]
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]

# ASYNCHRONOUS RESETS
# The resets assert at any time and release through the reset synchronizers, so
# they get the crossing bound at every register and no hold check. Their paths to
# the port handshakes, which close as a reset asserts, have no clock and stay
# untimed, since the bound would count the outside's output budget against them.
set reset_inputs [get_ports {mrst_n frst_n rrst_n}]
set_max_delay 833.0 -ignore_clock_latency -from $reset_inputs -to [all_registers]
set_false_path -hold -from $reset_inputs

# SCAN PORTS
# The scan ports carry no data while scan_en is held at 0, so they are only bounded
# here. Their budgets are in the shift mode constraints. The scan inputs get an
# arrival at mclk only so that the bound starts at them, because without one the
# first flop of every chain is left untimed.
set_input_delay {*}[at_mean_arrival mclk] 0.0 [get_ports scan_in*]
set_max_delay 833.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 833.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
