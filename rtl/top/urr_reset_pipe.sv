// Registered reset distribution to one region

module urr_reset_pipe #(
  parameter int DEPTH = 3,
  parameter bit GATED = 1'b1
) (
  input  logic clk,
  input  logic hold_n,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [DEPTH-1:0] stage_q;

  // hold_n is the core reset synchronizer's output, which falls with
  // core_rst_n. It empties the pipeline, and a gated pipeline's output falls
  // with it at once. An ungated one, for a region that no port reaches
  // directly, falls on the next edge from its last stage, so that the reset
  // reaches that region's registers from a register. Either releases DEPTH
  // edges after the stretched reset.
  always_ff @(posedge clk) begin
    if (!hold_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[DEPTH-2:0], reset_in_n};
    end
  end

  assign reset_out_n = GATED ? (stage_q[DEPTH-1] & hold_n) : stage_q[DEPTH-1];

endmodule
