// Counter macro for the proofs: read data from a free input, every access recorded
//
// The read data come from the undriven wire free_read_data, which the proof
// script turns into an input port. The gold and the mutated slice get the same
// port, so both read the same word. That is sound only while both macros hold
// the same words, so each access leaves its row, data and a toggle in the
// access_* registers, which the proof compares like an output. Until the first
// access that differs, both macros have had the same writes and reads and
// would return the same data.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);

  (* keep *) wire [63:0] free_read_data;

  assign rdata_out = free_read_data;

  // write accesses
  (* keep *) reg        access_write_toggle;
  (* keep *) reg [6:0]  access_write_row;
  (* keep *) reg [63:0] access_write_data;
  (* keep *) reg [63:0] access_write_mask;

  always @(posedge wclk) begin
    if (wen_in) begin
      access_write_toggle <= ~access_write_toggle;
      access_write_row <= waddr_in;
      access_write_data <= wdata_in;
      access_write_mask <= wmask_in;
    end
  end

  // read accesses
  (* keep *) reg        access_read_toggle;
  (* keep *) reg [6:0]  access_read_row;

  always @(posedge rclk) begin
    if (ren_in) begin
      access_read_toggle <= ~access_read_toggle;
      access_read_row <= raddr_in;
    end
  end

endmodule
