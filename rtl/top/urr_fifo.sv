// Small flop FIFO with one clock gate per entry

module urr_fifo #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 4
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

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] COUNT_FULL = COUNT_W'(DEPTH);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               not_empty_q;
  logic               full_q;
  logic [WIDTH-1:0]   entry_q [DEPTH];

  // pointers and flags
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
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      not_empty_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      not_empty_q <= (count_next != '0);
      full_q <= (count_next == COUNT_FULL);
    end
  end

  // storage, qualified by the count
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    urr_gated_reg #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .load(push && (write_ptr == PTR_W'(i))),
      .d(push_data),
      .q(entry_q[i])
    );
  end

  assign head_valid = not_empty_q;
  assign head_data = entry_q[read_ptr];
  assign full = full_q;

endmodule
