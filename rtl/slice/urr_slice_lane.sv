// Read-modify-write lane of one counter macro
//
// Each lane owns one 128x64 macro. It reads the row at the end of S1. The
// macro has not yet returned the results of the three operations ahead, so the
// newest copy of the row is picked in two steps, both from selects that the
// row matches of S1 have set. In S2 the capture register takes the result of
// the second or third operation ahead, or else the memory word. In S3 the
// result of the operation just ahead or the captured word is added to the
// event or merge addend and written back at the end of S4. A cleared lane
// selects no word and no addend, so its sum is zero.
module urr_slice_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s1_valid,
  input  logic        s1_clear,
  input  logic        s1_merge,
  input  logic        s1_report,
  input  logic [6:0]  s1_row,
  input  logic        s1_match_s2,
  input  logic        s1_match_s3,
  input  logic        s1_match_s4,

  input  logic [63:0] s3_event_addend,
  input  logic [63:0] s3_partner_data,
  output logic [63:0] s3_report_data,

  input  logic [6:0]  s4_row
);

  logic [63:0] read_data;

  logic        s2_valid;
  logic        s2_clear;
  logic        s2_merge;
  logic        s2_report;
  logic        s2_take_s3;
  logic [2:0]  s2_capture_select;
  logic [63:0] s2_capture;

  logic        s3_valid;
  logic        s3_merge;
  logic        s3_event;
  logic [1:0]  s3_sum_select;
  logic [1:0]  s3_report_select;
  logic [63:0] s3_capture;
  logic [63:0] s3_data;
  logic [63:0] s3_addend;
  logic [39:0] s3_bytes;
  logic [23:0] s3_packets;

  logic        s4_valid;
  logic [63:0] s4_data;
  logic [63:0] s5_data;

  logic        s1_take_s3;
  logic        s1_take_s4;
  logic        s1_take_s5;

  logic        capture_clk;
  logic        s4_clk;
  logic        s5_clk;

  // macro
  urr_regfile u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(s1_valid),
    .read_row(s1_row),
    .read_data(read_data),
    .write_enable(s4_valid),
    .write_row(s4_row),
    .write_data(s4_data)
  );

  // Operations one, two and three ahead are now in S2, S3 and S4, and their
  // results will sit in s4_data (for S3), s4_data (for S2) and s5_data.
  assign s1_take_s3 = s2_valid & s1_match_s2;
  assign s1_take_s4 = s3_valid & s1_match_s3;
  assign s1_take_s5 = s4_valid & s1_match_s4 & ~s1_take_s4;

  // stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_clear <= 1'b0;
      s2_merge <= 1'b0;
      s2_report <= 1'b0;
      s2_take_s3 <= 1'b0;
      s2_capture_select <= 3'b001;
      s3_valid <= 1'b0;
      s3_merge <= 1'b0;
      s3_event <= 1'b0;
      s3_sum_select <= 2'b00;
      s3_report_select <= 2'b00;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_clear <= s1_clear;
      s2_merge <= s1_merge;
      s2_report <= s1_report;
      s2_take_s3 <= s1_take_s3;
      s2_capture_select <= {s1_take_s5, s1_take_s4, ~(s1_take_s4 | s1_take_s5)};
      s3_valid <= s2_valid;
      s3_merge <= s2_merge;
      s3_event <= ~s2_clear & ~s2_merge;
      s3_sum_select <= {s2_take_s3 & ~s2_clear, ~s2_take_s3 & ~s2_clear};
      s3_report_select <= {s2_take_s3 & s2_report, ~s2_take_s3 & s2_report};
      s4_valid <= s3_valid;
    end
  end

  // S2 capture
  assign s2_capture = ({64{s2_capture_select[0]}} & read_data)
                    | ({64{s2_capture_select[1]}} & s4_data)
                    | ({64{s2_capture_select[2]}} & s5_data);

  urr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    s3_capture <= s2_capture;
  end

  // S3 forward and add
  assign s3_data = ({64{s3_sum_select[0]}} & s3_capture) | ({64{s3_sum_select[1]}} & s4_data);
  assign s3_report_data = ({64{s3_report_select[0]}} & s3_capture) | ({64{s3_report_select[1]}} & s4_data);
  assign s3_addend = ({64{s3_merge}} & s3_partner_data) | ({64{s3_event}} & s3_event_addend);
  assign s3_bytes = s3_data[63:24] + s3_addend[63:24];
  assign s3_packets = s3_data[23:0] + s3_addend[23:0];

  // write data and its older copy
  urr_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_data <= {s3_bytes, s3_packets};
  end

  urr_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_data <= s4_data;
  end

endmodule
