// Register bank behind its own clock gate

module urr_gated_reg #(
  parameter int WIDTH = 16,
  parameter bit HAS_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             gate_enable;
  logic [WIDTH-1:0] next_value;
  logic             gated_clk;

  // reset folded into the gate enable
  if (HAS_RESET) begin : g_reset
    assign gate_enable = load | ~rst_n;
    assign next_value = rst_n ? d : RESET_VALUE;
  end else begin : g_no_reset
    assign gate_enable = load;
    assign next_value = d;
  end

  urr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= next_value;
  end

endmodule
