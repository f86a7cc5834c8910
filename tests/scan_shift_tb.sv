// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int FIRST = 0;
  localparam int CHAINS = 4;
  localparam int PORTS = FIRST + CHAINS;
  localparam int EXTRA = 256;

  logic             core_clk = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef TOP_LEVEL
  fecrx dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .ring_clk    (1'b0),
    .ring_rst_n  (1'b1),
    .lane0_fclk  (1'b0),
    .lane1_fclk  (1'b0),
    .lane2_fclk  (1'b0),
    .lane3_fclk  (1'b0),
    .lane0_rst_n (1'b1),
    .lane1_rst_n (1'b1),
    .lane2_rst_n (1'b1),
    .lane3_rst_n (1'b1),
    .lane0_sym   ('0),
    .lane1_sym   ('0),
    .lane2_sym   ('0),
    .lane3_sym   ('0),
    .lane0_flag  ('0),
    .lane1_flag  ('0),
    .lane2_flag  ('0),
    .lane3_flag  ('0),
    .lane0_start ('0),
    .lane1_start ('0),
    .lane2_start ('0),
    .lane3_start ('0),
    .dec0_ready  (1'b1),
    .dec1_ready  (1'b1),
    .dec2_ready  (1'b1),
    .dec3_ready  (1'b1),
    .ring_in     ('0),
    .txb_in      ('0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .dec0_valid (), .dec0_first (), .dec0_drop (), .dec0_realign (),
    .dec0_data (), .dec0_erase (), .dec0_class (), .dec0_chase (),
    .dec1_valid (), .dec1_first (), .dec1_drop (), .dec1_realign (),
    .dec1_data (), .dec1_erase (), .dec1_class (), .dec1_chase (),
    .dec2_valid (), .dec2_first (), .dec2_drop (), .dec2_realign (),
    .dec2_data (), .dec2_erase (), .dec2_class (), .dec2_chase (),
    .dec3_valid (), .dec3_first (), .dec3_drop (), .dec3_realign (),
    .dec3_data (), .dec3_erase (), .dec3_class (), .dec3_chase (),
    .ring_out    (),
    .txb_out     ()
  );
`else
  fecrx_lane dut (
    .core_clk       (core_clk),
    .core_rst       (1'b0),
    .lane_fclk      (1'b0),
    .lane_rst_n     (1'b1),
    .lane_sym       ('0),
    .lane_flag      ('0),
    .lane_start     ('0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .word_valid     (),
    .word_first     (),
    .word_last      (),
    .word_data      (),
    .word_class     (),
    .meta_valid     (),
    .meta_threshold (),
    .meta_chase     (),
    .abort_current  (),
    .abort_all      (),
    .realign        ()
  );
`endif

  // Shift clock at 100 MHz
  always #5 core_clk = ~core_clk;

  int length [CHAINS];
  logic invert [CHAINS];
  int longest = 0;
  int seed = 1;
  logic [CHAINS-1:0] pattern [];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  initial begin
    // Read the traced lengths and inversions
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", FIRST + chain), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", FIRST + chain), value)) begin
        $fatal(1, "scan shift: FAIL, +length%0d or +invert%0d is missing", FIRST + chain, FIRST + chain);
      end
      length[chain] = flops;
      invert[chain] = value[0];
      if (length[chain] < 1) begin
        $fatal(1, "scan shift: FAIL, chain %0d has length %0d", FIRST + chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      $display("scan shift: chain %0d holds %0d flops, inversion parity %0d", FIRST + chain,
               length[chain], invert[chain]);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Check that scan_out stays 0 outside test mode
    test_mode = 1'b0;
    scan_in = '1;
    repeat (4) @(negedge core_clk);
    if (scan_out[FIRST +: CHAINS] !== '0) begin
      $display("scan shift: scan_out[%0d:%0d] is %b with test_mode at 0", PORTS - 1, FIRST, scan_out[FIRST +: CHAINS]);
      failures++;
    end
    test_mode = 1'b1;

    // Shift EXTRA cycles past the longest chain. Every bit that leaves a full
    // chain has crossed each of its links, so a broken link shows in all of them.
    pattern = new[longest + EXTRA];
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic [CHAINS-1:0] sent;
          logic expected;
          sent = pattern[cycle - length[chain]];
          expected = sent[chain] ^ invert[chain];
          compared[chain]++;
          if (scan_out[FIRST + chain] !== expected) begin
            if (mismatches[chain] < 5)
              $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b",
                       FIRST + chain, cycle, scan_out[FIRST + chain], expected);
            mismatches[chain]++;
          end
        end
      end
      pattern[cycle] = CHAINS'($urandom);
      scan_in[FIRST +: CHAINS] = pattern[cycle];
      if (cycle % 1000 == 999) $display("scan shift: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d bits compared, %0d mismatches",
               FIRST + chain, compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA) failures++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS + 1 - failures, failures);
    $finish;
  end

endmodule
