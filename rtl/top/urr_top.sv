// housefly-urr top: spine, west-end logic and the slices
//
// Events pass an ingress skid register, are steered into a FIFO per slice and
// stream, and each slice's arbiter grants one operation per cycle to its
// column. The west region holds the resets, the register block, the command
// mailbox, the snapshot controller and the formatter. Responses are merged at
// each column and travel west one register stage per column.

module urr_top
  import urr_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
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
  // chain 8 and chains beyond the slices are stitched only in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]         scan_out
);

  localparam int NUM_COLUMNS = (NUM_SLICES + 1) / 2;
  localparam int RESET_DEPTH = 3;
  localparam int FIFO_DEPTH = 4;
  localparam int CTRL_FIFO_DEPTH = 8;
  // The credit loop from an entry's issue to its beat leaving the buffer
  // is 17 cycles for the farthest column, so 20 slots let the walk stream.
  localparam int FORMAT_DEPTH = 20;
  localparam int CTRL_OP_W = NUM_SLICES + OP_KIND_W + OP_DATA_W;

  // resets
  logic                  core_hold_n;
  logic                  core_reset_n;
  logic                  west_rst_n;
  logic                  spine_rst_n;
  logic [NUM_COLUMNS-1:0] column_rst_n;
  logic [NUM_SLICES-1:0] slice_rst_n;
  logic                  mgmt_reset_n;

  // event path
  logic                  events_ready;
  logic                  ul_valid;
  logic [EVT_W-1:0]      ul_data;
  logic                  ul_take;
  logic                  dl_valid;
  logic [EVT_W-1:0]      dl_data;
  logic                  dl_take;
  logic                  ul_drop;
  logic                  dl_drop;
  logic [DESC_W-1:0]     drop_count;
  logic [DESC_W-1:0]     drop_count_west;
  logic [NUM_SLICES-1:0] ul_head_valid;
  logic [NUM_SLICES-1:0][OP_DATA_W-1:0] ul_head_data;
  logic [NUM_SLICES-1:0] ul_pop;
  logic [NUM_SLICES-1:0] dl_head_valid;
  logic [NUM_SLICES-1:0][OP_DATA_W-1:0] dl_head_data;
  logic [NUM_SLICES-1:0] dl_pop;

  // controller operations
  logic                  issue_valid;
  logic [NUM_SLICES-1:0] issue_slice;
  logic [OP_KIND_W-1:0]  issue_kind;
  logic [OP_DATA_W-1:0]  issue_data;
  logic                  ctrl_stage_valid;
  logic [CTRL_OP_W-1:0]  ctrl_stage_data;
  logic                  ctrl_head_valid;
  logic [NUM_SLICES-1:0] ctrl_head_slice;
  logic [OP_KIND_W-1:0]  ctrl_head_kind;
  logic [OP_DATA_W-1:0]  ctrl_head_data;
  logic [NUM_SLICES-1:0] ctrl_pop;
  logic                  ctrl_granted;
  logic                  op_credit_return;
  logic                  flip_granted;

  // slice operations and responses
  logic [NUM_SLICES-1:0] grant_valid;
  logic [NUM_SLICES-1:0][OP_KIND_W-1:0] grant_kind;
  logic [NUM_SLICES-1:0][OP_DATA_W-1:0] grant_data;
  logic [NUM_SLICES-1:0] slice_op_valid;
  logic [NUM_SLICES-1:0][OP_KIND_W-1:0] slice_op_kind;
  logic [NUM_SLICES-1:0][OP_DATA_W-1:0] slice_op_data;
  logic [NUM_SLICES-1:0] slice_rsp_valid;
  logic [NUM_SLICES-1:0][RSP_TAG_W-1:0] slice_rsp_tag;
  logic [NUM_SLICES-1:0][BEAT_W-1:0] slice_rsp_data;
  logic [NUM_SLICES-1:0] slice_init_done;
  logic [NUM_SLICES-1:0][1:0] slice_scan_out;
  logic [NUM_COLUMNS:0]  column_rsp_valid;
  logic [NUM_COLUMNS:0][RSP_TAG_W-1:0] column_rsp_tag;
  logic [NUM_COLUMNS:0][BEAT_W-1:0] column_rsp_data;

  // west region
  logic                  core_ready;
  logic                  cmd_valid;
  logic [2:0]            cmd_opcode;
  logic [SESSION_W-1:0]  cmd_session;
  logic [DESC_W-1:0]     cmd_arg;
  logic                  cmd_done;
  logic [1:0]            cmd_done_status;
  logic [DESC_W-1:0]     cmd_done_data;
  logic                  header_valid;
  logic [BEAT_W-1:0]     header_data;
  logic [7:0]            header_count;
  logic                  format_credit_return;
  logic                  record_done;

  // clock crossing
  logic                  mailbox_request;
  logic [2:0]            mailbox_opcode;
  logic [SESSION_W-1:0]  mailbox_session;
  logic [DESC_W-1:0]     mailbox_arg;
  logic                  mailbox_ack;
  logic                  mailbox_busy;
  logic                  mailbox_ready;
  logic [1:0]            mailbox_status;
  logic [DESC_W-1:0]     mailbox_data;

  // mgmt side
  logic                  mgmt_cmd_start;
  logic [2:0]            mgmt_cmd_opcode;
  logic [SESSION_W-1:0]  mgmt_cmd_session;
  logic [DESC_W-1:0]     mgmt_arg;
  logic                  mgmt_cmd_done;
  logic [1:0]            mgmt_cmd_status;
  logic [DESC_W-1:0]     mgmt_cmd_data;
  logic                  mgmt_core_ready;
  logic                  mgmt_core_busy;
  logic                  mgmt_core_reset_seen;

  // Resets

  urr_core_reset u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .hold_n(core_hold_n),
    .reset_n(core_reset_n)
  );

  // Every core region gets its reset through a pipeline of the same depth,
  // so the spine and all slices leave reset in the same cycle. Each region
  // enters reset on the first edge after core_rst_n falls, through its
  // pipeline's output gate.
  urr_reset_pipe #(
    .DEPTH(RESET_DEPTH)
  ) u_west_reset_pipe (
    .clk(core_clk),
    .hold_n(core_hold_n),
    .reset_in_n(core_reset_n),
    .reset_out_n(west_rst_n)
  );

  urr_reset_pipe #(
    .DEPTH(RESET_DEPTH)
  ) u_spine_reset_pipe (
    .clk(core_clk),
    .hold_n(core_hold_n),
    .reset_in_n(core_reset_n),
    .reset_out_n(spine_rst_n)
  );

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column_reset
    urr_reset_pipe #(
      .DEPTH(RESET_DEPTH)
    ) u_reset_pipe (
      .clk(core_clk),
      .hold_n(core_hold_n),
    .reset_in_n(core_reset_n),
      .reset_out_n(column_rst_n[c])
    );
  end

  // The mgmt side's registers reset from the first edge after mgmt_rst_n
  // falls, and leave reset on the second edge after it rises.
  urr_reset_sync u_mgmt_reset_sync (
    .clk(mgmt_clk),
    .rst_in_n(mgmt_rst_n),
    .reset_n(mgmt_reset_n)
  );

  // Ingress and steering

  urr_ready_tracker #(
    .NUM_SLICES(NUM_SLICES)
  ) u_ready_tracker (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .init_done(slice_init_done),
    .ready(events_ready)
  );

  urr_ingress #(
    .WIDTH(EVT_W)
  ) u_ul_ingress (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .enable(events_ready),
    .in_valid(ul_evt_valid),
    .in_ready(ul_evt_ready),
    .in_data(ul_evt_data),
    .out_valid(ul_valid),
    .out_data(ul_data),
    .out_pop(ul_take)
  );

  urr_ingress #(
    .WIDTH(EVT_W)
  ) u_dl_ingress (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .enable(events_ready),
    .in_valid(dl_evt_valid),
    .in_ready(dl_evt_ready),
    .in_data(dl_evt_data),
    .out_valid(dl_valid),
    .out_data(dl_data),
    .out_pop(dl_take)
  );

  urr_steering #(
    .NUM_SLICES(NUM_SLICES),
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_steering (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .ul_valid(ul_valid),
    .ul_data(ul_data),
    .ul_take(ul_take),
    .dl_valid(dl_valid),
    .dl_data(dl_data),
    .dl_take(dl_take),
    .ul_head_valid(ul_head_valid),
    .ul_head_data(ul_head_data),
    .ul_pop(ul_pop),
    .dl_head_valid(dl_head_valid),
    .dl_head_data(dl_head_data),
    .dl_pop(dl_pop),
    .ul_drop(ul_drop),
    .dl_drop(dl_drop)
  );

  urr_drop_counter #(
    .WIDTH(DESC_W)
  ) u_drop_counter (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .ul_drop(ul_drop),
    .dl_drop(dl_drop),
    .count(drop_count)
  );

  // Controller operation bus, west to the arbiters and back

  urr_pipe_stage #(
    .WIDTH(CTRL_OP_W)
  ) u_ctrl_op_stage (
    .clk(core_clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .in_valid(issue_valid),
    .in_data({issue_slice, issue_kind, issue_data}),
    .out_valid(ctrl_stage_valid),
    .out_data(ctrl_stage_data)
  );

  // The controller holds a credit for every entry, so this never overflows.
  urr_shift_fifo #(
    .WIDTH(CTRL_OP_W),
    .DEPTH(CTRL_FIFO_DEPTH)
  ) u_ctrl_fifo (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .push(ctrl_stage_valid),
    .push_data(ctrl_stage_data),
    .pop(ctrl_granted),
    .head_valid(ctrl_head_valid),
    .head_data({ctrl_head_slice, ctrl_head_kind, ctrl_head_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .full()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign ctrl_granted = |ctrl_pop;

  urr_delay_line #(
    .WIDTH(2),
    .DEPTH(2)
  ) u_grant_return (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .d({ctrl_granted && (ctrl_head_kind == OP_FLIP), ctrl_granted}),
    .q({flip_granted, op_credit_return})
  );

  urr_delay_line #(
    .WIDTH(DESC_W),
    .DEPTH(2)
  ) u_drop_count_stage (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .d(drop_count),
    .q(drop_count_west)
  );

  urr_delay_line #(
    .WIDTH(1),
    .DEPTH(2)
  ) u_ready_stage (
    .clk(core_clk),
    .rst_n(west_rst_n),
    .d(events_ready),
    .q(core_ready)
  );

  // Per-slice arbiter, column stage and slice

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    urr_arbiter u_arbiter (
      .clk(core_clk),
      .rst_n(spine_rst_n),
      .scan_en(scan_en),
      .ul_valid(ul_head_valid[k]),
      .ul_data(ul_head_data[k]),
      .ul_pop(ul_pop[k]),
      .dl_valid(dl_head_valid[k]),
      .dl_data(dl_head_data[k]),
      .dl_pop(dl_pop[k]),
      .ctrl_valid(ctrl_head_valid && ctrl_head_slice[k]),
      .ctrl_kind(ctrl_head_kind),
      .ctrl_data(ctrl_head_data),
      .ctrl_pop(ctrl_pop[k]),
      .op_valid(grant_valid[k]),
      .op_kind(grant_kind[k]),
      .op_data(grant_data[k])
    );

    urr_pipe_stage #(
      .WIDTH(OP_KIND_W + OP_DATA_W)
    ) u_column_stage (
      .clk(core_clk),
      .rst_n(column_rst_n[k/2]),
      .scan_en(scan_en),
      .in_valid(grant_valid[k]),
      .in_data({grant_kind[k], grant_data[k]}),
      .out_valid(slice_op_valid[k]),
      .out_data({slice_op_kind[k], slice_op_data[k]})
    );

    // The slice's reset comes from a register, a cycle after the ports'.
    // No port reaches into a slice but through the spine, which is in reset
    // by then, and the reset input's fall need not cross the slice's own
    // distribution in the same cycle.
    urr_reset_pipe #(
      .DEPTH(RESET_DEPTH),
      .GATED(1'b0)
    ) u_reset_pipe (
      .clk(core_clk),
      .hold_n(core_hold_n),
      .reset_in_n(core_reset_n),
      .reset_out_n(slice_rst_n[k])
    );

    // chain k runs through both scan chains of slice k
    urr_slice u_slice (
      .core_clk(core_clk),
      .rst_n(slice_rst_n[k]),
      .op_valid(slice_op_valid[k]),
      .op_kind(slice_op_kind[k]),
      .op_data(slice_op_data[k]),
      .rsp_valid(slice_rsp_valid[k]),
      .rsp_tag(slice_rsp_tag[k]),
      .rsp_data(slice_rsp_data[k]),
      .init_done(slice_init_done[k]),
      .scan_en(scan_en),
      .scan_in({slice_scan_out[k][0], scan_in[k]}),
      .scan_out(slice_scan_out[k])
    );

    assign scan_out[k] = slice_scan_out[k][1];
  end

  for (genvar k = NUM_SLICES; k < 9; k++) begin : g_scan_unused
    assign scan_out[k] = 1'b0;
  end

  // Response merge, east to west

  assign column_rsp_valid[NUM_COLUMNS] = 1'b0;
  assign column_rsp_tag[NUM_COLUMNS] = '0;
  assign column_rsp_data[NUM_COLUMNS] = '0;

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    localparam int INPUTS = (2 * c + 1 < NUM_SLICES) ? 2 : 1;

    urr_rsp_merge #(
      .INPUTS(INPUTS)
    ) u_rsp_merge (
      .clk(core_clk),
      .rst_n(column_rst_n[c]),
      .scan_en(scan_en),
      .slice_valid(slice_rsp_valid[2*c +: INPUTS]),
      .slice_tag(slice_rsp_tag[2*c +: INPUTS]),
      .slice_data(slice_rsp_data[2*c +: INPUTS]),
      .east_valid(column_rsp_valid[c+1]),
      .east_tag(column_rsp_tag[c+1]),
      .east_data(column_rsp_data[c+1]),
      .out_valid(column_rsp_valid[c]),
      .out_tag(column_rsp_tag[c]),
      .out_data(column_rsp_data[c])
    );
  end

  // West region, core side

  urr_mailbox_core u_mailbox_core (
    .clk(core_clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .ready(core_ready),
    .request_async(mailbox_request),
    .request_opcode(mailbox_opcode),
    .request_session(mailbox_session),
    .request_arg(mailbox_arg),
    .ack(mailbox_ack),
    .busy(mailbox_busy),
    .port_ready(mailbox_ready),
    .response_status(mailbox_status),
    .response_data(mailbox_data),
    .cmd_valid(cmd_valid),
    .cmd_opcode(cmd_opcode),
    .cmd_session(cmd_session),
    .cmd_arg(cmd_arg),
    .done(cmd_done),
    .done_status(cmd_done_status),
    .done_data(cmd_done_data)
  );

  urr_snapshot_ctrl #(
    .NUM_SLICES(NUM_SLICES),
    .OP_CREDITS(CTRL_FIFO_DEPTH),
    .FORMAT_CREDITS(FORMAT_DEPTH)
  ) u_snapshot_ctrl (
    .clk(core_clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .ready(core_ready),
    .cmd_valid(cmd_valid),
    .cmd_opcode(cmd_opcode),
    .cmd_session(cmd_session),
    .cmd_arg(cmd_arg),
    .done(cmd_done),
    .done_status(cmd_done_status),
    .done_data(cmd_done_data),
    .op_valid(issue_valid),
    .op_slice(issue_slice),
    .op_kind(issue_kind),
    .op_data(issue_data),
    .op_credit_return(op_credit_return),
    .flip_granted(flip_granted),
    .rsp_valid(column_rsp_valid[0]),
    .rsp_tag(column_rsp_tag[0]),
    .rsp_data(column_rsp_data[0][DESC_W-1:0]),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_count(header_count),
    .format_credit_return(format_credit_return),
    .record_done(record_done),
    .drop_count(drop_count_west)
  );

  urr_formatter #(
    .DEPTH(FORMAT_DEPTH)
  ) u_formatter (
    .clk(core_clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header_data(header_data),
    .header_count(header_count),
    .entry_valid(column_rsp_valid[0] && (column_rsp_tag[0] == RSP_ENTRY)),
    .entry_data(column_rsp_data[0]),
    .credit_return(format_credit_return),
    .record_done(record_done),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_tuser(rpt_tuser)
  );

  // West region, mgmt side

  urr_reg_block #(
    .NUM_SLICES(NUM_SLICES)
  ) u_reg_block (
    .clk(mgmt_clk),
    .rst_n(mgmt_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cmd_start(mgmt_cmd_start),
    .cmd_opcode(mgmt_cmd_opcode),
    .cmd_session(mgmt_cmd_session),
    .arg(mgmt_arg),
    .cmd_done(mgmt_cmd_done),
    .cmd_status(mgmt_cmd_status),
    .cmd_data(mgmt_cmd_data),
    .core_ready(mgmt_core_ready),
    .core_busy(mgmt_core_busy),
    .core_reset_seen(mgmt_core_reset_seen)
  );

  urr_mailbox_mgmt u_mailbox_mgmt (
    .clk(mgmt_clk),
    .rst_n(mgmt_reset_n),
    .scan_en(scan_en),
    .start(mgmt_cmd_start),
    .start_opcode(mgmt_cmd_opcode),
    .start_session(mgmt_cmd_session),
    .start_arg(mgmt_arg),
    .done(mgmt_cmd_done),
    .done_status(mgmt_cmd_status),
    .done_data(mgmt_cmd_data),
    .core_ready(mgmt_core_ready),
    .core_busy(mgmt_core_busy),
    .core_reset_seen(mgmt_core_reset_seen),
    .request(mailbox_request),
    .request_opcode(mailbox_opcode),
    .request_session(mailbox_session),
    .request_arg(mailbox_arg),
    .ack_async(mailbox_ack),
    .ready_async(mailbox_ready),
    .busy_async(mailbox_busy),
    .response_status_async(mailbox_status),
    .response_data_async(mailbox_data)
  );

endmodule
