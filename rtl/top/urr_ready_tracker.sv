// Core ready after every slice has finished its sweep

module urr_ready_tracker #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_SLICES-1:0] init_done,
  output logic                  ready
);

  logic [NUM_SLICES-1:0] init_seen_q;
  logic                  ready_q;

  // Only an init_done seen after the release counts, because these flops
  // leave reset in the same cycle as the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen_q <= '0;
      ready_q <= 1'b0;
    end else begin
      init_seen_q <= init_seen_q | init_done;
      ready_q <= &init_seen_q;
    end
  end

  assign ready = ready_q;

endmodule
