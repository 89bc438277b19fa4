// Descriptor macro for the proofs: read data from a free input, every access recorded
module fakeram7_64x28 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [27:0] wd_in,
  output wire [27:0] rd_out
);

  (* keep *) wire [27:0] free_read_data;

  assign rd_out = free_read_data;

  (* keep *) reg        access_toggle;
  (* keep *) reg        access_write;
  (* keep *) reg [5:0]  access_row;
  (* keep *) reg [27:0] access_data;

  always @(posedge clk) begin
    if (ce_in) begin
      access_toggle <= ~access_toggle;
      access_write <= we_in;
      access_row <= addr_in;
      access_data <= we_in ? wd_in : 28'd0;
    end
  end

endmodule
