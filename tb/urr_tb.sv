// Self-checking top-level testbench of urr_top

`timescale 1ns/1ps

// A derivative names its slice count and its top module here, since sign-off
// sets no parameter of the design.
`ifndef URR_NUM_SLICES
`define URR_NUM_SLICES 8
`endif
`ifndef URR_DUT
`define URR_DUT urr_top
`endif

module urr_tb;

  import urr_pkg::*;
  import urr_model::*;

  // Cycles that the bench allows a reset input to take effect after it falls.
  // The interface gives no number for the synchronizers, so these are our own.
  localparam int CORE_RESET_LATENCY = 8;
  // the event ports are ready again on this edge after core_rst_n rises
  // (specification, Resets)
  localparam int CORE_READY_EDGES = 152;
  localparam int MGMT_RESET_LATENCY = 4;

  localparam int NORMAL = 0;
  localparam int RESET_ONLY = 1;
  localparam int EITHER = 2;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.740;
  real mgmt_period_ns = 4.0;
  real mgmt_phase_ns = 0.0;
  bit trace = 1'b0;
  bit reset_contract = 1'b0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  // The mgmt reset is synchronized inside, so the interface ignores requests
  // sampled on the first two edges after the release. Every first access
  // after a mgmt reset is made in the first cycle that it allows.
  localparam int MGMT_RELEASE_CYCLES = 2;

  // ports
  logic [1:0] evt_valid = 2'b00;
  logic [47:0] evt_data[2] = '{48'd0, 48'd0};
  wire ul_evt_ready;
  wire dl_evt_ready;
  wire [1:0] evt_ready = {dl_evt_ready, ul_evt_ready};

  logic rpt_tready = 1'b0;
  wire rpt_tvalid;
  wire [127:0] rpt_tdata;
  wire rpt_tlast;
  wire rpt_tuser;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  `URR_DUT dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .ul_evt_valid(evt_valid[0]),
    .ul_evt_ready(ul_evt_ready),
    .ul_evt_data(evt_data[0]),
    .dl_evt_valid(evt_valid[1]),
    .dl_evt_ready(dl_evt_ready),
    .dl_evt_data(evt_data[1]),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_tuser(rpt_tuser),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef int int_queue_t[$];

  model_c model;
  random_c test_rng;
  random_c traffic_rng;
  random_c junk_rng;

  // clock generation
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("mgmt_period_ns=%f", mgmt_period_ns));
    trace = $test$plusargs("trace");
    reset_contract = $test$plusargs("reset_contract");
    test_rng = new(seed);
    traffic_rng = new(seed * 7 + 3);
    junk_rng = new(seed * 13 + 5);
    mgmt_phase_ns = real'(test_rng.below(int'(mgmt_period_ns * 1000.0))) / 1000.0;
    model = new(longint'(period_ns * 1000.0 + 0.5));
  end

  initial begin
    #(0.001);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The mgmt clock starts at a seed-dependent phase, and its period against
  // 0.740 ns makes that phase drift over every core cycle.
  initial begin
    #(0.001);
    #(mgmt_phase_ns);
    forever #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // ------------------------------------------------------------------
  // core domain state

  longint core_cycle = 0;
  int core_falls = 0;
  int core_ups = 0;
  int core_wipes = 0;
  bit core_low = 1'b0;
  bit core_reset_seen = 1'b0;
  bit core_up = 1'b0;
  bit wipe_pending = 1'b0;
  longint core_fall_cycle = -1000;
  longint core_fall_ps = -1;
  longint core_up_ps = -1;
  longint core_ports_down_cycle = -1;
  bit ports_down_pending = 1'b0;
  longint core_rise_cycle = -1000;
  longint core_change_cycle = 0;
  longint core_edge_ps = 0;

  // edge-exact check of one core reset, armed by a test
  bit core_edge_check = 1'b0;
  int core_edges_checked = 0;
  int core_edges_offered = 0;
  longint core_edges_back = 0;
  logic [2:0] core_fall_offer = '0;

  // traffic generator
  bit traffic_on[2] = '{1'b0, 1'b0};
  int traffic_percent[2] = '{100, 100};
  int traffic_pool[$];
  logic [47:0] directed[2][$];
  logic [47:0] repeat_event[2] = '{48'd0, 48'd0};
  int repeat_left[2] = '{0, 0};
  longint accepted[2] = '{0, 0};
  longint accepted_slice[NUM_SLICES] = '{default: 0};

  // report stream
  int report_percent = 100;
  bit report_hold = 1'b0;
  int report_allow = 0;
  bit report_last_valid = 1'b0;
  bit report_last_ready = 1'b0;
  logic [127:0] report_last_data = '0;
  logic report_last_tlast = 1'b0;
  logic report_last_tuser = 1'b0;
  longint report_beats = 0;

  // receiver
  record_c open_record = null;
  record_c last_record = null;
  bit open_consumed = 1'b0;
  record_c received[$];
  expect_c expected[$];
  int record_log_entries[$];
  int record_log_announced[$];
  bit record_log_cut[$];
  logic [15:0] record_log_number[$];
  int records_cut = 0;
  record_c records_sent[$];
  int records_complete = 0;
  int expect_serial = 0;

  // records that a test checks itself, and the events of one watched session
  record_c test_records[$];
  int watch_session = -1;
  logic [47:0] watched[2][$];

  // ------------------------------------------------------------------
  // mgmt domain state

  longint mgmt_cycle = 0;
  bit mgmt_low = 1'b0;
  bit mgmt_reset_seen = 1'b0;
  bit mgmt_drop_pending = 1'b0;
  longint mgmt_fall_cycle = -1000;
  longint mgmt_rise_cycle = -1000;
  longint mgmt_prev_edge_ps = 0;

  // edge-exact check of one mgmt reset, armed by a test
  bit mgmt_edge_check = 1'b0;
  string mgmt_edge_what = "";
  int mgmt_edges_checked = 0;

  // records of one session, counted at the port
  int probe_session = -1;
  int probe_records = 0;

  // errors of the edge checks, core and mgmt
  bit edge_phases = 1'b0;
  int edge_errors[2] = '{0, 0};

  function automatic void edge_check(int side, bit condition, string message);
    if (!condition)
      edge_errors[side]++;
    check(condition, {"reset edge: ", message});
  endfunction

  bit access_open = 1'b0;
  bit access_acked = 1'b0;
  bit access_dropped = 1'b0;
  int access_serial = 0;
  longint access_request_cycle = 0;
  longint access_request_core = 0;
  longint access_request_ps = 0;
  longint access_request_phase_ps = 0;
  longint access_end_core = 0;
  longint access_start_ps = 0;
  longint access_end_ps = 0;
  logic [31:0] access_data = '0;
  int access_latency = 0;
  int access_falls_start = 0;
  int access_ups_start = 0;
  bit access_up_start = 1'b0;
  longint access_change_age = 0;
  int access_falls_end = 0;
  int access_ups_end = 0;
  bit access_low_end = 1'b0;
  int ignored_requests = 0;
  int ignored_in_reset = 0;
  expect_c access_expect = null;

  // ------------------------------------------------------------------
  // small helpers

  function automatic longint time_ps();
    real now;
    now = $realtime;
    now_ps = longint'(now * 1000.0 + 0.5);
    return now_ps;
  endfunction

  function automatic logic [27:0] make_descriptor(int flow_base, int flow_number,
                                                  int rg_base, int rg_number);
    return {1'b1, 8'(flow_base), 6'(flow_number - 1), 7'(rg_base), 6'(rg_number - 1)};
  endfunction

  // two flows and one rating group of its own for every local session
  function automatic logic [27:0] default_descriptor(int session);
    int local_session;
    local_session = session / NUM_SLICES;
    return make_descriptor(2 * local_session, 2, local_session, 1);
  endfunction

  function automatic logic [21:0] random_length();
    int pick;
    pick = traffic_rng.below(100);
    if (pick < 70)
      return 22'(traffic_rng.between(40, 1500));
    if (pick < 90)
      return 22'(traffic_rng.next());
    if (pick < 95)
      return 22'h3F_FFFF;
    return 22'd0;
  endfunction

  // An index past the last session draws the fields of the session in range
  // whose slice and local session bits it shares.
  function automatic logic [47:0] session_event(int session, int stream);
    int look_alike;
    int local_session;
    int flow;
    int rg;
    logic [27:0] descriptor;
    look_alike = session % NUM_SESSIONS;
    local_session = look_alike / NUM_SLICES;
    descriptor = model.descriptor[look_alike];
    if (descriptor[27]) begin
      flow = int'(descriptor[26:19]) + traffic_rng.below(int'(descriptor[18:13]) + 1);
      rg = int'(descriptor[12:6]) + traffic_rng.below(int'(descriptor[5:0]) + 1);
    end else begin
      flow = 2 * local_session + traffic_rng.below(2);
      rg = local_session;
    end
    return make_event(session, flow, rg, 1'(stream), random_length());
  endfunction

  function automatic logic [47:0] random_event(int stream);
    if (traffic_pool.size() > 0)
      return session_event(traffic_pool[traffic_rng.below(traffic_pool.size())], stream);
    return session_event(traffic_rng.below(NUM_SESSIONS), stream);
  endfunction

  function automatic bit header_matches(expect_c request, record_c record);
    return record.beats[0][17:8] == 10'(request.session) &&
           record.beats[0][18] == request.read_only;
  endfunction

  // ------------------------------------------------------------------
  // record matching

  function automatic void match_records();
    forever begin
      expect_c request;
      if (expected.size() == 0) begin
        while (received.size() > 0) begin
          fail($sformatf("record of session %0d with no snapshot command outstanding",
                         received[0].beats[0][17:8]));
          void'(received.pop_front());
        end
        return;
      end
      request = expected[0];
      if (request.ended && request.status == STATUS_REFUSED) begin
        void'(expected.pop_front());
        continue;
      end
      if (request.ended && request.status == STATUS_RESET) begin
        // a reset met the command: the flush at the reset release decides
        if (core_low)
          return;
        void'(expected.pop_front());
        continue;
      end
      if (!request.ended && !request.closed)
        return;
      if (received.size() == 0)
        return;
      if (header_matches(request, received[0])) begin
        if (request.by_test)
          test_records.push_back(received[0]);
        else
          model.snapshot(request, received[0]);
        void'(expected.pop_front());
        void'(received.pop_front());
      end else if (request.optional) begin
        void'(expected.pop_front());
      end else begin
        fail($sformatf("record of session %0d kind %0d while session %0d kind %0d was expected",
                       received[0].beats[0][17:8], received[0].beats[0][18],
                       request.session, request.read_only));
        void'(received.pop_front());
      end
    end
  endfunction

  // At the release of a core reset every record of an earlier command is in,
  // so each outstanding command either has its record (whole or cut) or lost it.
  function automatic void flush_at_core_reset();
    if (open_record != null && !open_consumed) begin
      open_record.cut = 1'b1;
      received.push_back(open_record);
      open_consumed = 1'b1;
    end
    while (expected.size() > 0) begin
      expect_c request;
      request = expected.pop_front();
      if (received.size() > 0 && header_matches(request, received[0])) begin
        if (request.by_test)
          test_records.push_back(received[0]);
        else
          model.snapshot(request, received[0]);
        void'(received.pop_front());
      end
    end
    while (received.size() > 0) begin
      fail($sformatf("record of session %0d that no command before the core reset asked for",
                     received[0].beats[0][17:8]));
      void'(received.pop_front());
    end
    model.core_reset();
  endfunction

  function automatic void log_record(record_c record);
    int announced;
    announced = int'(record.beats[0][7:0]);
    record_log_entries.push_back(record.beats.size() - 1);
    record_log_announced.push_back(announced);
    record_log_cut.push_back(record.cut);
    record_log_number.push_back(record.beats[0][127:112]);
    if (record.cut)
      records_cut++;
    else
      records_complete++;
  endfunction

  function automatic void close_record(bit cut);
    if (cut) begin
      open_record.cut = 1'b1;
      check(open_record.core_resets != core_falls,
            $sformatf("record of session %0d cut after %0d of %0d entries with no core reset",
                      open_record.beats[0][17:8], open_record.beats.size() - 1,
                      open_record.beats[0][7:0]));
    end
    log_record(open_record);
    last_record = open_record;
    if (!open_consumed)
      received.push_back(open_record);
    open_record = null;
    open_consumed = 1'b0;
    match_records();
  endfunction

  // ------------------------------------------------------------------
  // core monitor and drivers

  always @(posedge core_clk) begin
    bit took[2];
    longint now;
    core_cycle++;
    now = time_ps();
    core_edge_ps = now;

    // reset tracking
    if (core_rst_n === 1'b0) begin
      if (!core_low) begin
        core_low = 1'b1;
        core_falls++;
        core_fall_cycle = core_cycle;
        core_fall_ps = now;
        core_change_cycle = core_cycle;
        wipe_pending = 1'b1;
        ports_down_pending = 1'b1;
      end
      core_up = 1'b0;
    end else if (core_low) begin
      core_low = 1'b0;
      core_rise_cycle = core_cycle;
    end

    // Once a reset has had its latency to act and has been released, every
    // record of an earlier command is in and every earlier event is dropped.
    if (wipe_pending && !core_low && core_cycle >= core_fall_cycle + CORE_RESET_LATENCY) begin
      wipe_pending = 1'b0;
      core_reset_seen = 1'b1;
      flush_at_core_reset();
      core_wipes++;
    end

    if (ports_down_pending && evt_ready === 2'b00) begin
      ports_down_pending = 1'b0;
      core_ports_down_cycle = core_cycle;
    end

    // A handshake on the first edge that samples the reset low must have been
    // offered before the fall. From the next edge until the event ports come
    // back after the sweep, none may pass. The ports cannot come back within
    // 128 edges of the rise.
    if (core_edge_check && core_cycle >= core_fall_cycle) begin
      longint after_fall;
      after_fall = core_cycle - core_fall_cycle;
      if (!core_low && core_cycle >= core_rise_cycle + 128 &&
          (evt_ready[0] === 1'b1 || evt_ready[1] === 1'b1 || core_cycle > core_rise_cycle + 200)) begin
        core_edge_check = 1'b0;
        core_edges_back = after_fall;
      end else begin
        bit taken[3];
        string port[3];
        string level;
        taken[0] = evt_valid[0] && ul_evt_ready === 1'b1;
        taken[1] = evt_valid[1] && dl_evt_ready === 1'b1;
        taken[2] = rpt_tvalid === 1'b1 && rpt_tready === 1'b1;
        port = '{"ul_evt_ready high with ul_evt_valid", "dl_evt_ready high with dl_evt_valid",
                 "rpt_tvalid high with rpt_tready"};
        level = "low";
        if (!core_low)
          level = "high again";
        if (after_fall > 0) begin
          core_edges_checked++;
          if (evt_valid === 2'b11 && rpt_tready === 1'b1)
            core_edges_offered++;
        end
        for (int index = 0; index < 3; index++)
          edge_check(0, !taken[index] || (after_fall == 0 && core_fall_offer[index]),
                     $sformatf("core edge %0d after the fall (core_rst_n %s): %s, a transfer",
                               after_fall, level, port[index]));
      end
    end

    // event handshakes
    for (int stream = 0; stream < 2; stream++) begin
      took[stream] = 1'b0;
      if (core_reset_seen && evt_ready[stream] !== 1'b0 && evt_ready[stream] !== 1'b1)
        fail($sformatf("evt_ready of stream %0d is unknown", stream));
      if (evt_valid[stream] && evt_ready[stream] === 1'b1) begin
        took[stream] = 1'b1;
        accepted[stream]++;
        accepted_slice[int'(evt_data[stream][47:38]) % NUM_SLICES]++;
        model.accept(stream, evt_data[stream], now);
        if (int'(evt_data[stream][47:38]) == watch_session)
          watched[stream].push_back(evt_data[stream]);
      end
    end

    // event ports during and after a core reset
    if (core_reset_seen || core_low) begin
      bit quiet;
      quiet = core_cycle >= core_fall_cycle + CORE_RESET_LATENCY &&
              (core_low || core_cycle < core_rise_cycle + 128 ||
               core_cycle < core_fall_cycle + 16 + 128);
      if (quiet && evt_ready !== 2'b00)
        fail($sformatf("evt_ready high %0d cycles after core_rst_n rose (fell %0d cycles ago)",
                       core_cycle - core_rise_cycle, core_cycle - core_fall_cycle));
      if (quiet && rpt_tvalid !== 1'b0)
        fail("rpt_tvalid high during core reset or initialization");
      if (!core_low && !wipe_pending && !quiet && !core_up &&
          (evt_ready[0] === 1'b1 || evt_ready[1] === 1'b1)) begin
        core_up = 1'b1;
        core_ups++;
        core_change_cycle = core_cycle;
        core_up_ps = now;
        check(core_cycle <= core_rise_cycle + 200,
              $sformatf("event ports ready %0d cycles after core_rst_n rose",
                        core_cycle - core_rise_cycle));
        check(core_cycle == core_rise_cycle + CORE_READY_EDGES,
              $sformatf("event ports ready on edge %0d after core_rst_n rose, not %0d",
                        core_cycle - core_rise_cycle, CORE_READY_EDGES));
      end
      if (!core_low && !core_up && core_cycle == core_rise_cycle + 201)
        fail("event ports not ready 200 cycles after core_rst_n rose");
    end

    // report stream
    if (core_reset_seen) begin
      bit recent_reset;
      recent_reset = core_low || core_cycle - core_fall_cycle <= CORE_RESET_LATENCY + 2;
      if (rpt_tvalid !== 1'b0 && rpt_tvalid !== 1'b1)
        fail("rpt_tvalid is unknown");
      if (rpt_tvalid === 1'b1 && ($isunknown(rpt_tdata) || $isunknown(rpt_tlast) ||
                                  $isunknown(rpt_tuser)))
        fail("rpt_tdata, rpt_tlast or rpt_tuser unknown while rpt_tvalid is high");
      if (report_last_valid && !report_last_ready && !recent_reset) begin
        check(rpt_tvalid === 1'b1, "rpt_tvalid fell before the beat was taken");
        check(rpt_tdata === report_last_data && rpt_tlast === report_last_tlast &&
              rpt_tuser === report_last_tuser, "report beat changed while stalled");
      end
      if (rpt_tvalid === 1'b1 && rpt_tready) begin
        report_beats++;
        if (report_hold && report_allow > 0)
          report_allow--;
        if (rpt_tuser === 1'b1) begin
          if (int'(rpt_tdata[17:8]) == probe_session)
            probe_records++;
          if (open_record != null)
            close_record(1'b1);
          open_record = new;
          // A header seen before the reset has acted belongs to the time before it.
          open_record.core_resets = wipe_pending ? core_falls - 1 : core_falls;
          open_record.number = model.next_record_number();
          if (reset_contract)
            records_sent.push_back(open_record);
        end
        if (open_record == null) begin
          fail("report beat outside a record (no header with rpt_tuser before it)");
        end else begin
          open_record.beats.push_back(rpt_tdata);
          open_record.beat_time_ps.push_back(now);
          if (rpt_tuser === 1'b0 && open_record.beats.size() > 1 + int'(open_record.beats[0][7:0]))
            fail("record runs past the entry count of its header");
          if (rpt_tlast === 1'b1) begin
            open_record.complete = 1'b1;
            close_record(1'b0);
          end
        end
      end
      report_last_valid = rpt_tvalid === 1'b1;
      report_last_ready = rpt_tready;
      report_last_data = rpt_tdata;
      report_last_tlast = rpt_tlast;
      report_last_tuser = rpt_tuser;
    end

    // next events
    for (int stream = 0; stream < 2; stream++) begin
      if (!evt_valid[stream] || took[stream]) begin
        if (directed[stream].size() > 0) begin
          evt_valid[stream] <= 1'b1;
          evt_data[stream] <= directed[stream].pop_front();
        end else if (repeat_left[stream] > 0) begin
          evt_valid[stream] <= 1'b1;
          evt_data[stream] <= repeat_event[stream];
          repeat_left[stream]--;
        end else if (traffic_on[stream] && traffic_rng.below(100) < traffic_percent[stream]) begin
          evt_valid[stream] <= 1'b1;
          evt_data[stream] <= random_event(stream);
        end else begin
          evt_valid[stream] <= 1'b0;
          evt_data[stream] <= 48'(junk_rng.next());
        end
      end
    end

    // next rpt_tready
    if (report_hold)
      rpt_tready <= report_allow > 0;
    else
      rpt_tready <= traffic_rng.below(100) < report_percent;
  end

  // ------------------------------------------------------------------
  // mgmt monitor

  always @(posedge mgmt_clk) begin
    longint now;
    bit acting;
    bit edge_ack;
    mgmt_cycle++;
    now = time_ps();

    if (mgmt_rst_n === 1'b0) begin
      if (!mgmt_low) begin
        mgmt_low = 1'b1;
        mgmt_fall_cycle = mgmt_cycle;
        mgmt_drop_pending = 1'b1;
        if (trace)
          $display("%0d ps mgmt_rst_n sampled low", now);
      end
    end else if (mgmt_low) begin
      mgmt_low = 1'b0;
      mgmt_rise_cycle = mgmt_cycle;
      if (trace)
        $display("%0d ps mgmt_rst_n sampled high", now);
    end
    acting = mgmt_low && mgmt_cycle - mgmt_fall_cycle >= MGMT_RESET_LATENCY;

    // By now the reset has acted, even if it is already released: an open access is gone.
    if (mgmt_drop_pending && mgmt_cycle - mgmt_fall_cycle >= MGMT_RESET_LATENCY) begin
      mgmt_drop_pending = 1'b0;
      mgmt_reset_seen = 1'b1;
      if (access_open) begin
        access_open = 1'b0;
        access_dropped = 1'b1;
        access_falls_end = core_falls;
        access_ups_end = core_ups;
        access_low_end = core_low || !core_up;
        access_end_core = core_cycle;
      end
    end

    // From the edge after the first low sample until the first request that
    // the release allows, reg_ack must stay low. An acknowledge seen here is
    // reported once, by this check.
    edge_ack = 1'b0;
    if (mgmt_edge_check && mgmt_cycle > mgmt_fall_cycle) begin
      mgmt_edges_checked++;
      edge_ack = reg_ack === 1'b1;
      edge_check(1, !edge_ack,
                 $sformatf("mgmt edge E+%0d: reg_ack high, mgmt_rst_n first sampled low at edge E (%s)",
                           mgmt_cycle - mgmt_fall_cycle, mgmt_edge_what));
      if (!mgmt_low && mgmt_cycle >= mgmt_rise_cycle + MGMT_RELEASE_CYCLES)
        mgmt_edge_check = 1'b0;
    end

    if (mgmt_reset_seen) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !edge_ack) begin
        if (acting)
          fail("reg_ack high while mgmt_rst_n is low");
        if (!access_open) begin
          fail("reg_ack with no access in progress");
        end else begin
          access_open = 1'b0;
          access_acked = 1'b1;
          access_data = reg_rdata;
          access_end_ps = now;
          access_latency = int'(mgmt_cycle - access_request_cycle);
          access_end_core = core_cycle;
          access_falls_end = core_falls;
          access_ups_end = core_ups;
          access_low_end = core_low || !core_up;
          if ($isunknown(reg_rdata))
            fail("reg_rdata unknown in the acknowledge cycle");
        end
      end
    end

    if (reg_req === 1'b1) begin
      if (mgmt_low) begin
        ignored_in_reset++;
      end else if (access_open) begin
        ignored_requests++;
      end else begin
        access_open = 1'b1;
        access_acked = 1'b0;
        access_dropped = 1'b0;
        access_serial++;
        access_request_cycle = mgmt_cycle;
        access_request_core = core_cycle;
        access_request_ps = now;
        access_request_phase_ps = now - core_edge_ps;
        access_start_ps = mgmt_prev_edge_ps;
        access_falls_start = core_falls;
        access_ups_start = core_ups;
        access_up_start = core_up;
        access_change_age = core_cycle - core_change_cycle;
        if (trace)
          $display("%0d ps request sampled: write %0d address %h", now, reg_write, reg_addr);
        if (access_expect != null) begin
          access_expect.start_ps = mgmt_prev_edge_ps;
          access_expect = null;
        end
      end
    end
    mgmt_prev_edge_ps = now;
  end

  task automatic finish_run();
    $display("BENCH checks %0d, snapshots checked %0d, records %0d complete and %0d cut, events %0d",
             checks, model.snapshots_checked, records_complete, records_cut,
             accepted[0] + accepted[1]);
    if (reset_contract)
      $display("BENCH reset contract errors %0d of %0d", contract_errors, errors);
    if (edge_phases)
      $display("BENCH reset edge errors core %0d mgmt %0d of %0d", edge_errors[0], edge_errors[1],
               errors);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors > 0 || checks == 0)
      $display("BENCH FAIL test=%s seed=%0d: %0d errors", test_name, seed, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  longint mgmt_negedge_ps = -1;

  // ------------------------------------------------------------------
  // reset contract of the register port

  int contract_errors = 0;

  function automatic void contract_check(bit condition, string message);
    if (!condition)
      contract_errors++;
    check(condition, {"reset contract: ", message});
  endfunction

  always @(negedge mgmt_clk)
    mgmt_negedge_ps = time_ps();

  // ------------------------------------------------------------------
  // watchdog

  longint watchdog_cycles = 2_000_000;

  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name,
                     core_cycle));
      finish_run();
    end

  // ------------------------------------------------------------------
  // register access

  typedef struct {
    bit acked;
    bit dropped;
    bit ignored;
    logic [31:0] data;
    int latency;
    longint start_ps;
    longint end_ps;
    int outcome;
    bit reset_met;
    longint request_core;
    longint request_ps;
    longint end_core;
    longint phase_ps;
  } access_t;

  int access_limit = 1500;

  // Classifies an access by what the core did while it ran: up all along,
  // down all along, or changing (either answer is then allowed). A change
  // counts as recent for 60 core cycles, and at a slow mgmt_clk for the four
  // mgmt cycles that its synchronizers need to show it.
  function automatic int access_outcome();
    longint recent;
    recent = longint'(4.0 * mgmt_period_ns / period_ns) + 1;
    if (recent < 60)
      recent = 60;
    if (access_falls_end != access_falls_start || access_ups_end != access_ups_start)
      return EITHER;
    if (access_change_age < recent)
      return EITHER;
    return access_up_start ? NORMAL : RESET_ONLY;
  endfunction

  // One process makes every register access, so that the callers stay small.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
  } request_t;

  request_t agent_requests[$];
  access_t agent_results[$];
  int agent_taken = 0;
  int agent_done = 0;

  initial begin : register_agent
    forever begin
      request_t request;
      access_t result;
      int serial;
      int waited;
      wait (agent_requests.size() > 0);
      request = agent_requests.pop_front();
      result = '{default: '0};
      serial = access_serial;

      // drive at once when called at a falling edge, so an access can follow a reset release
      if (time_ps() != mgmt_negedge_ps)
        @(negedge mgmt_clk);
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.wdata;
      @(negedge mgmt_clk);
      reg_req = 1'b0;
      reg_write = 1'(junk_rng.next());
      reg_addr = 12'(junk_rng.next());
      reg_wdata = 32'(junk_rng.next());
      if (access_serial == serial) begin
        result.ignored = 1'b1;
        access_expect = null;
      end else begin
        serial = access_serial;
        waited = 0;
        while (access_open && access_serial == serial) begin
          @(negedge mgmt_clk);
          waited++;
          if (waited > access_limit) begin
            fail($sformatf("register access to %h not acknowledged after %0d mgmt cycles",
                           request.address, waited));
            access_open = 1'b0;
            access_falls_end = core_falls;
            access_ups_end = core_ups;
          end
        end
        result.acked = access_acked;
        result.dropped = access_dropped;
        result.data = access_data;
        result.latency = access_latency;
        result.start_ps = access_start_ps;
        result.end_ps = access_end_ps;
        result.outcome = access_outcome();
        result.reset_met = access_falls_end != access_falls_start || access_low_end;
        result.request_core = access_request_core;
        result.request_ps = access_request_ps;
        result.end_core = access_end_core;
        result.phase_ps = access_request_phase_ps;
        if (result.acked && request.write)
          check(result.data == 32'd0, $sformatf("write to %h acknowledged with rdata %h",
                                                request.address, result.data));
        if (result.acked && !(request.write && request.address[11:2] == REG_CMD[11:2]))
          check(result.latency == 1, $sformatf("local access to %h ended after %0d cycles",
                                               request.address, result.latency));
      end
      if (trace)
        $display("%0d ps access %s %h %h: acked %0d dropped %0d ignored %0d latency %0d data %h",
                 now_ps, request.write ? "write" : "read", request.address, request.wdata,
                 result.acked, result.dropped, result.ignored, result.latency, result.data);
      agent_results.push_back(result);
      agent_done++;
    end
  end

  // Sequencing lives in a class, whose methods the simulators never inline.
  class bench_c;

  task access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output access_t result);
    int ticket;
    agent_requests.push_back('{write, address, wdata});
    ticket = ++agent_taken;
    wait (agent_done >= ticket);
    result = agent_results.pop_front();
  endtask

  task reg_read(input logic [11:0] address, output logic [31:0] data);
    access_t result;
    access(1'b0, address, 32'd0, result);
    check(result.acked, $sformatf("read of %h not acknowledged", address));
    data = result.data;
  endtask

  task reg_write_value(input logic [11:0] address, input logic [31:0] data);
    access_t result;
    access(1'b1, address, data, result);
    check(result.acked, $sformatf("write of %h not acknowledged", address));
  endtask

  task expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    check(data === value, $sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // command through CMD and RESULT
  typedef struct {
    bit acked;
    logic [1:0] status;
    logic [27:0] data;
    int outcome;
    int latency;
    longint end_ps;
    bit reset_met;
    longint request_core;
    longint request_ps;
    longint end_core;
    longint phase_ps;
  } command_t;

  logic [31:0] last_command = 32'd0;

  task command(input logic [2:0] opcode, input int session, output command_t outcome);
    access_t result;
    logic [31:0] value;
    logic [31:0] data;
    outcome = '{default: '0};
    value = {6'd0, 10'(session), 13'd0, opcode};
    access(1'b1, REG_CMD, value, result);
    outcome.acked = result.acked;
    outcome.outcome = result.outcome;
    outcome.latency = result.latency;
    outcome.end_ps = result.end_ps;
    outcome.reset_met = result.reset_met;
    outcome.request_core = result.request_core;
    outcome.request_ps = result.request_ps;
    outcome.end_core = result.end_core;
    outcome.phase_ps = result.phase_ps;
    if (!result.acked)
      return;
    last_command = value;
    reg_read(REG_RESULT, data);
    check(data[31:30] == 2'b00, $sformatf("RESULT bits 31:30 set: %h", data));
    outcome.status = data[29:28];
    outcome.data = data[27:0];
    if (result.outcome == RESET_ONLY && mgmt_cycle - mgmt_rise_cycle > 16)
      check(result.latency <= 2,
            $sformatf("command with the core not ready ended after %0d cycles", result.latency));
  endtask

  function void check_status(command_t outcome, logic [1:0] normal, string what);
    case (outcome.outcome)
      NORMAL: check(outcome.status == normal,
                    $sformatf("%s: status %0d, expected %0d", what, outcome.status, normal));
      RESET_ONLY: check(outcome.status == STATUS_RESET,
                        $sformatf("%s with the core not ready: status %0d, expected RESET",
                                  what, outcome.status));
      default: check(outcome.status == normal || outcome.status == STATUS_RESET,
                     $sformatf("%s across a core reset: status %0d", what, outcome.status));
    endcase
  endfunction

  task descriptor_write(input int session, input logic [27:0] value,
                                  output logic [1:0] status);
    command_t outcome;
    logic [1:0] normal;
    reg_write_value(REG_ARG, {4'd0, value});
    command(CMD_DESC_WRITE, session, outcome);
    status = outcome.status;
    if (!outcome.acked)
      return;
    normal = session < NUM_SESSIONS && descriptor_fits(value) ? STATUS_OK : STATUS_REFUSED;
    check_status(outcome, normal, $sformatf("DESC_WRITE %h to session %0d", value, session));
    if (outcome.status == STATUS_OK)
      check(outcome.data == 28'd0, $sformatf("DESC_WRITE result data %h", outcome.data));
    if (outcome.status == STATUS_OK && !outcome.reset_met)
      void'(model.descriptor_write(session, value));
  endtask

  task set_descriptor(input int session, input logic [27:0] value);
    logic [1:0] status;
    descriptor_write(session, value, status);
  endtask

  task descriptor_read(input int session, output command_t outcome);
    command(CMD_DESC_READ, session, outcome);
    if (!outcome.acked)
      return;
    check_status(outcome, STATUS_OK, $sformatf("DESC_READ of session %0d", session));
  endtask

  task expect_descriptor(input int session);
    command_t outcome;
    descriptor_read(session, outcome);
    if (outcome.acked && outcome.status == STATUS_OK)
      check(outcome.data == model.descriptor[session],
            $sformatf("DESC_READ of session %0d gives %h, expected %h", session, outcome.data,
                      model.descriptor[session]));
  endtask

  bit checked_by_test = 1'b0;

  task snapshot(input int session, input bit read_only, output command_t outcome);
    expect_c request;
    bit refused;
    logic [27:0] used;
    refused = model.snapshot_refused(session);
    used = refused ? 28'd0 : model.descriptor[session];
    request = null;
    if (!refused) begin
      request = new;
      request.session = session;
      request.read_only = read_only;
      request.descriptor = model.descriptor[session];
      request.id = expect_serial++;
      request.by_test = checked_by_test;
      expected.push_back(request);
      access_expect = request;
    end
    command(read_only ? CMD_SNAP_READ : CMD_SNAP_RESET, session, outcome);
    if (request != null) begin
      if (outcome.acked) begin
        request.ended = 1'b1;
        request.end_ps = outcome.end_ps;
        request.status = outcome.status;
      end else begin
        request.closed = 1'b1;
        request.optional = 1'b1;
      end
    end
    if (outcome.acked) begin
      check_status(outcome, refused ? STATUS_REFUSED : STATUS_OK,
                   $sformatf("snapshot of session %0d", session));
      if (outcome.status == STATUS_OK && !refused)
        check(outcome.data == 28'(entry_count(used)),
              $sformatf("snapshot of session %0d: result %0d, expected %0d entries", session,
                        outcome.data, entry_count(used)));
    end
    match_records();
  endtask

  task snap(input int session, input bit read_only);
    command_t outcome;
    snapshot(session, read_only, outcome);
  endtask

  // ------------------------------------------------------------------
  // sequences shared by the tests

  task core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task mgmt_cycles(input int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  // STATUS levels come through synchronizers, so give them a few reads to settle
  task expect_status(input logic [31:0] value);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while (data !== value && tries < 6);
    check(data === value, $sformatf("STATUS reads %h, expected %h", data, value));
  endtask

  task wait_core_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    while (!core_up) begin
      @(posedge core_clk);
      tries++;
      if (tries > 400) begin
        fail("core not ready 400 cycles after waiting began");
        finish_run();
      end
    end
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
      if (tries > 40) begin
        fail($sformatf("STATUS bit 0 still clear with the event ports ready (STATUS %h)",
                       status));
        finish_run();
      end
    end while (status[0] !== 1'b1);
  endtask

  // At a slow mgmt_clk the core is ready long before the mgmt reset has
  // acted. The mailbox request from the mgmt side is then still unknown in a
  // four-state simulator, and the core's command state takes the unknown, so
  // such a test holds the core reset until the mgmt reset has had its cycles.
  bit core_after_mgmt = 1'b0;

  task start_up();
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    core_cycles(24);
    if (core_after_mgmt)
      mgmt_cycles(MGMT_RESET_LATENCY + 2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    mgmt_cycles(6);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;

    // The reset tests make the first access right at the release; here we leave room.
    mgmt_cycles(8);
    expect_register(REG_ID, 32'h5552_0100 + NUM_SLICES);
    wait_core_ready();
    expect_status(32'h0000_0001);
  endtask

  task set_default_descriptors(input int first, input int last);
    for (int session = first; session <= last; session++)
      set_descriptor(session, default_descriptor(session));
  endtask

  task quiet_streams();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    while (evt_valid != 2'b00 || directed[0].size() > 0 || directed[1].size() > 0 ||
           repeat_left[0] > 0 || repeat_left[1] > 0)
      @(posedge core_clk);
    core_cycles(40);
  endtask

  task drain();
    int waited;
    quiet_streams();
    report_hold = 1'b0;
    report_percent = 100;
    waited = 0;
    while ((expected.size() > 0 || received.size() > 0) && waited < 20000) begin
      @(posedge core_clk);
      match_records();
      waited++;
      if (expected.size() > 0 && expected[0].optional && received.size() == 0 && waited > 2000)
        void'(expected.pop_front());
    end
    check(expected.size() == 0,
          $sformatf("%0d snapshot records never arrived (first: session %0d)", expected.size(),
                    expected.size() > 0 ? expected[0].session : -1));
    check(open_record == null || open_record.core_resets != core_falls,
          "a record was left unfinished with no core reset");
  endtask

  // all sessions of the pool snapshot in turn, with the kind given
  task snapshot_all(input int sessions[$], input bit read_only);
    foreach (sessions[index])
      snap(sessions[index], read_only);
  endtask

  // Gives every session of one slice a disjoint range, with sizes drawn
  // between one and the most that still fits.
  task layout_slice(input int sessions[$]);
    int flow_next;
    int rg_next;
    int count;
    count = sessions.size();
    flow_next = test_rng.below(8);
    rg_next = test_rng.below(4);
    foreach (sessions[index]) begin
      int flow_room;
      int rg_room;
      int flows;
      int rgs;
      flow_room = (256 - flow_next) / (count - index);
      rg_room = (128 - rg_next) / (count - index);
      flows = test_rng.between(1, flow_room > 64 ? 64 : flow_room);
      rgs = test_rng.between(1, rg_room > 64 ? 64 : rg_room);
      set_descriptor(sessions[index], make_descriptor(flow_next, flows, rg_next, rgs));
      flow_next += flows;
      rg_next += rgs;
    end
  endtask


  // ------------------------------------------------------------------
  // workload

  task test_workload();
    int all[$];
    int some[$];
    longint start_cycle;
    longint start_count;
    longint cycles;
    longint count;
    real rate;
    command_t outcome;

    start_up();
    set_default_descriptors(0, NUM_SESSIONS - 1);
    $display("phase descriptors done at cycle %0d", core_cycle);
    for (int session = 0; session < NUM_SESSIONS; session++)
      all.push_back(session);

    // throughput with no snapshot in progress
    traffic_pool.delete();
    traffic_percent = '{100, 100};
    traffic_on = '{1'b1, 1'b1};
    core_cycles(300);
    start_cycle = core_cycle;
    start_count = accepted[0] + accepted[1];
    core_cycles(12000);
    cycles = core_cycle - start_cycle;
    count = accepted[0] + accepted[1] - start_count;
    rate = real'(count) / real'(cycles);
    $display("FIGURE events_per_cycle %0.3f", rate);
    check(rate >= 1.98, $sformatf("%0d events in %0d cycles is below 1.98 per cycle", count,
                                  cycles));

    // snapshots of both kinds against live traffic
    traffic_percent = '{60, 60};
    report_percent = 80;
    for (int index = 0; index < 96; index++)
      some.push_back(test_rng.below(NUM_SESSIONS));
    snapshot_all(some, 1'b1);
    $display("phase read-only done at cycle %0d", core_cycle);
    for (int index = 0; index < 48; index++)
      snap(some[index], 1'b0);

    // every counter
    quiet_streams();
    snapshot_all(all, 1'b0);
    $display("phase all done at cycle %0d", core_cycle);
    command(CMD_DROP_COUNT, 0, outcome);
    check_status(outcome, STATUS_OK, "DROP_COUNT");
    check(outcome.data == 28'(model.drop_count),
          $sformatf("DROP_COUNT %0d, expected %0d", outcome.data, model.drop_count));
    drain();
  endtask

  // ------------------------------------------------------------------
  // snapshots against live traffic

  task test_snapshots();
    int pool[$];
    start_up();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      int sessions[$];
      int count;
      count = 2 + test_rng.below(3);
      for (int index = 0; index < count; index++)
        sessions.push_back((test_rng.below(128 / count) + index * (128 / count)) * NUM_SLICES
                           + slice);
      layout_slice(sessions);
      foreach (sessions[index])
        pool.push_back(sessions[index]);
    end

    traffic_pool = pool;
    traffic_on = '{1'b1, 1'b1};
    for (int round = 0; round < 70; round++) begin
      traffic_percent[0] = test_rng.between(20, 100);
      traffic_percent[1] = test_rng.between(20, 100);
      report_percent = test_rng.between(40, 100);
      snap(pool[test_rng.below(pool.size())], test_rng.chance(50));
      core_cycles(test_rng.below(150));
    end

    // a session changes its ranges the way the host must
    begin
      int session;
      logic [27:0] old_value;
      session = pool[0];
      old_value = model.descriptor[session];
      traffic_pool = pool[1:$];
      core_cycles(60);
      snap(session, 1'b0);
      set_descriptor(session, make_descriptor(int'(old_value[26:19]), 1, int'(old_value[12:6]),
                                              1));
      traffic_pool.push_back(session);
      core_cycles(400);
      snap(session, 1'b1);
      snap(session, 1'b0);
    end

    quiet_streams();
    snapshot_all(pool, 1'b0);
    snapshot_all(pool, 1'b1);
    drain();
  endtask

  // ------------------------------------------------------------------
  // forwarding, one slice for both streams, backlog across a flip, merge, moved entries

  task test_hazards();
    int session;
    int pool[$];
    int busy_slice;
    longint start_cycle;
    longint start_count;
    start_up();

    // back-to-back events to one counter, both streams
    session = 5 * NUM_SLICES + 3;
    set_descriptor(session, make_descriptor(20, 4, 9, 3));
    for (int index = 0; index < 300; index++) begin
      directed[0].push_back(make_event(session, 21, 10, 1'b0, 22'(index * 37 + 1)));
      directed[1].push_back(make_event(session, 21, 10, 1'b1, 22'(index * 53 + 2)));
    end
    for (int index = 0; index < 60; index++)
      directed[0].push_back(make_event(session, 20 + index % 4, 9 + index % 3, 1'b0,
                                       22'(index + 100)));
    quiet_streams();
    snap(session, 1'b0);

    // both streams into one slice
    busy_slice = NUM_SLICES - 2;
    for (int local_session = 0; local_session < 128; local_session++)
      pool.push_back(local_session * NUM_SLICES + busy_slice);
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    traffic_pool = pool;
    traffic_percent = '{100, 100};
    traffic_on = '{1'b1, 1'b1};
    core_cycles(100);
    start_cycle = core_cycle;
    start_count = accepted_slice[busy_slice];
    core_cycles(3000);
    check(accepted_slice[busy_slice] - start_count <= core_cycle - start_cycle + 8,
          $sformatf("%0d events accepted for one slice in %0d cycles",
                    accepted_slice[busy_slice] - start_count, core_cycle - start_cycle));
    $display("one slice, both streams: %0d events in %0d cycles",
             accepted_slice[busy_slice] - start_count,
             core_cycle - start_cycle);

    // A few sessions fill both FIFOs of the slice, so their events queue across each flip.
    traffic_pool = pool[0:3];
    core_cycles(50);
    for (int round = 0; round < 24; round++)
      snap(pool[test_rng.below(4)], round % 2);

    // read-only merge against live events to the same entries
    traffic_pool = pool[0:1];
    for (int round = 0; round < 16; round++)
      snap(pool[round % 2], 1'b1);
    quiet_streams();
    snapshot_all(pool, 1'b0);

    // events do not read descriptors, and each copy keeps what it was given
    session = 9 * NUM_SLICES + 1;
    for (int index = 0; index < 20; index++) begin
      directed[0].push_back(make_event(session, 100, 50, 1'b0, 22'(1000 + index)));
      directed[1].push_back(make_event(session, 101, 51, 1'b1, 22'(3000 + index)));
      directed[1].push_back(make_event(session, 120, 60, 1'b0, 22'(5000 + index)));
    end
    quiet_streams();
    snap(session, 1'b0);
    set_descriptor(session, make_descriptor(100, 2, 50, 2));
    snap(session, 1'b0);
    for (int index = 0; index < 10; index++)
      directed[0].push_back(make_event(session, 100, 50, 1'b1, 22'(7000 + index)));
    quiet_streams();
    snap(session, 1'b1);
    set_descriptor(session, make_descriptor(100, 21, 50, 11));
    for (int index = 0; index < 10; index++)
      directed[1].push_back(make_event(session, 120, 60, 1'b0, 22'(9000 + index)));
    quiet_streams();
    snap(session, 1'b1);
    snap(session, 1'b0);
    snap(session, 1'b0);
    shared_rating_group();

    // entries moved between sessions, with and without the host rule
    move_entry(0, 1'b0, 1'b1);
    move_entry(2, 1'b1, 1'b1);
    move_entry(4, 1'b0, 1'b0);
    move_entry(5, 1'b1, 1'b0);

    // a flip between the grants of two streams, at every slice
    for (int slice = 0; slice < NUM_SLICES; slice++)
      flip_between_streams(slice);
    drain();
  endtask

  // Both streams send to one session from the same cycle on, after a quiet
  // slice whose last grant was the controller's. Their FIFOs then never empty,
  // so the round robin grants uplink, downlink and the controller in turn, the
  // flip always follows a downlink grant, and the session entry of the record
  // must hold as many uplink as downlink events. An uplink event granted right
  // behind the flip that still charged the frozen copy would break the tie.
  task flip_between_streams(input int slice);
    int session;
    int count;
    record_c record;
    logic [23:0] uplink;
    logic [23:0] downlink;
    session = 124 * NUM_SLICES + slice;
    set_descriptor(session, default_descriptor(session));
    quiet_streams();
    snap(session, 1'b0);
    drain();

    for (int index = 0; index < 600; index++) begin
      directed[0].push_back(make_event(session, 248, 124, 1'b0, 22'(index + 1)));
      directed[1].push_back(make_event(session, 249, 124, 1'b1, 22'(index + 2)));
    end
    core_cycles(30);
    count = records_complete;
    snap(session, 1'b0);
    check(directed[0].size() > 0 && directed[1].size() > 0,
          $sformatf("slice %0d: the streams ran dry before the snapshot ended", slice));
    drain();

    record = last_record;
    if (records_complete != count + 1 || record == null || record.beats.size() < 2 ||
        record.beats[0][17:8] != 10'(session)) begin
      fail($sformatf("slice %0d: no record of session %0d to check", slice, session));
      return;
    end
    uplink = record.beats[1][87:64];
    downlink = record.beats[1][23:0];
    check(uplink == downlink && uplink > 0,
          $sformatf("slice %0d: flip between two full streams covers %0d uplink and %0d downlink events",
                    slice, uplink, downlink));
    $display("flip between two full streams at slice %0d: %0d events of each stream covered",
             slice, downlink);
  endtask

  // ------------------------------------------------------------------
  // report back-pressure

  task snapshot_pair(input int first, input int second, input int stall_cycles);
    fork
      begin
        report_hold = 1'b1;
        report_allow = 0;
        core_cycles(stall_cycles);
        report_hold = 1'b0;
        report_percent = 100;
      end
      begin
        snap(first, test_rng.chance(50));
        snap(second, test_rng.chance(50));
      end
    join
  endtask

  // A record of 21 beats fills the 20 buffer slots and the output register,
  // so the header of the next command waits for the stream.
  task full_buffer();
    int walker;
    int filler;
    walker = 45 * NUM_SLICES + 3;
    filler = 46 * NUM_SLICES + 4;
    set_descriptor(walker, make_descriptor(30, 10, 30, 9));
    set_descriptor(filler, make_descriptor(0, 1, 0, 1));
    traffic_pool = '{walker, filler};
    traffic_percent = '{50, 50};
    traffic_on = '{1'b1, 1'b1};
    core_cycles(200);
    snapshot_pair(walker, filler, 1500);
    snapshot_pair(walker, walker, 1500);
    quiet_streams();
    snapshot_all('{walker, filler}, 1'b0);
  endtask

  task test_backpressure();
    int short_session;
    int middle_session;
    int long_session;
    int pool[$];
    start_up();
    short_session = 3 * NUM_SLICES + 2;
    middle_session = 40 * NUM_SLICES + 2;
    long_session = 90 * NUM_SLICES + 2;
    set_descriptor(short_session, make_descriptor(0, 1, 0, 1));
    set_descriptor(middle_session, make_descriptor(1, 5, 1, 3));
    set_descriptor(long_session, make_descriptor(192, 64, 64, 64));
    pool = '{short_session, middle_session, long_session};
    for (int slice = 0; slice < NUM_SLICES; slice++)
      if (slice != 2) begin
        pool.push_back(slice + 8);
        set_descriptor(slice + 8, default_descriptor(slice + 8));
      end
    traffic_pool = pool;
    traffic_percent = '{50, 50};
    traffic_on = '{1'b1, 1'b1};
    core_cycles(300);

    snapshot_pair(short_session, short_session, 1500);
    snapshot_pair(middle_session, middle_session, 1500);
    snapshot_pair(long_session, short_session, 2500);
    snapshot_pair(short_session, long_session, 2500);
    snapshot_pair(long_session, long_session, 3000);

    for (int round = 0; round < 30; round++) begin
      report_percent = test_rng.between(5, 70);
      snap(pool[test_rng.below(pool.size())], test_rng.chance(50));
    end
    report_percent = 100;
    full_buffer();
    quiet_streams();
    snapshot_all(pool, 1'b0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // errors and the register map

  task test_errors();
    int session;
    logic [27:0] good;
    logic [31:0] data;
    logic [1:0] status;
    command_t outcome;
    logic [11:0] unused[$];
    start_up();

    // local registers and address aliases
    for (int offset = 0; offset < 4; offset++)
      expect_register(REG_ID | 12'(offset), 32'h5552_0100 + NUM_SLICES);
    expect_register(REG_ARG, 32'd0);
    expect_register(REG_CMD, 32'd0);
    expect_register(REG_RESULT, 32'd0);
    reg_write_value(REG_ARG, 32'h0ABC_DEF1);
    expect_register(REG_ARG, 32'h0ABC_DEF1);
    reg_write_value(REG_ARG | 12'd3, 32'h0123_4567);
    expect_register(REG_ARG | 12'd2, 32'h0123_4567);
    reg_write_value(REG_ID, 32'hFFFF_FFFF);
    reg_write_value(REG_RESULT, 32'hFFFF_FFFF);
    reg_write_value(REG_STATUS, 32'hFFFF_FEFF);
    expect_register(REG_ID, 32'h5552_0100 + NUM_SLICES);
    expect_register(REG_RESULT, 32'd0);
    expect_register(REG_STATUS, 32'h0000_0001);
    reg_read(REG_ARG, data);
    check(data[27:0] == 28'h123_4567, $sformatf("ARG changed by other writes: %h", data));

    unused = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200,
               12'h400, 12'h800, 12'hFFC, 12'h017};
    for (int index = 0; index < 8; index++)
      unused.push_back(12'h014 + 12'(test_rng.below(1019) * 4));
    foreach (unused[index]) begin
      reg_write_value(unused[index], 32'(test_rng.next()) | 32'h1);
      expect_register(unused[index], 32'd0);
    end
    expect_register(REG_ARG, 32'h0123_4567);
    expect_register(REG_CMD, 32'd0);
    expect_register(REG_RESULT, 32'd0);
    expect_register(REG_STATUS, 32'h0000_0001);

    // descriptor ranges at and past the end of their tables
    session = 77;
    good = make_descriptor(10, 8, 20, 5);
    set_descriptor(session, good);
    expect_descriptor(session);
    expect_register(REG_CMD, {6'd0, 10'(session), 13'd0, CMD_DESC_READ});
    descriptor_write(session, make_descriptor(193, 64, 0, 1), status);
    check(status == STATUS_REFUSED, "flow range ending at 256 not refused");
    descriptor_write(session, make_descriptor(250, 10, 0, 1), status);
    check(status == STATUS_REFUSED, "flow range ending at 259 not refused");
    descriptor_write(session, make_descriptor(0, 1, 65, 64), status);
    check(status == STATUS_REFUSED, "rating-group range ending at 128 not refused");
    descriptor_write(session, make_descriptor(255, 2, 127, 2), status);
    check(status == STATUS_REFUSED, "both ranges past the end not refused");
    expect_descriptor(session);
    expect_register(REG_ARG, {4'd0, make_descriptor(255, 2, 127, 2)});
    directed[0].push_back(make_event(session, 12, 21, 1'b0, 22'd999));
    quiet_streams();
    snap(session, 1'b0);

    session = 78;
    descriptor_write(session, make_descriptor(192, 64, 64, 64), status);
    check(status == STATUS_OK, "ranges ending exactly at 255 and 127 refused");
    expect_descriptor(session);
    descriptor_write(session, make_descriptor(255, 1, 127, 1), status);
    check(status == STATUS_OK, "one-entry ranges at the table ends refused");
    expect_descriptor(session);
    snap(session, 1'b0);

    // descriptor with the valid bit clear
    session = 79;
    descriptor_write(session, 28'h7FF_FFFF, status);
    check(status == STATUS_OK, "descriptor write with the valid bit clear refused");
    expect_descriptor(session);
    snapshot(session, 1'b0, outcome);
    check(outcome.status == STATUS_REFUSED, "snapshot of an invalid descriptor not refused");
    snapshot(session, 1'b1, outcome);
    check(outcome.status == STATUS_REFUSED, "read-only snapshot of an invalid descriptor not refused");
    snapshot(501, 1'b0, outcome);
    check(outcome.status == STATUS_REFUSED, "snapshot of a session never described not refused");
    session = 77;
    set_descriptor(session, 28'd0);
    snapshot(session, 1'b1, outcome);
    check(outcome.status == STATUS_REFUSED, "snapshot after the descriptor was cleared not refused");
    set_descriptor(session, good);

    // unknown opcodes change nothing
    for (int index = 0; index < 3; index++) begin
      logic [2:0] opcode;
      opcode = index == 0 ? 3'd0 : index == 1 ? 3'd6 : 3'd7;
      reg_write_value(REG_ARG, {4'd0, make_descriptor(1, 1, 1, 1)});
      command(opcode, session, outcome);
      check(outcome.status == STATUS_REFUSED, $sformatf("opcode %0d not refused", opcode));
      expect_register(REG_CMD, {6'd0, 10'(session), 13'd0, opcode});
      expect_descriptor(session);
    end

    // drop counter
    command(CMD_DROP_COUNT, 0, outcome);
    check_status(outcome, STATUS_OK, "DROP_COUNT");
    check(outcome.data == 28'd0, $sformatf("DROP_COUNT %0d with every session in range",
                                           outcome.data));
    if (NUM_SESSIONS < 1024)
      dropped_events();

    // a request while an access is in progress is ignored
    set_descriptor(200, make_descriptor(192, 64, 64, 64));
    reg_write_value(REG_ARG, 32'h0000_0055);
    report_hold = 1'b1;
    report_allow = 0;
    fork
      snap(200, 1'b0);
      begin
        mgmt_cycles(3);
        @(negedge mgmt_clk);
        check(access_open, "snapshot access already over three cycles after its request");
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_ARG;
        reg_wdata = 32'h0BAD_BEEF;
        @(negedge mgmt_clk);
        reg_req = 1'b0;
        mgmt_cycles(40);
        report_hold = 1'b0;
      end
    join
    check(ignored_requests == 1, $sformatf("%0d ignored requests counted, expected 1",
                                           ignored_requests));
    expect_register(REG_ARG, 32'h0000_0055);
    drain();
  endtask

  // ------------------------------------------------------------------
  // events of sessions in no slice

  // the indexes past the last session that share the slice and local session bits of one in range
  function automatic int_queue_t ghosts_of(int session);
    int_queue_t ghosts;
    for (int ghost = session + NUM_SESSIONS; ghost < 1024; ghost += NUM_SESSIONS)
      ghosts.push_back(ghost);
    return ghosts;
  endfunction

  // With fewer than eight slices, events to a session in no slice come from
  // both streams among those of their look-alikes in range, with the same
  // flows and rating groups. A drop that charged anything would show in the
  // look-alikes' records, and DROP_COUNT must give the number dropped.
  task dropped_events();
    int pool[$];
    int ghosts[$];
    command_t outcome;
    logic [47:0] data;

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      int sessions[$];
      sessions = '{test_rng.below(64) * NUM_SLICES + slice,
                   (64 + test_rng.below(64)) * NUM_SLICES + slice};
      layout_slice(sessions);
      foreach (sessions[index]) begin
        pool.push_back(sessions[index]);
        ghosts = {ghosts, ghosts_of(sessions[index])};
      end
    end
    check(ghosts.size() > 0, "no session index past the last session");

    // commands to a session in no slice are refused and change nothing
    reg_write_value(REG_ARG, {4'd0, make_descriptor(0, 1, 0, 1)});
    command(CMD_DESC_WRITE, ghosts[0], outcome);
    check_status(outcome, STATUS_REFUSED, $sformatf("DESC_WRITE to session %0d", ghosts[0]));
    command(CMD_DESC_READ, ghosts[0], outcome);
    check_status(outcome, STATUS_REFUSED, $sformatf("DESC_READ of session %0d", ghosts[0]));
    snap(ghosts[1], 1'b0);
    snap(ghosts[2], 1'b1);
    expect_descriptor(ghosts[0] % NUM_SESSIONS);

    // random traffic over both, and pairs of look-alike events in each stream
    traffic_pool = {pool, ghosts};
    traffic_percent = '{90, 90};
    traffic_on = '{1'b1, 1'b1};
    core_cycles(200);
    for (int round = 0; round < 4; round++) begin
      foreach (ghosts[index])
        for (int stream = 0; stream < 2; stream++) begin
          data = session_event(ghosts[index], stream);
          directed[stream].push_back(data);
          data[47:38] = 10'(ghosts[index] % NUM_SESSIONS);
          directed[stream].push_back(data);
        end
      for (int index = 0; index < 6; index++)
        snap(pool[test_rng.below(pool.size())], test_rng.chance(50));
    end

    // a count read in mid-traffic holds no drop accepted after its access
    command(CMD_DROP_COUNT, 0, outcome);
    check_status(outcome, STATUS_OK, "DROP_COUNT in mid-traffic");
    check(outcome.data <= 28'(model.drop_count),
          $sformatf("DROP_COUNT %0d in mid-traffic, but only %0d dropped by its end",
                    outcome.data, model.drop_count));

    quiet_streams();
    traffic_pool.delete();
    snapshot_all(pool, 1'b0);
    command(CMD_DROP_COUNT, 0, outcome);
    check_status(outcome, STATUS_OK, "DROP_COUNT");
    check(outcome.data == 28'(model.drop_count),
          $sformatf("DROP_COUNT %0d, expected %0d", outcome.data, model.drop_count));
    check(model.drop_count > 100, $sformatf("only %0d events dropped", model.drop_count));
    $display("dropped events: %0d of %0d accepted, DROP_COUNT %0d", model.drop_count,
             accepted[0] + accepted[1], outcome.data);
    drain();
  endtask

  // ------------------------------------------------------------------
  // counter wrap

  // byte counts past 2^32 in both halves of a session of slice 0, in both copies
  task large_counts();
    int session;
    session = 12 * NUM_SLICES;
    set_descriptor(session, make_descriptor(200, 2, 100, 2));
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 1600; index++) begin
        directed[0].push_back(make_event(session, 200 + index % 2, 100 + index % 2, 1'b0,
                                         22'h3F_FFFF - 22'(index % 5)));
        directed[1].push_back(make_event(session, 201 - index % 2, 101 - index % 2, 1'b1,
                                         22'h3F_FFF0 + 22'(index % 7)));
      end
      quiet_streams();
      snap(session, round == 1);
    end
  endtask

  task test_wrap();
    int session;
    start_up();
    session = 33 * NUM_SLICES + 6;
    set_descriptor(session, make_descriptor(10, 1, 3, 1));

    // 262,145 events of the longest length take the 40-bit bytes field of the flow past 2^40
    repeat_event[0] = make_event(session, 10, 3, 1'b0, 22'h3F_FFFF);
    repeat_event[1] = make_event(session, 10, 3, 1'b1, 22'h3F_FFFF);
    repeat_left = '{131073, 131072};
    watchdog_cycles = 1_500_000;
    while (accepted[0] + accepted[1] < 150000)
      core_cycles(1000);
    snap(session, 1'b1);
    quiet_streams();
    check(accepted[0] + accepted[1] == 262145, "wrap stream not fully accepted");
    snap(session, 1'b0);
    drain();
    check(last_record != null && last_record.beats.size() == 4 &&
          last_record.beats[2] == {64'd0, 40'd3932159, 24'd262145},
          "flow entry after the wrap is not 3,932,159 bytes and 262,145 packets");
    large_counts();
    drain();
  endtask

  // ------------------------------------------------------------------
  // core reset alone

  task test_core_reset();
    int pool[$];
    int long_session;
    command_t outcome;
    logic [31:0] data;
    bit waiting;
    start_up();
    long_session = 127 * NUM_SLICES + 2;
    set_descriptor(long_session, make_descriptor(192, 64, 64, 64));
    for (int index = 0; index < 12; index++)
      pool.push_back(index * NUM_SLICES + index % NUM_SLICES);
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    traffic_pool = pool;
    traffic_pool.push_back(long_session);

    // with fewer slices, drops before the reset too
    for (int index = 0; index < 4; index++)
      traffic_pool = {traffic_pool, ghosts_of(pool[index])};
    traffic_percent = '{100, 100};
    traffic_on = '{1'b1, 1'b1};
    core_cycles(200);
    snap(pool[0], 1'b1);
    reg_write_value(REG_ARG, 32'h0765_4321);

    // A record is in flight and its command waits on the full buffer when the
    // reset comes. The walk of 129 entries has had far more than its time.
    report_hold = 1'b1;
    report_allow = 6;
    waiting = 1'b0;
    fork
      snapshot(long_session, 1'b0, outcome);
      begin
        while (report_allow > 0)
          @(posedge core_clk);
        core_cycles(300);
        @(negedge core_clk);
        waiting = access_open;
        core_rst_n = 1'b0;
        core_cycles(20);
        @(negedge core_clk);
        traffic_pool = '{pool[1], pool[2]};
        core_rst_n = 1'b1;
      end
    join
    check(waiting, "snapshot of 129 entries finished with rpt_tready held low");
    check(outcome.acked && outcome.status == STATUS_RESET,
          $sformatf("command waiting at the core reset ended with status %0d", outcome.status));
    report_hold = 1'b0;
    reg_read(REG_STATUS, data);
    check(data[8] == 1'b1, $sformatf("STATUS %h after a core reset, bit 8 clear", data));
    expect_register(REG_ARG, 32'h0765_4321);
    wait_core_ready();
    expect_status(32'h0000_0101);
    reg_write_value(REG_STATUS, 32'h0000_0100);
    expect_register(REG_STATUS, 32'h0000_0001);

    // everything was cleared, and the events offered from the release were counted
    expect_descriptor(long_session);
    snapshot(pool[1], 1'b0, outcome);
    check(outcome.status == STATUS_REFUSED, "descriptor survived the core reset");
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    traffic_pool = pool;
    core_cycles(500);
    for (int round = 0; round < 8; round++)
      snap(pool[test_rng.below(pool.size())], round % 2);
    quiet_streams();
    snapshot_all(pool, 1'b0);
    command(CMD_DROP_COUNT, 0, outcome);
    check(outcome.status == STATUS_OK && outcome.data == 28'(model.drop_count),
          $sformatf("DROP_COUNT %0d after core reset, expected %0d", outcome.data,
                    model.drop_count));
    drain();
  endtask

  // ------------------------------------------------------------------
  // mgmt reset alone

  task test_mgmt_reset();
    int pool[$];
    int long_session;
    command_t outcome;
    access_t result;
    logic [31:0] data;
    bit waited;
    expect_c stalled;
    start_up();
    long_session = 127 * NUM_SLICES + 4 % NUM_SLICES;
    set_descriptor(long_session, make_descriptor(192, 64, 64, 64));
    for (int index = 0; index < 12; index++)
      pool.push_back(index * NUM_SLICES + (index + 3) % NUM_SLICES);
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    traffic_pool = pool;
    traffic_pool.push_back(long_session);
    traffic_on = '{1'b1, 1'b1};
    traffic_percent = '{80, 80};
    core_cycles(300);
    reg_write_value(REG_ARG, 32'h0111_2222);

    // the record has started when the mgmt reset comes, so it must finish
    report_hold = 1'b1;
    report_allow = 2;
    fork
      snapshot(long_session, 1'b1, outcome);
      begin
        while (report_allow > 0)
          @(posedge core_clk);
        mgmt_cycles(20);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b0;
        mgmt_cycles(6);
        access(1'b1, REG_ARG, 32'h0333_4444, result);
        check(result.ignored, "write during mgmt reset was taken");
        mgmt_cycles(2);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
        mgmt_cycles(MGMT_RELEASE_CYCLES);
      end
    join
    check(!outcome.acked, "snapshot access survived the mgmt reset");
    stalled = expected[expected.size() - 1];
    stalled.optional = 1'b0;

    // first cycle that the interface allows after the release
    access(1'b0, REG_ARG, 32'd0, result);
    check(result.acked && result.latency == 1 && result.data == 32'd0,
          $sformatf("first access after mgmt reset: acked %0d latency %0d ARG %h", result.acked,
                    result.latency, result.data));
    expect_register(REG_RESULT, 32'd0);
    expect_register(REG_CMD, 32'd0);
    expect_status(32'h0000_0003);

    // a new command waits for the old one
    waited = 1'b0;
    fork
      expect_descriptor(pool[3]);
      begin
        core_cycles(600);
        waited = access_open;
        report_hold = 1'b0;
      end
    join
    check(waited, "command after mgmt reset did not wait for the stalled one");
    expect_status(32'h0000_0001);
    snap(long_session, 1'b0);

    // events kept counting through the reset
    quiet_streams();
    snapshot_all(pool, 1'b0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // resets at their minimum length, and swept over a mailbox transfer

  task core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task mgmt_reset_pulse(input int cycles);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    mgmt_cycles(cycles);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    mgmt_cycles(MGMT_RELEASE_CYCLES);
  endtask

  task after_core_reset();
    logic [31:0] data;
    wait_core_ready();
    reg_read(REG_STATUS, data);
    check(data[8] == 1'b1, $sformatf("STATUS %h after a core reset, bit 8 clear", data));
    reg_write_value(REG_STATUS, 32'h0000_0100);
    expect_register(REG_STATUS, 32'h0000_0001);
  endtask

  // A snapshot whose access a mgmt reset dropped may or may not have run:
  // once later commands have passed, its record is either in or never comes.
  task settle_optional();
    core_cycles(400);
    match_records();
    while (expected.size() > 0 && expected[0].optional && received.size() == 0 &&
           open_record == null)
      void'(expected.pop_front());
  endtask

  // Both streams offer an event in every cycle and a record is leaving with
  // rpt_tready high when core_rst_n falls for the minimum 4 cycles.
  task reset_edges_core(input int pool[$]);
    int long_session;
    int waited;
    bit streaming;
    command_t outcome;
    long_session = 126 * NUM_SLICES + 3;
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    set_descriptor(long_session, make_descriptor(242, 12, 121, 6));
    traffic_percent = '{100, 100};
    report_percent = 100;
    core_cycles(20);
    edge_phases = 1'b1;
    core_edges_checked = 0;
    core_edges_offered = 0;
    streaming = 1'b0;
    fork
      snapshot(long_session, 1'b1, outcome);
      begin
        waited = 0;
        while (!(open_record != null && open_record.beats[0][17:8] == 10'(long_session) &&
                 open_record.beats.size() >= 3) && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        @(negedge core_clk);
        streaming = open_record != null && !open_record.complete &&
                    open_record.beats[0][17:8] == 10'(long_session);
        core_fall_offer = {rpt_tvalid === 1'b1, dl_evt_ready === 1'b1, ul_evt_ready === 1'b1};
        core_edge_check = 1'b1;
        core_rst_n = 1'b0;
        core_cycles(4);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    check(streaming, $sformatf("no record of session %0d leaving when core_rst_n fell",
                               long_session));
    after_core_reset();
    check(!core_edge_check && core_edges_checked >= 4 + 128 &&
          core_edges_offered == core_edges_checked,
          $sformatf("core reset edges: %0d checked, %0d with every port offered, window open %0d",
                    core_edges_checked, core_edges_offered, core_edge_check));
    $display("core reset edges 1 to %0d checked, event ports back at edge %0d",
             core_edges_checked, core_edges_back);
    traffic_percent = '{70, 70};
  endtask

  // Drives a CMD write whose request is sampled at edge E - lead and the
  // first low sample of mgmt_rst_n at edge E, with an ID read at E or E + 1,
  // and holds the reset for the minimum 4 cycles.
  task mgmt_edge_pulse(input logic [31:0] command_word, input int lead, input string what);
    int read_at;
    read_at = lead % 2 == 1 ? 0 : 1;
    mgmt_edge_what = $sformatf("%s requested at E-%0d, ID read at E+%0d", what, lead, read_at);
    for (int step = 0; step <= lead + 4; step++) begin
      @(negedge mgmt_clk);
      if (step == lead) begin
        mgmt_edge_check = 1'b1;
        mgmt_rst_n = 1'b0;
      end
      if (step == lead + 4)
        mgmt_rst_n = 1'b1;
      reg_req = step == 0 || step == lead + read_at;
      reg_write = step == 0;
      reg_addr = step == 0 ? REG_CMD : REG_ID;
      reg_wdata = step == 0 ? command_word : 32'd0;
    end
    wait (!mgmt_edge_check);
  endtask

  // A SNAP_RESET sampled at E must not run, and no access in progress may
  // be acknowledged after E.
  task reset_edges_mgmt(input int pool[$]);
    int probe;
    int session;
    expect_c request;
    probe = NUM_SESSIONS - 1;
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    set_descriptor(probe, default_descriptor(probe));
    edge_phases = 1'b1;
    mgmt_edges_checked = 0;

    // SNAP_RESET at E
    request = new;
    request.session = probe;
    request.read_only = 1'b0;
    request.descriptor = model.descriptor[probe];
    request.id = expect_serial++;
    request.start_ps = time_ps();
    request.closed = 1'b1;
    request.optional = 1'b1;
    expected.push_back(request);
    probe_session = probe;
    probe_records = 0;
    mgmt_edge_pulse({6'd0, 10'(probe), 13'd0, CMD_SNAP_RESET}, 0, "SNAP_RESET");
    expect_descriptor(probe);
    settle_optional();
    edge_check(1, probe_records == 0,
               $sformatf("mgmt edge E: SNAP_RESET of session %0d written to CMD with mgmt_rst_n low ran, %0d record headers on rpt_tdata",
                         probe, probe_records));
    probe_session = -1;

    // DESC_READ in progress, the reset 0 to 11 cycles after its request
    for (int lead = 0; lead <= 11; lead++) begin
      session = pool[8 + lead % 8];
      mgmt_edge_pulse({6'd0, 10'(session), 13'd0, CMD_DESC_READ}, lead, "DESC_READ");
      expect_descriptor(session);
    end
    $display("mgmt reset edges: SNAP_RESET at E, DESC_READ at E-0 to E-11, %0d edges checked",
             mgmt_edges_checked);
  endtask

  task test_resets_min();
    int pool[$];
    int session;
    command_t outcome;
    access_t result;
    longint request_cycle;
    int transfer_cycles;
    int transfer_mgmt;
    logic [27:0] old_value;
    logic [27:0] new_value;
    start_up();
    for (int index = 0; index < 16; index++)
      pool.push_back(index * (NUM_SESSIONS / 16) + index % NUM_SLICES);
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    traffic_pool = pool;
    traffic_percent = '{70, 70};
    traffic_on = '{1'b1, 1'b1};
    core_cycles(300);

    // core reset alone, 4 cycles; bit 8 stays set for the mgmt reset to clear
    snap(pool[2], 1'b1);
    core_reset_pulse(4);
    wait_core_ready();
    expect_status(32'h0000_0101);
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    core_cycles(300);
    snapshot_all(pool[0:3], 1'b0);

    // mgmt reset alone, 4 cycles, with the core counting on
    reg_write_value(REG_ARG, 32'h0222_3333);
    mgmt_reset_pulse(4);
    access(1'b0, REG_ARG, 32'd0, result);
    check(result.acked && result.latency == 1 && result.data == 32'd0,
          "ARG not cleared, or not answered, right after a 4-cycle mgmt reset");
    expect_status(32'h0000_0001);
    expect_register(REG_RESULT, 32'd0);
    expect_register(REG_CMD, 32'd0);
    snapshot_all(pool[4:7], 1'b1);

    // both together
    reg_write_value(REG_ARG, 32'h0444_5555);
    fork
      core_reset_pulse(4);
      mgmt_reset_pulse(4);
    join
    access(1'b0, REG_ARG, 32'd0, result);
    check(result.acked && result.latency == 1 && result.data == 32'd0,
          "ARG not cleared, or not answered, right after both resets");
    wait_core_ready();
    expect_status(32'h0000_0001);
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    core_cycles(200);
    snapshot_all(pool[0:5], 1'b0);

    // length of an undisturbed transfer
    session = pool[5];
    reg_write_value(REG_ARG, {4'd0, make_descriptor(40, 3, 20, 2)});
    request_cycle = core_cycle;
    command(CMD_DESC_WRITE, session, outcome);
    transfer_cycles = int'(core_cycle - request_cycle);
    transfer_mgmt = outcome.latency;
    void'(model.descriptor_write(session, make_descriptor(40, 3, 20, 2)));
    $display("undisturbed DESC_WRITE: %0d core cycles, %0d mgmt cycles", transfer_cycles,
             transfer_mgmt);

    // core reset swept over the transfer, alternating descriptor writes and snapshots
    for (int start = 0; start <= transfer_cycles + 4; start++) begin
      session = pool[start % 8];
      if (model.descriptor[session] == 28'd0)
        set_descriptor(session, default_descriptor(session));
      if (start % 2 == 0)
        reg_write_value(REG_ARG, {4'd0, make_descriptor(start, 1, start, 1)});
      fork
        begin
          if (start % 2 == 0) begin
            command(CMD_DESC_WRITE, session, outcome);
            check(outcome.status == STATUS_OK || outcome.status == STATUS_RESET,
                  $sformatf("DESC_WRITE met by a core reset: status %0d", outcome.status));
          end else begin
            snapshot(session, start % 4 == 1, outcome);
          end
        end
        begin
          @(posedge mgmt_clk);
          core_cycles(start + 1);
          core_reset_pulse(4);
        end
      join
      after_core_reset();
      expect_descriptor(session);
    end

    // mgmt reset swept over the transfer
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    for (int start = 0; start <= transfer_mgmt + 2; start++) begin
      expect_c request;
      session = pool[8 + start % 8];
      old_value = model.descriptor[session];
      new_value = make_descriptor(2 * (session / NUM_SLICES), old_value[18:13] == 6'd0 ? 2 : 1,
                                  session / NUM_SLICES, 1);
      request = null;
      if (start % 3 != 2) begin
        reg_write_value(REG_ARG, {4'd0, new_value});
      end else begin
        request = new;
        request.session = session;
        request.read_only = 1'b1;
        request.descriptor = old_value;
        request.optional = 1'b1;
        expected.push_back(request);
      end
      fork
        begin
          access_expect = request;
          access(1'b1, REG_CMD, {6'd0, 10'(session), 13'd0,
                                 request == null ? CMD_DESC_WRITE : CMD_SNAP_READ}, result);
          if (request != null) begin
            request.closed = 1'b1;
            if (result.acked) begin
              request.ended = 1'b1;
              request.end_ps = result.end_ps;
              request.status = STATUS_OK;
            end
          end
        end
        begin
          @(posedge mgmt_clk);
          mgmt_cycles(start + 1);
          mgmt_reset_pulse(4);
        end
      join
      if (start % 2 == 0) begin
        access(1'b0, REG_ARG, 32'd0, result);
        check(result.acked && result.latency == 1 && result.data == 32'd0,
              $sformatf("ARG after mgmt reset at cycle %0d of a transfer", start));
      end
      descriptor_read(session, outcome);
      check(outcome.acked && outcome.status == STATUS_OK &&
            (outcome.data == old_value || outcome.data == new_value),
            $sformatf("descriptor of session %0d after mgmt reset at cycle %0d: %h, neither %h nor %h",
                      session, start, outcome.data, old_value, new_value));
      if (request == null)
        model.descriptor[session] = outcome.data;
      settle_optional();
    end

    // a descriptor write and a snapshot pending across a core reset
    session = pool[1];
    set_descriptor(session, default_descriptor(session));
    reg_write_value(REG_ARG, {4'd0, make_descriptor(3, 3, 3, 3)});
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(30);
    command(CMD_DESC_WRITE, session, outcome);
    check(outcome.status == STATUS_RESET, "DESC_WRITE during core reset not answered RESET");
    command(CMD_SNAP_RESET, session, outcome);
    check(outcome.status == STATUS_RESET, "snapshot during core reset not answered RESET");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(20);
    command(CMD_DESC_WRITE, session, outcome);
    check(outcome.status == STATUS_RESET, "DESC_WRITE during initialization not answered RESET");
    after_core_reset();
    expect_descriptor(session);
    snapshot(session, 1'b0, outcome);
    check(outcome.status == STATUS_REFUSED, "a command from the reset was carried out later");

    // every register resets on the first edge that samples its reset low
    reset_edges_core(pool);
    reset_edges_mgmt(pool);

    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));
    core_cycles(300);
    quiet_streams();
    snapshot_all(pool, 1'b0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // a record cut by a core reset, found by the receiver

  task test_cut_record();
    int first;
    int second;
    int log_start;
    command_t outcome;
    start_up();
    first = 20 * NUM_SLICES + 1;
    second = 30 * NUM_SLICES + 5;
    set_descriptor(first, make_descriptor(40, 5, 40, 4));
    for (int index = 0; index < 50; index++)
      directed[index % 2].push_back(make_event(first, 40 + index % 5, 40 + index % 4,
                                               1'(index % 2), 22'(index * 11 + 3)));
    quiet_streams();

    // two whole records first, so that the cut one carries number 2
    snap(first, 1'b1);
    snap(first, 1'b1);
    drain();
    log_start = record_log_entries.size();

    report_hold = 1'b1;
    report_allow = 5;
    snapshot(first, 1'b0, outcome);
    while (report_allow > 0)
      @(posedge core_clk);
    core_cycles(100);
    core_reset_pulse(6);
    report_hold = 1'b0;
    after_core_reset();

    set_descriptor(second, make_descriptor(60, 2, 60, 2));
    for (int index = 0; index < 30; index++)
      directed[index % 2].push_back(make_event(second, 60 + index % 2, 60 + index % 2,
                                               1'(index % 2), 22'(index * 7 + 1)));
    quiet_streams();
    snap(second, 1'b0);
    drain();

    check(record_log_entries.size() == log_start + 2,
          $sformatf("%0d records seen, expected 2", record_log_entries.size() - log_start));
    if (record_log_entries.size() == log_start + 2) begin
      check(record_log_announced[log_start] == 10 && record_log_entries[log_start] == 4 &&
            record_log_cut[log_start], $sformatf("first record: %0d of %0d entries, cut %0d",
            record_log_entries[log_start], record_log_announced[log_start],
            record_log_cut[log_start]));
      check(record_log_announced[log_start + 1] == 5 && record_log_entries[log_start + 1] == 5 &&
            !record_log_cut[log_start + 1], "second record not 5 of 5 entries");
      check(record_log_number[log_start] == 16'd2 && record_log_number[log_start + 1] == 16'd0,
            $sformatf("cut record numbered %0d and the next one %0d, expected 2 and then 0",
                      record_log_number[log_start], record_log_number[log_start + 1]));
    end
  endtask


  // ------------------------------------------------------------------
  // register port at a slow mgmt_clk, with resets swept over a command's transfer

  function string command_name(logic [2:0] opcode);
    case (opcode)
      CMD_SNAP_RESET: return "SNAP_RESET";
      CMD_SNAP_READ: return "SNAP_READ";
      CMD_DESC_WRITE: return "DESC_WRITE";
      CMD_DESC_READ: return "DESC_READ";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function bit is_snapshot(logic [2:0] opcode);
    return opcode == CMD_SNAP_RESET || opcode == CMD_SNAP_READ;
  endfunction

  // a few events of the session, so that its records carry counts
  task feed_session(input int session);
    logic [27:0] value;
    value = model.descriptor[session];
    for (int index = 0; index < 6; index++)
      directed[index % 2].push_back(make_event(session, int'(value[26:19]), int'(value[12:6]),
                                               1'(index % 2), 22'(traffic_rng.between(40, 1500))));
    quiet_streams();
  endtask

  // STATUS after a core reset: bits 0 and 8 set within a few reads once the
  // event ports are ready, then bit 8 cleared for the next step
  task core_back(input string what);
    logic [31:0] data;
    int tries;
    while (!core_up)
      @(posedge core_clk);
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while ((data[0] !== 1'b1 || data[8] !== 1'b1) && tries < 8);
    check(data[8] === 1'b1 && data[0] === 1'b1,
          $sformatf("%s: STATUS %h after the core came back, bit 8 or bit 0 clear", what, data));
    reg_write_value(REG_STATUS, 32'h0000_0100);
  endtask

  // One command with a core reset of the shortest length falling offset core
  // cycles after its request edge, or before it when negative. The reset
  // clears every descriptor. A command that ended OK had finished before the
  // reset, so its descriptor write must be gone afterwards, and one that ended
  // RESET may have been carried out once, before the reset or after it.
  task slow_core_step(input int step, input logic [2:0] opcode, input int session,
                      input int lead, input int offset);
    command_t outcome;
    command_t readback;
    logic [27:0] old_value;
    logic [27:0] value;
    longint fall;
    longint after_request;
    string what;

    value = make_descriptor(16 + step, 1 + step % 3, 8 + step, 1 + step % 2);
    if (opcode == CMD_DESC_WRITE) begin
      reg_write_value(REG_ARG, {4'd0, value});
    end else if (model.descriptor[session] == 28'd0) begin
      set_descriptor(session, default_descriptor(session));
    end
    if (is_snapshot(opcode))
      feed_session(session);
    old_value = model.descriptor[session];

    fork
      begin
        if (is_snapshot(opcode))
          snapshot(session, opcode == CMD_SNAP_READ, outcome);
        else
          command(opcode, session, outcome);
      end
      begin
        wait (reg_req === 1'b1);
        core_cycles(lead + offset);
        core_reset_pulse(4);
      end
    join
    fall = core_fall_cycle;
    after_request = fall - outcome.request_core;
    what = $sformatf("%s of session %0d with a core reset %0d core cycles after its request",
                     command_name(opcode), session, after_request);
    $display("core reset step %0d: %s (mgmt edge %0d ps after the core edge, access of %0d core cycles): acked %0d status %0d",
             step, what, outcome.phase_ps, outcome.end_core - outcome.request_core,
             outcome.acked, outcome.status);

    check(outcome.acked, $sformatf("%s: access never ended", what));
    if (outcome.acked) begin
      check(outcome.status == STATUS_OK || outcome.status == STATUS_RESET,
            $sformatf("%s: status %0d, expected OK or RESET", what, outcome.status));
      if (after_request <= -2)
        check(outcome.status == STATUS_RESET,
              $sformatf("%s: issued with the core in reset, status %0d, expected RESET", what,
                        outcome.status));
      if (fall > outcome.end_core)
        check(outcome.status == STATUS_OK,
              $sformatf("%s: ended before the reset with status %0d", what, outcome.status));
      if (outcome.status == STATUS_OK && opcode == CMD_DESC_WRITE)
        check(outcome.data == 28'd0, $sformatf("%s: OK with result data %h", what, outcome.data));
      if (outcome.status == STATUS_OK && opcode == CMD_DESC_READ)
        check(outcome.data == old_value,
              $sformatf("%s: OK with descriptor %h, expected %h", what, outcome.data, old_value));
    end

    core_back(what);
    command(CMD_DESC_READ, session, readback);
    check(readback.acked && readback.status == STATUS_OK,
          $sformatf("%s: the next DESC_READ ended with status %0d", what, readback.status));
    if (readback.acked && readback.status == STATUS_OK) begin
      if (opcode == CMD_DESC_WRITE && outcome.status == STATUS_OK && readback.data == value)
        fail($sformatf("%s: it ended OK, so it finished before the reset, and ran again after it (descriptor %h)",
                       what, readback.data));
      else if (opcode == CMD_DESC_WRITE && outcome.status == STATUS_RESET)
        check(readback.data == 28'd0 || readback.data == value,
              $sformatf("%s: descriptor %h after the reset, neither zero nor %h", what,
                        readback.data, value));
      else
        check(readback.data == 28'd0,
              $sformatf("%s: descriptor %h after the reset, expected zero", what, readback.data));
    end
  endtask

  // One command with a mgmt reset of the shortest length falling offset mgmt
  // cycles after its request edge. The core keeps running, so the command
  // runs once or not at all, and the next command to the session comes after
  // it. A snapshot is followed by one of the other kind, whose header tells
  // the two records apart.
  task slow_mgmt_step(input int step, input logic [2:0] opcode, input int session,
                      input int offset);
    access_t result;
    command_t outcome;
    expect_c request;
    logic [27:0] old_value;
    logic [27:0] cut_value;
    logic [27:0] next_value;
    string what;
    bit cut_acked;
    int records_start;
    int cut_records;

    old_value = model.descriptor[session];
    cut_value = make_descriptor(100 + step, 2, 60 + step, 2);
    next_value = make_descriptor(120 + step, 1, 80 + step, 3);
    request = null;
    if (opcode == CMD_DESC_WRITE) begin
      reg_write_value(REG_ARG, {4'd0, cut_value});
    end else begin
      feed_session(session);
      request = new;
      request.session = session;
      request.read_only = opcode == CMD_SNAP_READ;
      request.descriptor = old_value;
      request.optional = 1'b1;
      request.id = expect_serial++;
      expected.push_back(request);
    end

    records_start = records_sent.size();
    fork
      begin
        access_expect = request;
        access(1'b1, REG_CMD, {6'd0, 10'(session), 13'd0, opcode}, result);
        if (request != null) begin
          request.closed = 1'b1;
          if (result.acked) begin
            request.ended = 1'b1;
            request.end_ps = result.end_ps;
            request.status = STATUS_OK;
            request.optional = 1'b0;
          end
        end
      end
      begin
        wait (reg_req === 1'b1);
        @(posedge mgmt_clk);
        mgmt_cycles(offset);
        mgmt_reset_pulse(4);
      end
    join
    cut_acked = result.acked;
    what = $sformatf("%s of session %0d with a mgmt reset %0d mgmt cycles after its request",
                     command_name(opcode), session, offset);
    $display("mgmt reset step %0d: %s (mgmt edge %0d ps after the core edge): acked %0d",
             step, what, result.phase_ps, result.acked);

    // first cycle that the interface allows after the release
    access(1'b0, REG_ARG, 32'd0, result);
    check(result.acked && result.latency == 1 && result.data == 32'd0,
          $sformatf("%s: first access after it acked %0d latency %0d ARG %h", what, result.acked,
                    result.latency, result.data));
    if (reset_contract)
      wait_core_idle(what);

    // The cut command ran in the core once if the access was acknowledged,
    // and at most once otherwise. A descriptor write run twice reads the same
    // as one run once, so only a snapshot's records can show a second run.
    if (opcode == CMD_DESC_WRITE) begin
      command(CMD_DESC_READ, session, outcome);
      check(outcome.acked && outcome.status == STATUS_OK &&
            (outcome.data == old_value || outcome.data == cut_value),
            $sformatf("%s: DESC_READ status %0d descriptor %h, neither the old %h nor the cut command's %h",
                      what, outcome.status, outcome.data, old_value, cut_value));
      if (reset_contract && cut_acked)
        contract_check(outcome.acked && outcome.status == STATUS_OK && outcome.data == cut_value,
                       $sformatf("%s: acknowledged, but the descriptor reads %h (status %0d), expected %h",
                                 what, outcome.data, outcome.status, cut_value));
      if (outcome.acked && outcome.status == STATUS_OK)
        model.descriptor[session] = outcome.data;
      set_descriptor(session, next_value);
      command(CMD_DESC_READ, session, outcome);
      check(outcome.acked && outcome.status == STATUS_OK,
            $sformatf("%s: second DESC_READ status %0d", what, outcome.status));
      if (outcome.acked && outcome.status == STATUS_OK && outcome.data == cut_value)
        fail($sformatf("%s: it ran again after a later DESC_WRITE (descriptor %h)", what,
                       outcome.data));
      else
        check(outcome.data == next_value,
              $sformatf("%s: descriptor %h after a later DESC_WRITE of %h", what, outcome.data,
                        next_value));
    end else begin
      snapshot(session, opcode != CMD_SNAP_READ, outcome);
      check(outcome.acked && outcome.status == STATUS_OK,
            $sformatf("%s: the next snapshot ended with status %0d", what, outcome.status));
      drain();
      if (reset_contract) begin
        cut_records = 0;
        for (int index = records_start; index < records_sent.size(); index++)
          if (header_matches(request, records_sent[index]))
            cut_records++;
        contract_check(cut_records <= 1,
                       $sformatf("%s: %0d records of it", what, cut_records));
        if (cut_acked)
          contract_check(cut_records == 1,
                         $sformatf("%s: acknowledged, but %0d records of it", what, cut_records));
      end
    end
  endtask

  // STATUS until the core is ready and no longer busy, so that a command
  // handed over before is over
  task wait_core_idle(input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while ((data[0] !== 1'b1 || data[1] !== 1'b0) && tries < 20);
    contract_check(data[0] === 1'b1 && data[1] === 1'b0,
                   $sformatf("%s: STATUS %h, the core not idle after 20 reads", what, data));
  endtask

  // A CMD access made in the cycles after a mgmt reset, with the core
  // running, completes with OK and its data.
  task contract_mgmt_before(input int step, input logic [2:0] opcode, input int session,
                            input int gap);
    command_t outcome;
    expect_c request;
    logic [27:0] value;
    string what;

    value = model.descriptor[session];
    request = null;
    if (is_snapshot(opcode)) begin
      feed_session(session);
      request = new;
      request.session = session;
      request.read_only = opcode == CMD_SNAP_READ;
      request.descriptor = value;
      request.id = expect_serial++;
      expected.push_back(request);
    end
    mgmt_reset_pulse(4);
    mgmt_cycles(gap);
    access_expect = request;
    command(opcode, session, outcome);
    what = $sformatf("%s of session %0d %0d mgmt cycles after a mgmt reset", command_name(opcode),
                     session, gap + MGMT_RELEASE_CYCLES);
    $display("mgmt reset step %0d: %s: acked %0d status %0d", step, what, outcome.acked,
             outcome.status);
    if (request != null) begin
      request.ended = outcome.acked;
      request.closed = 1'b1;
      request.status = outcome.status;
      request.end_ps = outcome.end_ps;
    end
    contract_check(outcome.acked && outcome.status == STATUS_OK,
                   $sformatf("%s: acked %0d status %0d, expected OK", what, outcome.acked,
                             outcome.status));
    if (outcome.acked && outcome.status == STATUS_OK)
      contract_check(outcome.data == (is_snapshot(opcode) ? 28'(entry_count(value)) : value),
                     $sformatf("%s: OK with data %h, expected %h", what, outcome.data,
                               is_snapshot(opcode) ? 28'(entry_count(value)) : value));
    drain();
  endtask

  // One command with a core reset falling about offset core cycles after its
  // request edge, or before it when negative. The ports do not show when the
  // core ran the command, only what it left behind: the status and data of
  // the access, its records, and the descriptor read back afterwards. The
  // reset clears every descriptor, so a command run after it finds its
  // session empty, and a snapshot is then refused.
  task contract_core_step(input int step, input logic [2:0] opcode, input int session,
                          input int lead, input int offset);
    command_t outcome;
    command_t readback;
    expect_c request;
    record_c record;
    logic [27:0] old_value;
    logic [27:0] value;
    int records_start;
    int falls_start;
    int records_before;
    int records_after;
    longint period_ps;
    longint mgmt_period_ps;
    longint latency_ps;
    longint fall_ps;
    longint last_ps;
    bit early;
    bit late;
    int mgmt_wait;
    string what;

    value = make_descriptor(16 + step % 64, 1 + step % 3, 8 + step % 64, 1 + step % 2);
    if (opcode == CMD_DESC_WRITE)
      reg_write_value(REG_ARG, {4'd0, value});
    else if (model.descriptor[session] == 28'd0)
      set_descriptor(session, default_descriptor(session));
    if (is_snapshot(opcode))
      feed_session(session);
    old_value = model.descriptor[session];
    request = null;
    if (is_snapshot(opcode)) begin
      request = new;
      request.session = session;
      request.read_only = opcode == CMD_SNAP_READ;
      request.descriptor = old_value;
      request.optional = 1'b1;
      request.id = expect_serial++;
      expected.push_back(request);
    end

    // A reset before the request is timed from a falling mgmt edge, half a
    // cycle before the request edge that follows the wait.
    records_start = records_sent.size();
    falls_start = core_falls;
    mgmt_wait = offset < 0 ? 1 + int'(real'(-offset) * period_ns / mgmt_period_ns) : 0;
    if (offset < 0)
      @(negedge mgmt_clk);
    fork
      begin
        mgmt_cycles(mgmt_wait);
        access_expect = request;
        command(opcode, session, outcome);
      end
      begin
        if (offset >= 0) begin
          wait (reg_req === 1'b1);
          core_cycles(lead + offset);
        end else begin
          #(real'(mgmt_wait) * mgmt_period_ns + mgmt_period_ns / 2.0 + real'(offset) * period_ns);
        end
        core_reset_pulse(4);
      end
    join
    if (request != null) begin
      request.closed = 1'b1;
      request.ended = outcome.acked;
      request.status = outcome.status;
      request.end_ps = outcome.end_ps;
    end
    what = $sformatf("%s of session %0d with a core reset %0d core cycles after its request",
                     command_name(opcode), session, core_fall_cycle - outcome.request_core);

    core_back(what);
    wait_core_idle(what);
    fall_ps = core_fall_ps;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    mgmt_period_ps = longint'(mgmt_period_ns * 1000.0 + 0.5);
    latency_ps = CORE_RESET_LATENCY * period_ps;

    // A command can have run before the reset only if its request came
    // before the reset reached the mailbox, and after it only if its access
    // ended once the core was ready again.
    early = outcome.request_ps < fall_ps + latency_ps;
    late = outcome.acked && outcome.end_ps > core_up_ps;

    // records of the session before and after the reset
    records_before = 0;
    records_after = 0;
    record = null;
    for (int index = records_start; index < records_sent.size(); index++) begin
      if (records_sent[index].beats[0][17:8] != 10'(session))
        continue;
      if (records_sent[index].core_resets == falls_start) begin
        records_before++;
        record = records_sent[index];
      end else begin
        records_after++;
      end
    end
    $display("contract step %0d: %s (request %0d ns before the fall, end %0d ns after the core was ready, records %0d before and %0d after the reset, last beat %0d ns before the fall): acked %0d status %0d",
             step, what, (fall_ps - outcome.request_ps) / 1000,
             outcome.acked ? (outcome.end_ps - core_up_ps) / 1000 : -1, records_before,
             records_after, record != null && record.complete ?
             (fall_ps - record.beat_time_ps[record.beat_time_ps.size() - 1]) / 1000 : -1,
             outcome.acked, outcome.status);

    contract_check(outcome.acked, $sformatf("%s: the access never ended", what));
    contract_check(records_after == 0,
                   $sformatf("%s: ended with status %0d, and %0d records of it came after the reset",
                             what, outcome.status, records_after));
    contract_check(records_before <= 1,
                   $sformatf("%s: %0d records of it before the reset", what, records_before));

    // A snapshot finishes once its record is in the formatter, and the last
    // beat leaves the port after that, but before the reset has reached the
    // port, which the bench allows CORE_RESET_LATENCY cycles after the edge
    // that first samples core_rst_n low. The reset reaches the mailbox after
    // that edge, so a snapshot that finished less than one mgmt_clk period
    // before the reset reached the mailbox has its last beat within one
    // mgmt_clk period before that edge or the latency after it. A descriptor
    // command leaves no trace of when it finished, so for DESC_WRITE,
    // DESC_READ and DROP_COUNT this bound is not checked.
    if (outcome.acked && outcome.status == STATUS_RESET && record != null && record.complete) begin
      last_ps = record.beat_time_ps[record.beat_time_ps.size() - 1];
      contract_check(last_ps > fall_ps - mgmt_period_ps && last_ps <= fall_ps + latency_ps,
                     $sformatf("%s: ended RESET, though its record ended %0d ps before the fall of core_rst_n, outside the window from %0d ps before it to %0d ps after it",
                               what, fall_ps - last_ps, mgmt_period_ps, latency_ps));
    end

    // completed commands, run once before the reset or after it
    if (outcome.acked && outcome.status != STATUS_RESET) begin
      if (opcode == CMD_DESC_WRITE)
        contract_check(outcome.status == STATUS_OK && outcome.data == 28'd0,
                       $sformatf("%s: ended with status %0d data %h, expected OK and zero", what,
                                 outcome.status, outcome.data));
      if (opcode == CMD_DESC_READ)
        contract_check(outcome.status == STATUS_OK &&
                       (outcome.data == old_value && early || outcome.data == 28'd0 && late),
                       $sformatf("%s: ended with status %0d data %h, expected OK with %h run before the reset or zero after it (request before the reset %0d, end after it %0d)",
                                 what, outcome.status, outcome.data, old_value, early, late));
      if (is_snapshot(opcode) && outcome.status == STATUS_OK)
        contract_check(early && record != null && record.complete &&
                       outcome.data == 28'(entry_count(old_value)) &&
                       int'(record.beats[0][7:0]) == entry_count(old_value),
                       $sformatf("%s: ended OK with %0d entries, expected %0d and one complete record from before the reset (request before the reset %0d, records %0d, complete %0d)",
                                 what, outcome.data, entry_count(old_value), early, records_before,
                                 record != null && record.complete));
      if (is_snapshot(opcode) && outcome.status != STATUS_OK)
        contract_check(outcome.status == STATUS_REFUSED && late && records_before == 0,
                       $sformatf("%s: ended with status %0d, expected REFUSED after the reset with no record (end after the reset %0d, records %0d)",
                                 what, outcome.status, late, records_before));
    end

    // Only a descriptor write that ran after the reset sets the descriptor
    // again.
    command(CMD_DESC_READ, session, readback);
    contract_check(readback.acked && readback.status == STATUS_OK,
                   $sformatf("%s: the next DESC_READ ended with status %0d", what,
                             readback.status));
    if (readback.acked && readback.status == STATUS_OK) begin
      if (opcode == CMD_DESC_WRITE && outcome.acked && outcome.status == STATUS_OK)
        contract_check(readback.data == value && late || readback.data == 28'd0 && early,
                       $sformatf("%s: ended OK, and the descriptor reads %h after the reset, expected %h run after it or zero before it (request before the reset %0d, end after it %0d)",
                                 what, readback.data, value, early, late));
      else
        contract_check(readback.data == 28'd0,
                       $sformatf("%s: ended with status %0d, and the descriptor reads %h after the reset, expected zero",
                                 what, outcome.status, readback.data));
      model.descriptor[session] = readback.data;
    end
    drain();
  endtask

  // Resets swept over every stretch of a command: core resets from before the
  // request, through the wait for the core, the run and the acknowledge, to
  // after it, and mgmt resets from before the request to after the access.
  task contract_sweep(input int pool[$], input int lead, input int transfer_mgmt);
    command_t outcome;
    logic [2:0] kinds[4];
    int finish[8];
    int mgmt_core;
    int latency;
    int ready_again;
    int step;
    int first[6];
    int last[6];
    int draws[6];
    int records_start[4];
    longint request_ps[4];
    longint end_ps[4];
    longint period_ps;
    longint return_ps;
    longint last_ps;

    watchdog_cycles = 400_000;
    kinds = '{CMD_DESC_WRITE, CMD_DESC_READ, CMD_SNAP_RESET, CMD_SNAP_READ};
    mgmt_core = int'(mgmt_period_ns / period_ns) + 1;

    // Cycles from a request edge to the end of each kind in the core. Only a
    // snapshot shows its end on the ports, by its record's last beat a cycle
    // or two later. Every kind's acknowledge takes the same way back to
    // reg_ack, so the other kinds end that long before their reg_ack.
    foreach (kinds[index]) begin
      records_start[index] = records_sent.size();
      if (kinds[index] == CMD_DESC_WRITE)
        reg_write_value(REG_ARG, {4'd0, default_descriptor(pool[index])});
      if (is_snapshot(kinds[index]))
        snapshot(pool[index], kinds[index] == CMD_SNAP_READ, outcome);
      else
        command(kinds[index], pool[index], outcome);
      if (kinds[index] == CMD_DESC_WRITE)
        void'(model.descriptor_write(pool[index], default_descriptor(pool[index])));
      contract_check(outcome.acked && outcome.status == STATUS_OK,
                     $sformatf("undisturbed %s: acked %0d status %0d", command_name(kinds[index]),
                               outcome.acked, outcome.status));
      request_ps[index] = outcome.request_ps;
      end_ps[index] = outcome.end_ps;
    end
    drain();
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    return_ps = -1;
    foreach (kinds[index])
      if (is_snapshot(kinds[index])) begin
        bit seen;
        seen = records_sent.size() > records_start[index] &&
               records_sent[records_start[index]].complete &&
               records_sent[records_start[index]].beats[0][17:8] == 10'(pool[index]);
        contract_check(seen, $sformatf("undisturbed %s: no complete record of it",
                                       command_name(kinds[index])));
        if (seen) begin
          record_c record;
          record = records_sent[records_start[index]];
          last_ps = record.beat_time_ps[record.beat_time_ps.size() - 1];
          finish[kinds[index]] = int'((last_ps - request_ps[index]) / period_ps);
          if (return_ps < 0 || end_ps[index] - last_ps < return_ps)
            return_ps = end_ps[index] - last_ps;
        end else begin
          finish[kinds[index]] = 2 * mgmt_core;
        end
      end
    foreach (kinds[index]) begin
      if (!is_snapshot(kinds[index]))
        finish[kinds[index]] = return_ps < 0 ? 2 * mgmt_core :
            int'((end_ps[index] - return_ps - request_ps[index]) / period_ps);
      $display("undisturbed %s: ends in the core about %0d core cycles after the request",
               command_name(kinds[index]), finish[kinds[index]]);
    end

    // cycles from the fall of core_rst_n to the event ports going low
    core_reset_pulse(4);
    core_back("reset latency");
    contract_check(core_ports_down_cycle >= core_fall_cycle,
                   "the event ports stayed ready through a core reset");
    latency = int'(core_ports_down_cycle - core_fall_cycle);
    ready_again = int'(core_change_cycle - core_fall_cycle);
    $display("core reset reaches the event ports %0d core cycles after core_rst_n falls, and the core is ready again after %0d",
             latency, ready_again);
    foreach (pool[index])
      set_descriptor(pool[index], default_descriptor(pool[index]));

    // mgmt resets
    step = 0;
    for (int gap = 0; gap < 3; gap++)
      contract_mgmt_before(step++, gap == 0 ? CMD_SNAP_RESET : gap == 1 ? CMD_DESC_READ :
                           CMD_SNAP_READ, pool[gap], gap);
    for (int offset = 0; offset <= transfer_mgmt + 2; offset++)
      slow_mgmt_step(step++, kinds[(offset + seed) % 4] == CMD_DESC_READ ? CMD_DESC_WRITE :
                     kinds[(offset + seed) % 4], pool[offset % pool.size()], offset);

    // Core resets in six stretches, the finish depending on the opcode. The
    // second is swept densely, since a request made on a stale ready level
    // and launched once the core is ready again needs the reset to fall in a
    // window of about one mgmt cycle before it.
    draws = '{3, 8, 3, 3, 6, 3};
    step = 0;
    for (int stretch = 0; stretch < 6; stretch++)
      for (int draw = 0; draw < draws[stretch]; draw++) begin
        logic [2:0] opcode;
        int done;
        int offset;
        opcode = kinds[(step + seed) % 4];
        done = finish[opcode] - latency;
        first = '{-(3 * mgmt_core + 400), -(ready_again + mgmt_core), -lead,
                  mgmt_core + 3 - latency, done - mgmt_core, done + mgmt_core};
        last = '{-(ready_again + mgmt_core), -lead < mgmt_core - ready_again ? -lead :
                 mgmt_core - ready_again, mgmt_core + 3 - latency, done, done + mgmt_core,
                 finish[opcode] + 3 * mgmt_core};
        if (last[stretch] <= first[stretch])
          last[stretch] = first[stretch] + 1;
        offset = first[stretch] + (draw * (last[stretch] - first[stretch])) / draws[stretch] +
                 test_rng.below((last[stretch] - first[stretch]) / draws[stretch] + 1);
        contract_core_step(step, opcode, pool[step % pool.size()], lead, offset);
        step++;
      end

    // The core ready again within a few core cycles of the launch edge, one
    // mgmt cycle after the request edge, core cycle by core cycle. Only then
    // can the mgmt side see a stale fall for two cycles after the core has
    // taken the request. Only a descriptor write shows a command that ran
    // after the reset, so one is made at every offset as well.
    for (int offset = -6; offset <= 6; offset++) begin
      logic [2:0] opcode;
      int delay;
      opcode = kinds[(step + seed) % 4];
      delay = int'(mgmt_period_ns / period_ns) - ready_again + offset;
      contract_core_step(step, opcode, pool[step % pool.size()], lead, delay);
      step++;
      if (opcode != CMD_DESC_WRITE) begin
        contract_core_step(step, CMD_DESC_WRITE, pool[step % pool.size()], lead, delay);
        step++;
      end
    end
  endtask

  task test_slow_mgmt();
    int pool[$];
    command_t outcome;
    logic [2:0] core_kinds[6];
    logic [2:0] mgmt_kinds[3];
    int lead;
    int transfer_core;
    int transfer_mgmt;
    int span;
    int core_steps;
    int mgmt_steps;

    access_limit = 200;
    watchdog_cycles = 250_000;
    core_after_mgmt = 1'b1;
    start_up();
    for (int index = 0; index < 8; index++)
      pool.push_back((3 + 5 * index) * NUM_SLICES + index % NUM_SLICES);
    for (int index = 0; index < 6; index++)
      set_descriptor(pool[index], default_descriptor(pool[index]));

    // length of an undisturbed transfer
    reg_write_value(REG_ARG, {4'd0, default_descriptor(pool[6])});
    command(CMD_DESC_WRITE, pool[6], outcome);
    check(outcome.acked && outcome.status == STATUS_OK,
          $sformatf("undisturbed DESC_WRITE: status %0d", outcome.status));
    void'(model.descriptor_write(pool[6], default_descriptor(pool[6])));
    transfer_core = int'(outcome.end_core - outcome.request_core);
    transfer_mgmt = outcome.latency;
    lead = int'(mgmt_period_ns / 2.0 / period_ns);
    $display("undisturbed DESC_WRITE: %0d core cycles, %0d mgmt cycles", transfer_core,
             transfer_mgmt);

    if (reset_contract) begin
      contract_sweep(pool, lead, transfer_mgmt);
      drain();
      return;
    end

    // mgmt reset over the mgmt cycles of the transfer
    mgmt_kinds = '{CMD_SNAP_RESET, CMD_DESC_WRITE, CMD_SNAP_READ};
    mgmt_steps = 6;
    for (int step = 0; step < mgmt_steps; step++)
      slow_mgmt_step(step, mgmt_kinds[step % 3], pool[step], (step + seed) % (transfer_mgmt + 2));

    // Core reset swept from half a mgmt cycle before the request edge to the
    // end of the transfer, one draw in each stretch. A descriptor read shows a
    // command run again after the reset by its data.
    core_kinds = '{CMD_DESC_READ, CMD_DESC_WRITE, CMD_SNAP_RESET, CMD_DESC_READ, CMD_DESC_WRITE,
                   CMD_SNAP_READ};
    span = lead + transfer_core;
    core_steps = 12;
    for (int step = 0; step < core_steps; step++)
      slow_core_step(step, core_kinds[(step + seed) % 6], pool[step % pool.size()], lead,
                     -lead + 1 + (step * span) / core_steps + test_rng.below(span / core_steps));
    drain();
  endtask

  // ------------------------------------------------------------------
  // one rating group charged by two sessions of a slice

  bit shared_epoch = 1'b0;
  logic [63:0] shared_reported = '0;
  int shared_up[$];
  int shared_down[$];
  logic [39:0] watched_bytes[2][$];

  // bytes of the first count watched events of a stream
  function logic [39:0] watched_prefix(int stream, int count);
    if (watched_bytes[stream].size() == 0)
      watched_bytes[stream].push_back(40'd0);
    while (watched_bytes[stream].size() <= count) begin
      int next;
      next = watched_bytes[stream].size() - 1;
      watched_bytes[stream].push_back(watched_bytes[stream][next] +
                                      40'(watched[stream][next][21:0]));
    end
    return watched_bytes[stream][count];
  endfunction

  // Keeps the prefix pairs of both streams whose sum gives the reported
  // total and that extend a pair kept before.
  function bit match_shared_prefix();
    int total;
    int keep_up[$];
    int keep_down[$];
    total = int'(shared_reported[23:0]);
    for (int up = 0; up <= watched[0].size() && up <= total; up++) begin
      int down;
      bit grows;
      down = total - up;
      if (down > watched[1].size())
        continue;
      grows = 1'b0;
      foreach (shared_up[index])
        if (up >= shared_up[index] && down >= shared_down[index])
          grows = 1'b1;
      if (grows && watched_prefix(0, up) + watched_prefix(1, down) == shared_reported[63:24]) begin
        keep_up.push_back(up);
        keep_down.push_back(down);
      end
    end
    if (keep_up.size() == 0)
      return 1'b0;
    shared_up = keep_up;
    shared_down = keep_down;
    return 1'b1;
  endfunction

  // Snapshot of the owner session, whose shared rating group holds whatever
  // the other session has charged to the frozen copy since the last clear.
  task shared_snapshot(input int owner, input logic [27:0] descriptor, input int shared_beat);
    command_t outcome;
    record_c record;
    bit frozen;
    int waited;
    frozen = shared_epoch;
    checked_by_test = 1'b1;
    snapshot(owner, 1'b0, outcome);
    checked_by_test = 1'b0;
    check(outcome.acked && outcome.status == STATUS_OK,
          $sformatf("snapshot of session %0d: status %0d", owner, outcome.status));
    shared_epoch = !shared_epoch;
    waited = 0;
    while (test_records.size() == 0 && waited < 2000) begin
      @(posedge core_clk);
      match_records();
      waited++;
    end
    if (test_records.size() == 0) begin
      fail($sformatf("record of session %0d never arrived", owner));
      return;
    end
    record = test_records.pop_front();
    check(record.complete && record.beats.size() == 1 + entry_count(descriptor),
          $sformatf("record of session %0d: %0d beats", owner, record.beats.size()));
    check_header(record, owner, 1'b0, descriptor);
    for (int beat = 1; beat < record.beats.size(); beat++)
      if (beat != shared_beat || frozen)
        check(record.beats[beat] === '0,
              $sformatf("record of session %0d beat %0d from copy %0d: %h, expected zero", owner,
                        beat, frozen, record.beats[beat]));
    if (!frozen && record.beats.size() > shared_beat) begin
      beat_t value;
      value = record.beats[shared_beat];
      check(value[127:64] === '0, $sformatf("shared rating group, uplink half %h", value[127:64]));
      shared_reported = add_half(shared_reported, value[63:0]);
      check(match_shared_prefix(),
            $sformatf("shared rating group reports %h in all, which no prefix of the %0d+%0d events gives",
                      shared_reported, watched[0].size(), watched[1].size()));
    end
  endtask



  // The other session charges rating group 44 of the owner's range in its
  // live copy A, while the owner's snapshots alternate between A and B as
  // their frozen copy. Both streams keep the slice busy, so the owner's
  // entry operation often follows an event to the same entry.
  task shared_rating_group();
    int owner;
    int other;
    int rounds;
    logic [27:0] owner_descriptor;
    bit cleared;
    bit complete;
    owner = 10 * NUM_SLICES + 7;
    other = 20 * NUM_SLICES + 7;
    owner_descriptor = make_descriptor(100, 4, 40, 8);
    set_descriptor(owner, owner_descriptor);
    set_descriptor(other, make_descriptor(110, 2, 50, 1));
    quiet_streams();
    report_percent = 100;
    watch_session = other;
    shared_up = '{0};
    shared_down = '{0};
    for (int index = 0; index < 2500; index++)
      for (int stream = 0; stream < 2; stream++)
        directed[stream].push_back(make_event(other, 110 + (index + stream) % 2, 44, 1'b1,
                                              22'(traffic_rng.between(1, 4000))));
    rounds = 0;
    while (directed[0].size() > 300) begin
      shared_snapshot(owner, owner_descriptor, 10);
      rounds++;
    end
    $display("%0d snapshots of the owner session with the other session's events in flight",
             rounds);

    // the last clear of copy A takes the rest
    quiet_streams();
    cleared = 1'b0;
    while (!cleared) begin
      cleared = !shared_epoch;
      shared_snapshot(owner, owner_descriptor, 10);
    end
    complete = 1'b0;
    foreach (shared_up[index])
      if (shared_up[index] == watched[0].size() && shared_down[index] == watched[1].size())
        complete = 1'b1;
    check(complete,
          $sformatf("shared rating group reported %0d packets in all, %0d+%0d were sent",
                    shared_reported[23:0], watched[0].size(), watched[1].size()));
    snap(other, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // flow or rating group moved from one session of a slice to another

  function beat_t flow_usage(int bytes, int packets);
    return {64'd0, 40'(bytes), 24'(packets)};
  endfunction

  function beat_t usage(int up_bytes, int up_packets, int down_bytes, int down_packets);
    return {40'(up_bytes), 24'(up_packets), 40'(down_bytes), 24'(down_packets)};
  endfunction

  // position of a flow or rating-group entry in a record
  function int entry_beat(logic [27:0] descriptor, bit rating_group, int index);
    if (rating_group)
      return 2 + int'(descriptor[18:13]) + 1 + index - int'(descriptor[12:6]);
    return 2 + index - int'(descriptor[26:19]);
  endfunction

  // Read-and-reset snapshot that the model checks as usual. The record is
  // also handed back, so that the caller can check entries against its own
  // numbers.
  task snap_record(input int session, output record_c record);
    int count;
    count = records_complete;
    snap(session, 1'b0);
    drain();
    record = last_record;
    if (records_complete != count + 1 || record == null ||
        record.beats[0][17:8] != 10'(session)) begin
      fail($sformatf("no record of session %0d to check", session));
      record = null;
    end
  endtask

  function void expect_beat(record_c record, int beat, beat_t value, string what);
    if (record == null)
      return;
    if (beat >= record.beats.size())
      fail($sformatf("%s: record has no beat %0d", what, beat));
    else
      check(record.beats[beat] === value,
            $sformatf("%s: beat %0d is %h, expected %h", what, beat, record.beats[beat], value));
  endfunction

  // The old owner has charged flow 10 and rating group 5 in copy B, and the
  // new owner's live copy is still A. The host then moves flow 10 or rating
  // group 5 to the new owner, with or without the read-and-reset snapshot
  // that the host rule asks for.
  task move_entry(input int slice, input bit rating_group, input bit follow_rule);
    int old_owner;
    int new_owner;
    int own_flow;
    int own_rg;
    logic [27:0] old_before;
    logic [27:0] old_after;
    logic [27:0] new_before;
    logic [27:0] new_after;
    beat_t old_usage;
    beat_t new_usage;
    beat_t moved_old;
    beat_t moved_new;
    beat_t moved_both;
    int moved;
    record_c record;
    string what;

    old_owner = slice;
    new_owner = slice + NUM_SLICES;
    moved = rating_group ? 5 : 10;
    what = rating_group ? "rating group" : "flow";
    what = $sformatf("%s %0d moved from session %0d to %0d", what, moved, old_owner, new_owner);
    what = {what, follow_rule ? " after" : " without", " the old owner's snapshot"};

    // ranges before and after, never overlapping
    old_before = make_descriptor(8, 4, 4, 2);
    new_before = make_descriptor(12, 2, 6, 1);
    if (rating_group) begin
      old_after = make_descriptor(8, 4, 4, 1);
      new_after = make_descriptor(12, 2, 5, 2);
      own_flow = 12;
      own_rg = 5;
    end else begin
      old_after = make_descriptor(8, 2, 4, 2);
      new_after = make_descriptor(10, 4, 6, 1);
      own_flow = 10;
      own_rg = 6;
    end
    set_descriptor(old_owner, old_before);
    set_descriptor(new_owner, new_before);

    // One snapshot turns the old owner's live copy to B. With fewer slices
    // both sessions may have had snapshots before, so they get more until
    // the copies are B and A.
    snap(old_owner, 1'b0);
    drain();
    if (model.epoch[old_owner] != 1'b1) begin
      snap(old_owner, 1'b0);
      drain();
    end
    if (model.epoch[new_owner] != 1'b0) begin
      snap(new_owner, 1'b0);
      drain();
    end
    check(model.epoch[old_owner] == 1'b1 && model.epoch[new_owner] == 1'b0,
          $sformatf("%s: live copies %0d and %0d, expected B and A", what,
                    model.epoch[old_owner], model.epoch[new_owner]));

    // old owner's usage, then its events stop
    directed[0].push_back(make_event(old_owner, 10, 5, 1'b0, 22'd200));
    directed[0].push_back(make_event(old_owner, 10, 5, 1'b0, 22'd150));
    directed[1].push_back(make_event(old_owner, 10, 5, 1'b1, 22'd120));
    directed[1].push_back(make_event(old_owner, 10, 5, 1'b1, 22'd30));
    quiet_streams();
    old_usage = usage(350, 2, 150, 2);
    new_usage = usage(60, 1, 40, 1);
    moved_old = rating_group ? old_usage : flow_usage(500, 4);
    moved_new = rating_group ? new_usage : flow_usage(100, 2);
    moved_both = rating_group ? usage(410, 3, 190, 3) : flow_usage(600, 6);

    if (follow_rule) begin
      snap_record(old_owner, record);
      expect_beat(record, entry_beat(old_before, rating_group, moved), moved_old,
                  $sformatf("%s, old owner's last record", what));
    end

    set_descriptor(old_owner, old_after);
    set_descriptor(new_owner, new_after);

    // The new owner's first snapshot freezes its copy A, so it reports zero
    // even when copy B still holds the old owner's usage.
    snap_record(new_owner, record);
    expect_beat(record, entry_beat(new_after, rating_group, moved), '0,
                $sformatf("%s, new owner's first record", what));

    directed[0].push_back(make_event(new_owner, own_flow, own_rg, 1'b0, 22'd60));
    directed[1].push_back(make_event(new_owner, own_flow, own_rg, 1'b1, 22'd40));
    quiet_streams();

    // Without the old owner's snapshot, copy B keeps its usage and the new
    // owner's second snapshot reports both.
    snap_record(new_owner, record);
    expect_beat(record, 1, new_usage, $sformatf("%s, new owner's session entry", what));
    expect_beat(record, entry_beat(new_after, rating_group, moved),
                follow_rule ? moved_new : moved_both,
                $sformatf("%s, new owner's second record", what));
    if (record != null && record.beats.size() > entry_beat(new_after, rating_group, moved)) begin
      beat_t value;
      value = record.beats[entry_beat(new_after, rating_group, moved)];
      $display("%s: the new owner reports %0d bytes and %0d packets", what,
               value[127:88] + value[63:24], value[87:64] + value[23:0]);
    end

    // the old owner's session entry still holds its usage when nothing cleared it
    snap_record(old_owner, record);
    expect_beat(record, 1, follow_rule ? beat_t'(0) : old_usage,
                $sformatf("%s, old owner's session entry", what));
  endtask

  endclass

  bench_c bench;

  // ------------------------------------------------------------------
  // run

  initial begin
    #(0.002);
    $display("test %s seed %0d core period %0.3f ns mgmt period %0.3f ns mgmt phase %0.3f ns",
             test_name, seed, period_ns, mgmt_period_ns, mgmt_phase_ns);
    bench = new;
    case (test_name)
      "workload": bench.test_workload();
      "snapshots": bench.test_snapshots();
      "hazards": bench.test_hazards();
      "backpressure": bench.test_backpressure();
      "errors": bench.test_errors();
      "wrap": bench.test_wrap();
      "core_reset": bench.test_core_reset();
      "mgmt_reset": bench.test_mgmt_reset();
      "resets_min": bench.test_resets_min();
      "cut_record": bench.test_cut_record();
      "slow_mgmt": bench.test_slow_mgmt();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
