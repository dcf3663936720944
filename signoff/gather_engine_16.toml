include = "signoff/gather_engine.limits.toml"
name = "gather_engine"
design = "build/release-1.6/design.json"

[files]
synth = "build/release-1.6/synth/gather_engine.v"
def = "build/release-1.6/final/gather_engine.def"
gds = "build/release-1.6/final/gather_engine.gds"

# FROZEN
# Release 1.6 is a metal-only change of release 1.3's routed database.
[frozen]
start = "build/release-1.3/final/gather_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# The change is routed on M2 to M5 (make metal16), so every layer above M5 is held:
# M8 and M9 carry the grid, and M6, M7 and the vias from V5 up carry release 1.3's
# signal wiring.
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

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

# POWER
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["mrst_n", "frst_n", "rrst_n"]
to = ["u_mclk_reset.stage1", "u_mclk_reset.stage2", "u_fclk_reset.stage1", "u_fclk_reset.stage2", "u_rclk_reset.stage1", "u_rclk_reset.stage2"]
modes = ["func"]
reason = "each reset port asserts its domain's reset synchronizer asynchronously and is released by its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mclk_reset.stage2", "u_fclk_reset.stage2", "u_rclk_reset.stage2"]
reason = "each domain's reset state reaches the other domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_index_fifo.write_gray", "u_index_fifo.read_gray", "u_reorder_buffer.crossing_gray", "u_reorder_buffer.drain_gray"]
reason = "Gray-coded FIFO and reorder-buffer pointers; the beat count to fclk takes a third stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_bank_dispatch.ingress_open", "u_register_port.request", "u_register_port.acknowledge", "u_reorder_buffer.lists_aborted_f"]
reason = "level handshakes: ingress open, register request and acknowledge, and the abort report"

[[crossing]]
scheme = "qualified"
from = ["u_index_fifo.g_entry[*].entry"]
to = ["u_index_fifo.out_beat"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reorder_buffer.records"]
to = ["u_reorder_buffer.read_record"]
reason = "a beat record is read only behind the synchronized beat count, which passes it after the record is written"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_word", "u_register_port.held_wdata"]
to = ["u_register_port.access_write", "u_register_port.access_word", "u_register_port.access_wdata"]
reason = "the access fields are held on rclk while the request is high and taken on mclk behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.result"]
to = ["u_register_port.result_samples"]
reason = "the read result is held on mclk while the acknowledge is high and taken on rclk behind the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register address is a byte address of 32-bit registers, so its two low bits are ignored (Gather engine interface, section Register map)"
