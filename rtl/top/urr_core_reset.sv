// Core reset synchronizer and stretcher

module urr_core_reset #(
  parameter int STRETCH_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic hold_n,
  output logic reset_n
);

  localparam int COUNT_W = $clog2(STRETCH_CYCLES);
  localparam logic [COUNT_W-1:0] COUNT_LAST = COUNT_W'(STRETCH_CYCLES - 1);

  logic               sampled_n;
  logic [COUNT_W-1:0] stretch_count;
  logic               reset_n_q;

  // The synchronizer's output falls with the input, so that the reset
  // pipelines hold every region in reset from the first edge after the fall.
  urr_reset_sync u_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .reset_n(sampled_n)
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

  assign hold_n = sampled_n;
  assign reset_n = reset_n_q;

endmodule
