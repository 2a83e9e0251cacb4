include = "signoff/cse_top.limits.toml"
design = "design.json"

# The slice's views: the routed slice's for a whole run, the placed slice's
# abstract for an early run of the placed top (-D slice_views=...)
[vars]
slice_views = "build/cse_slice/views"
slice_gds = "build/cse_slice/final/final.gds"

[files]
synth = "build/cse_top/synth/synth.v"
def = "build/cse_top/final/final.def"
gds = "build/cse_top/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cse_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cse_top/bist.sdc"]

[[macro]]
name = "cse_slice"
lef = "$slice_views/cse_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/cse_slice_slow.lib", typical = "$slice_views/cse_slice_typical.lib", fast = "$slice_views/cse_slice_fast.lib" }

# Scan: the top's chains are swapped in after the floorplan and stitched by
# place after global placement, with a lockup latch where a chain passes from
# reg_clk's flops to clk's
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock's flops to the next clock's"

# The register port's word address leaves the byte bits unread
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port is word-addressed: reg_addr bits 1:0 are ignored (interface, register port)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done", "u_bist_ctrl.fail", "u_bist_ctrl.refused", "u_bist_ctrl.running", "u_bist_ctrl.start_ack"]
reason = "BIST status and fail flags into the TAP's tck domain through cse_sync2 (u_tap.u_status_sync, u_tap.u_fail_sync); the fail flags hold still once done is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request"]
reason = "the TAP's BIST start request into the clk domain through cse_sync2 (u_bist_ctrl.u_request_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_reg_port.busy_level"]
reason = "the register port's handshake levels between reg_clk and clk through cse_sync2 (u_reg_port.u_request_sync, u_reg_port.u_core_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_port.request_write"]
reason = "request held in reg_clk registers from the request level's rise until the acknowledge; the clk side takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "read data held in clk registers while the acknowledge level stands; the reg_clk side takes it on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "core reset: asynchronous assertion, release through cse_reset_sync; in test mode the pin bypasses it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset_sync.stage1", "u_port_reset_sync.stage2"]
modes = ["func", "bist"]
reason = "register port reset: asynchronous assertion, release through cse_reset_sync; in test mode the pin bypasses it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["edge_rst_n", "port_core_rst_n", "csr_rst_n", "desc_rst_n", "crossbar_rst_n", "buffer_rst_n", "bank_rst_n*", "drain_rst_n", "bist_rst_n", "slice_rst_n*", "u_drain.result_valid"]
modes = ["func", "bist"]
reason = "core reset copies and the drain's output valid take cse_reset_sync's output, whose test-mode bypass mux has test_mode held at 0 in this mode, so only the synchronizer's second stage reaches them"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_reg_port.host_state*", "u_reg_port.reg_ack", "u_reg_port.request_level", "u_reg_port.u_core_sync.*"]
modes = ["func", "bist"]
reason = "register-port flops take the port reset synchronizer's output, whose test-mode bypass mux has test_mode held at 0 in this mode, so only the synchronizer's second stage reaches them"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 TAP reset: asynchronous on the TAP's own flops, and synchronous on tck in its synchronizers (cse_sync2), whose stages the 2-tck minimum reset clears; the TAP stays in Test-Logic-Reset after release until tms is low at a tck edge, so release needs no synchronizer"

# Supply bumps on a 50 um grid for each net, VSS 25 um from VDD in both
# directions. Each bump is a 16 um pad over three M9 straps of its net.
[power]
# Peak load: the window of the workload run in which every slice scans 4-bit
# codes against its in-list vector while its rank streams
workload = "+test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
# Generated by scripts/bump_sources.py
sources.VDD = [
  ["M9", 33.58, 31.66], ["M9", 33.58, 35.66], ["M9", 33.58, 39.66], ["M9", 33.58, 43.66], ["M9", 33.58, 47.66],
  ["M9", 38.58, 31.66], ["M9", 38.58, 35.66], ["M9", 38.58, 39.66], ["M9", 38.58, 43.66], ["M9", 38.58, 47.66],
  ["M9", 43.58, 31.66], ["M9", 43.58, 35.66], ["M9", 43.58, 39.66], ["M9", 43.58, 43.66], ["M9", 43.58, 47.66],
  ["M9", 33.58, 81.66], ["M9", 33.58, 85.66], ["M9", 33.58, 89.66], ["M9", 33.58, 93.66], ["M9", 33.58, 97.66],
  ["M9", 38.58, 81.66], ["M9", 38.58, 85.66], ["M9", 38.58, 89.66], ["M9", 38.58, 93.66], ["M9", 38.58, 97.66],
  ["M9", 43.58, 81.66], ["M9", 43.58, 85.66], ["M9", 43.58, 89.66], ["M9", 43.58, 93.66], ["M9", 43.58, 97.66],
  ["M9", 33.58, 131.66], ["M9", 33.58, 135.66], ["M9", 33.58, 139.66], ["M9", 33.58, 143.66], ["M9", 33.58, 147.66],
  ["M9", 38.58, 131.66], ["M9", 38.58, 135.66], ["M9", 38.58, 139.66], ["M9", 38.58, 143.66], ["M9", 38.58, 147.66],
  ["M9", 43.58, 131.66], ["M9", 43.58, 135.66], ["M9", 43.58, 139.66], ["M9", 43.58, 143.66], ["M9", 43.58, 147.66],
  ["M9", 33.58, 181.66], ["M9", 33.58, 185.66], ["M9", 33.58, 189.66], ["M9", 33.58, 193.66], ["M9", 33.58, 197.66],
  ["M9", 38.58, 181.66], ["M9", 38.58, 185.66], ["M9", 38.58, 189.66], ["M9", 38.58, 193.66], ["M9", 38.58, 197.66],
  ["M9", 43.58, 181.66], ["M9", 43.58, 185.66], ["M9", 43.58, 189.66], ["M9", 43.58, 193.66], ["M9", 43.58, 197.66],
  ["M9", 33.58, 231.66], ["M9", 33.58, 235.66], ["M9", 33.58, 239.66], ["M9", 33.58, 243.66], ["M9", 38.58, 231.66],
  ["M9", 38.58, 235.66], ["M9", 38.58, 239.66], ["M9", 38.58, 243.66], ["M9", 43.58, 231.66], ["M9", 43.58, 235.66],
  ["M9", 43.58, 239.66], ["M9", 43.58, 243.66], ["M9", 83.58, 31.66], ["M9", 83.58, 35.66], ["M9", 83.58, 39.66],
  ["M9", 83.58, 43.66], ["M9", 83.58, 47.66], ["M9", 88.58, 31.66], ["M9", 88.58, 35.66], ["M9", 88.58, 39.66],
  ["M9", 88.58, 43.66], ["M9", 88.58, 47.66], ["M9", 93.58, 31.66], ["M9", 93.58, 35.66], ["M9", 93.58, 39.66],
  ["M9", 93.58, 43.66], ["M9", 93.58, 47.66], ["M9", 83.58, 81.66], ["M9", 83.58, 85.66], ["M9", 83.58, 89.66],
  ["M9", 83.58, 93.66], ["M9", 83.58, 97.66], ["M9", 88.58, 81.66], ["M9", 88.58, 85.66], ["M9", 88.58, 89.66],
  ["M9", 88.58, 93.66], ["M9", 88.58, 97.66], ["M9", 93.58, 81.66], ["M9", 93.58, 85.66], ["M9", 93.58, 89.66],
  ["M9", 93.58, 93.66], ["M9", 93.58, 97.66], ["M9", 83.58, 131.66], ["M9", 83.58, 135.66], ["M9", 83.58, 139.66],
  ["M9", 83.58, 143.66], ["M9", 83.58, 147.66], ["M9", 88.58, 131.66], ["M9", 88.58, 135.66], ["M9", 88.58, 139.66],
  ["M9", 88.58, 143.66], ["M9", 88.58, 147.66], ["M9", 93.58, 131.66], ["M9", 93.58, 135.66], ["M9", 93.58, 139.66],
  ["M9", 93.58, 143.66], ["M9", 93.58, 147.66], ["M9", 83.58, 181.66], ["M9", 83.58, 185.66], ["M9", 83.58, 189.66],
  ["M9", 83.58, 193.66], ["M9", 83.58, 197.66], ["M9", 88.58, 181.66], ["M9", 88.58, 185.66], ["M9", 88.58, 189.66],
  ["M9", 88.58, 193.66], ["M9", 88.58, 197.66], ["M9", 93.58, 181.66], ["M9", 93.58, 185.66], ["M9", 93.58, 189.66],
  ["M9", 93.58, 193.66], ["M9", 93.58, 197.66], ["M9", 83.58, 231.66], ["M9", 83.58, 235.66], ["M9", 83.58, 239.66],
  ["M9", 83.58, 243.66], ["M9", 88.58, 231.66], ["M9", 88.58, 235.66], ["M9", 88.58, 239.66], ["M9", 88.58, 243.66],
  ["M9", 93.58, 231.66], ["M9", 93.58, 235.66], ["M9", 93.58, 239.66], ["M9", 93.58, 243.66], ["M9", 133.58, 31.66],
  ["M9", 133.58, 35.66], ["M9", 133.58, 39.66], ["M9", 133.58, 43.66], ["M9", 133.58, 47.66], ["M9", 138.58, 31.66],
  ["M9", 138.58, 35.66], ["M9", 138.58, 39.66], ["M9", 138.58, 43.66], ["M9", 138.58, 47.66], ["M9", 143.58, 31.66],
  ["M9", 143.58, 35.66], ["M9", 143.58, 39.66], ["M9", 143.58, 43.66], ["M9", 143.58, 47.66], ["M9", 133.58, 81.66],
  ["M9", 133.58, 85.66], ["M9", 133.58, 89.66], ["M9", 133.58, 93.66], ["M9", 133.58, 97.66], ["M9", 138.58, 81.66],
  ["M9", 138.58, 85.66], ["M9", 138.58, 89.66], ["M9", 138.58, 93.66], ["M9", 138.58, 97.66], ["M9", 143.58, 81.66],
  ["M9", 143.58, 85.66], ["M9", 143.58, 89.66], ["M9", 143.58, 93.66], ["M9", 143.58, 97.66], ["M9", 133.58, 131.66],
  ["M9", 133.58, 135.66], ["M9", 133.58, 139.66], ["M9", 133.58, 143.66], ["M9", 133.58, 147.66], ["M9", 138.58, 131.66],
  ["M9", 138.58, 135.66], ["M9", 138.58, 139.66], ["M9", 138.58, 143.66], ["M9", 138.58, 147.66], ["M9", 143.58, 131.66],
  ["M9", 143.58, 135.66], ["M9", 143.58, 139.66], ["M9", 143.58, 143.66], ["M9", 143.58, 147.66], ["M9", 133.58, 181.66],
  ["M9", 133.58, 185.66], ["M9", 133.58, 189.66], ["M9", 133.58, 193.66], ["M9", 133.58, 197.66], ["M9", 138.58, 181.66],
  ["M9", 138.58, 185.66], ["M9", 138.58, 189.66], ["M9", 138.58, 193.66], ["M9", 138.58, 197.66], ["M9", 143.58, 181.66],
  ["M9", 143.58, 185.66], ["M9", 143.58, 189.66], ["M9", 143.58, 193.66], ["M9", 143.58, 197.66], ["M9", 133.58, 231.66],
  ["M9", 133.58, 235.66], ["M9", 133.58, 239.66], ["M9", 133.58, 243.66], ["M9", 138.58, 231.66], ["M9", 138.58, 235.66],
  ["M9", 138.58, 239.66], ["M9", 138.58, 243.66], ["M9", 143.58, 231.66], ["M9", 143.58, 235.66], ["M9", 143.58, 239.66],
  ["M9", 143.58, 243.66], ["M9", 183.58, 31.66], ["M9", 183.58, 35.66], ["M9", 183.58, 39.66], ["M9", 183.58, 43.66],
  ["M9", 183.58, 47.66], ["M9", 188.58, 31.66], ["M9", 188.58, 35.66], ["M9", 188.58, 39.66], ["M9", 188.58, 43.66],
  ["M9", 188.58, 47.66], ["M9", 193.58, 31.66], ["M9", 193.58, 35.66], ["M9", 193.58, 39.66], ["M9", 193.58, 43.66],
  ["M9", 193.58, 47.66], ["M9", 183.58, 81.66], ["M9", 183.58, 85.66], ["M9", 183.58, 89.66], ["M9", 183.58, 93.66],
  ["M9", 183.58, 97.66], ["M9", 188.58, 81.66], ["M9", 188.58, 85.66], ["M9", 188.58, 89.66], ["M9", 188.58, 93.66],
  ["M9", 188.58, 97.66], ["M9", 193.58, 81.66], ["M9", 193.58, 85.66], ["M9", 193.58, 89.66], ["M9", 193.58, 93.66],
  ["M9", 193.58, 97.66], ["M9", 183.58, 131.66], ["M9", 183.58, 135.66], ["M9", 183.58, 139.66], ["M9", 183.58, 143.66],
  ["M9", 183.58, 147.66], ["M9", 188.58, 131.66], ["M9", 188.58, 135.66], ["M9", 188.58, 139.66], ["M9", 188.58, 143.66],
  ["M9", 188.58, 147.66], ["M9", 193.58, 131.66], ["M9", 193.58, 135.66], ["M9", 193.58, 139.66], ["M9", 193.58, 143.66],
  ["M9", 193.58, 147.66], ["M9", 183.58, 181.66], ["M9", 183.58, 185.66], ["M9", 183.58, 189.66], ["M9", 183.58, 193.66],
  ["M9", 183.58, 197.66], ["M9", 188.58, 181.66], ["M9", 188.58, 185.66], ["M9", 188.58, 189.66], ["M9", 188.58, 193.66],
  ["M9", 188.58, 197.66], ["M9", 193.58, 181.66], ["M9", 193.58, 185.66], ["M9", 193.58, 189.66], ["M9", 193.58, 193.66],
  ["M9", 193.58, 197.66], ["M9", 183.58, 231.66], ["M9", 183.58, 235.66], ["M9", 183.58, 239.66], ["M9", 183.58, 243.66],
  ["M9", 188.58, 231.66], ["M9", 188.58, 235.66], ["M9", 188.58, 239.66], ["M9", 188.58, 243.66], ["M9", 193.58, 231.66],
  ["M9", 193.58, 235.66], ["M9", 193.58, 239.66], ["M9", 193.58, 243.66], ["M9", 233.58, 31.66], ["M9", 233.58, 35.66],
  ["M9", 233.58, 39.66], ["M9", 233.58, 43.66], ["M9", 233.58, 47.66], ["M9", 238.58, 31.66], ["M9", 238.58, 35.66],
  ["M9", 238.58, 39.66], ["M9", 238.58, 43.66], ["M9", 238.58, 47.66], ["M9", 243.58, 31.66], ["M9", 243.58, 35.66],
  ["M9", 243.58, 39.66], ["M9", 243.58, 43.66], ["M9", 243.58, 47.66], ["M9", 233.58, 81.66], ["M9", 233.58, 85.66],
  ["M9", 233.58, 89.66], ["M9", 233.58, 93.66], ["M9", 233.58, 97.66], ["M9", 238.58, 81.66], ["M9", 238.58, 85.66],
  ["M9", 238.58, 89.66], ["M9", 238.58, 93.66], ["M9", 238.58, 97.66], ["M9", 243.58, 81.66], ["M9", 243.58, 85.66],
  ["M9", 243.58, 89.66], ["M9", 243.58, 93.66], ["M9", 243.58, 97.66], ["M9", 233.58, 131.66], ["M9", 233.58, 135.66],
  ["M9", 233.58, 139.66], ["M9", 233.58, 143.66], ["M9", 233.58, 147.66], ["M9", 238.58, 131.66], ["M9", 238.58, 135.66],
  ["M9", 238.58, 139.66], ["M9", 238.58, 143.66], ["M9", 238.58, 147.66], ["M9", 243.58, 131.66], ["M9", 243.58, 135.66],
  ["M9", 243.58, 139.66], ["M9", 243.58, 143.66], ["M9", 243.58, 147.66], ["M9", 233.58, 181.66], ["M9", 233.58, 185.66],
  ["M9", 233.58, 189.66], ["M9", 233.58, 193.66], ["M9", 233.58, 197.66], ["M9", 238.58, 181.66], ["M9", 238.58, 185.66],
  ["M9", 238.58, 189.66], ["M9", 238.58, 193.66], ["M9", 238.58, 197.66], ["M9", 243.58, 181.66], ["M9", 243.58, 185.66],
  ["M9", 243.58, 189.66], ["M9", 243.58, 193.66], ["M9", 243.58, 197.66], ["M9", 233.58, 231.66], ["M9", 233.58, 235.66],
  ["M9", 233.58, 239.66], ["M9", 233.58, 243.66], ["M9", 238.58, 231.66], ["M9", 238.58, 235.66], ["M9", 238.58, 239.66],
  ["M9", 238.58, 243.66], ["M9", 243.58, 231.66], ["M9", 243.58, 235.66], ["M9", 243.58, 239.66], ["M9", 243.58, 243.66],
  ["M9", 283.58, 31.66], ["M9", 283.58, 35.66], ["M9", 283.58, 39.66], ["M9", 283.58, 43.66], ["M9", 283.58, 47.66],
  ["M9", 288.58, 31.66], ["M9", 288.58, 35.66], ["M9", 288.58, 39.66], ["M9", 288.58, 43.66], ["M9", 288.58, 47.66],
  ["M9", 293.58, 31.66], ["M9", 293.58, 35.66], ["M9", 293.58, 39.66], ["M9", 293.58, 43.66], ["M9", 293.58, 47.66],
  ["M9", 283.58, 81.66], ["M9", 283.58, 85.66], ["M9", 283.58, 89.66], ["M9", 283.58, 93.66], ["M9", 283.58, 97.66],
  ["M9", 288.58, 81.66], ["M9", 288.58, 85.66], ["M9", 288.58, 89.66], ["M9", 288.58, 93.66], ["M9", 288.58, 97.66],
  ["M9", 293.58, 81.66], ["M9", 293.58, 85.66], ["M9", 293.58, 89.66], ["M9", 293.58, 93.66], ["M9", 293.58, 97.66],
  ["M9", 283.58, 131.66], ["M9", 283.58, 135.66], ["M9", 283.58, 139.66], ["M9", 283.58, 143.66], ["M9", 283.58, 147.66],
  ["M9", 288.58, 131.66], ["M9", 288.58, 135.66], ["M9", 288.58, 139.66], ["M9", 288.58, 143.66], ["M9", 288.58, 147.66],
  ["M9", 293.58, 131.66], ["M9", 293.58, 135.66], ["M9", 293.58, 139.66], ["M9", 293.58, 143.66], ["M9", 293.58, 147.66],
  ["M9", 283.58, 181.66], ["M9", 283.58, 185.66], ["M9", 283.58, 189.66], ["M9", 283.58, 193.66], ["M9", 283.58, 197.66],
  ["M9", 288.58, 181.66], ["M9", 288.58, 185.66], ["M9", 288.58, 189.66], ["M9", 288.58, 193.66], ["M9", 288.58, 197.66],
  ["M9", 293.58, 181.66], ["M9", 293.58, 185.66], ["M9", 293.58, 189.66], ["M9", 293.58, 193.66], ["M9", 293.58, 197.66],
  ["M9", 283.58, 231.66], ["M9", 283.58, 235.66], ["M9", 283.58, 239.66], ["M9", 283.58, 243.66], ["M9", 288.58, 231.66],
  ["M9", 288.58, 235.66], ["M9", 288.58, 239.66], ["M9", 288.58, 243.66], ["M9", 293.58, 231.66], ["M9", 293.58, 235.66],
  ["M9", 293.58, 239.66], ["M9", 293.58, 243.66], ["M9", 333.58, 31.66], ["M9", 333.58, 35.66], ["M9", 333.58, 39.66],
  ["M9", 333.58, 43.66], ["M9", 333.58, 47.66], ["M9", 338.58, 31.66], ["M9", 338.58, 35.66], ["M9", 338.58, 39.66],
  ["M9", 338.58, 43.66], ["M9", 338.58, 47.66], ["M9", 343.58, 31.66], ["M9", 343.58, 35.66], ["M9", 343.58, 39.66],
  ["M9", 343.58, 43.66], ["M9", 343.58, 47.66], ["M9", 333.58, 81.66], ["M9", 333.58, 85.66], ["M9", 333.58, 89.66],
  ["M9", 333.58, 93.66], ["M9", 333.58, 97.66], ["M9", 338.58, 81.66], ["M9", 338.58, 85.66], ["M9", 338.58, 89.66],
  ["M9", 338.58, 93.66], ["M9", 338.58, 97.66], ["M9", 343.58, 81.66], ["M9", 343.58, 85.66], ["M9", 343.58, 89.66],
  ["M9", 343.58, 93.66], ["M9", 343.58, 97.66], ["M9", 333.58, 131.66], ["M9", 333.58, 135.66], ["M9", 333.58, 139.66],
  ["M9", 333.58, 143.66], ["M9", 333.58, 147.66], ["M9", 338.58, 131.66], ["M9", 338.58, 135.66], ["M9", 338.58, 139.66],
  ["M9", 338.58, 143.66], ["M9", 338.58, 147.66], ["M9", 343.58, 131.66], ["M9", 343.58, 135.66], ["M9", 343.58, 139.66],
  ["M9", 343.58, 143.66], ["M9", 343.58, 147.66], ["M9", 333.58, 181.66], ["M9", 333.58, 185.66], ["M9", 333.58, 189.66],
  ["M9", 333.58, 193.66], ["M9", 333.58, 197.66], ["M9", 338.58, 181.66], ["M9", 338.58, 185.66], ["M9", 338.58, 189.66],
  ["M9", 338.58, 193.66], ["M9", 338.58, 197.66], ["M9", 343.58, 181.66], ["M9", 343.58, 185.66], ["M9", 343.58, 189.66],
  ["M9", 343.58, 193.66], ["M9", 343.58, 197.66], ["M9", 333.58, 231.66], ["M9", 333.58, 235.66], ["M9", 333.58, 239.66],
  ["M9", 333.58, 243.66], ["M9", 338.58, 231.66], ["M9", 338.58, 235.66], ["M9", 338.58, 239.66], ["M9", 338.58, 243.66],
  ["M9", 343.58, 231.66], ["M9", 343.58, 235.66], ["M9", 343.58, 239.66], ["M9", 343.58, 243.66], ["M9", 383.58, 31.66],
  ["M9", 383.58, 35.66], ["M9", 383.58, 39.66], ["M9", 383.58, 43.66], ["M9", 383.58, 47.66], ["M9", 388.58, 31.66],
  ["M9", 388.58, 35.66], ["M9", 388.58, 39.66], ["M9", 388.58, 43.66], ["M9", 388.58, 47.66], ["M9", 393.58, 31.66],
  ["M9", 393.58, 35.66], ["M9", 393.58, 39.66], ["M9", 393.58, 43.66], ["M9", 393.58, 47.66], ["M9", 383.58, 81.66],
  ["M9", 383.58, 85.66], ["M9", 383.58, 89.66], ["M9", 383.58, 93.66], ["M9", 383.58, 97.66], ["M9", 388.58, 81.66],
  ["M9", 388.58, 85.66], ["M9", 388.58, 89.66], ["M9", 388.58, 93.66], ["M9", 388.58, 97.66], ["M9", 393.58, 81.66],
  ["M9", 393.58, 85.66], ["M9", 393.58, 89.66], ["M9", 393.58, 93.66], ["M9", 393.58, 97.66], ["M9", 383.58, 131.66],
  ["M9", 383.58, 135.66], ["M9", 383.58, 139.66], ["M9", 383.58, 143.66], ["M9", 383.58, 147.66], ["M9", 388.58, 131.66],
  ["M9", 388.58, 135.66], ["M9", 388.58, 139.66], ["M9", 388.58, 143.66], ["M9", 388.58, 147.66], ["M9", 393.58, 131.66],
  ["M9", 393.58, 135.66], ["M9", 393.58, 139.66], ["M9", 393.58, 143.66], ["M9", 393.58, 147.66], ["M9", 383.58, 181.66],
  ["M9", 383.58, 185.66], ["M9", 383.58, 189.66], ["M9", 383.58, 193.66], ["M9", 383.58, 197.66], ["M9", 388.58, 181.66],
  ["M9", 388.58, 185.66], ["M9", 388.58, 189.66], ["M9", 388.58, 193.66], ["M9", 388.58, 197.66], ["M9", 393.58, 181.66],
  ["M9", 393.58, 185.66], ["M9", 393.58, 189.66], ["M9", 393.58, 193.66], ["M9", 393.58, 197.66], ["M9", 383.58, 231.66],
  ["M9", 383.58, 235.66], ["M9", 383.58, 239.66], ["M9", 383.58, 243.66], ["M9", 388.58, 231.66], ["M9", 388.58, 235.66],
  ["M9", 388.58, 239.66], ["M9", 388.58, 243.66], ["M9", 393.58, 231.66], ["M9", 393.58, 235.66], ["M9", 393.58, 239.66],
  ["M9", 393.58, 243.66], ["M9", 433.58, 31.66], ["M9", 433.58, 35.66], ["M9", 433.58, 39.66], ["M9", 433.58, 43.66],
  ["M9", 433.58, 47.66], ["M9", 438.58, 31.66], ["M9", 438.58, 35.66], ["M9", 438.58, 39.66], ["M9", 438.58, 43.66],
  ["M9", 438.58, 47.66], ["M9", 443.58, 31.66], ["M9", 443.58, 35.66], ["M9", 443.58, 39.66], ["M9", 443.58, 43.66],
  ["M9", 443.58, 47.66], ["M9", 433.58, 81.66], ["M9", 433.58, 85.66], ["M9", 433.58, 89.66], ["M9", 433.58, 93.66],
  ["M9", 433.58, 97.66], ["M9", 438.58, 81.66], ["M9", 438.58, 85.66], ["M9", 438.58, 89.66], ["M9", 438.58, 93.66],
  ["M9", 438.58, 97.66], ["M9", 443.58, 81.66], ["M9", 443.58, 85.66], ["M9", 443.58, 89.66], ["M9", 443.58, 93.66],
  ["M9", 443.58, 97.66], ["M9", 433.58, 131.66], ["M9", 433.58, 135.66], ["M9", 433.58, 139.66], ["M9", 433.58, 143.66],
  ["M9", 433.58, 147.66], ["M9", 438.58, 131.66], ["M9", 438.58, 135.66], ["M9", 438.58, 139.66], ["M9", 438.58, 143.66],
  ["M9", 438.58, 147.66], ["M9", 443.58, 131.66], ["M9", 443.58, 135.66], ["M9", 443.58, 139.66], ["M9", 443.58, 143.66],
  ["M9", 443.58, 147.66], ["M9", 433.58, 181.66], ["M9", 433.58, 185.66], ["M9", 433.58, 189.66], ["M9", 433.58, 193.66],
  ["M9", 433.58, 197.66], ["M9", 438.58, 181.66], ["M9", 438.58, 185.66], ["M9", 438.58, 189.66], ["M9", 438.58, 193.66],
  ["M9", 438.58, 197.66], ["M9", 443.58, 181.66], ["M9", 443.58, 185.66], ["M9", 443.58, 189.66], ["M9", 443.58, 193.66],
  ["M9", 443.58, 197.66], ["M9", 433.58, 231.66], ["M9", 433.58, 235.66], ["M9", 433.58, 239.66], ["M9", 433.58, 243.66],
  ["M9", 438.58, 231.66], ["M9", 438.58, 235.66], ["M9", 438.58, 239.66], ["M9", 438.58, 243.66], ["M9", 443.58, 231.66],
  ["M9", 443.58, 235.66], ["M9", 443.58, 239.66], ["M9", 443.58, 243.66],
]
sources.VSS = [
  ["M9", 8.58, 6.66], ["M9", 8.58, 10.66], ["M9", 8.58, 14.66], ["M9", 8.58, 18.66], ["M9", 8.58, 22.66],
  ["M9", 13.58, 6.66], ["M9", 13.58, 10.66], ["M9", 13.58, 14.66], ["M9", 13.58, 18.66], ["M9", 13.58, 22.66],
  ["M9", 18.58, 6.66], ["M9", 18.58, 10.66], ["M9", 18.58, 14.66], ["M9", 18.58, 18.66], ["M9", 18.58, 22.66],
  ["M9", 8.58, 56.66], ["M9", 8.58, 60.66], ["M9", 8.58, 64.66], ["M9", 8.58, 68.66], ["M9", 8.58, 72.66],
  ["M9", 13.58, 56.66], ["M9", 13.58, 60.66], ["M9", 13.58, 64.66], ["M9", 13.58, 68.66], ["M9", 13.58, 72.66],
  ["M9", 18.58, 56.66], ["M9", 18.58, 60.66], ["M9", 18.58, 64.66], ["M9", 18.58, 68.66], ["M9", 18.58, 72.66],
  ["M9", 8.58, 106.66], ["M9", 8.58, 110.66], ["M9", 8.58, 114.66], ["M9", 8.58, 118.66], ["M9", 8.58, 122.66],
  ["M9", 13.58, 106.66], ["M9", 13.58, 110.66], ["M9", 13.58, 114.66], ["M9", 13.58, 118.66], ["M9", 13.58, 122.66],
  ["M9", 18.58, 106.66], ["M9", 18.58, 110.66], ["M9", 18.58, 114.66], ["M9", 18.58, 118.66], ["M9", 18.58, 122.66],
  ["M9", 8.58, 156.66], ["M9", 8.58, 160.66], ["M9", 8.58, 164.66], ["M9", 8.58, 168.66], ["M9", 8.58, 172.66],
  ["M9", 13.58, 156.66], ["M9", 13.58, 160.66], ["M9", 13.58, 164.66], ["M9", 13.58, 168.66], ["M9", 13.58, 172.66],
  ["M9", 18.58, 156.66], ["M9", 18.58, 160.66], ["M9", 18.58, 164.66], ["M9", 18.58, 168.66], ["M9", 18.58, 172.66],
  ["M9", 8.58, 206.66], ["M9", 8.58, 210.66], ["M9", 8.58, 214.66], ["M9", 8.58, 218.66], ["M9", 8.58, 222.66],
  ["M9", 13.58, 206.66], ["M9", 13.58, 210.66], ["M9", 13.58, 214.66], ["M9", 13.58, 218.66], ["M9", 13.58, 222.66],
  ["M9", 18.58, 206.66], ["M9", 18.58, 210.66], ["M9", 18.58, 214.66], ["M9", 18.58, 218.66], ["M9", 18.58, 222.66],
  ["M9", 58.58, 6.66], ["M9", 58.58, 10.66], ["M9", 58.58, 14.66], ["M9", 58.58, 18.66], ["M9", 58.58, 22.66],
  ["M9", 63.58, 6.66], ["M9", 63.58, 10.66], ["M9", 63.58, 14.66], ["M9", 63.58, 18.66], ["M9", 63.58, 22.66],
  ["M9", 68.58, 6.66], ["M9", 68.58, 10.66], ["M9", 68.58, 14.66], ["M9", 68.58, 18.66], ["M9", 68.58, 22.66],
  ["M9", 58.58, 56.66], ["M9", 58.58, 60.66], ["M9", 58.58, 64.66], ["M9", 58.58, 68.66], ["M9", 58.58, 72.66],
  ["M9", 63.58, 56.66], ["M9", 63.58, 60.66], ["M9", 63.58, 64.66], ["M9", 63.58, 68.66], ["M9", 63.58, 72.66],
  ["M9", 68.58, 56.66], ["M9", 68.58, 60.66], ["M9", 68.58, 64.66], ["M9", 68.58, 68.66], ["M9", 68.58, 72.66],
  ["M9", 58.58, 106.66], ["M9", 58.58, 110.66], ["M9", 58.58, 114.66], ["M9", 58.58, 118.66], ["M9", 58.58, 122.66],
  ["M9", 63.58, 106.66], ["M9", 63.58, 110.66], ["M9", 63.58, 114.66], ["M9", 63.58, 118.66], ["M9", 63.58, 122.66],
  ["M9", 68.58, 106.66], ["M9", 68.58, 110.66], ["M9", 68.58, 114.66], ["M9", 68.58, 118.66], ["M9", 68.58, 122.66],
  ["M9", 58.58, 156.66], ["M9", 58.58, 160.66], ["M9", 58.58, 164.66], ["M9", 58.58, 168.66], ["M9", 58.58, 172.66],
  ["M9", 63.58, 156.66], ["M9", 63.58, 160.66], ["M9", 63.58, 164.66], ["M9", 63.58, 168.66], ["M9", 63.58, 172.66],
  ["M9", 68.58, 156.66], ["M9", 68.58, 160.66], ["M9", 68.58, 164.66], ["M9", 68.58, 168.66], ["M9", 68.58, 172.66],
  ["M9", 58.58, 206.66], ["M9", 58.58, 210.66], ["M9", 58.58, 214.66], ["M9", 58.58, 218.66], ["M9", 58.58, 222.66],
  ["M9", 63.58, 206.66], ["M9", 63.58, 210.66], ["M9", 63.58, 214.66], ["M9", 63.58, 218.66], ["M9", 63.58, 222.66],
  ["M9", 68.58, 206.66], ["M9", 68.58, 210.66], ["M9", 68.58, 214.66], ["M9", 68.58, 218.66], ["M9", 68.58, 222.66],
  ["M9", 108.58, 6.66], ["M9", 108.58, 10.66], ["M9", 108.58, 14.66], ["M9", 108.58, 18.66], ["M9", 108.58, 22.66],
  ["M9", 113.58, 6.66], ["M9", 113.58, 10.66], ["M9", 113.58, 14.66], ["M9", 113.58, 18.66], ["M9", 113.58, 22.66],
  ["M9", 118.58, 6.66], ["M9", 118.58, 10.66], ["M9", 118.58, 14.66], ["M9", 118.58, 18.66], ["M9", 118.58, 22.66],
  ["M9", 108.58, 56.66], ["M9", 108.58, 60.66], ["M9", 108.58, 64.66], ["M9", 108.58, 68.66], ["M9", 108.58, 72.66],
  ["M9", 113.58, 56.66], ["M9", 113.58, 60.66], ["M9", 113.58, 64.66], ["M9", 113.58, 68.66], ["M9", 113.58, 72.66],
  ["M9", 118.58, 56.66], ["M9", 118.58, 60.66], ["M9", 118.58, 64.66], ["M9", 118.58, 68.66], ["M9", 118.58, 72.66],
  ["M9", 108.58, 106.66], ["M9", 108.58, 110.66], ["M9", 108.58, 114.66], ["M9", 108.58, 118.66], ["M9", 108.58, 122.66],
  ["M9", 113.58, 106.66], ["M9", 113.58, 110.66], ["M9", 113.58, 114.66], ["M9", 113.58, 118.66], ["M9", 113.58, 122.66],
  ["M9", 118.58, 106.66], ["M9", 118.58, 110.66], ["M9", 118.58, 114.66], ["M9", 118.58, 118.66], ["M9", 118.58, 122.66],
  ["M9", 108.58, 156.66], ["M9", 108.58, 160.66], ["M9", 108.58, 164.66], ["M9", 108.58, 168.66], ["M9", 108.58, 172.66],
  ["M9", 113.58, 156.66], ["M9", 113.58, 160.66], ["M9", 113.58, 164.66], ["M9", 113.58, 168.66], ["M9", 113.58, 172.66],
  ["M9", 118.58, 156.66], ["M9", 118.58, 160.66], ["M9", 118.58, 164.66], ["M9", 118.58, 168.66], ["M9", 118.58, 172.66],
  ["M9", 108.58, 206.66], ["M9", 108.58, 210.66], ["M9", 108.58, 214.66], ["M9", 108.58, 218.66], ["M9", 108.58, 222.66],
  ["M9", 113.58, 206.66], ["M9", 113.58, 210.66], ["M9", 113.58, 214.66], ["M9", 113.58, 218.66], ["M9", 113.58, 222.66],
  ["M9", 118.58, 206.66], ["M9", 118.58, 210.66], ["M9", 118.58, 214.66], ["M9", 118.58, 218.66], ["M9", 118.58, 222.66],
  ["M9", 158.58, 6.66], ["M9", 158.58, 10.66], ["M9", 158.58, 14.66], ["M9", 158.58, 18.66], ["M9", 158.58, 22.66],
  ["M9", 163.58, 6.66], ["M9", 163.58, 10.66], ["M9", 163.58, 14.66], ["M9", 163.58, 18.66], ["M9", 163.58, 22.66],
  ["M9", 168.58, 6.66], ["M9", 168.58, 10.66], ["M9", 168.58, 14.66], ["M9", 168.58, 18.66], ["M9", 168.58, 22.66],
  ["M9", 158.58, 56.66], ["M9", 158.58, 60.66], ["M9", 158.58, 64.66], ["M9", 158.58, 68.66], ["M9", 158.58, 72.66],
  ["M9", 163.58, 56.66], ["M9", 163.58, 60.66], ["M9", 163.58, 64.66], ["M9", 163.58, 68.66], ["M9", 163.58, 72.66],
  ["M9", 168.58, 56.66], ["M9", 168.58, 60.66], ["M9", 168.58, 64.66], ["M9", 168.58, 68.66], ["M9", 168.58, 72.66],
  ["M9", 158.58, 106.66], ["M9", 158.58, 110.66], ["M9", 158.58, 114.66], ["M9", 158.58, 118.66], ["M9", 158.58, 122.66],
  ["M9", 163.58, 106.66], ["M9", 163.58, 110.66], ["M9", 163.58, 114.66], ["M9", 163.58, 118.66], ["M9", 163.58, 122.66],
  ["M9", 168.58, 106.66], ["M9", 168.58, 110.66], ["M9", 168.58, 114.66], ["M9", 168.58, 118.66], ["M9", 168.58, 122.66],
  ["M9", 158.58, 156.66], ["M9", 158.58, 160.66], ["M9", 158.58, 164.66], ["M9", 158.58, 168.66], ["M9", 158.58, 172.66],
  ["M9", 163.58, 156.66], ["M9", 163.58, 160.66], ["M9", 163.58, 164.66], ["M9", 163.58, 168.66], ["M9", 163.58, 172.66],
  ["M9", 168.58, 156.66], ["M9", 168.58, 160.66], ["M9", 168.58, 164.66], ["M9", 168.58, 168.66], ["M9", 168.58, 172.66],
  ["M9", 158.58, 206.66], ["M9", 158.58, 210.66], ["M9", 158.58, 214.66], ["M9", 158.58, 218.66], ["M9", 158.58, 222.66],
  ["M9", 163.58, 206.66], ["M9", 163.58, 210.66], ["M9", 163.58, 214.66], ["M9", 163.58, 218.66], ["M9", 163.58, 222.66],
  ["M9", 168.58, 206.66], ["M9", 168.58, 210.66], ["M9", 168.58, 214.66], ["M9", 168.58, 218.66], ["M9", 168.58, 222.66],
  ["M9", 208.58, 6.66], ["M9", 208.58, 10.66], ["M9", 208.58, 14.66], ["M9", 208.58, 18.66], ["M9", 208.58, 22.66],
  ["M9", 213.58, 6.66], ["M9", 213.58, 10.66], ["M9", 213.58, 14.66], ["M9", 213.58, 18.66], ["M9", 213.58, 22.66],
  ["M9", 218.58, 6.66], ["M9", 218.58, 10.66], ["M9", 218.58, 14.66], ["M9", 218.58, 18.66], ["M9", 218.58, 22.66],
  ["M9", 208.58, 56.66], ["M9", 208.58, 60.66], ["M9", 208.58, 64.66], ["M9", 208.58, 68.66], ["M9", 208.58, 72.66],
  ["M9", 213.58, 56.66], ["M9", 213.58, 60.66], ["M9", 213.58, 64.66], ["M9", 213.58, 68.66], ["M9", 213.58, 72.66],
  ["M9", 218.58, 56.66], ["M9", 218.58, 60.66], ["M9", 218.58, 64.66], ["M9", 218.58, 68.66], ["M9", 218.58, 72.66],
  ["M9", 208.58, 106.66], ["M9", 208.58, 110.66], ["M9", 208.58, 114.66], ["M9", 208.58, 118.66], ["M9", 208.58, 122.66],
  ["M9", 213.58, 106.66], ["M9", 213.58, 110.66], ["M9", 213.58, 114.66], ["M9", 213.58, 118.66], ["M9", 213.58, 122.66],
  ["M9", 218.58, 106.66], ["M9", 218.58, 110.66], ["M9", 218.58, 114.66], ["M9", 218.58, 118.66], ["M9", 218.58, 122.66],
  ["M9", 208.58, 156.66], ["M9", 208.58, 160.66], ["M9", 208.58, 164.66], ["M9", 208.58, 168.66], ["M9", 208.58, 172.66],
  ["M9", 213.58, 156.66], ["M9", 213.58, 160.66], ["M9", 213.58, 164.66], ["M9", 213.58, 168.66], ["M9", 213.58, 172.66],
  ["M9", 218.58, 156.66], ["M9", 218.58, 160.66], ["M9", 218.58, 164.66], ["M9", 218.58, 168.66], ["M9", 218.58, 172.66],
  ["M9", 208.58, 206.66], ["M9", 208.58, 210.66], ["M9", 208.58, 214.66], ["M9", 208.58, 218.66], ["M9", 208.58, 222.66],
  ["M9", 213.58, 206.66], ["M9", 213.58, 210.66], ["M9", 213.58, 214.66], ["M9", 213.58, 218.66], ["M9", 213.58, 222.66],
  ["M9", 218.58, 206.66], ["M9", 218.58, 210.66], ["M9", 218.58, 214.66], ["M9", 218.58, 218.66], ["M9", 218.58, 222.66],
  ["M9", 258.58, 6.66], ["M9", 258.58, 10.66], ["M9", 258.58, 14.66], ["M9", 258.58, 18.66], ["M9", 258.58, 22.66],
  ["M9", 263.58, 6.66], ["M9", 263.58, 10.66], ["M9", 263.58, 14.66], ["M9", 263.58, 18.66], ["M9", 263.58, 22.66],
  ["M9", 268.58, 6.66], ["M9", 268.58, 10.66], ["M9", 268.58, 14.66], ["M9", 268.58, 18.66], ["M9", 268.58, 22.66],
  ["M9", 258.58, 56.66], ["M9", 258.58, 60.66], ["M9", 258.58, 64.66], ["M9", 258.58, 68.66], ["M9", 258.58, 72.66],
  ["M9", 263.58, 56.66], ["M9", 263.58, 60.66], ["M9", 263.58, 64.66], ["M9", 263.58, 68.66], ["M9", 263.58, 72.66],
  ["M9", 268.58, 56.66], ["M9", 268.58, 60.66], ["M9", 268.58, 64.66], ["M9", 268.58, 68.66], ["M9", 268.58, 72.66],
  ["M9", 258.58, 106.66], ["M9", 258.58, 110.66], ["M9", 258.58, 114.66], ["M9", 258.58, 118.66], ["M9", 258.58, 122.66],
  ["M9", 263.58, 106.66], ["M9", 263.58, 110.66], ["M9", 263.58, 114.66], ["M9", 263.58, 118.66], ["M9", 263.58, 122.66],
  ["M9", 268.58, 106.66], ["M9", 268.58, 110.66], ["M9", 268.58, 114.66], ["M9", 268.58, 118.66], ["M9", 268.58, 122.66],
  ["M9", 258.58, 156.66], ["M9", 258.58, 160.66], ["M9", 258.58, 164.66], ["M9", 258.58, 168.66], ["M9", 258.58, 172.66],
  ["M9", 263.58, 156.66], ["M9", 263.58, 160.66], ["M9", 263.58, 164.66], ["M9", 263.58, 168.66], ["M9", 263.58, 172.66],
  ["M9", 268.58, 156.66], ["M9", 268.58, 160.66], ["M9", 268.58, 164.66], ["M9", 268.58, 168.66], ["M9", 268.58, 172.66],
  ["M9", 258.58, 206.66], ["M9", 258.58, 210.66], ["M9", 258.58, 214.66], ["M9", 258.58, 218.66], ["M9", 258.58, 222.66],
  ["M9", 263.58, 206.66], ["M9", 263.58, 210.66], ["M9", 263.58, 214.66], ["M9", 263.58, 218.66], ["M9", 263.58, 222.66],
  ["M9", 268.58, 206.66], ["M9", 268.58, 210.66], ["M9", 268.58, 214.66], ["M9", 268.58, 218.66], ["M9", 268.58, 222.66],
  ["M9", 308.58, 6.66], ["M9", 308.58, 10.66], ["M9", 308.58, 14.66], ["M9", 308.58, 18.66], ["M9", 308.58, 22.66],
  ["M9", 313.58, 6.66], ["M9", 313.58, 10.66], ["M9", 313.58, 14.66], ["M9", 313.58, 18.66], ["M9", 313.58, 22.66],
  ["M9", 318.58, 6.66], ["M9", 318.58, 10.66], ["M9", 318.58, 14.66], ["M9", 318.58, 18.66], ["M9", 318.58, 22.66],
  ["M9", 308.58, 56.66], ["M9", 308.58, 60.66], ["M9", 308.58, 64.66], ["M9", 308.58, 68.66], ["M9", 308.58, 72.66],
  ["M9", 313.58, 56.66], ["M9", 313.58, 60.66], ["M9", 313.58, 64.66], ["M9", 313.58, 68.66], ["M9", 313.58, 72.66],
  ["M9", 318.58, 56.66], ["M9", 318.58, 60.66], ["M9", 318.58, 64.66], ["M9", 318.58, 68.66], ["M9", 318.58, 72.66],
  ["M9", 308.58, 106.66], ["M9", 308.58, 110.66], ["M9", 308.58, 114.66], ["M9", 308.58, 118.66], ["M9", 308.58, 122.66],
  ["M9", 313.58, 106.66], ["M9", 313.58, 110.66], ["M9", 313.58, 114.66], ["M9", 313.58, 118.66], ["M9", 313.58, 122.66],
  ["M9", 318.58, 106.66], ["M9", 318.58, 110.66], ["M9", 318.58, 114.66], ["M9", 318.58, 118.66], ["M9", 318.58, 122.66],
  ["M9", 308.58, 156.66], ["M9", 308.58, 160.66], ["M9", 308.58, 164.66], ["M9", 308.58, 168.66], ["M9", 308.58, 172.66],
  ["M9", 313.58, 156.66], ["M9", 313.58, 160.66], ["M9", 313.58, 164.66], ["M9", 313.58, 168.66], ["M9", 313.58, 172.66],
  ["M9", 318.58, 156.66], ["M9", 318.58, 160.66], ["M9", 318.58, 164.66], ["M9", 318.58, 168.66], ["M9", 318.58, 172.66],
  ["M9", 308.58, 206.66], ["M9", 308.58, 210.66], ["M9", 308.58, 214.66], ["M9", 308.58, 218.66], ["M9", 308.58, 222.66],
  ["M9", 313.58, 206.66], ["M9", 313.58, 210.66], ["M9", 313.58, 214.66], ["M9", 313.58, 218.66], ["M9", 313.58, 222.66],
  ["M9", 318.58, 206.66], ["M9", 318.58, 210.66], ["M9", 318.58, 214.66], ["M9", 318.58, 218.66], ["M9", 318.58, 222.66],
  ["M9", 358.58, 6.66], ["M9", 358.58, 10.66], ["M9", 358.58, 14.66], ["M9", 358.58, 18.66], ["M9", 358.58, 22.66],
  ["M9", 363.58, 6.66], ["M9", 363.58, 10.66], ["M9", 363.58, 14.66], ["M9", 363.58, 18.66], ["M9", 363.58, 22.66],
  ["M9", 368.58, 6.66], ["M9", 368.58, 10.66], ["M9", 368.58, 14.66], ["M9", 368.58, 18.66], ["M9", 368.58, 22.66],
  ["M9", 358.58, 56.66], ["M9", 358.58, 60.66], ["M9", 358.58, 64.66], ["M9", 358.58, 68.66], ["M9", 358.58, 72.66],
  ["M9", 363.58, 56.66], ["M9", 363.58, 60.66], ["M9", 363.58, 64.66], ["M9", 363.58, 68.66], ["M9", 363.58, 72.66],
  ["M9", 368.58, 56.66], ["M9", 368.58, 60.66], ["M9", 368.58, 64.66], ["M9", 368.58, 68.66], ["M9", 368.58, 72.66],
  ["M9", 358.58, 106.66], ["M9", 358.58, 110.66], ["M9", 358.58, 114.66], ["M9", 358.58, 118.66], ["M9", 358.58, 122.66],
  ["M9", 363.58, 106.66], ["M9", 363.58, 110.66], ["M9", 363.58, 114.66], ["M9", 363.58, 118.66], ["M9", 363.58, 122.66],
  ["M9", 368.58, 106.66], ["M9", 368.58, 110.66], ["M9", 368.58, 114.66], ["M9", 368.58, 118.66], ["M9", 368.58, 122.66],
  ["M9", 358.58, 156.66], ["M9", 358.58, 160.66], ["M9", 358.58, 164.66], ["M9", 358.58, 168.66], ["M9", 358.58, 172.66],
  ["M9", 363.58, 156.66], ["M9", 363.58, 160.66], ["M9", 363.58, 164.66], ["M9", 363.58, 168.66], ["M9", 363.58, 172.66],
  ["M9", 368.58, 156.66], ["M9", 368.58, 160.66], ["M9", 368.58, 164.66], ["M9", 368.58, 168.66], ["M9", 368.58, 172.66],
  ["M9", 358.58, 206.66], ["M9", 358.58, 210.66], ["M9", 358.58, 214.66], ["M9", 358.58, 218.66], ["M9", 358.58, 222.66],
  ["M9", 363.58, 206.66], ["M9", 363.58, 210.66], ["M9", 363.58, 214.66], ["M9", 363.58, 218.66], ["M9", 363.58, 222.66],
  ["M9", 368.58, 206.66], ["M9", 368.58, 210.66], ["M9", 368.58, 214.66], ["M9", 368.58, 218.66], ["M9", 368.58, 222.66],
  ["M9", 408.58, 6.66], ["M9", 408.58, 10.66], ["M9", 408.58, 14.66], ["M9", 408.58, 18.66], ["M9", 408.58, 22.66],
  ["M9", 413.58, 6.66], ["M9", 413.58, 10.66], ["M9", 413.58, 14.66], ["M9", 413.58, 18.66], ["M9", 413.58, 22.66],
  ["M9", 418.58, 6.66], ["M9", 418.58, 10.66], ["M9", 418.58, 14.66], ["M9", 418.58, 18.66], ["M9", 418.58, 22.66],
  ["M9", 408.58, 56.66], ["M9", 408.58, 60.66], ["M9", 408.58, 64.66], ["M9", 408.58, 68.66], ["M9", 408.58, 72.66],
  ["M9", 413.58, 56.66], ["M9", 413.58, 60.66], ["M9", 413.58, 64.66], ["M9", 413.58, 68.66], ["M9", 413.58, 72.66],
  ["M9", 418.58, 56.66], ["M9", 418.58, 60.66], ["M9", 418.58, 64.66], ["M9", 418.58, 68.66], ["M9", 418.58, 72.66],
  ["M9", 408.58, 106.66], ["M9", 408.58, 110.66], ["M9", 408.58, 114.66], ["M9", 408.58, 118.66], ["M9", 408.58, 122.66],
  ["M9", 413.58, 106.66], ["M9", 413.58, 110.66], ["M9", 413.58, 114.66], ["M9", 413.58, 118.66], ["M9", 413.58, 122.66],
  ["M9", 418.58, 106.66], ["M9", 418.58, 110.66], ["M9", 418.58, 114.66], ["M9", 418.58, 118.66], ["M9", 418.58, 122.66],
  ["M9", 408.58, 156.66], ["M9", 408.58, 160.66], ["M9", 408.58, 164.66], ["M9", 408.58, 168.66], ["M9", 408.58, 172.66],
  ["M9", 413.58, 156.66], ["M9", 413.58, 160.66], ["M9", 413.58, 164.66], ["M9", 413.58, 168.66], ["M9", 413.58, 172.66],
  ["M9", 418.58, 156.66], ["M9", 418.58, 160.66], ["M9", 418.58, 164.66], ["M9", 418.58, 168.66], ["M9", 418.58, 172.66],
  ["M9", 408.58, 206.66], ["M9", 408.58, 210.66], ["M9", 408.58, 214.66], ["M9", 408.58, 218.66], ["M9", 408.58, 222.66],
  ["M9", 413.58, 206.66], ["M9", 413.58, 210.66], ["M9", 413.58, 214.66], ["M9", 413.58, 218.66], ["M9", 413.58, 222.66],
  ["M9", 418.58, 206.66], ["M9", 418.58, 210.66], ["M9", 418.58, 214.66], ["M9", 418.58, 218.66], ["M9", 418.58, 222.66],
  ["M9", 458.58, 6.66], ["M9", 458.58, 10.66], ["M9", 458.58, 14.66], ["M9", 458.58, 18.66], ["M9", 458.58, 22.66],
  ["M9", 463.58, 6.66], ["M9", 463.58, 10.66], ["M9", 463.58, 14.66], ["M9", 463.58, 18.66], ["M9", 463.58, 22.66],
  ["M9", 468.58, 6.66], ["M9", 468.58, 10.66], ["M9", 468.58, 14.66], ["M9", 468.58, 18.66], ["M9", 468.58, 22.66],
  ["M9", 458.58, 56.66], ["M9", 458.58, 60.66], ["M9", 458.58, 64.66], ["M9", 458.58, 68.66], ["M9", 458.58, 72.66],
  ["M9", 463.58, 56.66], ["M9", 463.58, 60.66], ["M9", 463.58, 64.66], ["M9", 463.58, 68.66], ["M9", 463.58, 72.66],
  ["M9", 468.58, 56.66], ["M9", 468.58, 60.66], ["M9", 468.58, 64.66], ["M9", 468.58, 68.66], ["M9", 468.58, 72.66],
  ["M9", 458.58, 106.66], ["M9", 458.58, 110.66], ["M9", 458.58, 114.66], ["M9", 458.58, 118.66], ["M9", 458.58, 122.66],
  ["M9", 463.58, 106.66], ["M9", 463.58, 110.66], ["M9", 463.58, 114.66], ["M9", 463.58, 118.66], ["M9", 463.58, 122.66],
  ["M9", 468.58, 106.66], ["M9", 468.58, 110.66], ["M9", 468.58, 114.66], ["M9", 468.58, 118.66], ["M9", 468.58, 122.66],
  ["M9", 458.58, 156.66], ["M9", 458.58, 160.66], ["M9", 458.58, 164.66], ["M9", 458.58, 168.66], ["M9", 458.58, 172.66],
  ["M9", 463.58, 156.66], ["M9", 463.58, 160.66], ["M9", 463.58, 164.66], ["M9", 463.58, 168.66], ["M9", 463.58, 172.66],
  ["M9", 468.58, 156.66], ["M9", 468.58, 160.66], ["M9", 468.58, 164.66], ["M9", 468.58, 168.66], ["M9", 468.58, 172.66],
  ["M9", 458.58, 206.66], ["M9", 458.58, 210.66], ["M9", 458.58, 214.66], ["M9", 458.58, 218.66], ["M9", 458.58, 222.66],
  ["M9", 463.58, 206.66], ["M9", 463.58, 210.66], ["M9", 463.58, 214.66], ["M9", 463.58, 218.66], ["M9", 463.58, 222.66],
  ["M9", 468.58, 206.66], ["M9", 468.58, 210.66], ["M9", 468.58, 214.66], ["M9", 468.58, 218.66], ["M9", 468.58, 222.66],
]
