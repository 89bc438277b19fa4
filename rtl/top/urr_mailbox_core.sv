// Command mailbox, core side
//
// The request arrives through a synchronizer, and the command fields, which
// the mgmt side holds stable while its request is up, are captured in the
// cycle the request is first seen. The response is loaded in the cycle the
// acknowledge is raised, and the acknowledge drops once the request has.
//
// A request is taken only after the request has been seen low while the
// core was ready (armed). The request synchronizer leaves reset at 1, so a
// request that is still up from before a core reset, or one raised on a
// stale ready level during the reset, is never taken. Until that request
// drops, the ready level that the mgmt side sees stays low, so the mgmt side
// always sees the reset while its request is up, whatever its clock, and ends
// that access with RESET.

module urr_mailbox_core
  import urr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ready,

  // mgmt-domain handshake
  input  logic                 request_async,
  input  logic [2:0]           request_opcode,
  input  logic [SESSION_W-1:0] request_session,
  input  logic [DESC_W-1:0]    request_arg,
  output logic                 ack,
  output logic                 busy,
  output logic                 port_ready,
  output logic [1:0]           response_status,
  output logic [DESC_W-1:0]    response_data,

  // controller
  output logic                 cmd_valid,
  output logic [2:0]           cmd_opcode,
  output logic [SESSION_W-1:0] cmd_session,
  output logic [DESC_W-1:0]    cmd_arg,
  input  logic                 done,
  input  logic [1:0]           done_status,
  input  logic [DESC_W-1:0]    done_data
);

  localparam int CMD_W = 3 + SESSION_W + DESC_W;

  logic request_sync;
  logic armed_q;
  logic executing_q;
  logic ack_q;
  logic busy_q;
  logic port_ready_q;
  logic capture;
  logic armed_next;
  logic executing_next;
  logic ack_next;

  urr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_async),
    .q(request_sync)
  );

  assign capture = request_sync && armed_q && ready && !executing_q && !ack_q;
  assign armed_next = (!request_sync && ready) || (armed_q && !capture);
  assign executing_next = capture || (executing_q && !done);
  assign ack_next = (executing_q && done) || (ack_q && request_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      executing_q <= 1'b0;
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      armed_q <= armed_next;
      executing_q <= executing_next;
      ack_q <= ack_next;
      busy_q <= executing_next || ack_next;
      // Ready for the mgmt side: the core is ready and the mailbox is armed
      // or serving a request. Low while a request from before the reset is
      // still up.
      port_ready_q <= ready && (armed_next || executing_next || ack_next);
    end
  end

  // command fields, valid while executing
  urr_gated_reg #(
    .WIDTH(CMD_W)
  ) u_command (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(capture),
    .d({request_opcode, request_session, request_arg}),
    .q({cmd_opcode, cmd_session, cmd_arg})
  );

  // The response has no reset and no reset term in its load, so a response
  // raised just before a core reset stays readable until mgmt takes it.
  urr_gated_reg #(
    .WIDTH(2 + DESC_W)
  ) u_response (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(executing_q && done),
    .d({done_status, done_data}),
    .q({response_status, response_data})
  );

  assign cmd_valid = executing_q;
  assign ack = ack_q;
  assign busy = busy_q;
  assign port_ready = port_ready_q;

endmodule
