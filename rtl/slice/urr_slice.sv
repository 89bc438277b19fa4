// Counter slice: 128 sessions with their flow, rating-group and session counters
//
// Every operation runs through five stages without a stall. S0 registers it
// and looks up its session's epoch bit, S1 flips the bit or picks the copies,
// starts the reads of the counter lanes that it touches and compares its rows
// with the operations ahead, S2 captures the words, S3 forwards and adds, and
// S4 writes back and drives the response. Each of the twelve counter macros has
// its own lane (table, copy and half), and the descriptor macros are read and
// written in S2. After reset an initialization sweep runs through the same
// lanes and writes zero everywhere.
module urr_slice
  import urr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 op_valid,
  input  logic [OP_KIND_W-1:0] op_kind,
  input  logic [OP_DATA_W-1:0] op_data,

  output logic                 rsp_valid,
  output logic [RSP_TAG_W-1:0] rsp_tag,
  output logic [BEAT_W-1:0]    rsp_data,

  output logic                 init_done,

  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]           scan_out
);

  // Lane number is table * 4 + copy * 2 + half. The upper half of a session
  // or rating-group entry (uplink) and flows 128 to 255 are half 1.
  localparam int NUM_LANES = 12;
  localparam int ROW_W = 7;
  localparam int NUM_TABLES = 3;

  // sweep
  logic             sweeping;
  logic [ROW_W-1:0] sweep_row;

  // S0
  logic                 s0_valid;
  logic [OP_KIND_W-1:0] s0_kind;
  logic [OP_DATA_W-1:0] s0_data;
  logic                 s0_clk;
  logic [LOCAL_SESSION_W-1:0] s0_session;
  logic                 s0_live;

  // S1
  logic                 s1_valid;
  logic                 s1_sweep;
  logic [OP_KIND_W-1:0] s1_kind;
  logic [OP_DATA_W-1:0] s1_data;
  logic [OP_DATA_W-1:0] s1_next_data;
  logic                 s1_clk;
  logic [LOCAL_SESSION_W-1:0] s1_session;
  logic [FLOW_W-1:0]    s1_flow;
  logic [RG_W-1:0]      s1_rating_group;
  logic                 s1_downlink;
  logic [LEN_W-1:0]     s1_length;
  logic [1:0]           s1_table;
  logic [NUM_TABLES-1:0][ROW_W-1:0] s1_rows;
  logic                 s1_live;
  logic                 s1_event;
  logic                 s1_flip;
  logic                 s1_entry;
  logic                 s1_merge_op;
  logic                 s1_desc_write;
  logic                 s1_desc_read;
  logic                 s1_desc_access;
  logic                 s1_any;
  logic                 s1_rsp_valid;
  logic [RSP_TAG_W-1:0] s1_rsp_tag;
  logic [NUM_LANES-1:0] s1_lane_valid;
  logic [NUM_LANES-1:0] s1_lane_clear;
  logic [NUM_LANES-1:0] s1_lane_merge;
  logic [NUM_LANES-1:0] s1_lane_report;
  logic [NUM_TABLES-1:0] s1_match_s2;
  logic [NUM_TABLES-1:0] s1_match_s3;
  logic [NUM_TABLES-1:0] s1_match_s4;
  logic [127:0]         epoch;

  // S2
  logic                 s2_any;
  logic                 s2_rsp_valid;
  logic [RSP_TAG_W-1:0] s2_rsp_tag;
  logic [NUM_TABLES-1:0][ROW_W-1:0] s2_rows;
  logic [LEN_W-1:0]     s2_length;
  logic                 s2_clk;
  logic [1:0]           s2_desc_enable;
  logic                 s2_desc_write;
  logic [5:0]           s2_desc_row;
  logic [DESC_W-1:0]    s2_desc_data;
  logic                 s2_desc_clk;
  logic [1:0][DESC_W-1:0] desc_read_data;

  // S3
  logic                 s3_any;
  logic                 s3_rsp_valid;
  logic [RSP_TAG_W-1:0] s3_rsp_tag;
  logic [NUM_TABLES-1:0][ROW_W-1:0] s3_rows;
  logic [LEN_W-1:0]     s3_length;
  logic                 s3_clk;
  logic [1:0]           s3_desc_read;
  logic [HALF_W-1:0]    s3_event_addend;
  logic [NUM_LANES-1:0][HALF_W-1:0] s3_lane_report;
  logic [BEAT_W-1:0]    s3_rsp_data;

  // S4
  logic [NUM_TABLES-1:0][ROW_W-1:0] s4_rows;
  logic                 s4_clk;
  logic                 rsp_clk;

  assign scan_out = 2'b00;

  // initialization sweep
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (&sweep_row) begin
        sweeping <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // S0 operation register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid & init_done;
    end
  end

  urr_clock_gate u_s0_gate (
    .clk(core_clk),
    .enable(op_valid),
    .test_enable(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_kind <= op_kind;
    s0_data <= op_data;
  end

  // S1 register, sweep rows take the place of an operation
  assign s1_next_data = sweeping ? {sweep_row, 1'b0, sweep_row, sweep_row, 23'd0} : s0_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sweep <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_sweep <= sweeping;
    end
  end

  urr_clock_gate u_s1_gate (
    .clk(core_clk),
    .enable(s0_valid | sweeping),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= s0_kind;
    s1_data <= s1_next_data;
  end

  // S1 fields
  assign s1_session = s1_data[44:38];
  assign s1_flow = s1_data[37:30];
  assign s1_rating_group = s1_data[29:23];
  assign s1_downlink = s1_data[22];
  assign s1_length = s1_data[21:0];
  assign s1_table = s1_data[1:0];
  assign s1_rows[TABLE_SESSION] = s1_session;
  assign s1_rows[TABLE_FLOW] = s1_flow[6:0];
  assign s1_rows[TABLE_RG] = s1_rating_group;

  // S1 decode
  assign s1_event = s1_valid & (s1_kind == OP_EVENT);
  assign s1_flip = s1_valid & (s1_kind == OP_FLIP);
  assign s1_entry = s1_valid & ((s1_kind == OP_ENTRY_RESET) | (s1_kind == OP_ENTRY_READ));
  assign s1_merge_op = s1_valid & (s1_kind == OP_ENTRY_READ);
  assign s1_desc_write = s1_valid & (s1_kind == OP_DESC_WRITE);
  assign s1_desc_read = s1_valid & (s1_kind == OP_DESC_READ);
  assign s1_desc_access = s1_desc_write | s1_desc_read | s1_sweep;
  assign s1_any = s1_valid | s1_sweep;
  assign s1_rsp_valid = s1_flip | s1_entry | s1_desc_write | s1_desc_read;

  always_comb begin
    s1_rsp_tag = '0;
    if (s1_flip) begin
      s1_rsp_tag = RSP_FLIP;
    end
    if (s1_desc_write) begin
      s1_rsp_tag = RSP_DESC_WRITE;
    end
    if (s1_desc_read) begin
      s1_rsp_tag = RSP_DESC_READ;
    end
  end

  // epoch bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (s1_flip) begin
      epoch <= epoch ^ (128'd1 << s1_session);
    end
  end

  // The epoch bit is looked up in S0 to keep the 128-way select out of S1.
  // A flip of the same session in S1 lands at the same edge, so it is applied
  // on the way into the S1 register.
  assign s0_session = s0_data[44:38];
  assign s0_live = epoch[s0_session] ^ (s1_flip & (s1_session == s0_session));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_live <= 1'b0;
    end else begin
      s1_live <= s0_live;
    end
  end

  // lane decode
  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_table
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      for (genvar half = 0; half < 2; half++) begin : g_half
        localparam int LANE = table_index * 4 + copy * 2 + half;
        logic half_match;
        logic entry_half;
        logic table_match;
        logic live_copy;

        if (table_index == TABLE_FLOW) begin : g_flow
          assign half_match = (s1_flow[7] == 1'(half));
          assign entry_half = half_match;
        end else begin : g_split
          assign half_match = (s1_downlink != 1'(half));
          assign entry_half = 1'b1;
        end

        assign table_match = (s1_table == 2'(table_index));
        assign live_copy = (s1_live == 1'(copy));

        assign s1_lane_report[LANE] = s1_entry & table_match & entry_half & ~live_copy;
        assign s1_lane_merge[LANE] = s1_merge_op & table_match & entry_half & live_copy;
        assign s1_lane_clear[LANE] = s1_lane_report[LANE] | s1_sweep;
        assign s1_lane_valid[LANE] = (s1_event & half_match & live_copy)
                                   | s1_lane_report[LANE]
                                   | s1_lane_merge[LANE]
                                   | s1_sweep;
      end
    end
  end

  // row matches against the three operations ahead
  for (genvar table_index = 0; table_index < NUM_TABLES; table_index++) begin : g_match
    assign s1_match_s2[table_index] = (s1_rows[table_index] == s2_rows[table_index]);
    assign s1_match_s3[table_index] = (s1_rows[table_index] == s3_rows[table_index]);
    assign s1_match_s4[table_index] = (s1_rows[table_index] == s4_rows[table_index]);
  end

  // S2 control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_any <= 1'b0;
      s2_rsp_valid <= 1'b0;
      s2_rsp_tag <= '0;
      s2_desc_enable <= '0;
      s2_desc_write <= 1'b0;
    end else begin
      s2_any <= s1_any;
      s2_rsp_valid <= s1_rsp_valid;
      s2_rsp_tag <= s1_rsp_tag;
      s2_desc_enable[0] <= s1_desc_access & ~s1_session[6];
      s2_desc_enable[1] <= s1_desc_access & s1_session[6];
      s2_desc_write <= s1_desc_write | s1_sweep;
    end
  end

  urr_clock_gate u_s2_gate (
    .clk(core_clk),
    .enable(s1_any),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_rows <= s1_rows;
    s2_length <= s1_length;
  end

  // descriptors
  urr_clock_gate u_s2_desc_gate (
    .clk(core_clk),
    .enable(s1_desc_access),
    .test_enable(scan_en),
    .gated_clk(s2_desc_clk)
  );

  always_ff @(posedge s2_desc_clk) begin
    s2_desc_row <= s1_session[5:0];
    s2_desc_data <= s1_sweep ? '0 : s1_data[DESC_W-1:0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_desc
    urr_desc_ram u_desc_ram (
      .clk(core_clk),
      .scan_en(scan_en),
      .enable(s2_desc_enable[bank]),
      .write_enable(s2_desc_write),
      .row(s2_desc_row),
      .write_data(s2_desc_data),
      .read_data(desc_read_data[bank])
    );
  end

  // S3 control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s3_any <= 1'b0;
      s3_rsp_valid <= 1'b0;
      s3_rsp_tag <= '0;
      s3_desc_read <= '0;
    end else begin
      s3_any <= s2_any;
      s3_rsp_valid <= s2_rsp_valid;
      s3_rsp_tag <= s2_rsp_tag;
      s3_desc_read <= s2_desc_enable & ~{2{s2_desc_write}};
    end
  end

  urr_clock_gate u_s3_gate (
    .clk(core_clk),
    .enable(s2_any),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_rows <= s2_rows;
    s3_length <= s2_length;
  end

  assign s3_event_addend = {{(BYTES_W - LEN_W){1'b0}}, s3_length, {(PKTS_W - 1){1'b0}}, 1'b1};

  // counter lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int TABLE_INDEX = lane / 4;
    // a merge adds the reported word of the same entry in the other copy
    localparam int PARTNER = lane ^ 2;

    urr_slice_lane u_lane (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .s1_valid(s1_lane_valid[lane]),
      .s1_clear(s1_lane_clear[lane]),
      .s1_merge(s1_lane_merge[lane]),
      .s1_report(s1_lane_report[lane]),
      .s1_row(s1_rows[TABLE_INDEX]),
      .s1_match_s2(s1_match_s2[TABLE_INDEX]),
      .s1_match_s3(s1_match_s3[TABLE_INDEX]),
      .s1_match_s4(s1_match_s4[TABLE_INDEX]),
      .s3_event_addend(s3_event_addend),
      .s3_partner_data(s3_lane_report[PARTNER]),
      .s3_report_data(s3_lane_report[lane]),
      .s4_row(s4_rows[TABLE_INDEX])
    );
  end

  // response beat, at most one report lane of each half is set
  always_comb begin
    s3_rsp_data = '0;
    for (int copy = 0; copy < 2; copy++) begin
      s3_rsp_data[127:64] |= s3_lane_report[TABLE_SESSION * 4 + copy * 2 + 1];
      s3_rsp_data[127:64] |= s3_lane_report[TABLE_RG * 4 + copy * 2 + 1];
      s3_rsp_data[63:0] |= s3_lane_report[TABLE_SESSION * 4 + copy * 2];
      s3_rsp_data[63:0] |= s3_lane_report[TABLE_RG * 4 + copy * 2];
      s3_rsp_data[63:0] |= s3_lane_report[TABLE_FLOW * 4 + copy * 2];
      s3_rsp_data[63:0] |= s3_lane_report[TABLE_FLOW * 4 + copy * 2 + 1];
    end
    for (int bank = 0; bank < 2; bank++) begin
      s3_rsp_data[DESC_W-1:0] |= {DESC_W{s3_desc_read[bank]}} & desc_read_data[bank];
    end
  end

  // S4 rows for the write address and the matches
  urr_clock_gate u_s4_gate (
    .clk(core_clk),
    .enable(s3_any),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_rows <= s3_rows;
  end

  // S4 response register, zero when there is no response
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
    end else begin
      rsp_valid <= s3_rsp_valid;
      rsp_tag <= s3_rsp_tag;
    end
  end

  // The gate opens for a new response, to clear the last one, and in reset.
  urr_clock_gate u_rsp_gate (
    .clk(core_clk),
    .enable(s3_rsp_valid | rsp_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= s3_rsp_data;
    end
  end

endmodule
