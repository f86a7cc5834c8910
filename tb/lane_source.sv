// Lane DSP source

module lane_source #(
  parameter int LANE = 0
) (
  input  logic         core_clk,
  input  logic         test_mode,
  output logic         fclk,
  output logic [255:0] sym,
  output logic [127:0] flag,
  output logic [7:0]   start,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_WORDS = 16384;
  localparam real HALF_PERIOD = 0.60225;
  localparam real DRIVE_DELAY = 0.3;

  logic [391:0] words [MAX_WORDS];
  logic [63:0]  setup [64];
  longint       word_count = 0;
  longint       random_words = 0;
  longint       index = 0;
  real          phase = 0.0;
  string        test = "";
  logic         word_clk;

  function automatic logic [391:0] random_word();
    logic [391:0] value;
    for (int chunk = 0; chunk < 13; chunk++) begin
      value[chunk*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  initial begin
    fclk = 1'b0;
    sym = '0;
    flag = '0;
    start = '0;

    // Load the stimulus, idle where the file gives no word
    for (int entry = 0; entry < MAX_WORDS; entry++) begin
      words[entry] = '0;
    end
    for (int entry = 0; entry < 64; entry++) begin
      setup[entry] = '0;
    end
    void'($value$plusargs("test=%s", test));
    $readmemh($sformatf("tests/cases/%s/setup.hex", test), setup);
    $readmemh($sformatf("tests/cases/%s/lane%0d_words.hex", test, LANE), words);
    phase = real'(setup[5 + LANE]) * 1.0e-6;
    word_count = longint'(setup[9 + LANE]);
    random_words = longint'(setup[33 + LANE]);
    errors = 0;
    if (word_count > MAX_WORDS) begin
      $display("ERROR: lane %0d: %0d words do not fit the source", LANE, word_count);
      errors = 1;
    end

    // Run the forwarded clock from its own phase
    #(phase - HALF_PERIOD);
    forever begin
      fclk = 1'b1;
      #(HALF_PERIOD);
      fclk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  // Take the words from core_clk in test mode, where the lane registers run on it
  assign word_clk = test_mode ? core_clk : fclk;

  // Drive each word inside the data window after the rising edge
  always @(posedge word_clk) begin
    logic [391:0] word;
    #(DRIVE_DELAY);
    if (index < random_words) begin
      word = random_word();
    end else if (index < MAX_WORDS) begin
      word = words[index];
    end else begin
      word = '0;
    end
    sym <= word[255:0];
    flag <= word[383:256];
    start <= word[391:384];
    index <= index + 1;
  end

endmodule
