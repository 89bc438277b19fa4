// Saturating count of events dropped for an out-of-range session

module urr_drop_counter #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ul_drop,
  input  logic             dl_drop,
  output logic [WIDTH-1:0] count
);

  localparam logic [WIDTH:0] COUNT_MAX = {1'b0, {WIDTH{1'b1}}};

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + {{WIDTH{1'b0}}, ul_drop} + {{WIDTH{1'b0}}, dl_drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum > COUNT_MAX) begin
      count <= COUNT_MAX[WIDTH-1:0];
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
