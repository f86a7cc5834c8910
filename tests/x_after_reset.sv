// Four-state reset test

module x_after_reset;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CODEWORD_SYMBOLS = 2720;
  localparam int DRIVE_DELAY = 300;
  localparam int REPORT_LIMIT = 20;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [35:0]  ring_in = 'x;
  logic [35:0]  ring_out;
  logic [527:0] txb_in = 'x;
  logic [527:0] txb_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = 'x;
  logic [19:0]  scan_out;

  logic [3:0]   lane_fclk = '0;
  logic [3:0]   lane_rst_n = '0;
  logic [255:0] lane_sym [4];
  logic [127:0] lane_flag [4];
  logic [7:0]   lane_start [4];
  logic [3:0]   lane_known = '0;

  logic [3:0]   dec_valid;
  logic [3:0]   dec_first;
  logic [199:0] dec_data [4];
  logic [19:0]  dec_erase [4];
  logic [39:0]  dec_class [4];
  logic [39:0]  dec_chase [4];
  logic [3:0]   dec_ready = 'x;
  logic [3:0]   dec_drop;
  logic [3:0]   dec_realign;
  logic         ready_known = 1'b0;

  int errors = 0;
  int codewords [4] = '{0, 0, 0, 0};

  // Clocks, with unrelated periods and phases for the lanes
  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  always #2500 ring_clk = ~ring_clk;

  initial begin
    #0   forever begin #602 lane_fclk[0] = 1'b1; #602 lane_fclk[0] = 1'b0; end
  end
  initial begin
    #311 forever begin #602 lane_fclk[1] = 1'b1; #603 lane_fclk[1] = 1'b0; end
  end
  initial begin
    #577 forever begin #603 lane_fclk[2] = 1'b1; #602 lane_fclk[2] = 1'b0; end
  end
  initial begin
    #901 forever begin #603 lane_fclk[3] = 1'b1; #603 lane_fclk[3] = 1'b0; end
  end

  fecrx dut (
    .lane0_fclk   (lane_fclk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_sym    (lane_sym[0]),
    .lane0_flag   (lane_flag[0]),
    .lane0_start  (lane_start[0]),
    .lane1_fclk   (lane_fclk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_sym    (lane_sym[1]),
    .lane1_flag   (lane_flag[1]),
    .lane1_start  (lane_start[1]),
    .lane2_fclk   (lane_fclk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_sym    (lane_sym[2]),
    .lane2_flag   (lane_flag[2]),
    .lane2_start  (lane_start[2]),
    .lane3_fclk   (lane_fclk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_sym    (lane_sym[3]),
    .lane3_flag   (lane_flag[3]),
    .lane3_start  (lane_start[3]),
    .dec0_valid   (dec_valid[0]),
    .dec0_first   (dec_first[0]),
    .dec0_data    (dec_data[0]),
    .dec0_erase   (dec_erase[0]),
    .dec0_class   (dec_class[0]),
    .dec0_chase   (dec_chase[0]),
    .dec0_ready   (dec_ready[0]),
    .dec0_drop    (dec_drop[0]),
    .dec0_realign (dec_realign[0]),
    .dec1_valid   (dec_valid[1]),
    .dec1_first   (dec_first[1]),
    .dec1_data    (dec_data[1]),
    .dec1_erase   (dec_erase[1]),
    .dec1_class   (dec_class[1]),
    .dec1_chase   (dec_chase[1]),
    .dec1_ready   (dec_ready[1]),
    .dec1_drop    (dec_drop[1]),
    .dec1_realign (dec_realign[1]),
    .dec2_valid   (dec_valid[2]),
    .dec2_first   (dec_first[2]),
    .dec2_data    (dec_data[2]),
    .dec2_erase   (dec_erase[2]),
    .dec2_class   (dec_class[2]),
    .dec2_chase   (dec_chase[2]),
    .dec2_ready   (dec_ready[2]),
    .dec2_drop    (dec_drop[2]),
    .dec2_realign (dec_realign[2]),
    .dec3_valid   (dec_valid[3]),
    .dec3_first   (dec_first[3]),
    .dec3_data    (dec_data[3]),
    .dec3_erase   (dec_erase[3]),
    .dec3_class   (dec_class[3]),
    .dec3_chase   (dec_chase[3]),
    .dec3_ready   (dec_ready[3]),
    .dec3_drop    (dec_drop[3]),
    .dec3_realign (dec_realign[3]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .txb_in       (txb_in),
    .txb_out      (txb_out),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Lane sources
  // A lane drives X while it is in reset and known words from its release,
  // with a codeword start every 2720 symbols from its first known word. The
  // symbols stay 0 and only a few flags are set, to keep the run short.
  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    int unsigned position;
    int unsigned start;

    initial begin
      lane_sym[lane] = 'x;
      lane_flag[lane] = 'x;
      lane_start[lane] = 'x;
    end

    always @(posedge lane_fclk[lane]) begin
      #DRIVE_DELAY;
      if (!lane_known[lane]) begin
        lane_sym[lane] <= 'x;
        lane_flag[lane] <= 'x;
        lane_start[lane] <= 'x;
        position = 0;
      end else begin
        lane_sym[lane] <= '0;
        lane_flag[lane] <= 128'(1) << ($urandom % 128) | 128'(1) << ($urandom % 128);
        start = (position + CODEWORD_SYMBOLS - 1) / CODEWORD_SYMBOLS * CODEWORD_SYMBOLS;
        if (start < position + 128) begin
          lane_start[lane] <= {1'b1, 7'(start - position)};
        end else begin
          lane_start[lane] <= {1'b0, 7'($urandom)};
        end
        position = position + 128;
      end
    end
  end

  // Core side inputs
  always @(posedge core_clk) begin
    #DRIVE_DELAY;
    txb_in <= core_rst_n ? '0 : 'x;
    for (int lane = 0; lane < 4; lane++) begin
      dec_ready[lane] <= ready_known ? ($urandom % 4 != 0) : 1'bx;
    end
  end

  always @(posedge ring_clk) begin
    #DRIVE_DELAY;
    ring_in <= ring_rst_n ? {$urandom, 4'($urandom)} : 'x;
  end

  // Core reset tracking
  // A core reset takes effect at the fourth core_clk edge after core_rst_n
  // falls and ends at the fourth edge after it rises.
  int core_edges_low = 0;
  int core_edges_high = 0;
  logic core_quiet;
  logic core_settled;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_low <= core_edges_low + 1;
      core_edges_high <= 0;
    end else begin
      core_edges_low <= 0;
      core_edges_high <= core_edges_high + 1;
    end
  end

  assign core_quiet = (!core_rst_n && core_edges_low >= 4) || (core_rst_n && core_edges_high < 4);
  assign core_settled = core_rst_n && core_edges_high >= 4;

  always @(posedge core_clk) begin
    if (core_rst_n && core_edges_high == 4) begin
      ready_known <= 1'b1;
    end else if (!core_rst_n) begin
      ready_known <= 1'b0;
    end
  end

  // Ring reset tracking
  int ring_edges_low = 0;
  int ring_edges_high = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_low <= ring_edges_low + 1;
      ring_edges_high <= 0;
    end else begin
      ring_edges_low <= 0;
      ring_edges_high <= ring_edges_high + 1;
    end
  end

  // Count a miss and print the first few
  task automatic miss(input string name, input logic [63:0] value);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("xcheck: %0t ps: %s is %0b", $time, name, value);
    end
  endtask

  // Check the core outputs in the middle of each cycle
  always @(negedge core_clk) begin
    if (scan_out !== '0) begin
      miss("scan_out", 64'(scan_out));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (core_settled) begin
        if ($isunknown(dec_valid[lane])) miss($sformatf("dec%0d_valid", lane), 64'(dec_valid[lane]));
        if ($isunknown(dec_first[lane])) miss($sformatf("dec%0d_first", lane), 64'(dec_first[lane]));
        if ($isunknown(dec_drop[lane])) miss($sformatf("dec%0d_drop", lane), 64'(dec_drop[lane]));
        if ($isunknown(dec_realign[lane])) miss($sformatf("dec%0d_realign", lane), 64'(dec_realign[lane]));
      end
      if (core_quiet) begin
        if (dec_valid[lane] !== 1'b0) miss($sformatf("dec%0d_valid in core reset", lane), 64'(dec_valid[lane]));
        if (dec_drop[lane] !== 1'b0) miss($sformatf("dec%0d_drop in core reset", lane), 64'(dec_drop[lane]));
        if (dec_realign[lane] !== 1'b0) miss($sformatf("dec%0d_realign in core reset", lane), 64'(dec_realign[lane]));
      end
    end
  end

  // Count codewords taken by the decoders
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (core_settled && dec_valid[lane] === 1'b1 && dec_ready[lane] === 1'b1 && dec_first[lane] === 1'b1) begin
        codewords[lane]++;
      end
    end
  end

  // Check the ring output
  // The stage clears at the third ring_clk edge of its reset and passes
  // ring_in from the second edge after the release.
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_edges_low >= 3 && ring_out !== '0) begin
      miss("ring_out in ring reset", 64'(ring_out));
    end
    if (ring_rst_n && ring_edges_high >= 2 && $isunknown(ring_out)) begin
      miss("ring_out", 64'(ring_out));
    end
  end

  // Release the resets one after another
  task automatic release_all();
    #10ns ring_rst_n = 1'b1;
    #10ns core_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      #15ns lane_rst_n[lane] = 1'b1;
      lane_known[lane] = 1'b1;
    end
  endtask

  // Assert every reset at once
  task automatic assert_all();
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    lane_known = '0;
  endtask

  // Require a codeword from every lane since the last call
  task automatic expect_traffic(input string phase);
    for (int lane = 0; lane < 4; lane++) begin
      if (codewords[lane] == 0) begin
        $display("xcheck: no codeword left lane %0d after %s", lane, phase);
        errors++;
      end
      codewords[lane] = 0;
    end
  endtask

  initial begin
    $display("xcheck: power-up reset with every data input X");
    #170ns;
    release_all();
    $display("xcheck: %0t ps: resets released, traffic on every lane", $time);
    #300ns;
    expect_traffic("power-up");

    $display("xcheck: %0t ps: lane 1 reset alone, its inputs X", $time);
    lane_rst_n[1] = 1'b0;
    lane_known[1] = 1'b0;
    #50ns;
    lane_rst_n[1] = 1'b1;
    lane_known[1] = 1'b1;
    #250ns;
    expect_traffic("lane 1 reset");

    $display("xcheck: %0t ps: every reset in mid-traffic, every data input X", $time);
    assert_all();
    #170ns;
    release_all();
    #300ns;
    expect_traffic("second reset");

    if (errors == 0) begin
      $display("xcheck: PASS, no control output unknown after reset");
    end else begin
      $display("xcheck: FAIL, %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
