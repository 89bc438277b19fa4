// Two counter lanes, the second also taking merges of a zero word
//
// Mutant 94 changes only the merge and valid inputs of lane 5 (flow table,
// copy 0, upper half), which it also raises for an entry read of the session
// or rating-group table. That operation leaves every term of the lane's own
// valid low, and in S3 the partner lane 7 has no report for it, so the extra
// merge adds zero. We give both lanes the same inputs and row matches as the
// slice does, and the second lane also such merges wherever the first is
// idle. If the lanes report the same word in every cycle, the two slices
// agree in every cycle, since nothing else in them differs.
module lane_merge_miter #(
  parameter bit ZERO_PARTNER = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s1_any_free,
  input  logic        s1_valid,
  input  logic        s1_clear_free,
  input  logic        s1_merge_free,
  input  logic        s1_report_free,
  input  logic        s1_extra,
  input  logic [6:0]  s1_row,
  input  logic [63:0] s3_event_addend,
  input  logic [63:0] s3_partner_data,
  input  logic [6:0]  tracked_row_in,

  // tracked-row writes, driven by the macro models once the proof script
  // has joined them
  input  logic        gold_tracked_write,
  input  logic [63:0] gold_tracked_write_word,
  input  logic        mutant_tracked_write,
  input  logic [63:0] mutant_tracked_write_word,

  output logic        differ
);

  // tracked row, chosen freely in the first cycle and held
  logic       started;
  logic [6:0] tracked_row_held;
  (* keep *) logic [6:0] tracked_row;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      tracked_row_held <= tracked_row_in;
    end
  end

  assign tracked_row = started ? tracked_row_held : tracked_row_in;

  // In the slice a lane's clear, merge and report are only raised with its valid.
  logic       s1_clear;
  logic       s1_merge;
  logic       s1_report;

  assign s1_clear = s1_clear_free & s1_valid;
  assign s1_merge = s1_merge_free & s1_valid;
  assign s1_report = s1_report_free & s1_valid;

  // row registers and matches as in the slice
  logic       extra;
  logic       s1_any;
  logic       s2_any;
  logic       s3_any;
  logic [6:0] s2_row;
  logic [6:0] s3_row;
  logic [6:0] s4_row;

  assign extra = s1_extra & ~s1_valid;
  assign s1_any = s1_any_free | s1_valid | extra;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_any <= 1'b0;
      s3_any <= 1'b0;
    end else begin
      s2_any <= s1_any;
      s3_any <= s2_any;
    end
    if (s1_any) begin
      s2_row <= s1_row;
    end
    if (s2_any) begin
      s3_row <= s2_row;
    end
    if (s3_any) begin
      s4_row <= s3_row;
    end
  end

  // slot tracking, for the row in S3 and the extra merge's partner
  logic       s2_extra;
  logic       s3_extra;
  logic       s4_extra;
  logic [6:0] s2_slot_row;
  logic [6:0] s3_slot_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_extra <= 1'b0;
      s3_extra <= 1'b0;
      s4_extra <= 1'b0;
    end else begin
      s2_extra <= extra;
      s3_extra <= s2_extra;
      s4_extra <= s3_extra;
    end
    s2_slot_row <= s1_row;
    s3_slot_row <= s2_slot_row;
  end

  // lanes
  logic [63:0] gold_report;
  logic [63:0] mutant_report;
  logic [63:0] mutant_partner;

  assign mutant_partner = (ZERO_PARTNER && s3_extra) ? 64'd0 : s3_partner_data;

  urr_slice_lane u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .s1_valid(s1_valid),
    .s1_clear(s1_clear),
    .s1_merge(s1_merge),
    .s1_report(s1_report),
    .s1_row(s1_row),
    .s1_match_s2(s1_row == s2_row),
    .s1_match_s3(s1_row == s3_row),
    .s1_match_s4(s1_row == s4_row),
    .s3_event_addend(s3_event_addend),
    .s3_partner_data(s3_partner_data),
    .s3_report_data(gold_report),
    .s4_row(s4_row)
  );

  urr_slice_lane u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .s1_valid(s1_valid | extra),
    .s1_clear(s1_clear & ~extra),
    .s1_merge(s1_merge | extra),
    .s1_report(s1_report & ~extra),
    .s1_row(s1_row),
    .s1_match_s2(s1_row == s2_row),
    .s1_match_s3(s1_row == s3_row),
    .s1_match_s4(s1_row == s4_row),
    .s3_event_addend(s3_event_addend),
    .s3_partner_data(mutant_partner),
    .s3_report_data(mutant_report),
    .s4_row(s4_row)
  );

  // tracked row, one word for both macros, written by the first lane alone
  (* keep *) logic [63:0] tracked_word;

  always_ff @(posedge clk) begin
    if (gold_tracked_write) begin
      tracked_word <= gold_tracked_write_word;
    end
  end

  // A write of the second lane to the tracked row must be the first lane's
  // write of the same edge or, for an extra merge, the word the row holds.
  // Other rows are tracked in other runs, so until the first fault every row
  // holds the same word in both lanes and one word serves both macros.
  logic write_fault;
  logic report_fault;

  assign write_fault = (gold_tracked_write != (mutant_tracked_write & ~s4_extra))
                     | (mutant_tracked_write & gold_tracked_write
                        & (mutant_tracked_write_word != gold_tracked_write_word))
                     | (mutant_tracked_write & ~gold_tracked_write
                        & (mutant_tracked_write_word != tracked_word));

  assign report_fault = (s3_slot_row == tracked_row) && (gold_report != mutant_report);
  assign differ = write_fault | report_fault;

endmodule
