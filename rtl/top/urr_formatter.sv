// Snapshot record formatter and report stream output
//
// The controller writes a header beat and the slices' entry responses follow
// in order. Every beat takes one buffer entry, for which the controller holds
// a credit, and the credit comes back when the beat moves to the output
// register. The output register drives the report stream directly.

module urr_formatter
  import urr_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              header_valid,
  input  logic [BEAT_W-1:0] header_data,
  input  logic [7:0]        header_count,
  input  logic              entry_valid,
  input  logic [BEAT_W-1:0] entry_data,

  output logic              credit_return,
  output logic              record_done,

  output logic              rpt_tvalid,
  input  logic              rpt_tready,
  output logic [BEAT_W-1:0] rpt_tdata,
  output logic              rpt_tlast,
  output logic              rpt_tuser
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam logic [PTR_W-1:0] PTR_LAST = PTR_W'(DEPTH - 1);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLOT_W = BEAT_W + 2;

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               not_empty_q;
  logic [7:0]         entries_left;
  logic               write;
  logic               last_entry;
  logic [SLOT_W-1:0]  write_slot;
  logic [SLOT_W-1:0]  slot_q [DEPTH];
  logic               pop;
  logic               out_valid_q;
  logic               out_last_q;
  logic               out_user_q;
  logic [BEAT_W-1:0]  out_data_q;
  // The head slot is kept as a word of its own, so that synthesis builds
  // the read of the buffer before the output register's load and not around
  // it: rpt_tready then reaches each output register through the load's
  // fan-out and one choice, not through the read's select logic.
  (* keep *) logic [SLOT_W-1:0] head_slot;
  logic [SLOT_W-1:0]  read_table [2**PTR_W];

  // buffer write, header or entry
  assign write = header_valid || entry_valid;
  assign last_entry = entry_valid && (entries_left == 8'd1);

  always_comb begin
    if (header_valid) begin
      write_slot = {1'b1, 1'b0, header_data};
    end else begin
      write_slot = {1'b0, last_entry, entry_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_left <= '0;
      record_done <= 1'b0;
    end else begin
      if (header_valid) begin
        entries_left <= header_count;
      end else if (entry_valid) begin
        entries_left <= entries_left - 1'b1;
      end
      record_done <= last_entry;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    urr_gated_reg #(
      .WIDTH(SLOT_W)
    ) u_slot (
      .clk(clk),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .load(write && (write_ptr == PTR_W'(i))),
      .d(write_slot),
      .q(slot_q[i])
    );
  end

  // move the head to the output register when it is free or taken
  assign pop = not_empty_q && (!out_valid_q || rpt_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      not_empty_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_user_q <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PTR_LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_LAST) ? '0 : read_ptr + 1'b1;
      end
      if (write && !pop) begin
        count <= count + 1'b1;
        not_empty_q <= 1'b1;
      end else if (pop && !write) begin
        count <= count - 1'b1;
        not_empty_q <= (count != COUNT_W'(1));
      end
      if (pop) begin
        out_valid_q <= 1'b1;
        out_user_q <= head_slot[BEAT_W+1];
        out_last_q <= head_slot[BEAT_W];
      end else if (rpt_tready) begin
        out_valid_q <= 1'b0;
      end
      credit_return <= pop;
    end
  end

  // read pointers past the last slot never occur; they read zero so that
  // the mux has no unknown arms
  always_comb begin
    for (int i = 0; i < 2**PTR_W; i++) begin
      read_table[i] = (i < DEPTH) ? slot_q[i] : '0;
    end
  end

  assign head_slot = read_table[read_ptr];

  // Data resets too, so that the port is never unknown. The word loads on
  // rpt_tready in the same cycle, so it has no clock gate: the gate would be
  // clocked a whole gated branch ahead of its flops and leave the port path
  // no time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (pop) begin
      out_data_q <= head_slot[BEAT_W-1:0];
    end
  end

  assign rpt_tdata = out_data_q;
  assign rpt_tvalid = out_valid_q;
  assign rpt_tuser = out_user_q;
  assign rpt_tlast = out_last_q;

endmodule
