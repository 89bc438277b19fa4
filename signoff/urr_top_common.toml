# urr_top: what the base layout and its ECOs share
include = "signoff/urr_top.limits.toml"

# Each slice draws what its own sign-off run reports, its SRAMs at the
# specification's 1.5 mW and 0.5 mW included. The slice's timing view carries
# no power, so without this the top's drop would leave the slices out.
[power]
macro_mw = { urr_slice = 23.0 }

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
hold = { scan_en = 0, "urr_slice/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist, through the top flops of each chain into its slice's first scan input, which the RTL ties low; with scan_en low no slice register takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox_core.ack_q", "u_mailbox_core.busy_q", "u_mailbox_core.port_ready_q", "u_mailbox_mgmt.request_q"]
gated_by = ["u_west_reset_pipe.stage_q[2]", "u_core_reset.u_sync.sync_q"]
reason = "The mailbox request and acknowledge, the mailbox ready level (core_ready) and core_busy each enter a two-flop synchronizer of the other domain. The core side's request synchronizer is cleared by the west-end core reset, the west reset pipeline's last stage gated by the core reset synchronizer's output."

[[crossing]]
scheme = "qualified"
from = ["u_mailbox_core.u_response.q", "u_mailbox_mgmt.u_hold.q"]
to = ["u_reg_block.u_result.q", "u_mailbox_core.u_command.q"]
reason = "The command and response words are held stable while the request is up, and each is loaded by an enable that follows the synchronized request or acknowledge."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
to = ["u_core_reset.u_sync.meta_q", "u_core_reset.u_sync.sync_q", "u_mgmt_reset_sync.meta_q", "u_mgmt_reset_sync.sync_q"]
reason = "Each asynchronous reset input reaches only the asynchronous clears of both flops of its own domain's two-flop reset synchronizer, whose first stage takes a constant 1, in every mode: the synchronizers are not on the scan chains."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "Register addresses are byte addresses whose bits 1:0 are ignored, and no writable register has bits above 27 (ARG holds 27:0, CMD 25:16 and 2:0, STATUS bit 8), as the interface's register map gives."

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
