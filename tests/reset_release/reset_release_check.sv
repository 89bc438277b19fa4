// Two reset pipelines of each kind (gated, and ungated as for the slices)
// behind the core reset synchronizer, one of each pair fed with the
// synchronizer's rise three cycles late, give the same region reset in every
// cycle. A rise that takes up to four cycles to arrive therefore
// changes no register, which the multicycle path from the synchronizer in
// the top's constraints relies on.

module reset_release_check #(
  parameter int STRETCH_CYCLES = 16
) (
  input logic clk,
  input logic rst_in_n
);

  logic hold_n;
  logic reset_n;
  logic [2:0] hold_q;
  logic hold_late_n;
  logic region_n;
  logic region_late_n;
  logic slice_n;
  logic slice_late_n;
  logic first = 1'b1;

  urr_core_reset #(
    .STRETCH_CYCLES(STRETCH_CYCLES)
  ) u_core_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .hold_n(hold_n),
    .reset_n(reset_n)
  );

  // the rise three cycles late, the fall at once
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[1:0], hold_n};
  end

  assign hold_late_n = hold_n & (&hold_q);

  urr_reset_pipe u_pipe (
    .clk(clk),
    .hold_n(hold_n),
    .reset_in_n(reset_n),
    .reset_out_n(region_n)
  );

  urr_reset_pipe u_pipe_late (
    .clk(clk),
    .hold_n(hold_late_n),
    .reset_in_n(reset_n),
    .reset_out_n(region_late_n)
  );

  urr_reset_pipe #(
    .GATED(1'b0)
  ) u_slice_pipe (
    .clk(clk),
    .hold_n(hold_n),
    .reset_in_n(reset_n),
    .reset_out_n(slice_n)
  );

  urr_reset_pipe #(
    .GATED(1'b0)
  ) u_slice_pipe_late (
    .clk(clk),
    .hold_n(hold_late_n),
    .reset_in_n(reset_n),
    .reset_out_n(slice_late_n)
  );

  // the reset input is low in the first cycle
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_in_n);
    end
  end

  always_comb begin
    if (!first) begin
      assert (region_late_n == region_n);
      assert (slice_late_n == slice_n);
    end
  end

endmodule
