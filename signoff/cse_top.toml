include = "signoff/cse_top.limits.toml"
design = "design.json"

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
lef = "build/cse_slice/abstract/cse_slice.lef"
lib = { slow = "build/cse_slice/abstract/cse_slice_slow.lib", typical = "build/cse_slice/abstract/cse_slice_typical.lib", fast = "build/cse_slice/abstract/cse_slice_fast.lib" }
