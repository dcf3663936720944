# CLOCKS
# The tester drives one scan clock into the three functional clock ports, so every
# tree carries it and no functional clock exists in this mode.
create_clock -name scan_clk -period 10000.0 [get_ports {mclk fclk rclk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# TEST CONTROLS
# The reset ports drive their domains directly, bypassing the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
set tester_side [at_mean_arrival scan_clk]
set_input_delay {*}$tester_side -max 5000.0 [get_ports scan_in*]
set_input_delay {*}$tester_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tester_side -max 4500.0 [get_ports scan_out*]
set_output_delay {*}$tester_side -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and the resets steady and samples the
# outputs against the scan clock. Each side gets 40% of the period, because the
# resets still reach the port handshakes through the synchronizer bypass.
set held_inputs [get_ports {mrst_n frst_n rrst_n mem_req_ready mem_rsp_valid mem_rsp_tag* mem_rsp_data* fab_idx_valid fab_idx_data* fab_idx_keep* fab_idx_last fab_out_ready reg_req reg_write reg_addr* reg_wdata*}]
set sampled_outputs [get_ports {mem_req_valid mem_req_addr* mem_req_tag* mem_rsp_ready fab_idx_ready fab_out_valid fab_out_data* fab_out_keep* fab_out_last reg_ack reg_rdata*}]
set_input_delay {*}$tester_side -max 4000.0 $held_inputs
set_input_delay {*}$tester_side -min 0.0 $held_inputs
set_output_delay {*}$tester_side -max 4000.0 $sampled_outputs
set_output_delay {*}$tester_side -min 0.0 $sampled_outputs
