// Lane partition scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int LONGEST = 4096;
  localparam int EXTRA = 256;

  logic         core_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  fecrx_lane dut (
    .core_clk   (core_clk),
    .core_rst   (1'b0),
    .lane_fclk  (1'b0),
    .lane_rst_n (1'b1),
    .lane_sym   ('0),
    .lane_flag  ('0),
    .lane_start ('0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .word_valid (),
    .word_first (),
    .word_last  (),
    .word_data  (),
    .word_class (),
    .meta_valid (),
    .meta_threshold (),
    .meta_chase (),
    .abort_current (),
    .abort_all  (),
    .realign    ()
  );

  // Shift clock at 100 MHz
  always #5 core_clk = ~core_clk;

  int length [CHAINS];
  int longest = 0;
  logic [CHAINS-1:0] pattern [2 * LONGEST];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  initial begin
    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL: +length%0d is missing", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > LONGEST) begin
        $display("FAIL: chain %0d is longer than %0d flops", chain, LONGEST);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      $display("scan shift: chain %0d holds %0d flops", chain, length[chain]);
    end

    // Check that scan_out stays 0 outside test mode
    test_mode = 1'b0;
    scan_in = '1;
    repeat (4) @(negedge core_clk);
    if (scan_out !== 4'b0000) begin
      $display("FAIL: scan_out is %b with test_mode at 0", scan_out);
      failures++;
    end
    test_mode = 1'b1;

    // Shift a random pattern EXTRA bits longer than the longest chain through every chain.
    // Each flop inverts, so the output is the input of length cycles before,
    // inverted when the length is odd.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      pattern[cycle] = CHAINS'($urandom);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic [CHAINS-1:0] sent;
          logic expected;
          sent = pattern[cycle - length[chain]];
          expected = sent[chain] ^ (length[chain] % 2 == 1);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5)
              $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
      if (cycle % 1000 == 999) $display("scan shift: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d bits compared, %0d mismatches",
               chain, compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA) failures++;
    end
    $display("%0d passed, %0d failed", CHAINS + 1 - failures, failures);
    if (failures > 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
