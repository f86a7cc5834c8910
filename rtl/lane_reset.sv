// Lane reset synchronizers and bridge

module lane_reset (
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic core_clk,
  input  logic core_rst,
  output logic wr_rst,
  output logic core_side_rst
);

  logic lane_run_lane;
  logic lane_run_core;
  logic lane_run_bridged;
  logic core_side_bridged;
  logic core_side_hold;
  logic write_hold;

  // Synchronize the lane reset into both domains
  synchronizer u_lane_sync_lane (
    .clk (lane_clk),
    .d   (lane_rst_n),
    .q   (lane_run_lane)
  );

  synchronizer u_lane_sync_core (
    .clk (core_clk),
    .d   (lane_rst_n),
    .q   (lane_run_core)
  );

  // Bridge the lane-side reset back into the core domain
  synchronizer u_lane_to_core (
    .clk (core_clk),
    .d   (lane_run_lane),
    .q   (lane_run_bridged)
  );

  // Hold the read side while any reset is seen in either domain
  always_ff @(posedge core_clk) begin
    core_side_hold <= core_rst || !lane_run_core || !lane_run_bridged;
  end

  // Bridge the core-side reset into the lane domain
  synchronizer u_core_to_lane (
    .clk (lane_clk),
    .d   (core_side_hold),
    .q   (core_side_bridged)
  );

  // Release the write side only after the read side, so that the first
  // word written always finds a running reader
  always_ff @(posedge lane_clk) begin
    write_hold <= !lane_run_lane || core_side_bridged;
  end

  assign wr_rst = write_hold;
  assign core_side_rst = core_side_hold;

endmodule
