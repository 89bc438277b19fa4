// housefly-urr four-slice derivative: urr_top at four slices, with its ports

module urr_top4
  import urr_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               mgmt_clk,
  input  logic               mgmt_rst_n,

  input  logic               ul_evt_valid,
  output logic               ul_evt_ready,
  input  logic [EVT_W-1:0]   ul_evt_data,
  input  logic               dl_evt_valid,
  output logic               dl_evt_ready,
  input  logic [EVT_W-1:0]   dl_evt_data,

  output logic               rpt_tvalid,
  input  logic               rpt_tready,
  output logic [BEAT_W-1:0]  rpt_tdata,
  output logic               rpt_tlast,
  output logic               rpt_tuser,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  input  logic               scan_en,
  // chains 4 to 8 are stitched through the top's own flops in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]         scan_out
);

  urr_top #(
    .NUM_SLICES(4)
  ) u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .ul_evt_valid(ul_evt_valid),
    .ul_evt_ready(ul_evt_ready),
    .ul_evt_data(ul_evt_data),
    .dl_evt_valid(dl_evt_valid),
    .dl_evt_ready(dl_evt_ready),
    .dl_evt_data(dl_evt_data),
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

endmodule
