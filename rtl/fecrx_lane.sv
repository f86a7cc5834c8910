// FECRX lane partition

module fecrx_lane #(
  parameter int CHASE_DEPTH = fecrx_pkg::CHASE_DEPTH
) (
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      lane_fclk,
  input  logic                      lane_rst_n,
  input  logic [255:0]              lane_sym,
  input  logic [127:0]              lane_flag,
  input  logic [7:0]                lane_start,
  output logic                      word_valid,
  output logic                      word_first,
  output logic                      word_last,
  output logic [fecrx_pkg::WORD_DATA_BITS-1:0] word_data,
  output logic [fecrx_pkg::WORD_CLASS_BITS-1:0] word_class,
  output logic                      meta_valid,
  output logic [1:0]                meta_threshold,
  output logic [10*CHASE_DEPTH-1:0] meta_chase,
  output logic                      abort_current,
  output logic                      abort_all,
  output logic                      realign,
  input  logic                      test_mode,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out
);

  localparam int WIDTH = fecrx_pkg::LANE_WORD_BITS;

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'b0000;

  // Lane clock and resets
  logic lane_clk;
  logic wr_rst;
  logic core_side_rst;

  clock_mux u_lane_clock (
    .clk_func  (lane_fclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk)
  );

  lane_reset u_reset (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .wr_rst        (wr_rst),
    .core_side_rst (core_side_rst)
  );

  // Capture and clock crossing
  logic [WIDTH-1:0] capture_word;
  logic             fifo_valid;
  logic [WIDTH-1:0] fifo_data;

  lane_capture u_capture (
    .lane_clk     (lane_clk),
    .lane_sym     (lane_sym),
    .lane_flag    (lane_flag),
    .lane_start   (lane_start),
    .capture_word (capture_word)
  );

  lane_fifo #(
    .WIDTH (WIDTH)
  ) u_fifo (
    .wr_clk   (lane_clk),
    .wr_rst   (wr_rst),
    .wr_data  (capture_word),
    .scan_en  (scan_en),
    .rd_clk   (core_clk),
    .rd_rst   (core_side_rst),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data)
  );

  // Symbol processing
  logic [255:0] symbol_data;
  logic [127:0] symbol_suspect;

  lane_deprecode u_deprecode (
    .clk         (core_clk),
    .rst         (core_side_rst),
    .in_valid    (fifo_valid),
    .in_sym      (fifo_data[255:0]),
    .in_flag     (fifo_data[383:256]),
    .out_data    (symbol_data),
    .out_suspect (symbol_suspect)
  );

  logic         gear_valid;
  logic         gear_first;
  logic         gear_last;
  logic [199:0] gear_data;
  logic [99:0]  gear_suspect;
  logic         gear_abort;
  logic         gear_realign;

  lane_gearbox u_gearbox (
    .clk         (core_clk),
    .rst         (core_side_rst),
    .scan_en     (scan_en),
    .in_valid    (fifo_valid),
    .in_start    (fifo_data[391:384]),
    .in_data     (symbol_data),
    .in_suspect  (symbol_suspect),
    .out_valid   (gear_valid),
    .out_first   (gear_first),
    .out_last    (gear_last),
    .out_data    (gear_data),
    .out_suspect (gear_suspect),
    .out_abort   (gear_abort),
    .out_realign (gear_realign)
  );

  // Classes, erasure threshold and chase list
  logic [39:0] gear_class;
  logic        count_valid;
  logic        count_first;
  logic        count_last;
  logic [59:0] count;
  logic [1:0]  threshold;
  logic        list_valid;
  logic [10*CHASE_DEPTH-1:0] list;

  lane_classify u_classify (
    .clk         (core_clk),
    .rst         (core_side_rst),
    .in_valid    (gear_valid),
    .in_first    (gear_first),
    .in_last     (gear_last),
    .in_suspect  (gear_suspect),
    .word_class  (gear_class),
    .count_valid (count_valid),
    .count_first (count_first),
    .count_last  (count_last),
    .count       (count),
    .threshold   (threshold)
  );

  lane_chase #(
    .CHASE_DEPTH (CHASE_DEPTH)
  ) u_chase (
    .clk        (core_clk),
    .rst        (core_side_rst),
    .in_valid   (count_valid),
    .in_first   (count_first),
    .in_last    (count_last),
    .in_count   (count),
    .list_valid (list_valid),
    .list       (list)
  );

  // Abort tracking, cleared by the core reset alone
  logic reset_seen;
  logic in_progress;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
      in_progress <= 1'b0;
    end else begin
      reset_seen <= core_side_rst;
      if (core_side_rst || gear_abort || (gear_valid && gear_last)) begin
        in_progress <= 1'b0;
      end else if (gear_valid && gear_first) begin
        in_progress <= 1'b1;
      end
    end
  end

  // Output registers on the north edge
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      meta_valid <= 1'b0;
      abort_current <= 1'b0;
      abort_all <= 1'b0;
      realign <= 1'b0;
    end else begin
      word_valid <= gear_valid && !core_side_rst;
      word_first <= gear_valid && gear_first && !core_side_rst;
      word_last <= gear_valid && gear_last && !core_side_rst;
      meta_valid <= list_valid && !core_side_rst;
      abort_current <= gear_abort && in_progress && !core_side_rst;
      abort_all <= core_side_rst && !reset_seen;
      realign <= gear_realign;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_data <= '0;
      word_class <= '0;
    end else if (gear_valid) begin
      word_data <= gear_data;
      word_class <= gear_class;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      meta_threshold <= 2'd0;
      meta_chase <= '0;
    end else if (list_valid) begin
      meta_threshold <= threshold;
      meta_chase <= list;
    end
  end

endmodule
