// Register port and local registers, mgmt domain

module urr_reg_block
  import urr_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 reg_req,
  input  logic                 reg_write,
  // address bits 1:0 and data bits 31:28 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // mailbox
  output logic                 cmd_start,
  output logic [2:0]           cmd_opcode,
  output logic [SESSION_W-1:0] cmd_session,
  output logic [DESC_W-1:0]    arg,
  input  logic                 cmd_done,
  input  logic [1:0]           cmd_status,
  input  logic [DESC_W-1:0]    cmd_data,
  input  logic                 core_ready,
  input  logic                 core_busy,
  input  logic                 core_reset_seen
);

  localparam logic [31:0] ID_VALUE = 32'h5552_0100 + 32'(NUM_SLICES);

  logic        cmd_pending_q;
  logic        accept;
  logic [11:0] word_addr;
  logic        cmd_write;
  logic        local_ack;
  logic        reset_seen_q;
  logic [31:0] read_value;
  logic [1:0]  result_status_q;
  logic [DESC_W-1:0] result_data_q;

  // access decode, ignored while a command is in progress
  assign accept = reg_req && !cmd_pending_q;
  assign word_addr = {reg_addr[11:2], 2'b00};
  assign cmd_write = accept && reg_write && (word_addr == REG_CMD);
  assign local_ack = accept && !cmd_write;
  assign cmd_start = cmd_write;

  always_comb begin
    read_value = '0;
    case (word_addr)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {23'd0, reset_seen_q, 6'd0, core_busy, core_ready};
      REG_ARG: read_value = {4'd0, arg};
      REG_CMD: read_value = {6'd0, cmd_session, 13'd0, cmd_opcode};
      REG_RESULT: read_value = {2'd0, result_status_q, result_data_q};
      default: read_value = '0;
    endcase
  end

  // control and small registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending_q <= 1'b0;
      reset_seen_q <= 1'b0;
      cmd_opcode <= '0;
      cmd_session <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (cmd_write) begin
        cmd_pending_q <= 1'b1;
        cmd_opcode <= reg_wdata[2:0];
        cmd_session <= reg_wdata[25:16];
      end else if (cmd_done) begin
        cmd_pending_q <= 1'b0;
      end

      // a new reset wins over a clear in the same cycle
      if (core_reset_seen) begin
        reset_seen_q <= 1'b1;
      end else if (local_ack && reg_write && word_addr == REG_STATUS && reg_wdata[8]) begin
        reset_seen_q <= 1'b0;
      end

      reg_ack <= local_ack || cmd_done;
      if (local_ack && !reg_write) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  // ARG and RESULT
  urr_gated_reg #(
    .WIDTH(DESC_W),
    .HAS_RESET(1'b1)
  ) u_arg (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(local_ack && reg_write && word_addr == REG_ARG),
    .d(reg_wdata[DESC_W-1:0]),
    .q(arg)
  );

  urr_gated_reg #(
    .WIDTH(2 + DESC_W),
    .HAS_RESET(1'b1)
  ) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(cmd_done),
    .d({cmd_status, cmd_data}),
    .q({result_status_q, result_data_q})
  );

endmodule
