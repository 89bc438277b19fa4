// Response merge and register stage of one column

module urr_rsp_merge
  import urr_pkg::*;
#(
  parameter int INPUTS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // slices drive zero when idle
  input  logic [INPUTS-1:0]                slice_valid,
  input  logic [INPUTS-1:0][RSP_TAG_W-1:0] slice_tag,
  input  logic [INPUTS-1:0][BEAT_W-1:0]    slice_data,

  // the east stage holds its last data, so it is masked by its valid here
  input  logic                             east_valid,
  input  logic [RSP_TAG_W-1:0]             east_tag,
  input  logic [BEAT_W-1:0]                east_data,

  output logic                             out_valid,
  output logic [RSP_TAG_W-1:0]             out_tag,
  output logic [BEAT_W-1:0]                out_data
);

  logic                 merged_valid;
  logic [RSP_TAG_W-1:0] merged_tag;
  logic [BEAT_W-1:0]    merged_data;

  always_comb begin
    merged_valid = east_valid;
    merged_tag = east_valid ? east_tag : '0;
    merged_data = east_valid ? east_data : '0;
    for (int i = 0; i < INPUTS; i++) begin
      merged_valid = merged_valid | slice_valid[i];
      merged_tag = merged_tag | slice_tag[i];
      merged_data = merged_data | slice_data[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= merged_valid;
      out_tag <= merged_tag;
    end
  end

  urr_gated_reg #(
    .WIDTH(BEAT_W)
  ) u_data (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(merged_valid),
    .d(merged_data),
    .q(out_data)
  );

endmodule
