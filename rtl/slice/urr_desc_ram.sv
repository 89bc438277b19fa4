// Descriptor SRAM, one 64x28 single-port macro with a gated clock
module urr_desc_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  row,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic ram_clk;

  urr_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_64x28 u_macro (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
