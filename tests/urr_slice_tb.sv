// Directed testbench of urr_slice at its own pins

`timescale 1ns/1ps

module urr_slice_tb;

  import urr_pkg::*;

  localparam int RESPONSE_LATENCY = 5;
  localparam int SWEEP_CYCLES = 128;
  localparam int INIT_MARGIN = 4;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_ACT_CYCLES = 2;
  localparam int RESPONSE_W = 1 + RSP_TAG_W + BEAT_W;
  localparam longint WATCHDOG_CYCLES = 20_000;
  localparam int MAX_PRINTED = 8;

  localparam bit UPLINK = 1'b0;
  localparam bit DOWNLINK = 1'b1;

  real period_ns = 0.740;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic [OP_KIND_W-1:0] op_kind = '0;
  logic [OP_DATA_W-1:0] op_data = '0;
  wire rsp_valid;
  wire [RSP_TAG_W-1:0] rsp_tag;
  wire [BEAT_W-1:0] rsp_data;
  wire init_done;
  wire [1:0] scan_out;

  urr_slice dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_data(op_data),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .init_done(init_done),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.001);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // cycle count and reset history
  longint cycle = 0;
  longint reset_cycle = 0;
  longint release_cycle = 0;
  bit in_reset = 1'b1;

  always @(posedge core_clk)
    cycle++;

  always @(posedge core_clk)
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: still running after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end

  // expected responses, keyed by the cycle in which they must be on the pins
  logic [RESPONSE_W-1:0] expected[longint];
  string case_name = "reset";
  int case_mismatches = 0;
  int responses_checked = 0;

  task automatic mismatch(string what);
    case_mismatches++;
    if (case_mismatches <= MAX_PRINTED)
      $display("BENCH mismatch in %s, cycle %0d: %s", case_name, cycle, what);
  endtask

  // Every cycle is checked once reset has acted. A cycle without a response
  // must show all-zero response pins, as the interface requires.
  always @(negedge core_clk) begin
    logic [RESPONSE_W-1:0] want;
    logic [RESPONSE_W-1:0] seen;
    if (cycle >= reset_cycle + RESET_ACT_CYCLES) begin
      want = '0;
      if (expected.exists(cycle))
        want = expected[cycle];
      seen = {rsp_valid, rsp_tag, rsp_data};
      if (seen !== want)
        mismatch($sformatf("expected valid %b tag %0d data %h, got valid %b tag %0d data %h",
                           want[RESPONSE_W-1], want[BEAT_W+:RSP_TAG_W], want[BEAT_W-1:0],
                           rsp_valid, rsp_tag, rsp_data));
      if (expected.exists(cycle)) begin
        responses_checked++;
        expected.delete(cycle);
      end

      if ((in_reset || cycle < release_cycle + SWEEP_CYCLES) && init_done !== 1'b0)
        mismatch($sformatf("init_done is %b before the sweep has ended", init_done));
      if (!in_reset && cycle >= release_cycle + SWEEP_CYCLES + INIT_MARGIN && init_done !== 1'b1)
        mismatch($sformatf("init_done is %b after the sweep", init_done));
    end
  end

  // counter words and entry beats
  function automatic logic [HALF_W-1:0] counter(longint bytes, longint packets);
    return {BYTES_W'(bytes), PKTS_W'(packets)};
  endfunction

  function automatic logic [BEAT_W-1:0] split(logic [HALF_W-1:0] uplink, logic [HALF_W-1:0] downlink);
    return {uplink, downlink};
  endfunction

  function automatic logic [DESC_W-1:0] descriptor(bit valid, int flow_base, int flows,
                                                   int rg_base, int rating_groups);
    return {valid, 8'(flow_base), 6'(flows - 1), 7'(rg_base), 6'(rating_groups - 1)};
  endfunction

  // operation drivers, one operation per call in the next cycle
  task automatic drive(logic [OP_KIND_W-1:0] kind, logic [OP_DATA_W-1:0] data);
    @(negedge core_clk);
    op_valid = 1'b1;
    op_kind = kind;
    op_data = data;
  endtask

  task automatic expect_response(logic [RSP_TAG_W-1:0] tag, logic [BEAT_W-1:0] data);
    expected[cycle + RESPONSE_LATENCY] = {1'b1, tag, data};
  endtask

  // The pins carry junk while op_valid is low, to show that it is ignored.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      op_valid = 1'b0;
      op_kind = OP_KIND_W'($urandom);
      op_data = {13'($urandom), 32'($urandom)};
    end
  endtask

  task automatic charge(int session, int flow, int rating_group, bit downlink, int length);
    drive(OP_EVENT, {7'(session), 8'(flow), 7'(rating_group), downlink, 22'(length)});
  endtask

  task automatic flip(int session);
    drive(OP_FLIP, {7'(session), 38'd0});
    expect_response(RSP_FLIP, '0);
  endtask

  task automatic entry(logic [OP_KIND_W-1:0] kind, int session, logic [1:0] table_index,
                       int flow, int rating_group, logic [BEAT_W-1:0] want);
    drive(kind, {7'(session), 8'(flow), 7'(rating_group), 21'd0, table_index});
    expect_response(RSP_ENTRY, want);
  endtask

  task automatic session_entry(logic [OP_KIND_W-1:0] kind, int session, logic [BEAT_W-1:0] want);
    entry(kind, session, TABLE_SESSION, 0, 0, want);
  endtask

  task automatic flow_entry(logic [OP_KIND_W-1:0] kind, int session, int flow, logic [HALF_W-1:0] want);
    entry(kind, session, TABLE_FLOW, flow, 0, {64'd0, want});
  endtask

  task automatic rg_entry(logic [OP_KIND_W-1:0] kind, int session, int rating_group,
                          logic [BEAT_W-1:0] want);
    entry(kind, session, TABLE_RG, 0, rating_group, want);
  endtask

  task automatic desc_write(int session, logic [DESC_W-1:0] value);
    drive(OP_DESC_WRITE, {7'(session), 10'd0, value});
    expect_response(RSP_DESC_WRITE, '0);
  endtask

  task automatic desc_read(int session, logic [DESC_W-1:0] want);
    drive(OP_DESC_READ, {7'(session), 38'd0});
    expect_response(RSP_DESC_READ, {100'd0, want});
  endtask

  // case control
  task automatic begin_case(string name);
    case_name = name;
    case_mismatches = 0;
  endtask

  task automatic end_case();
    idle(RESPONSE_LATENCY + 2);
    foreach (expected[when])
      if (when < cycle)
        mismatch($sformatf("response due in cycle %0d was never checked", when));
    if (case_mismatches > 0) begin
      $display("BENCH FAIL %s: %0d mismatches", case_name, case_mismatches);
      $fatal(1, "%s failed", case_name);
    end
    $display("case %s: pass", case_name);
  endtask

  // Operations sent during the sweep must be ignored, so they expect no
  // response and their counts must not appear later.
  task automatic reset_slice(int probe_session);
    idle(RESPONSE_LATENCY + 2);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_cycle = cycle;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;

    idle(40);
    drive(OP_FLIP, {7'(probe_session), 38'd0});
    charge(probe_session, 50, 60, UPLINK, 77);
    drive(OP_DESC_WRITE, {7'(probe_session), 10'd0, descriptor(1, 1, 1, 1, 1)});

    for (int waited = 0; init_done !== 1'b1; waited++) begin
      if (waited > SWEEP_CYCLES + INIT_MARGIN) begin
        $display("BENCH FAIL %s: init_done did not rise after the sweep", case_name);
        $fatal(1, "no init_done");
      end
      idle(1);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    reset_cycle = 0;
    begin_case("reset");
    reset_slice(11);
    end_case();

    // both copies of every table are zero after the sweep
    begin_case("after_reset");
    session_entry(OP_ENTRY_RESET, 11, '0);
    flow_entry(OP_ENTRY_RESET, 11, 50, '0);
    rg_entry(OP_ENTRY_RESET, 11, 60, '0);
    flip(11);
    session_entry(OP_ENTRY_RESET, 11, '0);
    flow_entry(OP_ENTRY_RESET, 11, 50, '0);
    rg_entry(OP_ENTRY_RESET, 11, 60, '0);
    flip(11);
    desc_read(11, '0);
    desc_read(0, '0);
    desc_read(127, '0);
    end_case();

    // events charge the live copy, and a report clears only its own row
    begin_case("charge_and_reset");
    charge(5, 20, 3, UPLINK, 100);
    charge(5, 21, 3, DOWNLINK, 40);
    charge(5, 148, 4, UPLINK, 7);
    charge(5, 22, 4, DOWNLINK, 22'h3f_ffff);
    charge(5, 22, 4, DOWNLINK, 22'h3f_ffff);
    idle(2);
    session_entry(OP_ENTRY_RESET, 5, '0);
    flip(5);
    flow_entry(OP_ENTRY_RESET, 5, 20, counter(100, 1));
    flow_entry(OP_ENTRY_RESET, 5, 20, '0);
    flow_entry(OP_ENTRY_RESET, 5, 21, counter(40, 1));
    flow_entry(OP_ENTRY_RESET, 5, 148, counter(7, 1));
    flow_entry(OP_ENTRY_RESET, 5, 22, counter(40'h7f_fffe, 2));
    rg_entry(OP_ENTRY_RESET, 5, 3, split(counter(100, 1), counter(40, 1)));
    rg_entry(OP_ENTRY_RESET, 5, 4, split(counter(7, 1), counter(40'h7f_fffe, 2)));
    session_entry(OP_ENTRY_RESET, 5, split(counter(107, 2), counter(40'h80_0026, 3)));
    session_entry(OP_ENTRY_RESET, 5, '0);
    idle(3);
    flow_entry(OP_ENTRY_RESET, 5, 20, '0);
    flow_entry(OP_ENTRY_RESET, 5, 148, '0);
    rg_entry(OP_ENTRY_RESET, 5, 3, '0);
    session_entry(OP_ENTRY_RESET, 5, '0);
    flip(5);
    session_entry(OP_ENTRY_RESET, 5, '0);
    end_case();

    // Flow and rating-group entries ahead of the session's entry, an order
    // that the snapshot controller never issues. The flow entry must report
    // flow 9 alone and leave the session's uplink word in place.
    begin_case("flow_before_session");
    flip(5);
    charge(5, 30, 10, UPLINK, 100);
    flip(5);
    idle(2);
    flow_entry(OP_ENTRY_RESET, 5, 9, '0);
    flow_entry(OP_ENTRY_READ, 5, 9, '0);
    rg_entry(OP_ENTRY_RESET, 5, 10, split(counter(100, 1), '0));
    flow_entry(OP_ENTRY_RESET, 5, 30, counter(100, 1));
    session_entry(OP_ENTRY_RESET, 5, split(counter(100, 1), '0));
    session_entry(OP_ENTRY_RESET, 5, '0);
    end_case();

    // A read-only entry reports the frozen word and adds it into the live
    // copy. The session entry with stray flow and rating-group fields must
    // act on the session row alone.
    begin_case("read_only");
    charge(7, 130, 40, UPLINK, 1000);
    charge(7, 130, 40, DOWNLINK, 50);
    flip(7);
    session_entry(OP_ENTRY_READ, 7, split(counter(1000, 1), counter(50, 1)));
    flow_entry(OP_ENTRY_READ, 7, 130, counter(1050, 2));
    rg_entry(OP_ENTRY_READ, 7, 40, split(counter(1000, 1), counter(50, 1)));
    session_entry(OP_ENTRY_READ, 7, '0);
    charge(7, 130, 40, UPLINK, 10);
    flip(7);
    entry(OP_ENTRY_READ, 7, TABLE_SESSION, 133, 17, split(counter(1010, 2), counter(50, 1)));
    session_entry(OP_ENTRY_RESET, 7, '0);
    flow_entry(OP_ENTRY_RESET, 7, 130, counter(1060, 3));
    rg_entry(OP_ENTRY_RESET, 7, 40, split(counter(1010, 2), counter(50, 1)));
    flip(7);
    session_entry(OP_ENTRY_RESET, 7, split(counter(1010, 2), counter(50, 1)));
    flow_entry(OP_ENTRY_RESET, 7, 130, '0);
    rg_entry(OP_ENTRY_RESET, 7, 40, '0);
    flow_entry(OP_ENTRY_RESET, 7, 133, '0);
    rg_entry(OP_ENTRY_RESET, 7, 17, '0);
    end_case();

    // Operations on one counter at distances of one to five slots, a flip
    // between two events, and an event in the slot after a merge.
    begin_case("neighbouring_slots");
    charge(9, 1, 1, UPLINK, 1);
    charge(9, 1, 1, UPLINK, 2);
    idle(1);
    charge(9, 1, 1, UPLINK, 4);
    idle(2);
    charge(9, 1, 1, UPLINK, 8);
    idle(3);
    charge(9, 1, 1, UPLINK, 16);
    idle(4);
    charge(9, 1, 1, UPLINK, 32);
    charge(9, 1, 1, DOWNLINK, 64);
    flip(9);
    charge(9, 1, 1, UPLINK, 128);
    session_entry(OP_ENTRY_READ, 9, split(counter(63, 6), counter(64, 1)));
    charge(9, 1, 1, UPLINK, 256);
    flip(9);
    session_entry(OP_ENTRY_RESET, 9, split(counter(447, 8), counter(64, 1)));
    session_entry(OP_ENTRY_RESET, 9, '0);
    flow_entry(OP_ENTRY_RESET, 9, 1, counter(384, 2));
    rg_entry(OP_ENTRY_RESET, 9, 1, split(counter(384, 2), '0));
    flip(9);
    flow_entry(OP_ENTRY_RESET, 9, 1, counter(127, 7));
    rg_entry(OP_ENTRY_RESET, 9, 1, split(counter(63, 6), counter(64, 1)));
    session_entry(OP_ENTRY_RESET, 9, '0);
    end_case();

    // a copy that was just cleared is charged again right after the flips
    begin_case("cleared_copy_reused");
    flip(9);
    charge(9, 1, 1, UPLINK, 5);
    session_entry(OP_ENTRY_RESET, 9, '0);
    flip(9);
    session_entry(OP_ENTRY_RESET, 9, split(counter(5, 1), '0));
    flip(9);
    charge(9, 1, 1, DOWNLINK, 6);
    flip(9);
    session_entry(OP_ENTRY_RESET, 9, split('0, counter(6, 1)));
    flow_entry(OP_ENTRY_RESET, 9, 1, counter(11, 2));
    rg_entry(OP_ENTRY_RESET, 9, 1, split(counter(5, 1), counter(6, 1)));
    end_case();

    // The slice stores any descriptor as written, range checks are the
    // controller's. Descriptor operations leave the counters alone.
    begin_case("descriptors");
    desc_write(6, descriptor(1, 10, 4, 5, 2));
    desc_write(70, descriptor(1, 200, 56, 100, 28));
    desc_read(6, descriptor(1, 10, 4, 5, 2));
    desc_read(70, descriptor(1, 200, 56, 100, 28));
    desc_write(6, descriptor(1, 250, 64, 127, 64));
    desc_read(6, descriptor(1, 250, 64, 127, 64));
    desc_read(3, '0);
    desc_write(6, descriptor(0, 10, 4, 5, 2));
    desc_read(6, descriptor(0, 10, 4, 5, 2));
    charge(6, 10, 5, UPLINK, 33);
    desc_read(70, descriptor(1, 200, 56, 100, 28));
    desc_write(12, descriptor(1, 3, 1, 3, 1));
    flip(6);
    session_entry(OP_ENTRY_RESET, 6, split(counter(33, 1), '0));
    session_entry(OP_ENTRY_RESET, 12, '0);
    desc_read(12, descriptor(1, 3, 1, 3, 1));
    end_case();

    // unused kinds, and operations without op_valid, are ignored
    begin_case("ignored_operations");
    drive(3'd6, {7'd12, 8'd3, 7'd3, UPLINK, 22'd500});
    drive(3'd7, {7'd12, 8'd3, 7'd3, UPLINK, 22'd500});
    @(negedge core_clk);
    op_valid = 1'b0;
    op_kind = OP_FLIP;
    op_data = {7'd12, 38'd0};
    @(negedge core_clk);
    op_kind = OP_EVENT;
    op_data = {7'd12, 8'd3, 7'd3, UPLINK, 22'd999};
    @(negedge core_clk);
    op_kind = OP_DESC_WRITE;
    op_data = {7'd12, 10'd0, 28'd0};
    charge(12, 3, 3, UPLINK, 9);
    flip(12);
    session_entry(OP_ENTRY_RESET, 12, split(counter(9, 1), '0));
    flow_entry(OP_ENTRY_RESET, 12, 3, counter(9, 1));
    rg_entry(OP_ENTRY_RESET, 12, 3, split(counter(9, 1), '0));
    desc_read(12, descriptor(1, 3, 1, 3, 1));
    end_case();

    // Two sessions whose live copies differ. Each event lands next to another
    // session's flip or on a different row of the same macro, and the entry of
    // flow 4 comes ahead of rating group 0, which holds a count.
    begin_case("two_sessions");
    flip(13);
    charge(14, 2, 0, DOWNLINK, 200);
    charge(13, 140, 20, DOWNLINK, 300);
    idle(2);
    charge(13, 141, 20, DOWNLINK, 20);
    charge(13, 60, 21, UPLINK, 44);
    charge(14, 150, 22, UPLINK, 5);
    idle(4);
    charge(14, 151, 22, UPLINK, 6);
    flip(13);
    flip(14);
    flow_entry(OP_ENTRY_RESET, 14, 4, '0);
    flow_entry(OP_ENTRY_RESET, 14, 2, counter(200, 1));
    flow_entry(OP_ENTRY_RESET, 14, 150, counter(5, 1));
    flow_entry(OP_ENTRY_RESET, 14, 151, counter(6, 1));
    rg_entry(OP_ENTRY_RESET, 14, 0, split('0, counter(200, 1)));
    rg_entry(OP_ENTRY_RESET, 14, 0, '0);
    rg_entry(OP_ENTRY_RESET, 14, 22, split(counter(11, 2), '0));
    session_entry(OP_ENTRY_RESET, 14, split(counter(11, 2), counter(200, 1)));
    flow_entry(OP_ENTRY_RESET, 13, 141, counter(20, 1));
    flow_entry(OP_ENTRY_RESET, 13, 140, counter(300, 1));
    flow_entry(OP_ENTRY_READ, 13, 60, counter(44, 1));
    rg_entry(OP_ENTRY_READ, 13, 21, split(counter(44, 1), '0));
    rg_entry(OP_ENTRY_RESET, 13, 20, split('0, counter(320, 2)));
    session_entry(OP_ENTRY_READ, 13, split(counter(44, 1), counter(320, 2)));
    flip(13);
    session_entry(OP_ENTRY_RESET, 13, split(counter(44, 1), counter(320, 2)));
    flow_entry(OP_ENTRY_RESET, 13, 60, counter(44, 1));
    rg_entry(OP_ENTRY_RESET, 13, 21, split(counter(44, 1), '0));
    flow_entry(OP_ENTRY_RESET, 13, 140, '0);
    end_case();

    // a second reset clears counters, descriptors and epoch bits
    begin_case("reset_again");
    charge(11, 50, 60, UPLINK, 300);
    flip(11);
    charge(11, 50, 60, DOWNLINK, 400);
    desc_write(11, descriptor(1, 50, 1, 60, 1));
    reset_slice(11);
    session_entry(OP_ENTRY_RESET, 11, '0);
    flow_entry(OP_ENTRY_RESET, 11, 50, '0);
    rg_entry(OP_ENTRY_RESET, 11, 60, '0);
    flip(11);
    session_entry(OP_ENTRY_RESET, 11, '0);
    flow_entry(OP_ENTRY_RESET, 11, 50, '0);
    rg_entry(OP_ENTRY_RESET, 11, 60, '0);
    desc_read(11, '0);
    desc_read(70, '0);
    desc_read(12, '0);
    end_case();

    $display("BENCH responses checked %0d in %0d cycles", responses_checked, cycle);
    if (responses_checked == 0) begin
      $display("BENCH FAIL no response was checked");
      $fatal(1, "nothing checked");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
