include = "signoff/urr_top.limits.toml"
design = "design.json"

[files]
synth = "build/urr_top/synth/urr_top.v"
def = "build/urr_top/final/urr_top.def"
gds = "build/urr_top/final/urr_top.gds"

[[macro]]
name = "urr_slice"
lef = "build/urr_slice/views/urr_slice.lef"
gds = "build/urr_slice/final/urr_slice.gds"
lib = { slow = "build/urr_slice/views/urr_slice_slow.lib", typical = "build/urr_slice/views/urr_slice_typical.lib", fast = "build/urr_slice/views/urr_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/urr_top.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/urr_top.sdc"]
vars = { mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist"
