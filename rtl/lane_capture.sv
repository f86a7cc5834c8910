// Lane capture register

module lane_capture (
  input  logic         lane_clk,
  input  logic [255:0] lane_sym,
  input  logic [127:0] lane_flag,
  input  logic [7:0]   lane_start,
  output logic [391:0] capture_word
);

  always_ff @(posedge lane_clk) begin
    capture_word <= {lane_start, lane_flag, lane_sym};
  end

endmodule
