// Four-state check: no control output of urr_top is unknown once the resets have acted

`timescale 1ns/1ps

`ifndef URR_DUT
`define URR_DUT urr_top
`endif

module urr_reset_x_tb;

  // Cycles that a reset input is given to act, as in the top-level testbench
  localparam int CORE_RESET_LATENCY = 8;
  localparam int MGMT_RESET_LATENCY = 4;

  real period_ns = 0.740;
  int errors = 0;
  bit core_checked = 1'b0;
  bit mgmt_checked = 1'b0;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [1:0] evt_valid = 2'b00;
  logic [47:0] evt_data[2] = '{48'd0, 48'd0};
  wire [1:0] evt_ready;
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
  int records = 0;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.001);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(2.7);
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  function automatic void report(string what);
    errors++;
    if (errors <= 20)
      $display("RESET-X ERROR at %0t: %s", $realtime, what);
  endfunction

  // control outputs, and the data outputs in the cycles that qualify them
  always @(posedge core_clk)
    if (core_checked) begin
      if ($isunknown(evt_ready))
        report($sformatf("evt_ready %b", evt_ready));
      if ($isunknown(rpt_tvalid))
        report("rpt_tvalid unknown");
      if ($isunknown(scan_out))
        report($sformatf("scan_out %b", scan_out));
      if (rpt_tvalid === 1'b1 && ($isunknown(rpt_tdata) || $isunknown(rpt_tlast) ||
                                  $isunknown(rpt_tuser)))
        report("report beat unknown while rpt_tvalid is high");
      if (rpt_tvalid === 1'b1 && rpt_tlast === 1'b1)
        records++;
    end

  always @(posedge mgmt_clk)
    if (mgmt_checked) begin
      if ($isunknown(reg_ack))
        report("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report($sformatf("reg_rdata %h while reg_ack is high", reg_rdata));
    end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge mgmt_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 500) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (waited >= 500)
      report($sformatf("access to %h not acknowledged", address));
  endtask

  // some traffic, so that every part of the block has moved
  task automatic activity();
    for (int index = 0; index < 64; index++) begin
      @(negedge core_clk);
      evt_valid = 2'b11;
      evt_data[0] = {10'(index * 5), 8'(index), 7'(index), 1'b0, 22'(index + 1)};
      evt_data[1] = {10'(index * 7), 8'(index), 7'(index), 1'b1, 22'(index + 2)};
      @(posedge core_clk);
      while (evt_ready !== 2'b11)
        @(posedge core_clk);
    end
    @(negedge core_clk);
    evt_valid = 2'b00;
    access(1'b0, 12'h000, 32'd0);
    access(1'b1, 12'h008, {4'd0, 1'b1, 8'd0, 6'd3, 7'd0, 6'd2});
    access(1'b1, 12'h00C, {6'd0, 10'd0, 13'd0, 3'd3});
    access(1'b1, 12'h00C, {6'd0, 10'd0, 13'd0, 3'd1});
    access(1'b0, 12'h010, 32'd0);
    repeat (100) @(posedge core_clk);
  endtask

  initial begin
    // both resets from an unknown start
    repeat (CORE_RESET_LATENCY) @(posedge core_clk);
    core_checked = 1'b1;
    repeat (MGMT_RESET_LATENCY) @(posedge mgmt_clk);
    mgmt_checked = 1'b1;
    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    activity();

    // each reset alone, at its minimum length
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    activity();
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (4) @(posedge mgmt_clk);
    activity();

    if (records < 2)
      report($sformatf("only %0d records came out, so the report path was not exercised",
                       records));
    if (errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
