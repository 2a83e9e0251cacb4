include = "signoff/cse_slice.limits.toml"
design = "designs/cse_slice.json"

# The power check's workload and window, which make power-w1 sets to the
# rate run's w = 1 job for the estimate at 1-bit codes
[vars]
power_workload = "+test=workload"
power_from = "power_start_ns"
power_to = "power_end_ns"

[files]
synth = "build/cse_slice/synth/synth.v"
def = "build/cse_slice/final/final.def"
gds = "build/cse_slice/final/final.gds"

# Scan: the chains are swapped in after the floorplan and stitched by place
# after global placement, each ending on a lockup latch beside its scan output
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain ends, open while the clock is low, so that the next partition's first flop takes the bit half a cycle later"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Port budgets of the slice, derived in constraints/cse_slice/func.sdc from
# the one-cycle path between a slice's edge register and the top's register
[[timing.port]]
name = ["rank_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["rst_n", "cmd_*", "result_*", "bist_*", "busy", "done", "done_tag*", "stage_free*", "overflow", "error"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Peak load: the workload run's window, in which 4-bit codes are scanned
# against the in-list vector while the rank sends a beat every cycle
[power]
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[mode]]
name = "func"
sdc = ["constraints/cse_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cse_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cse_slice/bist.sdc"]
