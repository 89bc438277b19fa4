// Record sequence number across its wrap from 65,535 to 0, and its restart after a core reset

`timescale 1ns/1ps

module urr_sequence_wrap_tb;

  import urr_pkg::*;

  localparam int NUM_SLICES = 8;
  localparam int ERROR_LIMIT = 10;

  // two sessions on different slices with one flow and one rating group each,
  // so that every record has four beats, and one session never described
  localparam int SESSION_A = 5 * NUM_SLICES + 3;
  localparam int SESSION_B = 9 * NUM_SLICES + 6;
  localparam int SESSION_NONE = 12 * NUM_SLICES + 1;
  localparam logic [27:0] DESCRIPTOR_A = {1'b1, 8'd10, 6'd0, 7'd10, 6'd0};
  localparam logic [27:0] DESCRIPTOR_B = {1'b1, 8'd20, 6'd0, 7'd20, 6'd0};

  real period_ns = 0.740;
  int wrap_records = 65540;
  longint watchdog_cycles = 8_000_000;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  wire ul_evt_ready;
  wire dl_evt_ready;
  logic rpt_tready = 1'b1;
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
  wire [8:0] scan_out;

  urr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .ul_evt_valid(1'b0),
    .ul_evt_ready(ul_evt_ready),
    .ul_evt_data(48'd0),
    .dl_evt_valid(1'b0),
    .dl_evt_ready(dl_evt_ready),
    .dl_evt_data(48'd0),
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
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("records=%d", wrap_records));
    #(0.001);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.3);
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  int errors = 0;
  int checks = 0;
  longint core_cycle = 0;

  // commands whose records are still to come, in order
  int pending_session[$];
  bit pending_read_only[$];

  // report stream
  int records_seen = 0;
  int beat_in_record = 0;
  logic [15:0] expected_number = 16'd0;
  logic [15:0] last_number = 16'd0;
  int wraps_seen = 0;

  task automatic finish_run();
    $display("WRAP checks %0d, records %0d, core cycles %0d", checks, records_seen, core_cycle);
    if (errors > 0 || checks == 0)
      $display("WRAP FAIL: %0d errors", errors);
    else
      $display("WRAP PASS");
    $finish;
  endtask

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("WRAP ERROR at core cycle %0d: %s", core_cycle, message);
    end
  endfunction

  // record monitor
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      check(1'b0, $sformatf("watchdog: %0d records after %0d core cycles", records_seen,
                            core_cycle));
      finish_run();
    end

    if (rpt_tvalid === 1'b1 && rpt_tready) begin
      if (rpt_tuser === 1'b1) begin
        logic [127:0] header;
        check(beat_in_record == 0, $sformatf("header after %0d beats of a record", beat_in_record));
        check(pending_session.size() > 0, "record with no command outstanding");
        if (pending_session.size() > 0) begin
          header = '0;
          header[59:32] = pending_session[0] == SESSION_A ? DESCRIPTOR_A : DESCRIPTOR_B;
          header[18] = pending_read_only[0];
          header[17:8] = 10'(pending_session[0]);
          header[7:0] = 8'd3;
          check(rpt_tdata[127:112] === expected_number,
                $sformatf("record %0d carries sequence number %0d, expected %0d", records_seen,
                          rpt_tdata[127:112], expected_number));
          check(rpt_tdata[111:0] === header[111:0],
                $sformatf("record %0d header %h, expected %h", records_seen, rpt_tdata, header));
          void'(pending_session.pop_front());
          void'(pending_read_only.pop_front());
        end
        if (records_seen > 0 && last_number == 16'hFFFF && rpt_tdata[127:112] === 16'd0)
          wraps_seen++;
        last_number = rpt_tdata[127:112];
        expected_number++;
        records_seen++;
        beat_in_record = 1;
      end else begin
        // no events are sent, so every entry reads zero
        check(beat_in_record > 0 && beat_in_record < 4,
              $sformatf("entry beat %0d outside a record", beat_in_record));
        check(rpt_tdata === '0, $sformatf("entry beat %h, expected zero", rpt_tdata));
        beat_in_record++;
      end
      check(rpt_tlast === (beat_in_record == 4),
            $sformatf("rpt_tlast %b on beat %0d of a record", rpt_tlast, beat_in_record - 1));
      if (beat_in_record == 4)
        beat_in_record = 0;
      if (errors >= ERROR_LIMIT)
        finish_run();
    end
  end

  // The host makes its next request in the cycle after reg_ack, the
  // earliest that the register port allows, so an access that follows
  // another drives at once on the falling edge where that one ended.
  realtime host_edge_ns = -1.0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    if ($realtime != host_edge_ns)
      @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge mgmt_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > 1500) begin
        check(1'b0, $sformatf("access to %h not acknowledged", address));
        finish_run();
      end
    end
    rdata = reg_rdata;
    host_edge_ns = $realtime;
  endtask

  // command, with RESULT read back when asked
  task automatic command(input logic [2:0] opcode, input int session, input bit check_result,
                         input logic [1:0] status, input logic [27:0] result);
    logic [31:0] data;
    access(1'b1, REG_CMD, {6'd0, 10'(session), 13'd0, opcode}, data);
    if (check_result) begin
      access(1'b0, REG_RESULT, 32'd0, data);
      check(data[29:28] == status && data[27:0] == result,
            $sformatf("command %0d to session %0d: status %0d data %0d, expected %0d and %0d",
                      opcode, session, data[29:28], data[27:0], status, result));
    end
  endtask

  task automatic snapshot(input int session, input bit read_only, input bit check_result);
    pending_session.push_back(session);
    pending_read_only.push_back(read_only);
    command(read_only ? CMD_SNAP_READ : CMD_SNAP_RESET, session, check_result, STATUS_OK, 28'd3);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      access(1'b0, REG_STATUS, 32'd0, data);
      tries++;
      if (tries > 200) begin
        check(1'b0, "core not ready");
        finish_run();
      end
    end while (data[0] !== 1'b1);
  endtask

  task automatic set_descriptors();
    logic [31:0] data;
    access(1'b1, REG_ARG, {4'd0, DESCRIPTOR_A}, data);
    command(CMD_DESC_WRITE, SESSION_A, 1'b1, STATUS_OK, 28'd0);
    access(1'b1, REG_ARG, {4'd0, DESCRIPTOR_B}, data);
    command(CMD_DESC_WRITE, SESSION_B, 1'b1, STATUS_OK, 28'd0);
  endtask

  task automatic wait_records();
    int waited;
    waited = 0;
    while (pending_session.size() > 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    check(pending_session.size() == 0,
          $sformatf("%0d records never arrived", pending_session.size()));
  endtask

  initial begin
    int start_records;
    realtime start_ns;

    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (4) @(posedge mgmt_clk);
    wait_core_ready();
    set_descriptors();

    // The result of every 1,024th command is read, and the others leave it
    // unread to keep each record short. A refused snapshot comes right
    // before the wrap and must take no number.
    start_ns = $realtime;
    for (int index = 0; index < wrap_records; index++) begin
      if (index == 65535)
        command(CMD_SNAP_RESET, SESSION_NONE, 1'b1, STATUS_REFUSED, 28'd0);
      snapshot(index % 2 == 0 ? SESSION_A : SESSION_B, index % 4 >= 2, index % 1024 == 0);
    end
    wait_records();
    $display("%0d records in %0.1f us, %0.1f core cycles each", wrap_records,
             ($realtime - start_ns) / 1000.0, ($realtime - start_ns) / period_ns / wrap_records);
    check(records_seen == wrap_records,
          $sformatf("%0d records seen, %0d commanded", records_seen, wrap_records));
    check(wraps_seen == (wrap_records - 1) / 65536 && last_number == 16'(wrap_records - 1),
          $sformatf("%0d wraps from 65535 to 0 seen, last number %0d", wraps_seen, last_number));

    // after a core reset the count starts again at 0
    @(negedge core_clk);
    core_rst_n = 1'b0;
    expected_number = 16'd0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    wait_core_ready();
    set_descriptors();
    start_records = records_seen;
    snapshot(SESSION_B, 1'b0, 1'b1);
    snapshot(SESSION_A, 1'b1, 1'b1);
    wait_records();
    check(records_seen == start_records + 2 && last_number == 16'd1,
          $sformatf("after the core reset: %0d records, last number %0d",
                    records_seen - start_records, last_number));
    finish_run();
  end

endmodule
