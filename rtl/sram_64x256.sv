// 64x256 single-port SRAM

module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
