// Core reset synchronizer and stretcher

module urr_core_reset #(
  parameter int STRETCH_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic reset_n
);

  localparam int COUNT_W = $clog2(STRETCH_CYCLES);
  localparam logic [COUNT_W-1:0] COUNT_LAST = COUNT_W'(STRETCH_CYCLES - 1);

  logic               sampled_n;
  logic [COUNT_W-1:0] stretch_count;
  logic               reset_n_q;

  // The input is sampled like data, so the synchronizer itself has no reset.
  urr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_in_n),
    .q(sampled_n)
  );

  // stretch to the full length
  always_ff @(posedge clk) begin
    if (!sampled_n) begin
      stretch_count <= '0;
      reset_n_q <= 1'b0;
    end else begin
      if (stretch_count != COUNT_LAST) begin
        stretch_count <= stretch_count + 1'b1;
      end
      reset_n_q <= (stretch_count == COUNT_LAST);
    end
  end

  assign reset_n = reset_n_q;

endmodule
