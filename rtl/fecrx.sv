// Milkwort-FECRX top level

module fecrx
  import fecrx_pkg::*;
(
  input  logic         lane0_fclk,
  input  logic         lane0_rst_n,
  input  logic [255:0] lane0_sym,
  input  logic [127:0] lane0_flag,
  input  logic [7:0]   lane0_start,

  input  logic         lane1_fclk,
  input  logic         lane1_rst_n,
  input  logic [255:0] lane1_sym,
  input  logic [127:0] lane1_flag,
  input  logic [7:0]   lane1_start,

  input  logic         lane2_fclk,
  input  logic         lane2_rst_n,
  input  logic [255:0] lane2_sym,
  input  logic [127:0] lane2_flag,
  input  logic [7:0]   lane2_start,

  input  logic         lane3_fclk,
  input  logic         lane3_rst_n,
  input  logic [255:0] lane3_sym,
  input  logic [127:0] lane3_flag,
  input  logic [7:0]   lane3_start,

  output logic         dec0_valid,
  output logic         dec0_first,
  output logic [199:0] dec0_data,
  output logic [19:0]  dec0_erase,
  output logic [39:0]  dec0_class,
  output logic [39:0]  dec0_chase,
  input  logic         dec0_ready,
  output logic         dec0_drop,
  output logic         dec0_realign,

  output logic         dec1_valid,
  output logic         dec1_first,
  output logic [199:0] dec1_data,
  output logic [19:0]  dec1_erase,
  output logic [39:0]  dec1_class,
  output logic [39:0]  dec1_chase,
  input  logic         dec1_ready,
  output logic         dec1_drop,
  output logic         dec1_realign,

  output logic         dec2_valid,
  output logic         dec2_first,
  output logic [199:0] dec2_data,
  output logic [19:0]  dec2_erase,
  output logic [39:0]  dec2_class,
  output logic [39:0]  dec2_chase,
  input  logic         dec2_ready,
  output logic         dec2_drop,
  output logic         dec2_realign,

  output logic         dec3_valid,
  output logic         dec3_first,
  output logic [199:0] dec3_data,
  output logic [19:0]  dec3_erase,
  output logic [39:0]  dec3_class,
  output logic [39:0]  dec3_chase,
  input  logic         dec3_ready,
  output logic         dec3_drop,
  output logic         dec3_realign,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [527:0] txb_in,
  output logic [527:0] txb_out,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [35:0]  ring_in,
  output logic [35:0]  ring_out,

  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 16 to 19 are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int CHASE_BITS = 10 * CHASE_DEPTH;

  logic       core_run;
  logic [3:0] lane_core_rst;
  logic       top_core_rst;

  // Synchronize the core reset, then give each partition its own copy
  synchronizer u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_run)
  );

  always_ff @(posedge core_clk) begin
    lane_core_rst <= {4{!core_run}};
    top_core_rst <= !core_run;
  end

  // Lane 0
  logic                  lane0_word_valid;
  logic                  lane0_word_first;
  logic                  lane0_word_last;
  logic [199:0]          lane0_word_data;
  logic [39:0]           lane0_word_class;
  logic                  lane0_meta_valid;
  logic [1:0]            lane0_meta_threshold;
  logic [CHASE_BITS-1:0] lane0_meta_chase;
  logic                  lane0_abort_current;
  logic                  lane0_abort_all;
  logic                  lane0_realign;
  logic                  lane0_beat_valid;
  logic                  lane0_beat_first;
  logic [199:0]          lane0_beat_data;
  logic [39:0]           lane0_beat_class;
  logic [19:0]           lane0_beat_erase;
  logic [39:0]           lane0_beat_chase;
  logic                  lane0_beat_ready;
  logic                  lane0_beat_ready_next;

  fecrx_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[0]),
    .lane_fclk      (lane0_fclk),
    .lane_rst_n     (lane0_rst_n),
    .lane_sym       (lane0_sym),
    .lane_flag      (lane0_flag),
    .lane_start     (lane0_start),
    .word_valid     (lane0_word_valid),
    .word_first     (lane0_word_first),
    .word_last      (lane0_word_last),
    .word_data      (lane0_word_data),
    .word_class     (lane0_word_class),
    .meta_valid     (lane0_meta_valid),
    .meta_threshold (lane0_meta_threshold),
    .meta_chase     (lane0_meta_chase),
    .abort_current  (lane0_abort_current),
    .abort_all      (lane0_abort_all),
    .realign        (lane0_realign),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  lane_buffer u_buffer0 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .word_valid      (lane0_word_valid),
    .word_first      (lane0_word_first),
    .word_last       (lane0_word_last),
    .word_data       (lane0_word_data),
    .word_class      (lane0_word_class),
    .meta_valid      (lane0_meta_valid),
    .meta_threshold  (lane0_meta_threshold),
    .meta_chase      (lane0_meta_chase),
    .abort_current   (lane0_abort_current),
    .abort_all       (lane0_abort_all),
    .realign         (lane0_realign),
    .beat_valid      (lane0_beat_valid),
    .beat_first      (lane0_beat_first),
    .beat_data       (lane0_beat_data),
    .beat_class      (lane0_beat_class),
    .beat_erase      (lane0_beat_erase),
    .beat_chase      (lane0_beat_chase),
    .beat_ready      (lane0_beat_ready),
    .beat_ready_next (lane0_beat_ready_next),
    .dec_drop        (dec0_drop),
    .dec_realign     (dec0_realign)
  );

  lane_link u_link0 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .beat_valid      (lane0_beat_valid),
    .beat_first      (lane0_beat_first),
    .beat_data       (lane0_beat_data),
    .beat_class      (lane0_beat_class),
    .beat_erase      (lane0_beat_erase),
    .beat_chase      (lane0_beat_chase),
    .beat_ready      (lane0_beat_ready),
    .beat_ready_next (lane0_beat_ready_next),
    .dec_valid       (dec0_valid),
    .dec_first       (dec0_first),
    .dec_data        (dec0_data),
    .dec_erase       (dec0_erase),
    .dec_class       (dec0_class),
    .dec_chase       (dec0_chase),
    .dec_ready       (dec0_ready)
  );

  // Lane 1
  logic                  lane1_word_valid;
  logic                  lane1_word_first;
  logic                  lane1_word_last;
  logic [199:0]          lane1_word_data;
  logic [39:0]           lane1_word_class;
  logic                  lane1_meta_valid;
  logic [1:0]            lane1_meta_threshold;
  logic [CHASE_BITS-1:0] lane1_meta_chase;
  logic                  lane1_abort_current;
  logic                  lane1_abort_all;
  logic                  lane1_realign;
  logic                  lane1_beat_valid;
  logic                  lane1_beat_first;
  logic [199:0]          lane1_beat_data;
  logic [39:0]           lane1_beat_class;
  logic [19:0]           lane1_beat_erase;
  logic [39:0]           lane1_beat_chase;
  logic                  lane1_beat_ready;
  logic                  lane1_beat_ready_next;

  fecrx_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[1]),
    .lane_fclk      (lane1_fclk),
    .lane_rst_n     (lane1_rst_n),
    .lane_sym       (lane1_sym),
    .lane_flag      (lane1_flag),
    .lane_start     (lane1_start),
    .word_valid     (lane1_word_valid),
    .word_first     (lane1_word_first),
    .word_last      (lane1_word_last),
    .word_data      (lane1_word_data),
    .word_class     (lane1_word_class),
    .meta_valid     (lane1_meta_valid),
    .meta_threshold (lane1_meta_threshold),
    .meta_chase     (lane1_meta_chase),
    .abort_current  (lane1_abort_current),
    .abort_all      (lane1_abort_all),
    .realign        (lane1_realign),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  lane_buffer u_buffer1 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .word_valid      (lane1_word_valid),
    .word_first      (lane1_word_first),
    .word_last       (lane1_word_last),
    .word_data       (lane1_word_data),
    .word_class      (lane1_word_class),
    .meta_valid      (lane1_meta_valid),
    .meta_threshold  (lane1_meta_threshold),
    .meta_chase      (lane1_meta_chase),
    .abort_current   (lane1_abort_current),
    .abort_all       (lane1_abort_all),
    .realign         (lane1_realign),
    .beat_valid      (lane1_beat_valid),
    .beat_first      (lane1_beat_first),
    .beat_data       (lane1_beat_data),
    .beat_class      (lane1_beat_class),
    .beat_erase      (lane1_beat_erase),
    .beat_chase      (lane1_beat_chase),
    .beat_ready      (lane1_beat_ready),
    .beat_ready_next (lane1_beat_ready_next),
    .dec_drop        (dec1_drop),
    .dec_realign     (dec1_realign)
  );

  lane_link u_link1 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .beat_valid      (lane1_beat_valid),
    .beat_first      (lane1_beat_first),
    .beat_data       (lane1_beat_data),
    .beat_class      (lane1_beat_class),
    .beat_erase      (lane1_beat_erase),
    .beat_chase      (lane1_beat_chase),
    .beat_ready      (lane1_beat_ready),
    .beat_ready_next (lane1_beat_ready_next),
    .dec_valid       (dec1_valid),
    .dec_first       (dec1_first),
    .dec_data        (dec1_data),
    .dec_erase       (dec1_erase),
    .dec_class       (dec1_class),
    .dec_chase       (dec1_chase),
    .dec_ready       (dec1_ready)
  );

  // Lane 2
  logic                  lane2_word_valid;
  logic                  lane2_word_first;
  logic                  lane2_word_last;
  logic [199:0]          lane2_word_data;
  logic [39:0]           lane2_word_class;
  logic                  lane2_meta_valid;
  logic [1:0]            lane2_meta_threshold;
  logic [CHASE_BITS-1:0] lane2_meta_chase;
  logic                  lane2_abort_current;
  logic                  lane2_abort_all;
  logic                  lane2_realign;
  logic                  lane2_beat_valid;
  logic                  lane2_beat_first;
  logic [199:0]          lane2_beat_data;
  logic [39:0]           lane2_beat_class;
  logic [19:0]           lane2_beat_erase;
  logic [39:0]           lane2_beat_chase;
  logic                  lane2_beat_ready;
  logic                  lane2_beat_ready_next;

  fecrx_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[2]),
    .lane_fclk      (lane2_fclk),
    .lane_rst_n     (lane2_rst_n),
    .lane_sym       (lane2_sym),
    .lane_flag      (lane2_flag),
    .lane_start     (lane2_start),
    .word_valid     (lane2_word_valid),
    .word_first     (lane2_word_first),
    .word_last      (lane2_word_last),
    .word_data      (lane2_word_data),
    .word_class     (lane2_word_class),
    .meta_valid     (lane2_meta_valid),
    .meta_threshold (lane2_meta_threshold),
    .meta_chase     (lane2_meta_chase),
    .abort_current  (lane2_abort_current),
    .abort_all      (lane2_abort_all),
    .realign        (lane2_realign),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  lane_buffer u_buffer2 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .word_valid      (lane2_word_valid),
    .word_first      (lane2_word_first),
    .word_last       (lane2_word_last),
    .word_data       (lane2_word_data),
    .word_class      (lane2_word_class),
    .meta_valid      (lane2_meta_valid),
    .meta_threshold  (lane2_meta_threshold),
    .meta_chase      (lane2_meta_chase),
    .abort_current   (lane2_abort_current),
    .abort_all       (lane2_abort_all),
    .realign         (lane2_realign),
    .beat_valid      (lane2_beat_valid),
    .beat_first      (lane2_beat_first),
    .beat_data       (lane2_beat_data),
    .beat_class      (lane2_beat_class),
    .beat_erase      (lane2_beat_erase),
    .beat_chase      (lane2_beat_chase),
    .beat_ready      (lane2_beat_ready),
    .beat_ready_next (lane2_beat_ready_next),
    .dec_drop        (dec2_drop),
    .dec_realign     (dec2_realign)
  );

  lane_link u_link2 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .beat_valid      (lane2_beat_valid),
    .beat_first      (lane2_beat_first),
    .beat_data       (lane2_beat_data),
    .beat_class      (lane2_beat_class),
    .beat_erase      (lane2_beat_erase),
    .beat_chase      (lane2_beat_chase),
    .beat_ready      (lane2_beat_ready),
    .beat_ready_next (lane2_beat_ready_next),
    .dec_valid       (dec2_valid),
    .dec_first       (dec2_first),
    .dec_data        (dec2_data),
    .dec_erase       (dec2_erase),
    .dec_class       (dec2_class),
    .dec_chase       (dec2_chase),
    .dec_ready       (dec2_ready)
  );

  // Lane 3
  logic                  lane3_word_valid;
  logic                  lane3_word_first;
  logic                  lane3_word_last;
  logic [199:0]          lane3_word_data;
  logic [39:0]           lane3_word_class;
  logic                  lane3_meta_valid;
  logic [1:0]            lane3_meta_threshold;
  logic [CHASE_BITS-1:0] lane3_meta_chase;
  logic                  lane3_abort_current;
  logic                  lane3_abort_all;
  logic                  lane3_realign;
  logic                  lane3_beat_valid;
  logic                  lane3_beat_first;
  logic [199:0]          lane3_beat_data;
  logic [39:0]           lane3_beat_class;
  logic [19:0]           lane3_beat_erase;
  logic [39:0]           lane3_beat_chase;
  logic                  lane3_beat_ready;
  logic                  lane3_beat_ready_next;

  fecrx_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst       (lane_core_rst[3]),
    .lane_fclk      (lane3_fclk),
    .lane_rst_n     (lane3_rst_n),
    .lane_sym       (lane3_sym),
    .lane_flag      (lane3_flag),
    .lane_start     (lane3_start),
    .word_valid     (lane3_word_valid),
    .word_first     (lane3_word_first),
    .word_last      (lane3_word_last),
    .word_data      (lane3_word_data),
    .word_class     (lane3_word_class),
    .meta_valid     (lane3_meta_valid),
    .meta_threshold (lane3_meta_threshold),
    .meta_chase     (lane3_meta_chase),
    .abort_current  (lane3_abort_current),
    .abort_all      (lane3_abort_all),
    .realign        (lane3_realign),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  lane_buffer u_buffer3 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .word_valid      (lane3_word_valid),
    .word_first      (lane3_word_first),
    .word_last       (lane3_word_last),
    .word_data       (lane3_word_data),
    .word_class      (lane3_word_class),
    .meta_valid      (lane3_meta_valid),
    .meta_threshold  (lane3_meta_threshold),
    .meta_chase      (lane3_meta_chase),
    .abort_current   (lane3_abort_current),
    .abort_all       (lane3_abort_all),
    .realign         (lane3_realign),
    .beat_valid      (lane3_beat_valid),
    .beat_first      (lane3_beat_first),
    .beat_data       (lane3_beat_data),
    .beat_class      (lane3_beat_class),
    .beat_erase      (lane3_beat_erase),
    .beat_chase      (lane3_beat_chase),
    .beat_ready      (lane3_beat_ready),
    .beat_ready_next (lane3_beat_ready_next),
    .dec_drop        (dec3_drop),
    .dec_realign     (dec3_realign)
  );

  lane_link u_link3 (
    .core_clk        (core_clk),
    .core_rst        (top_core_rst),
    .scan_en         (scan_en),
    .beat_valid      (lane3_beat_valid),
    .beat_first      (lane3_beat_first),
    .beat_data       (lane3_beat_data),
    .beat_class      (lane3_beat_class),
    .beat_erase      (lane3_beat_erase),
    .beat_chase      (lane3_beat_chase),
    .beat_ready      (lane3_beat_ready),
    .beat_ready_next (lane3_beat_ready_next),
    .dec_valid       (dec3_valid),
    .dec_first       (dec3_first),
    .dec_data        (dec3_data),
    .dec_erase       (dec3_erase),
    .dec_class       (dec3_class),
    .dec_chase       (dec3_chase),
    .dec_ready       (dec3_ready)
  );

  // Transmit bus and configuration ring
  tx_pipe u_tx_pipe (
    .core_clk (core_clk),
    .txb_in   (txb_in),
    .txb_out  (txb_out)
  );

  ring_stage u_ring_stage (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_clk   (core_clk),
    .test_mode  (test_mode),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  assign scan_out[19:16] = 4'b0000;

endmodule
