// Clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  assign func_mode = ~test_mode;

  // Use one LVT AO22 as the mux, so the forwarded clock sees a single fast
  // stage and the constraints can name its pins. The select is static.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_mode),
    .Y  (clk_out)
  );

endmodule
