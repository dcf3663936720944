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

# POWER
[power]
workload = "test=workload"
