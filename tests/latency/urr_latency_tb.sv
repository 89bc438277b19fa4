// Event latency from the port handshake to the SRAM writes of every slice

`timescale 1ns/1ps

// A derivative wraps urr_top as u_top.
`ifndef URR_NUM_SLICES
`define URR_NUM_SLICES 8
`endif
`ifdef URR_DUT
`define URR_CORE dut.u_top
`else
`define URR_DUT urr_top
`define URR_CORE dut
`endif

module urr_latency_tb;

  localparam int NUM_SLICES = `URR_NUM_SLICES;
  localparam int LANES = 12;
  localparam int BOUND = 11;
  localparam int UNCONTENDED = 9;
  localparam int EVENTS_PER_SLICE = 4;

  real period_ns = 0.740;
  int errors = 0;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [1:0] evt_valid = 2'b00;
  logic [47:0] evt_data[2] = '{48'd0, 48'd0};
  wire [1:0] evt_ready;
  wire rpt_tvalid;
  wire [127:0] rpt_tdata;
  wire rpt_tlast;
  wire rpt_tuser;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  `URR_DUT dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .ul_evt_valid(evt_valid[0]),
    .ul_evt_ready(evt_ready[0]),
    .ul_evt_data(evt_data[0]),
    .dl_evt_valid(evt_valid[1]),
    .dl_evt_ready(evt_ready[1]),
    .dl_evt_data(evt_data[1]),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(1'b1),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_tuser(rpt_tuser),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.001);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.3);
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  // core cycle count and the cycle of every write at a macro of each slice
  longint cycle = 0;
  longint write_cycles[NUM_SLICES][$];
  int slowest[NUM_SLICES];
  int fastest[NUM_SLICES];

  always @(posedge core_clk)
    cycle++;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice_watch
    for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
      // The gated write clock rises on the core edge that also counts the cycle,
      // so we sample one step later to read the settled count.
      always @(posedge `URR_CORE.g_slice[slice].u_slice.g_lane[lane].u_lane.u_regfile.u_macro.wclk)
        if (`URR_CORE.g_slice[slice].u_slice.g_lane[lane].u_lane.u_regfile.u_macro.wen_in === 1'b1) begin
          #(0.001);
          write_cycles[slice].push_back(cycle);
        end
    end
  end

  task automatic send(input int stream, input int session, input int flow, input int rg);
    longint accepted;
    int target;
    int latest;
    target = session % NUM_SLICES;
    @(negedge core_clk);
    evt_valid[stream] = 1'b1;
    evt_data[stream] = {10'(session), 8'(flow), 7'(rg), 1'(stream), 22'(100 + flow)};
    do @(posedge core_clk); while (evt_ready[stream] !== 1'b1);
    #(0.001);
    accepted = cycle;
    @(negedge core_clk);
    evt_valid[stream] = 1'b0;
    foreach (write_cycles[slice])
      write_cycles[slice].delete();
    repeat (40) @(posedge core_clk);

    latest = -1;
    for (int index = 0; index < write_cycles[target].size(); index++)
      if (int'(write_cycles[target][index] - accepted) > latest)
        latest = int'(write_cycles[target][index] - accepted);
    $display("event to session %0d (slice %0d, stream %0d): %0d macro writes, last %0d cycles after the handshake",
             session, target, stream, write_cycles[target].size(), latest);
    if (write_cycles[target].size() < 3) begin
      $display("LATENCY ERROR: %0d macro writes at slice %0d, expected flow, rating group and session",
               write_cycles[target].size(), target);
      errors++;
    end else if (latest > BOUND) begin
      $display("LATENCY ERROR: written at slice %0d %0d cycles after the handshake, bound %0d",
               target, latest, BOUND);
      errors++;
    end
    foreach (write_cycles[slice])
      if (slice != target && write_cycles[slice].size() > 0) begin
        $display("LATENCY ERROR: %0d macro writes at slice %0d for an event of slice %0d",
                 write_cycles[slice].size(), slice, target);
        errors++;
      end
    if (latest > slowest[target])
      slowest[target] = latest;
    if (latest >= 0 && (fastest[target] < 0 || latest < fastest[target]))
      fastest[target] = latest;
  endtask

  initial begin
    foreach (slowest[slice]) begin
      slowest[slice] = -1;
      fastest[slice] = -1;
    end
    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);

    for (int slice = 0; slice < NUM_SLICES; slice++)
      for (int index = 0; index < EVENTS_PER_SLICE; index++)
        send(index % 2, (index * 32 + slice + 1) * NUM_SLICES + slice, index * 3 + slice,
             index + 2 * slice);

    // Every slice must have been seen, since a probe that watches nothing writes nothing.
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      $display("slice %0d: written %0d to %0d cycles after the handshake (bound %0d, uncontended path %0d)",
               slice, fastest[slice], slowest[slice], BOUND, UNCONTENDED);
      if (slowest[slice] < 0) begin
        $display("LATENCY ERROR: no event seen written at slice %0d", slice);
        errors++;
      end
    end

    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(100_000);
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
