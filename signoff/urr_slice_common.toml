# urr_slice: what its sign-off runs share
include = "signoff/urr_slice.limits.toml"

[files]
synth = "build/urr_slice/synth/urr_slice.v"
def = "build/urr_slice/final/urr_slice.def"
gds = "build/urr_slice/final/urr_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/urr_slice.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/urr_slice.sdc"]
vars = { mode = "shift" }

# port budgets of the partition: half the period on each side of the pin
# edge, until the top's placement gives the spine's share
[[timing.port]]
name = ["rst_n", "op_*", "rsp_*", "init_done", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist"

# directed cases at the slice's own pins, in orders the top never issues
[[extra_bench]]
top = "urr_slice_tb"
files = ["tests/urr_slice_tb.sv"]
plusargs = ["+test=slice_directed"]
timescale = "1ns/1ps"

# Release 2.0 margins, the project's own goals above the limits: sign-off
# setup and hold in both modes, and the clock-pin slew at the typical corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_slew_ps"
max = 54.0
