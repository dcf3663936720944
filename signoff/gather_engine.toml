include = "signoff/gather_engine.limits.toml"
design = "design.json"

[files]
synth = "build/gather_engine/synth/gather_engine.v"
def = "build/gather_engine/final/gather_engine.def"
gds = "build/gather_engine/final/gather_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gather_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_engine.shift.sdc"]

# SHIFT MODE PORTS
# The specification, section Modes and scan, gives the scan ports 5.0 ns in and 4.5 ns out
# against scan_clk, and every functional port 4.0 ns on each side while shifting.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, and the interface document, section Ports, has address bits 1:0 ignored"

# POWER
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
