include = "signoff/dpd_observer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
