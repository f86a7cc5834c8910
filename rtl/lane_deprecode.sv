// Lane de-precoder

module lane_deprecode (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [255:0] in_sym,
  input  logic [127:0] in_flag,
  output logic [255:0] out_data,
  output logic [127:0] out_suspect
);

  logic [1:0]        carry_level;
  logic              carry_flag;
  logic [128:0][1:0] level;
  logic [128:0]      flag;

  // Gray decode each decision behind the carried symbol
  always_comb begin
    level[0] = carry_level;
    flag[0] = carry_flag;
    for (int n = 0; n < 128; n++) begin
      level[n+1] = {in_sym[2*n+1], in_sym[2*n+1] ^ in_sym[2*n]};
      flag[n+1] = in_flag[n];
    end
  end

  // Undo the precoder, demap and mark suspects
  always_comb begin
    logic [1:0] value;
    for (int n = 0; n < 128; n++) begin
      value = level[n+1] + level[n];
      out_data[2*n] = value[1];
      out_data[2*n+1] = value[1] ^ value[0];
      out_suspect[n] = flag[n+1] | flag[n];
    end
  end

  // Carry the last symbol of each word
  // After reset the first symbol sees level 0 and a set flag, so it is always suspect.
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_level <= 2'd0;
      carry_flag <= 1'b1;
    end else if (in_valid) begin
      carry_level <= level[128];
      carry_flag <= flag[128];
    end
  end

endmodule
