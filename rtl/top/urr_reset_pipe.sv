// Registered reset distribution to one region

module urr_reset_pipe #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [DEPTH-1:0] stage_q;

  // these flops carry the reset itself and clear once it has been held
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[DEPTH-2:0], reset_in_n};
  end

  assign reset_out_n = stage_q[DEPTH-1];

endmodule
