// Snapshot and descriptor command controller
//
// Runs one mailbox command at a time. A snapshot reads the session's
// descriptor, flips its epoch, waits for the events granted before the flip
// to land, and then walks the session, flow and rating-group entries. Every
// operation needs a credit for the controller FIFO at the arbiters, and the
// header and every entry also need a credit for a free formatter slot.

module urr_snapshot_ctrl
  import urr_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int OP_CREDITS = 8,
  parameter int FORMAT_CREDITS = 20,
  parameter int DRAIN_CYCLES = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ready,

  // command from the mailbox, held until done
  input  logic                  cmd_valid,
  input  logic [2:0]            cmd_opcode,
  input  logic [SESSION_W-1:0]  cmd_session,
  input  logic [DESC_W-1:0]     cmd_arg,
  output logic                  done,
  output logic [1:0]            done_status,
  output logic [DESC_W-1:0]     done_data,

  // operations towards the arbiters
  output logic                  op_valid,
  output logic [NUM_SLICES-1:0] op_slice,
  output logic [OP_KIND_W-1:0]  op_kind,
  output logic [OP_DATA_W-1:0]  op_data,
  input  logic                  op_credit_return,
  input  logic                  flip_granted,

  // merged responses
  input  logic                  rsp_valid,
  input  logic [RSP_TAG_W-1:0]  rsp_tag,
  input  logic [DESC_W-1:0]     rsp_data,

  // formatter
  output logic                  header_valid,
  output logic [BEAT_W-1:0]     header_data,
  output logic [7:0]            header_count,
  input  logic                  format_credit_return,
  input  logic                  record_done,

  input  logic [DESC_W-1:0]     drop_count
);

  localparam int SESSION_LIMIT = NUM_SLICES * 128;
  localparam int OP_CREDIT_W = $clog2(OP_CREDITS + 1);
  localparam int FORMAT_CREDIT_W = $clog2(FORMAT_CREDITS + 1);
  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1);
  localparam int ISSUE_W = NUM_SLICES + OP_KIND_W + OP_DATA_W;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    ISSUE_DESC,
    WAIT_DESC,
    ISSUE_FLIP,
    WAIT_GRANT,
    DRAIN,
    HEADER,
    WALK,
    WAIT_RECORD
  } state_t;

  typedef enum logic [1:0] {
    PHASE_SESSION,
    PHASE_FLOW,
    PHASE_RG
  } phase_t;

  state_t                       state;
  state_t                       state_next;
  phase_t                       phase;
  logic [OP_CREDIT_W-1:0]       op_credits;
  logic [FORMAT_CREDIT_W-1:0]   format_credits;
  logic [DRAIN_W-1:0]           drain_count;
  logic [7:0]                   walk_index;
  logic [5:0]                   walk_left;

  logic [NUM_SLICES-1:0]        slice_q;
  logic [LOCAL_SESSION_W-1:0]   local_q;
  logic [DESC_W-1:0]            descriptor_q;

  logic                         is_snapshot;
  logic                         opcode_known;
  logic                         session_in_range;
  logic                         range_overflow;
  logic                         have_op_credit;
  logic                         have_format_credit;
  logic                         issue;
  logic [OP_KIND_W-1:0]         issue_kind;
  logic [OP_DATA_W-1:0]         issue_data;
  logic                         entry_issue;
  logic                         descriptor_load;
  logic [7:0]                   entry_count;
  logic [15:0]                  record_seq;
  logic [OP_KIND_W-1:0]         entry_kind;
  logic [1:0]                   entry_table;
  logic [FLOW_W-1:0]            entry_flow;
  logic [RG_W-1:0]              entry_rg;

  // command decode
  assign is_snapshot = (cmd_opcode == CMD_SNAP_RESET) || (cmd_opcode == CMD_SNAP_READ);
  assign opcode_known = is_snapshot || (cmd_opcode == CMD_DESC_WRITE) || (cmd_opcode == CMD_DESC_READ) || (cmd_opcode == CMD_DROP_COUNT);
  assign session_in_range = (32'(cmd_session) < SESSION_LIMIT);
  assign range_overflow = cmd_arg[DESC_VALID] && (({1'b0, cmd_arg[26:19]} + {3'b000, cmd_arg[18:13]} > 9'd255) || ({1'b0, cmd_arg[12:6]} + {2'b00, cmd_arg[5:0]} > 8'd127));

  assign have_op_credit = (op_credits != '0);
  assign have_format_credit = (format_credits != '0);
  assign entry_count = 8'(descriptor_q[18:13]) + 8'(descriptor_q[5:0]) + 8'd3;
  assign entry_kind = (cmd_opcode == CMD_SNAP_READ) ? OP_ENTRY_READ : OP_ENTRY_RESET;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      slice_q <= NUM_SLICES'(1) << (cmd_session % SESSION_W'(NUM_SLICES));
      local_q <= LOCAL_SESSION_W'(cmd_session / SESSION_W'(NUM_SLICES));
    end
  end

  // state machine
  always_comb begin
    state_next = state;
    done = 1'b0;
    done_status = STATUS_OK;
    done_data = '0;
    issue = 1'b0;
    issue_kind = OP_DESC_READ;
    issue_data = {local_q, 38'd0};
    entry_issue = 1'b0;
    header_valid = 1'b0;
    descriptor_load = 1'b0;

    case (state)
      IDLE: begin
        if (cmd_valid && ready) begin
          state_next = DECODE;
        end
      end

      DECODE: begin
        if (!opcode_known || !session_in_range) begin
          done = 1'b1;
          done_status = STATUS_REFUSED;
          state_next = IDLE;
        end else if (cmd_opcode == CMD_DROP_COUNT) begin
          done = 1'b1;
          done_data = drop_count;
          state_next = IDLE;
        end else if (cmd_opcode == CMD_DESC_WRITE && range_overflow) begin
          done = 1'b1;
          done_status = STATUS_REFUSED;
          state_next = IDLE;
        end else begin
          state_next = ISSUE_DESC;
        end
      end

      ISSUE_DESC: begin
        if (cmd_opcode == CMD_DESC_WRITE) begin
          issue_kind = OP_DESC_WRITE;
          issue_data = {local_q, 10'd0, cmd_arg};
        end
        if (have_op_credit) begin
          issue = 1'b1;
          state_next = WAIT_DESC;
        end
      end

      WAIT_DESC: begin
        if (rsp_valid && cmd_opcode == CMD_DESC_WRITE && rsp_tag == RSP_DESC_WRITE) begin
          done = 1'b1;
          state_next = IDLE;
        end else if (rsp_valid && cmd_opcode != CMD_DESC_WRITE && rsp_tag == RSP_DESC_READ) begin
          if (!is_snapshot) begin
            done = 1'b1;
            done_data = rsp_data;
            state_next = IDLE;
          end else if (!rsp_data[DESC_VALID]) begin
            done = 1'b1;
            done_status = STATUS_REFUSED;
            state_next = IDLE;
          end else begin
            descriptor_load = 1'b1;
            state_next = ISSUE_FLIP;
          end
        end
      end

      ISSUE_FLIP: begin
        issue_kind = OP_FLIP;
        if (have_op_credit) begin
          issue = 1'b1;
          state_next = WAIT_GRANT;
        end
      end

      WAIT_GRANT: begin
        if (flip_granted) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (drain_count == '0) begin
          state_next = HEADER;
        end
      end

      HEADER: begin
        if (have_format_credit) begin
          header_valid = 1'b1;
          state_next = WALK;
        end
      end

      WALK: begin
        issue_kind = entry_kind;
        issue_data = {local_q, entry_flow, entry_rg, 21'd0, entry_table};
        if (have_op_credit && have_format_credit) begin
          issue = 1'b1;
          entry_issue = 1'b1;
          if (phase == PHASE_RG && walk_left == '0) begin
            state_next = WAIT_RECORD;
          end
        end
      end

      WAIT_RECORD: begin
        if (record_done) begin
          done = 1'b1;
          done_data = DESC_W'(entry_count);
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // entry operation fields
  always_comb begin
    entry_table = TABLE_SESSION;
    entry_flow = '0;
    entry_rg = '0;
    if (phase == PHASE_FLOW) begin
      entry_table = TABLE_FLOW;
      entry_flow = walk_index;
    end else if (phase == PHASE_RG) begin
      entry_table = TABLE_RG;
      entry_rg = walk_index[RG_W-1:0];
    end
  end

  // state, credits and walk position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= PHASE_SESSION;
      op_credits <= OP_CREDIT_W'(OP_CREDITS);
      format_credits <= FORMAT_CREDIT_W'(FORMAT_CREDITS);
      drain_count <= '0;
      walk_index <= '0;
      walk_left <= '0;
      op_valid <= 1'b0;
    end else begin
      state <= state_next;
      op_valid <= issue;
      op_credits <= op_credits - OP_CREDIT_W'(issue) + OP_CREDIT_W'(op_credit_return);
      format_credits <= format_credits - FORMAT_CREDIT_W'(header_valid || entry_issue) + FORMAT_CREDIT_W'(format_credit_return);

      if (state == WAIT_GRANT) begin
        drain_count <= DRAIN_W'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end

      if (header_valid) begin
        phase <= PHASE_SESSION;
      end else if (entry_issue) begin
        case (phase)
          PHASE_SESSION: begin
            phase <= PHASE_FLOW;
            walk_index <= descriptor_q[26:19];
            walk_left <= descriptor_q[18:13];
          end
          PHASE_FLOW: begin
            if (walk_left == '0) begin
              phase <= PHASE_RG;
              walk_index <= {1'b0, descriptor_q[12:6]};
              walk_left <= descriptor_q[5:0];
            end else begin
              walk_index <= walk_index + 1'b1;
              walk_left <= walk_left - 1'b1;
            end
          end
          default: begin
            walk_index <= walk_index + 1'b1;
            walk_left <= walk_left - 1'b1;
          end
        endcase
      end
    end
  end

  // descriptor in use
  urr_gated_reg #(
    .WIDTH(DESC_W)
  ) u_descriptor (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(descriptor_load),
    .d(rsp_data),
    .q(descriptor_q)
  );

  // issue register, first stage of the operation bus
  urr_gated_reg #(
    .WIDTH(ISSUE_W)
  ) u_issue (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(issue),
    .d({slice_q, issue_kind, issue_data}),
    .q({op_slice, op_kind, op_data})
  );

  // Record sequence number, taken by every header that is issued. It counts
  // from the core reset so that the host can find a lost or cut record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_seq <= '0;
    end else if (header_valid) begin
      record_seq <= record_seq + 1'b1;
    end
  end

  // header beat
  assign header_count = entry_count;
  assign header_data = {record_seq, 52'd0, descriptor_q, 13'd0, (cmd_opcode == CMD_SNAP_READ), cmd_session, entry_count};

endmodule
