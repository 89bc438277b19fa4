// Per-slice round-robin arbiter and operation register

module urr_arbiter
  import urr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ul_valid,
  input  logic [OP_DATA_W-1:0] ul_data,
  output logic                 ul_pop,
  input  logic                 dl_valid,
  input  logic [OP_DATA_W-1:0] dl_data,
  output logic                 dl_pop,
  input  logic                 ctrl_valid,
  input  logic [OP_KIND_W-1:0] ctrl_kind,
  input  logic [OP_DATA_W-1:0] ctrl_data,
  output logic                 ctrl_pop,

  output logic                 op_valid,
  output logic [OP_KIND_W-1:0] op_kind,
  output logic [OP_DATA_W-1:0] op_data
);

  localparam int PAYLOAD_W = OP_KIND_W + OP_DATA_W;

  // one-hot order: uplink, downlink, controller
  logic [2:0]           request;
  logic [2:0]           grant;
  logic                 last_ul_q;
  logic                 last_dl_q;
  logic [PAYLOAD_W-1:0] granted_payload;

  assign request = {ctrl_valid, dl_valid, ul_valid};

  // rotate priority to the requestor after the last one served
  always_comb begin
    grant = 3'b000;
    if (last_ul_q) begin
      if (request[1]) grant = 3'b010;
      else if (request[2]) grant = 3'b100;
      else if (request[0]) grant = 3'b001;
    end else if (last_dl_q) begin
      if (request[2]) grant = 3'b100;
      else if (request[0]) grant = 3'b001;
      else if (request[1]) grant = 3'b010;
    end else begin
      if (request[0]) grant = 3'b001;
      else if (request[1]) grant = 3'b010;
      else if (request[2]) grant = 3'b100;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ul_q <= 1'b0;
      last_dl_q <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      if (grant != 3'b000) begin
        last_ul_q <= grant[0];
        last_dl_q <= grant[1];
      end
      op_valid <= (grant != 3'b000);
    end
  end

  always_comb begin
    granted_payload = {ctrl_kind, ctrl_data};
    if (grant[0]) begin
      granted_payload = {OP_EVENT, ul_data};
    end else if (grant[1]) begin
      granted_payload = {OP_EVENT, dl_data};
    end
  end

  urr_gated_reg #(
    .WIDTH(PAYLOAD_W)
  ) u_operation (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(grant != 3'b000),
    .d(granted_payload),
    .q({op_kind, op_data})
  );

  assign ul_pop = grant[0];
  assign dl_pop = grant[1];
  assign ctrl_pop = grant[2];

endmodule
