// Register stage with a reset valid bit and a gated payload

module urr_pipe_stage #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // payload only moves with a valid, so it needs no reset
  urr_gated_reg #(
    .WIDTH(WIDTH)
  ) u_payload (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(in_valid),
    .d(in_data),
    .q(out_data)
  );

endmodule
