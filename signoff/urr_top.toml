include = "signoff/urr_top.limits.toml"
design = "design.json"

[files]
synth = "build/urr_top/synth/urr_top.v"
def = "build/urr_top/final/urr_top.def"
gds = "build/urr_top/final/urr_top.gds"

[[macro]]
name = "urr_slice"
lef = "build/pnr/urr_slice/views/urr_slice.lef"
gds = "build/urr_slice/final/urr_slice.gds"
lib = { slow = "build/pnr/urr_slice/views/urr_slice_slow.lib", typical = "build/pnr/urr_slice/views/urr_slice_typical.lib", fast = "build/pnr/urr_slice/views/urr_slice_fast.lib" }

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

[[coverage.exclude]]
module = "urr_drop_counter"
text = ["sum > COUNT_MAX"]
reason = "With eight slices every 10-bit session index is in range, so no event is dropped and the count stays at zero. With fewer slices the saturation would still need 2^28 drops, at least 2^27 cycles, which no bench run can afford."

[[coverage.exclude]]
module = "urr_snapshot_ctrl"
text = ["if (have_op_credit) begin"]
reason = "The descriptor operation and the flip are only issued with all eight operation credits back. A credit returns 2 cycles after its grant, while the response that ends the previous operation or record reaches the controller at least 7 cycles after the grant, so neither wait can see zero credits."

[[coverage.exclude]]
module = "urr_snapshot_ctrl"
text = ["default: begin"]
reason = "The state register leaves reset as IDLE and is only loaded from the named states, so the six unused codes of the 4-bit state never occur."
