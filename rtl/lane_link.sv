// Decoder link output stage

module lane_link (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [199:0] beat_data,
  input  logic [39:0]  beat_class,
  input  logic [19:0]  beat_erase,
  input  logic [39:0]  beat_chase,
  output logic         beat_ready,
  output logic         beat_ready_next,

  output logic         dec_valid,
  output logic         dec_first,
  output logic [199:0] dec_data,
  output logic [19:0]  dec_erase,
  output logic [39:0]  dec_class,
  output logic [39:0]  dec_chase,
  input  logic         dec_ready
);

  localparam int FIELD_BITS = 300;

  logic [FIELD_BITS-1:0] beat_fields;
  logic [FIELD_BITS-1:0] out_fields;
  logic [FIELD_BITS-1:0] skid_fields;
  logic                  out_valid;
  logic                  out_first;
  logic                  skid_valid;
  logic                  skid_first;
  logic                  out_open;
  logic                  take_beat;
  logic                  out_load;
  logic                  skid_load;
  logic                  out_clk;
  logic                  skid_clk;

  assign beat_fields = {beat_chase, beat_erase, beat_class, beat_data};

  // Take a beat while the skid register is empty
  assign beat_ready = !skid_valid;
  assign take_beat = beat_valid && !skid_valid;
  assign out_open = !out_valid || dec_ready;

  // Tell the buffer whether the skid register will be empty next cycle
  assign beat_ready_next = out_open || (!skid_valid && !take_beat);

  // Move beats through the output and skid registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid || take_beat;
      out_first <= skid_valid ? skid_first : (take_beat && beat_first);
      skid_valid <= 1'b0;
    end else if (take_beat) begin
      skid_valid <= 1'b1;
      skid_first <= beat_first;
    end
  end

  // Load the data registers through clock gates. dec_ready arrives 400 ps
  // into the cycle, too late to fan out to the load enables of 600 flops.
  assign out_load = out_open && (skid_valid || take_beat);
  assign skid_load = !out_open && take_beat;

  clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  clock_gate u_skid_gate (
    .clk       (core_clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_fields <= skid_valid ? skid_fields : beat_fields;
  end

  always_ff @(posedge skid_clk) begin
    skid_fields <= beat_fields;
  end

  assign dec_valid = out_valid;
  assign dec_first = out_first;
  assign {dec_chase, dec_erase, dec_class, dec_data} = out_fields;

endmodule
