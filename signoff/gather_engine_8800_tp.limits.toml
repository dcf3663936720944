kind = "block"
kit = "asap7"
cells = 100000

# The DDR5-8800 grade of the gather engine with two-port waiter memories: mclk at
# 1,100 MHz, a quarter of the DDR5-8800 clock, in the same L outline with the same pins
# as the DDR5-8000 part. Each pair's waiter memory is a two-port 128x64 register file, so
# all ten memories are two-port. Every other target is the DDR5-8800 grade's.

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power scales with the memory clock: 2.5 mW per two-port memory at 1,000 MHz.
[power]
macro_mw.fakeregfile_128x64 = 2.75

[timing]
max_delay_ns = 0.8333

# CLOCKS
[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 0.909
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
# The controller keeps its 40% share of the memory clock's period on each side.
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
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

# THROUGHPUT, per 1,000 mclk cycles
[[goal]]
figure = "bench_peak_indices_per_kcycle"
min = 2000

[[goal]]
figure = "bench_peak_elements_per_kcycle"
min = 2000

# Sustained rate over the workload's random phase. The grade's single-port waiter
# memories hold it near 706; with the walk on its own read port the derivative must
# give at least a fifth more.
[[goal]]
figure = "bench_sustained_elements_per_kcycle"
min = 850

# POWER
# The controller's power plan gives the gather engine 80 mW at the workload, typical corner.
[[goal]]
figure = "power_mw"
max = 80

# OUTLINE
# The DDR5-8000 part's L: a 173.34 um square box with its north-east quarter left to
# the scheduler.
[[goal]]
figure = "die_area_um2"
max = 30240
