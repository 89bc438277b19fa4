// Reset synchronizer: the output falls with the input at once and rises on
// the second clock edge after the input has risen

module urr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic reset_n
);

  logic meta_q;
  logic sync_q;

  // The two flops of each reset synchronizer are the design's only ones with
  // an asynchronous clear. The input's fall clears both at once; its rise
  // reaches meta_q, which may go metastable, and sync_q a cycle later.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign reset_n = sync_q;

endmodule
