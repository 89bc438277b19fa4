// Reference model of urr_top at transaction level, used by urr_tb

`timescale 1ns/1ps

`ifndef URR_NUM_SLICES
`define URR_NUM_SLICES 8
`endif

package urr_model;

  import urr_pkg::*;

  localparam int NUM_SLICES = `URR_NUM_SLICES;
  localparam int NUM_SESSIONS = NUM_SLICES * 128;
  localparam int DROP_MAX = 2 ** 28 - 1;
  localparam int UPLINK = 0;
  localparam int DOWNLINK = 1;

  // Window in which the coverage rule leaves a snapshot free to take an event
  localparam int COVER_CYCLES = 32;

  typedef logic [127:0] beat_t;

  typedef struct {
    logic [47:0] data;
    longint time_ps;
  } event_t;

  // error reporting
  int errors = 0;
  int checks = 0;

  // time of the latest clock edge, kept by the bench in picoseconds
  longint now_ps = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR at %0d ps: %s", now_ps, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // field arithmetic
  function automatic logic [63:0] add_event(logic [63:0] half, logic [21:0] length);
    logic [63:0] sum;
    sum[63:24] = half[63:24] + 40'(length);
    sum[23:0] = half[23:0] + 24'd1;
    return sum;
  endfunction

  function automatic logic [63:0] add_half(logic [63:0] a, logic [63:0] b);
    logic [63:0] sum;
    sum[63:24] = a[63:24] + b[63:24];
    sum[23:0] = a[23:0] + b[23:0];
    return sum;
  endfunction

  function automatic beat_t add_entry(beat_t a, beat_t b);
    return {add_half(a[127:64], b[127:64]), add_half(a[63:0], b[63:0])};
  endfunction

  // adds an event to the half of a 128-bit entry that its direction names
  function automatic beat_t add_event_entry(beat_t entry, logic [47:0] data);
    if (data[22])
      entry[63:0] = add_event(entry[63:0], data[21:0]);
    else
      entry[127:64] = add_event(entry[127:64], data[21:0]);
    return entry;
  endfunction

  function automatic bit descriptor_fits(logic [27:0] descriptor);
    int flow_end;
    int rg_end;
    flow_end = int'(descriptor[26:19]) + int'(descriptor[18:13]);
    rg_end = int'(descriptor[12:6]) + int'(descriptor[5:0]);
    return !descriptor[27] || (flow_end <= 255 && rg_end <= 127);
  endfunction

  function automatic int entry_count(logic [27:0] descriptor);
    return 1 + (int'(descriptor[18:13]) + 1) + (int'(descriptor[5:0]) + 1);
  endfunction

  function automatic beat_t header_beat(int session, bit read_only, logic [27:0] descriptor,
                                        logic [15:0] number);
    beat_t header;
    header = '0;
    header[7:0] = 8'(entry_count(descriptor));
    header[17:8] = 10'(session);
    header[18] = read_only;
    header[59:32] = descriptor;
    header[127:112] = number;
    return header;
  endfunction

  function automatic logic [47:0] make_event(int session, int flow, int rg, bit direction,
                                             logic [21:0] length);
    return {10'(session), 8'(flow), 7'(rg), direction, length};
  endfunction

  // record as seen on the report stream
  class record_c;
    beat_t beats[$];
    longint beat_time_ps[$];
    bit complete;
    bit cut;
    int core_resets;
    // sequence number that its header must carry
    logic [15:0] number;
  endclass

  // The sequence number is checked apart from the other fields, so that a
  // wrong count reads plainly in the log.
  function automatic void check_header(record_c record, int session, bit read_only,
                                       logic [27:0] descriptor);
    beat_t header;
    header = header_beat(session, read_only, descriptor, record.number);
    check(record.beats[0][127:112] === record.number,
          $sformatf("record sequence number of session %0d: expected %0d seen %0d", session,
                    record.number, record.beats[0][127:112]));
    check(record.beats[0][111:0] === header[111:0],
          $sformatf("record header of session %0d: expected %h seen %h", session, header,
                    record.beats[0]));
  endfunction

  // snapshot command whose record is still to be checked
  class expect_c;
    int session;
    bit read_only;
    logic [27:0] descriptor;
    longint start_ps;
    longint end_ps;
    bit ended;
    bit closed;
    bit optional;
    logic [1:0] status;
    int id;
    // the test checks this record itself, where the model has no rule for it
    bit by_test;
  endclass

  class model_c;

    // counter tables, two copies each
    logic [63:0] flow_count[NUM_SLICES][2][256];
    beat_t rg_count[NUM_SLICES][2][128];
    beat_t session_count[NUM_SLICES][2][128];
    bit epoch[NUM_SESSIONS];
    logic [27:0] descriptor[NUM_SESSIONS];

    // accepted events not yet placed on either side of a flip
    event_t pending[2][NUM_SESSIONS][$];

    longint period_ps;
    int drop_count;
    int snapshots_checked;
    int records_started;

    function new(longint period);
      period_ps = period;
      core_reset();
    endfunction

    function void core_reset();
      for (int slice = 0; slice < NUM_SLICES; slice++)
        for (int copy = 0; copy < 2; copy++) begin
          for (int index = 0; index < 256; index++)
            flow_count[slice][copy][index] = '0;
          for (int index = 0; index < 128; index++) begin
            rg_count[slice][copy][index] = '0;
            session_count[slice][copy][index] = '0;
          end
        end
      for (int session = 0; session < NUM_SESSIONS; session++) begin
        epoch[session] = 0;
        descriptor[session] = '0;
        pending[UPLINK][session].delete();
        pending[DOWNLINK][session].delete();
      end
      drop_count = 0;
      records_started = 0;
    endfunction

    // Every record that the block starts takes the next number, a cut one
    // included. The count wraps at 16 bits.
    function logic [15:0] next_record_number();
      logic [15:0] number;
      number = 16'(records_started);
      records_started++;
      return number;
    endfunction

    // events
    function void accept(int stream, logic [47:0] data, longint when_ps);
      event_t item;
      int session;
      session = int'(data[47:38]);
      if (session >= NUM_SESSIONS) begin
        if (drop_count < DROP_MAX)
          drop_count++;
        return;
      end
      item.data = data;
      item.time_ps = when_ps;
      pending[stream][session].push_back(item);
    endfunction

    function void charge(int copy, logic [47:0] data);
      int session;
      int slice;
      int local_session;
      int flow;
      int rg;
      session = int'(data[47:38]);
      slice = session % NUM_SLICES;
      local_session = session / NUM_SLICES;
      flow = int'(data[37:30]);
      rg = int'(data[29:23]);
      flow_count[slice][copy][flow] = add_event(flow_count[slice][copy][flow], data[21:0]);
      rg_count[slice][copy][rg] = add_event_entry(rg_count[slice][copy][rg], data);
      session_count[slice][copy][local_session] =
          add_event_entry(session_count[slice][copy][local_session], data);
    endfunction

    // Events of the other sessions of a slice can charge entries that a
    // snapshot reads, when a range was moved or overlaps. Those accepted early
    // enough to have been granted before the command started go to their own
    // session's live copy now. Later ones stay pending.
    function void settle_others(int session, longint start_ps);
      int slice;
      event_t item;
      slice = session % NUM_SLICES;
      for (int other = slice; other < NUM_SESSIONS; other += NUM_SLICES) begin
        if (other == session)
          continue;
        for (int stream = 0; stream < 2; stream++)
          while (pending[stream][other].size() > 0 &&
                 pending[stream][other][0].time_ps + COVER_CYCLES * period_ps <= start_ps) begin
            item = pending[stream][other].pop_front();
            charge(epoch[other], item.data);
          end
      end
    endfunction

    function int pending_count(int session);
      return pending[UPLINK][session].size() + pending[DOWNLINK][session].size();
    endfunction

    // commands
    function logic [1:0] descriptor_write(int session, logic [27:0] value);
      if (session >= NUM_SESSIONS || !descriptor_fits(value))
        return STATUS_REFUSED;
      descriptor[session] = value;
      return STATUS_OK;
    endfunction

    function bit snapshot_refused(int session);
      if (session >= NUM_SESSIONS)
        return 1'b1;
      return !descriptor[session][27];
    endfunction

    // Check a record against the model and commit the snapshot. The events of
    // each stream that the record covers are a prefix of the session's pending
    // events; we try every prefix pair that the coverage rule allows and keep
    // those that match every beat seen.
    function void snapshot(expect_c request, record_c record);
      int session;
      int slice;
      int local_session;
      int old_copy;
      int new_copy;
      logic [27:0] used;
      int flow_base;
      int flow_number;
      int rg_base;
      int rg_number;
      int low[2];
      int high[2];
      longint upper_ps;
      beat_t window_sum[2][$];
      int candidates_up[$];
      int candidates_down[$];
      int keep_up[$];
      int keep_down[$];
      int beats;
      int chosen_up;
      int chosen_down;

      session = request.session;
      slice = session % NUM_SLICES;
      local_session = session / NUM_SLICES;
      old_copy = epoch[session];
      new_copy = 1 - old_copy;
      used = request.descriptor;
      flow_base = int'(used[26:19]);
      flow_number = int'(used[18:13]) + 1;
      rg_base = int'(used[12:6]);
      rg_number = int'(used[5:0]) + 1;
      snapshots_checked++;
      settle_others(session, request.start_ps);

      // header
      beats = record.beats.size();
      check_header(record, session, request.read_only, used);
      if (record.complete)
        check(beats == 1 + entry_count(used),
              $sformatf("record of session %0d: %0d beats, header announces %0d entries",
                        session, beats, entry_count(used)));
      else
        check(record.cut, $sformatf("record of session %0d neither complete nor cut", session));

      // prefix window per stream
      upper_ps = request.ended ? request.end_ps : 64'h7fff_ffff_ffff_ffff;
      if (beats > 1 && record.beat_time_ps[1] < upper_ps)
        upper_ps = record.beat_time_ps[1];
      for (int stream = 0; stream < 2; stream++) begin
        low[stream] = 0;
        while (low[stream] < pending[stream][session].size() &&
               pending[stream][session][low[stream]].time_ps + COVER_CYCLES * period_ps
               <= request.start_ps)
          low[stream]++;
        high[stream] = low[stream];
        while (high[stream] < pending[stream][session].size() &&
               pending[stream][session][high[stream]].time_ps <= upper_ps)
          high[stream]++;
      end

      // events that must be covered go to the frozen copy now
      for (int stream = 0; stream < 2; stream++)
        for (int index = 0; index < low[stream]; index++)
          charge(old_copy, pending[stream][session][index].data);

      // session entry sums over each window
      for (int stream = 0; stream < 2; stream++) begin
        beat_t running;
        running = '0;
        window_sum[stream].push_back(running);
        for (int index = low[stream]; index < high[stream]; index++) begin
          running = add_event_entry(running, pending[stream][session][index].data);
          window_sum[stream].push_back(running);
        end
      end

      for (int up = low[UPLINK]; up <= high[UPLINK]; up++)
        for (int down = low[DOWNLINK]; down <= high[DOWNLINK]; down++) begin
          candidates_up.push_back(up);
          candidates_down.push_back(down);
        end

      // session entry
      if (beats > 1) begin
        beat_t base;
        base = session_count[slice][old_copy][local_session];
        for (int index = 0; index < candidates_up.size(); index++) begin
          beat_t expected;
          expected = add_entry(base,
                               add_entry(window_sum[UPLINK][candidates_up[index] - low[UPLINK]],
                                         window_sum[DOWNLINK][candidates_down[index] - low[DOWNLINK]]));
          if (expected === record.beats[1]) begin
            keep_up.push_back(candidates_up[index]);
            keep_down.push_back(candidates_down[index]);
          end
        end
        if (keep_up.size() == 0) begin
          fail($sformatf("session entry of session %0d: seen %h, expected %h (must cover %0d+%0d, may cover %0d+%0d of %0d+%0d pending)",
                         session, record.beats[1],
                         add_entry(base, add_entry(window_sum[UPLINK][0], window_sum[DOWNLINK][0])),
                         low[UPLINK], low[DOWNLINK], high[UPLINK], high[DOWNLINK],
                         pending[UPLINK][session].size(), pending[DOWNLINK][session].size()));
        end
        candidates_up = keep_up;
        candidates_down = keep_down;
      end

      // flow and rating-group entries
      for (int beat = 2; beat < beats && beat < 1 + entry_count(used)
                         && candidates_up.size() > 0; beat++) begin
        bit is_flow;
        int index;
        beat_t base;
        beat_t first_expected;
        keep_up.delete();
        keep_down.delete();
        is_flow = (beat - 2) < flow_number;
        index = is_flow ? flow_base + beat - 2 : rg_base + beat - 2 - flow_number;
        base = is_flow ? {64'd0, flow_count[slice][old_copy][index]}
                       : rg_count[slice][old_copy][index];
        for (int candidate = 0; candidate < candidates_up.size(); candidate++) begin
          beat_t expected;
          int limit[2];
          expected = base;
          limit[UPLINK] = candidates_up[candidate];
          limit[DOWNLINK] = candidates_down[candidate];
          for (int stream = 0; stream < 2; stream++)
            for (int item = low[stream]; item < limit[stream]; item++) begin
              logic [47:0] data;
              data = pending[stream][session][item].data;
              if (is_flow && int'(data[37:30]) == index)
                expected[63:0] = add_event(expected[63:0], data[21:0]);
              if (!is_flow && int'(data[29:23]) == index)
                expected = add_event_entry(expected, data);
            end
          if (candidate == 0)
            first_expected = expected;
          if (expected === record.beats[beat]) begin
            keep_up.push_back(candidates_up[candidate]);
            keep_down.push_back(candidates_down[candidate]);
          end
        end
        if (keep_up.size() == 0)
          fail($sformatf("record of session %0d beat %0d (%s %0d): seen %h, expected %h (prefix %0d+%0d)",
                         session, beat, is_flow ? "flow" : "rating group", index,
                         record.beats[beat], first_expected,
                         candidates_up[0], candidates_down[0]));
        candidates_up = keep_up;
        candidates_down = keep_down;
      end

      // commit the first prefix pair left
      if (candidates_up.size() > 0) begin
        chosen_up = candidates_up[0];
        chosen_down = candidates_down[0];
      end else begin
        chosen_up = low[UPLINK];
        chosen_down = low[DOWNLINK];
      end
      for (int item = low[UPLINK]; item < chosen_up; item++)
        charge(old_copy, pending[UPLINK][session][item].data);
      for (int item = low[DOWNLINK]; item < chosen_down; item++)
        charge(old_copy, pending[DOWNLINK][session][item].data);
      repeat (chosen_up)
        void'(pending[UPLINK][session].pop_front());
      repeat (chosen_down)
        void'(pending[DOWNLINK][session].pop_front());
      epoch[session] = new_copy;

      // clear or merge the frozen entries
      if (request.read_only)
        session_count[slice][new_copy][local_session] =
            add_entry(session_count[slice][new_copy][local_session],
                      session_count[slice][old_copy][local_session]);
      session_count[slice][old_copy][local_session] = '0;
      for (int index = flow_base; index < flow_base + flow_number; index++) begin
        if (request.read_only)
          flow_count[slice][new_copy][index] =
              add_half(flow_count[slice][new_copy][index], flow_count[slice][old_copy][index]);
        flow_count[slice][old_copy][index] = '0;
      end
      for (int index = rg_base; index < rg_base + rg_number; index++) begin
        if (request.read_only)
          rg_count[slice][new_copy][index] =
              add_entry(rg_count[slice][new_copy][index], rg_count[slice][old_copy][index]);
        rg_count[slice][old_copy][index] = '0;
      end
    endfunction

  endclass

  // xorshift64* so that every simulator draws the same stimulus for a seed
  class random_c;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // uniform in 0 .. range-1
    function int below(int range);
      logic [63:0] value;
      value = next();
      return int'(value[63:32] % 32'(range));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
