// Configuration ring stage

module ring_stage (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        test_mode,
  input  logic [35:0] ring_in,
  output logic [35:0] ring_out
);

  logic stage_clk;
  logic ring_run;
  logic [35:0] ring_word;

  // Run the stage on core_clk in test mode
  clock_mux u_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (stage_clk)
  );

  synchronizer u_reset_sync (
    .clk (stage_clk),
    .d   (ring_rst_n),
    .q   (ring_run)
  );

  always_ff @(posedge stage_clk) begin
    if (!ring_run) begin
      ring_word <= '0;
    end else begin
      ring_word <= ring_in;
    end
  end

  assign ring_out = ring_word;

endmodule
