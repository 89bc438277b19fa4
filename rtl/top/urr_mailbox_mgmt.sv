// Command mailbox, mgmt side
//
// A CMD access launches a request only when the synchronized status shows the
// core ready, not busy and the previous acknowledge gone. The access ends
// when the acknowledge is first seen, or with RESET when the core is not
// ready. The command fields are held stable while the request is up. The core
// keeps its ready level low while a request from before a core reset is still
// up, so an access that a core reset cuts always ends with RESET here, at any
// mgmt_clk.
//
// A fall of the ready level seen while the request is up may be old: at a
// slow mgmt_clk a core reset can begin and end, and the core take the
// request, before the synchronizer shows the fall. The request therefore
// stays up while the synchronizers refill. If the ready level comes back in
// that time, the core has taken the request after its reset (it holds the
// level low for a request from before), and the access waits for the
// acknowledge. Otherwise the access ends with RESET and the request drops,
// and the core never runs it.

module urr_mailbox_mgmt
  import urr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // register block
  input  logic                 start,
  input  logic [2:0]           start_opcode,
  input  logic [SESSION_W-1:0] start_session,
  input  logic [DESC_W-1:0]    start_arg,
  output logic                 done,
  output logic [1:0]           done_status,
  output logic [DESC_W-1:0]    done_data,
  output logic                 core_ready,
  output logic                 core_busy,
  output logic                 core_reset_seen,

  // core-domain handshake
  output logic                 request,
  output logic [2:0]           request_opcode,
  output logic [SESSION_W-1:0] request_session,
  output logic [DESC_W-1:0]    request_arg,
  input  logic                 ack_async,
  input  logic                 ready_async,
  input  logic                 busy_async,
  input  logic [1:0]           response_status_async,
  input  logic [DESC_W-1:0]    response_data_async
);

  localparam int FILL_CYCLES = 3;
  localparam int CMD_W = 3 + SESSION_W + DESC_W;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LAUNCH,
    WAIT_ACK,
    WAIT_READY
  } state_t;

  state_t     state;
  logic [1:0] fill_count;
  logic       filled;
  logic       ack_sync;
  logic       ready_sync;
  logic       busy_sync;
  logic       ready_prev_q;
  logic       launch;
  logic       request_q;

  // status levels, reset to the values that hold a request off
  urr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_async),
    .q(ack_sync)
  );

  urr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ready_async),
    .q(ready_sync)
  );

  urr_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(busy_async),
    .q(busy_sync)
  );

  // The synchronizers show real levels only after they have refilled.
  assign filled = (fill_count == 2'(FILL_CYCLES));
  assign launch = (state == WAIT_LAUNCH) && filled && ready_sync && !busy_sync && !ack_sync;

  always_comb begin
    done = 1'b0;
    done_status = STATUS_RESET;
    done_data = '0;
    if (state == WAIT_LAUNCH && filled && !ready_sync) begin
      done = 1'b1;
    end else if ((state == WAIT_ACK || state == WAIT_READY) && ack_sync) begin
      done = 1'b1;
      done_status = response_status_async;
      done_data = response_data_async;
    end else if (state == WAIT_READY && filled && !ready_sync) begin
      done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_count <= '0;
      ready_prev_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (!filled) begin
        fill_count <= fill_count + 1'b1;
      end
      ready_prev_q <= ready_sync;

      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_LAUNCH;
          end
        end
        WAIT_LAUNCH: begin
          if (launch) begin
            state <= WAIT_ACK;
            request_q <= 1'b1;
          end else if (done) begin
            state <= IDLE;
          end
        end
        WAIT_ACK: begin
          if (done) begin
            state <= IDLE;
            request_q <= 1'b0;
          end else if (!ready_sync) begin
            // The request stays up while the synchronizers refill.
            state <= WAIT_READY;
            fill_count <= '0;
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
            request_q <= 1'b0;
            // An access that ends with RESET drops a request that the core
            // may still hold its ready low for. The next launch waits until
            // the synchronizers have refilled after the drop.
            if (!ack_sync) begin
              fill_count <= '0;
            end
          end else if (ready_sync) begin
            state <= WAIT_ACK;
          end
        end
      endcase
    end
  end

  // Held for the core, with no reset and loaded only at a launch, so that a
  // mgmt reset never changes them while the core may be sampling them.
  urr_gated_reg #(
    .WIDTH(CMD_W)
  ) u_hold (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(launch),
    .d({start_opcode, start_session, start_arg}),
    .q({request_opcode, request_session, request_arg})
  );

  assign request = request_q;
  assign core_ready = ready_sync;
  assign core_busy = busy_sync;
  assign core_reset_seen = ready_prev_q && !ready_sync;

endmodule
