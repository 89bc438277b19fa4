// Simulation model of the 128x64 two-port register file
//
// rclk and wclk must be gated from one clock. A read and a write of the same
// row on the same edge return the old row inverted, so that a design that
// relies on either outcome shows data errors.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        collision;

  assign collision = wclk && wen_in && (waddr_in == raddr_in);

  // The block runs once or twice on a shared edge, depending on which gated
  // clock rises first. Both the read and the write are repeatable within one
  // time step, and the last run sees both clocks high.
  always @(posedge rclk or posedge wclk) begin
    if (rclk && ren_in) begin
      if (collision) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
    if (wclk && wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
