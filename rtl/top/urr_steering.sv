// Event steering into one FIFO per slice and stream
//
// Each stream's ingress head is decoded into its owning slice and local
// session and written into that slice's FIFO for the stream. A stream stalls
// while the FIFO that its head needs is full, so its events stay in order.
// Out-of-range sessions are taken at once and reported as drops.

module urr_steering
  import urr_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int FIFO_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 ul_valid,
  input  logic [EVT_W-1:0]                     ul_data,
  output logic                                 ul_take,
  input  logic                                 dl_valid,
  input  logic [EVT_W-1:0]                     dl_data,
  output logic                                 dl_take,

  output logic [NUM_SLICES-1:0]                ul_head_valid,
  output logic [NUM_SLICES-1:0][OP_DATA_W-1:0] ul_head_data,
  input  logic [NUM_SLICES-1:0]                ul_pop,
  output logic [NUM_SLICES-1:0]                dl_head_valid,
  output logic [NUM_SLICES-1:0][OP_DATA_W-1:0] dl_head_data,
  input  logic [NUM_SLICES-1:0]                dl_pop,

  output logic                                 ul_drop,
  output logic                                 dl_drop
);

  localparam int SLICE_W = (NUM_SLICES > 1) ? $clog2(NUM_SLICES) : 1;
  localparam int SESSION_LIMIT = NUM_SLICES * 128;

  logic [SESSION_W-1:0]       ul_session;
  logic [SESSION_W-1:0]       dl_session;
  logic [SLICE_W-1:0]         ul_slice;
  logic [SLICE_W-1:0]         dl_slice;
  logic [OP_DATA_W-1:0]       ul_op_data;
  logic [OP_DATA_W-1:0]       dl_op_data;
  logic                       ul_in_range;
  logic                       dl_in_range;
  logic [NUM_SLICES-1:0]      ul_full;
  logic [NUM_SLICES-1:0]      dl_full;
  logic [NUM_SLICES-1:0]      ul_push;
  logic [NUM_SLICES-1:0]      dl_push;

  // owning slice and local session
  assign ul_session = ul_data[EVT_W-1 -: SESSION_W];
  assign dl_session = dl_data[EVT_W-1 -: SESSION_W];
  assign ul_slice = SLICE_W'(ul_session % SESSION_W'(NUM_SLICES));
  assign dl_slice = SLICE_W'(dl_session % SESSION_W'(NUM_SLICES));
  assign ul_op_data = {LOCAL_SESSION_W'(ul_session / SESSION_W'(NUM_SLICES)), ul_data[37:0]};
  assign dl_op_data = {LOCAL_SESSION_W'(dl_session / SESSION_W'(NUM_SLICES)), dl_data[37:0]};
  assign ul_in_range = (32'(ul_session) < SESSION_LIMIT);
  assign dl_in_range = (32'(dl_session) < SESSION_LIMIT);

  // take the head unless its FIFO is full
  assign ul_take = ul_valid && (!ul_in_range || !ul_full[ul_slice]);
  assign dl_take = dl_valid && (!dl_in_range || !dl_full[dl_slice]);
  assign ul_drop = ul_valid && !ul_in_range;
  assign dl_drop = dl_valid && !dl_in_range;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    assign ul_push[k] = ul_valid && ul_in_range && (ul_slice == SLICE_W'(k)) && !ul_full[k];
    assign dl_push[k] = dl_valid && dl_in_range && (dl_slice == SLICE_W'(k)) && !dl_full[k];

    urr_fifo #(
      .WIDTH(OP_DATA_W),
      .DEPTH(FIFO_DEPTH)
    ) u_ul_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(ul_push[k]),
      .push_data(ul_op_data),
      .pop(ul_pop[k]),
      .head_valid(ul_head_valid[k]),
      .head_data(ul_head_data[k]),
      .full(ul_full[k])
    );

    urr_fifo #(
      .WIDTH(OP_DATA_W),
      .DEPTH(FIFO_DEPTH)
    ) u_dl_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(dl_push[k]),
      .push_data(dl_op_data),
      .pop(dl_pop[k]),
      .head_valid(dl_head_valid[k]),
      .head_data(dl_head_data[k]),
      .full(dl_full[k])
    );
  end

endmodule
