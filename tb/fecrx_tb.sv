// FECRX top-level testbench

module fecrx_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_EVENTS = 1024;
  localparam real RING_PERIOD = 5.0;

  localparam int EVENT_LANE_RESET = 1;
  localparam int EVENT_CORE_RESET = 2;
  localparam int EVENT_RING_RESET = 3;
  localparam int EVENT_READY = 4;
  localparam int EVENT_REALIGN = 5;

  localparam int FLAG_FIGURE = 1;
  localparam int FLAG_RANDOM_START = 4;
  localparam int FLAG_TEST_MODE = 8;

  // Ports of the design
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [35:0]  ring_in = '0;
  logic [35:0]  ring_out;
  logic [527:0] txb_in = '0;
  logic [527:0] txb_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic [3:0]   lane_fclk;
  logic [3:0]   lane_rst_n = '0;
  logic [255:0] lane_sym [4];
  logic [127:0] lane_flag [4];
  logic [7:0]   lane_start [4];

  logic [3:0]   dec_valid;
  logic [3:0]   dec_first;
  logic [199:0] dec_data [4];
  logic [19:0]  dec_erase [4];
  logic [39:0]  dec_class [4];
  logic [39:0]  dec_chase [4];
  logic [3:0]   dec_ready;
  logic [3:0]   dec_drop;
  logic [3:0]   dec_realign;

  logic [1:0]   ready_mode [4];
  int           lane_errors [4];
  int           source_errors [4];
  logic [3:0]   lane_done;
  longint       backlog_cycles [4];
  longint       backlog_intervals [4];

  // Run settings
  logic [63:0]  setup [64];
  logic [63:0]  events [MAX_EVENTS];
  string        test = "";
  int           seed = 1;
  real          core_period = 0.8889;
  real          end_time = 0.0;
  longint       flags = 0;
  int           event_count = 0;
  int           errors = 0;

  fecrx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_fclk    (lane_fclk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_sym     (lane_sym[0]),
    .lane0_flag    (lane_flag[0]),
    .lane0_start   (lane_start[0]),
    .lane1_fclk    (lane_fclk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_sym     (lane_sym[1]),
    .lane1_flag    (lane_flag[1]),
    .lane1_start   (lane_start[1]),
    .lane2_fclk    (lane_fclk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_sym     (lane_sym[2]),
    .lane2_flag    (lane_flag[2]),
    .lane2_start   (lane_start[2]),
    .lane3_fclk    (lane_fclk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_sym     (lane_sym[3]),
    .lane3_flag    (lane_flag[3]),
    .lane3_start   (lane_start[3]),
    .dec0_valid    (dec_valid[0]),
    .dec0_first    (dec_first[0]),
    .dec0_data     (dec_data[0]),
    .dec0_erase    (dec_erase[0]),
    .dec0_class    (dec_class[0]),
    .dec0_chase    (dec_chase[0]),
    .dec0_ready    (dec_ready[0]),
    .dec0_drop     (dec_drop[0]),
    .dec0_realign  (dec_realign[0]),
    .dec1_valid    (dec_valid[1]),
    .dec1_first    (dec_first[1]),
    .dec1_data     (dec_data[1]),
    .dec1_erase    (dec_erase[1]),
    .dec1_class    (dec_class[1]),
    .dec1_chase    (dec_chase[1]),
    .dec1_ready    (dec_ready[1]),
    .dec1_drop     (dec_drop[1]),
    .dec1_realign  (dec_realign[1]),
    .dec2_valid    (dec_valid[2]),
    .dec2_first    (dec_first[2]),
    .dec2_data     (dec_data[2]),
    .dec2_erase    (dec_erase[2]),
    .dec2_class    (dec_class[2]),
    .dec2_chase    (dec_chase[2]),
    .dec2_ready    (dec_ready[2]),
    .dec2_drop     (dec_drop[2]),
    .dec2_realign  (dec_realign[2]),
    .dec3_valid    (dec_valid[3]),
    .dec3_first    (dec_first[3]),
    .dec3_data     (dec_data[3]),
    .dec3_erase    (dec_erase[3]),
    .dec3_class    (dec_class[3]),
    .dec3_chase    (dec_chase[3]),
    .dec3_ready    (dec_ready[3]),
    .dec3_drop     (dec_drop[3]),
    .dec3_realign  (dec_realign[3]),
    .txb_in        (txb_in),
    .txb_out       (txb_out),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Lane sources and link monitors
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_source #(.LANE(lane)) u_source (
      .core_clk  (core_clk),
      .test_mode (test_mode),
      .fclk   (lane_fclk[lane]),
      .sym    (lane_sym[lane]),
      .flag   (lane_flag[lane]),
      .start  (lane_start[lane]),
      .errors (source_errors[lane])
    );

    link_monitor #(.LANE(lane)) u_monitor (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .ready_mode        (ready_mode[lane]),
      .ready             (dec_ready[lane]),
      .valid             (dec_valid[lane]),
      .first             (dec_first[lane]),
      .data              (dec_data[lane]),
      .erase             (dec_erase[lane]),
      .cls               (dec_class[lane]),
      .chase             (dec_chase[lane]),
      .drop              (dec_drop[lane]),
      .realign           (dec_realign[lane]),
      .errors            (lane_errors[lane]),
      .done              (lane_done[lane]),
      .backlog_cycles    (backlog_cycles[lane]),
      .backlog_intervals (backlog_intervals[lane])
    );
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int total_errors();
    int sum;
    sum = errors;
    for (int lane = 0; lane < 4; lane++) begin
      sum += lane_errors[lane] + source_errors[lane];
    end
    return sum;
  endfunction

  // Read the run settings
  initial begin
    for (int entry = 0; entry < 64; entry++) begin
      setup[entry] = '0;
    end
    for (int entry = 0; entry < MAX_EVENTS; entry++) begin
      events[entry] = '0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      ready_mode[lane] = 2'd0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    $readmemh($sformatf("tests/cases/%s/setup.hex", test), setup);
    $readmemh($sformatf("tests/cases/%s/events.hex", test), events);
    if (setup[0] != 64'h0000FEC0CA5E0001) begin
      $display("BENCH FAIL: tests/cases/%s/setup.hex is missing or unreadable", test);
      $finish;
    end
    end_time = real'(setup[1]) * 1.0e-6;
    flags = longint'(setup[3]);
    event_count = int'(setup[4]);
    if ((flags & FLAG_RANDOM_START) != 0) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      lane_rst_n = '1;
    end
    test_mode = ((flags & FLAG_TEST_MODE) != 0);
    $display("test %s, seed %0d, core clock %0.4f ns, end at %0.1f ns, %0d events%s",
             test, seed, core_period, end_time, event_count, test_mode ? ", test mode" : "");
  end

  // Clocks
  initial begin
    #(0.01);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Apply resets and ready modes at their times
  initial begin
    logic [63:0] entry;
    real at;
    #(0.001);
    for (int index = 0; index < event_count; index++) begin
      entry = events[index];
      at = real'(entry[51:0]) * 1.0e-6;
      if (at > $realtime) begin
        #(at - $realtime);
      end
      case (int'(entry[63:60]))
        EVENT_LANE_RESET: begin
          lane_rst_n[entry[57:56]] = entry[52];
          if (entry[52] == 1'b0) begin
            $display("%0.3f ns: lane %0d reset asserted", $realtime, entry[57:56]);
          end
        end
        EVENT_CORE_RESET: begin
          core_rst_n = entry[52];
          $display("%0.3f ns: core reset %s", $realtime, entry[52] ? "released" : "asserted");
        end
        EVENT_RING_RESET: begin
          ring_rst_n = entry[52];
          $display("%0.3f ns: ring reset %s", $realtime, entry[52] ? "released" : "asserted");
        end
        EVENT_READY: begin
          ready_mode[entry[57:56]] = entry[53:52];
        end
        EVENT_REALIGN: begin
        end
        default: fail($sformatf("unknown event %016x", entry));
      endcase
    end
  end

  // Drive the transmit bus and check it two cycles later
  logic [527:0] txb_history [3];
  int           txb_cycles = 0;

  initial begin
    for (int stage = 0; stage < 3; stage++) begin
      txb_history[stage] = '0;
    end
  end

  always @(posedge core_clk) begin
    logic [527:0] word;
    #(0.2);
    for (int chunk = 0; chunk < 17; chunk++) begin
      word[chunk*32 +: 32] = $urandom;
    end
    txb_history[2] = txb_history[1];
    txb_history[1] = txb_history[0];
    txb_history[0] = word;
    txb_in <= word;
    scan_in <= 20'($urandom);
    txb_cycles++;
  end

  always @(negedge core_clk) begin
    if (txb_cycles >= 3 && txb_out !== txb_history[2]) begin
      fail($sformatf("txb_out differs from txb_in two cycles earlier in bits %0h",
                     txb_out ^ txb_history[2]));
    end
    // Check scan_out in functional mode only, since test mode shows the chain ends
    if ($realtime > 10.0 && !test_mode && scan_out !== '0) begin
      fail($sformatf("scan_out is %05x in functional mode", scan_out));
    end
  end

  // Drive the ring and check its stage, on core_clk in test mode
  logic        ring_stage_clk;
  logic [35:0] ring_history [2];
  int          ring_reset_edges = 0;
  int          ring_release_edges = 0;
  logic        ring_was_reset = 1'b0;
  logic        ring_following = 1'b0;

  assign ring_stage_clk = test_mode ? core_clk : ring_clk;

  initial begin
    ring_history[0] = '0;
    ring_history[1] = '0;
  end

  always @(posedge ring_stage_clk) begin
    logic [35:0] word;
    #(test_mode ? 0.2 : 1.0);
    word = {4'($urandom), 32'($urandom)};
    if (word == '0) begin
      word = 36'd1;
    end
    ring_history[1] = ring_history[0];
    ring_history[0] = word;
    ring_in <= word;
  end

  always @(posedge ring_stage_clk) begin
    if (ring_rst_n) begin
      ring_reset_edges <= 0;
      ring_release_edges <= ring_release_edges + 1;
    end else begin
      ring_reset_edges <= ring_reset_edges + 1;
      ring_release_edges <= 0;
    end
  end

  // Require 0 from the third edge of a ring reset, and ring_in again by the third edge after it
  always @(negedge ring_stage_clk) begin
    if (!ring_rst_n) begin
      ring_was_reset = 1'b1;
      if (ring_reset_edges >= 3 && ring_out !== '0) begin
        fail($sformatf("ring_out is %09x at rising edge %0d of a ring reset", ring_out, ring_reset_edges));
      end else if (ring_following && ring_out !== '0 && ring_out !== ring_history[1]) begin
        fail($sformatf("ring_out is %09x as its reset is asserted", ring_out));
      end
      if (ring_out === '0) begin
        ring_following = 1'b0;
      end
    end else if (ring_was_reset) begin
      if (ring_following || ring_out !== '0) begin
        if (ring_out !== ring_history[1]) begin
          fail($sformatf("ring_out is %09x, expected ring_in of the cycle before, %09x",
                         ring_out, ring_history[1]));
        end
        ring_following = 1'b1;
      end else if (ring_release_edges >= 3) begin
        fail($sformatf("ring_out still 0 at rising edge %0d after ring reset", ring_release_edges));
        ring_following = 1'b1;
      end
    end
  end

  // No unknown output after reset
  logic x_reported = 1'b0;
  always @(negedge core_clk) begin
    if (!x_reported && $realtime > 10.0 && $isunknown({txb_out, test_mode ? 20'd0 : scan_out})) begin
      fail("txb_out or scan_out is unknown");
      x_reported = 1'b1;
    end
    if (!x_reported && ring_following && $isunknown(ring_out)) begin
      fail("ring_out is unknown");
      x_reported = 1'b1;
    end
  end

  // Stop early on many errors
  initial begin
    forever begin
      #(100.0);
      if (total_errors() >= 20) begin
        $display("BENCH FAIL: %0d errors, stopped at %0.1f ns", total_errors(), $realtime);
        $finish;
      end
    end
  end

  // Watchdog
  initial begin
    #(1.0);
    #(end_time + 2000.0);
    $display("BENCH FAIL: watchdog at %0.1f ns, lanes done %b", $realtime, lane_done);
    $finish;
  end

  // Report the run
  initial begin
    longint cycles;
    longint intervals;
    #(1.0);
    wait (lane_done == 4'b1111);
    #(1.0);
    cycles = 0;
    intervals = 0;
    for (int lane = 0; lane < 4; lane++) begin
      cycles += backlog_cycles[lane];
      intervals += backlog_intervals[lane];
    end
    if ((flags & FLAG_FIGURE) != 0) begin
      if (intervals == 0) begin
        fail("no backlogged codeword interval was measured");
      end else begin
        $display("backlogged intervals: %0d", intervals);
        $display("FIGURE codeword_cycles %0.3f", real'(cycles) / real'(intervals));
      end
    end
    if (total_errors() != 0) begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
