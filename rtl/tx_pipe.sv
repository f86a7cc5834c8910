// Transmit bus pipe

module tx_pipe (
  input  logic         core_clk,
  input  logic [527:0] txb_in,
  output logic [527:0] txb_out
);

  logic [527:0] north_row;
  logic [527:0] south_row;

  // Register the bus at the north edge
  always_ff @(posedge core_clk) begin
    north_row <= txb_in;
  end

  // Register it again above the partitions
  always_ff @(posedge core_clk) begin
    south_row <= north_row;
  end

  assign txb_out = south_row;

endmodule
