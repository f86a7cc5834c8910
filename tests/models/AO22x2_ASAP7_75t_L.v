// AO22x2 LVT model

// The kit's Verilog has the AO22x2 only in RVT, so this behavioural model
// stands in for the LVT cell that the clock mux instantiates.
`timescale 1ns/10ps
`celldefine
module AO22x2_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input A1, A2, B1, B2;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
`endcelldefine
