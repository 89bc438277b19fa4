// Counter macro for the lane proof: one tracked row from outside, every other row read as a free word
//
// The tracked row's word is held by the miter, which also sees every write to
// that row. A write is taken at the edge where its enable is high, which holds
// with scan_en low because the write clock gate opens on the same enable.
module regfile_tracked (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out,
  input  wire [6:0]  tracked_row,
  input  wire [63:0] tracked_word,
  output wire        tracked_write,
  output wire [63:0] tracked_write_word
);

  (* keep *) wire [63:0] free_read_data;

  wire collision = wen_in && (waddr_in == raddr_in);

  always @(posedge rclk) begin
    if (ren_in) begin
      if (raddr_in != tracked_row) begin
        rdata_out <= free_read_data;
      end else if (collision) begin
        rdata_out <= ~tracked_word;
      end else begin
        rdata_out <= tracked_word;
      end
    end
  end

  assign tracked_write = wen_in && (waddr_in == tracked_row);
  assign tracked_write_word = (tracked_word & ~wmask_in) | (wdata_in & wmask_in);

endmodule
