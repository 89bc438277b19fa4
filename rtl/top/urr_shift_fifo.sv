// Flop FIFO whose head is always entry 0, so readers see a register

module urr_shift_fifo #(
  parameter int WIDTH = 56,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] COUNT_FULL = COUNT_W'(DEPTH);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               not_empty_q;
  logic               full_q;
  logic [WIDTH-1:0]   entry_q [DEPTH];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      not_empty_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      count <= count_next;
      not_empty_q <= (count_next != '0);
      full_q <= (count_next == COUNT_FULL);
    end
  end

  // an entry takes the push when it is the first free one after a pop,
  // and otherwise takes its neighbour's value on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             take_push;
    logic             load;
    logic [WIDTH-1:0] next_value;

    assign take_push = push && (pop ? (count == COUNT_W'(i + 1)) : (count == COUNT_W'(i)));
    assign load = take_push || pop;

    if (i == DEPTH - 1) begin : g_last
      assign next_value = push_data;
    end else begin : g_inner
      assign next_value = take_push ? push_data : entry_q[i+1];
    end

    urr_gated_reg #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .load(load),
      .d(next_value),
      .q(entry_q[i])
    );
  end

  assign head_valid = not_empty_q;
  assign head_data = entry_q[0];
  assign full = full_q;

endmodule
