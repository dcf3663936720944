kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 0.8333

# CLOCKS
[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORT BUDGETS
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_peak_indices_per_kcycle"
min = 2000

[[goal]]
figure = "bench_peak_elements_per_kcycle"
min = 2000

[[goal]]
figure = "bench_sustained_elements_per_kcycle"

# OUTLINE
# The L at 52% starting utilization for the netlist at RTL freeze: a 173.34 um square
# box with its north-east quarter left to the scheduler, plus one 0.54 um step of the
# placement grid on the side.
[[goal]]
figure = "die_area_um2"
max = 30240
