// Registered reset distribution to one region

module urr_reset_pipe #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic hold_n,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [DEPTH-1:0] stage_q;

  // hold_n is the core reset synchronizer's output, which falls with
  // core_rst_n. It empties the pipeline and holds the region in reset at
  // once; the release still comes DEPTH edges after the stretched reset's.
  always_ff @(posedge clk) begin
    if (!hold_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[DEPTH-2:0], reset_in_n};
    end
  end

  assign reset_out_n = stage_q[DEPTH-1] & hold_n;

endmodule
