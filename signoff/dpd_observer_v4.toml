include = "signoff/dpd_observer.limits.toml"
design = "$v4/source/design.json"
patience = 4

# version 4's patched copy is the design, so that equiv and rtl prove its
# netlist against version 4's RTL
[vars]
v4 = "build/v4"

[files]
synth = "$v4/1_synth.v"
odb = "$v4/6_final.odb"
gds = "$v4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# test ports in functional mode: static, with a nominal budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# shift mode: the tester drives and samples every data port at scan_clk
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "core_clk"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "obs_clk"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different gated regions"

# crossings, as found in the final netlist in functional mode. Registers go by
# the names that the netlist gives them: since each unit is mapped on its own
# and flattened after, those are the units' own names (u_sequencer.capture_armed),
# not the top level's wires (capture_armed)
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each scan chain drives scan_out, which only the shift mode samples; in functional mode the port is unused and timed against core_clk with a nominal budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_crossing.u_write_pointer_sync.async_in"]
reason = "the Gray-coded FIFO write pointer enters core_clk through two stages, and one core_clk period of maximum delay keeps its bits within a cycle of each other"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.capture_armed"]
reason = "a level that opens the FIFO storage gate; it enters obs_clk through two stages and changes only while the crossing's read side does not use the storage"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the ring node's four-phase request enters core_clk through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge"]
reason = "the core's four-phase acknowledge enters ring_clk through two stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously and released through a two-stage reset synchroniser in each of core_clk, obs_clk and ring_clk"

[[crossing]]
scheme = "reset"
from = ["obs_rst_n"]
reason = "asserted asynchronously and released through a two-stage reset synchroniser in obs_clk and in core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asserted asynchronously and released through a two-stage reset synchroniser in ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_fb_crossing.storage"]
to = ["u_fb_crossing.read_data", "u_fb_crossing.read_valid"]
reason = "FIFO words are read only from entries that the synchronised write pointer shows as written at least two periods earlier"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_data"]
reason = "held by the ring node from before the request rises until the acknowledge is seen, and taken by the core only after its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data", "u_register_file.response_refused"]
reason = "held by the core from before the acknowledge rises until the request falls, and taken by the ring node only after its synchronised acknowledge rises"
