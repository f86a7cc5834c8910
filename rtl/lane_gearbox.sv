// Lane gearbox

module lane_gearbox
  import fecrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [7:0]   in_start,
  input  logic [255:0] in_data,
  input  logic [127:0] in_suspect,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [199:0] out_data,
  output logic [99:0]  out_suspect,
  output logic         out_abort,
  output logic         out_realign
);

  // Four banks hold the worst backlog of about 450 symbols, which builds up
  // at +100 ppm when the FIFO read valid comes one cycle late.
  localparam int BANKS = 4;
  localparam int RING = BANKS * LANE_SYMBOLS;
  localparam int SYMBOL_PAM4 = CODEWORD_PAM4 / CODEWORD_SYMBOLS;
  localparam int WORD_PAM4 = WORD_SYMBOLS * SYMBOL_PAM4;
  localparam int LAST_PAM4 = CODEWORD_PAM4 - (CODEWORD_WORDS - 1) * WORD_PAM4;
  localparam int COARSE = 32;
  localparam int WINDOW = WORD_PAM4 + COARSE - 1;
  localparam logic [11:0] CODEWORD = 12'(CODEWORD_PAM4);
  localparam logic [11:0] BOUNDARY_STEP = 12'(CODEWORD_PAM4 - LANE_SYMBOLS);

  // symbol as {suspect, B, A}
  typedef logic [2:0] symbol_t;

  // Alignment state
  logic        locked;
  logic [11:0] boundary;
  logic        input_id;

  logic        start_valid;
  logic [6:0]  start_offset;
  logic        boundary_here;
  logic        agree;
  logic        mismatch;
  logic        keep_prefix;
  logic        toggle_id;
  logic [11:0] boundary_next;

  // Compare the start field with the count
  assign start_valid = in_start[7];
  assign start_offset = in_start[6:0];
  assign boundary_here = locked && boundary[11:7] == 5'd0;
  assign agree = boundary_here && boundary[6:0] == start_offset;
  assign mismatch = locked && start_valid && !agree;

  // A disagreeing start behind the expected boundary of this word abandons the
  // empty codeword that begins at that boundary, and the previous one is complete.
  assign keep_prefix = mismatch && boundary_here && boundary[6:0] < start_offset;
  assign toggle_id = keep_prefix || (locked && !mismatch && boundary_here);

  // Advance the boundary count
  always_comb begin
    if (mismatch || !locked) begin
      boundary_next = {5'd0, start_offset} + BOUNDARY_STEP;
    end else if (boundary_here) begin
      boundary_next = boundary + BOUNDARY_STEP;
    end else begin
      boundary_next = boundary - 12'(LANE_SYMBOLS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      boundary <= 12'd0;
      input_id <= 1'b0;
    end else if (in_valid && (locked || start_valid)) begin
      locked <= 1'b1;
      boundary <= boundary_next;
      input_id <= input_id ^ toggle_id;
    end
  end

  // Write each word into the next bank
  // Pointers carry one bit above the ring index, so a full ring differs from an empty one.
  logic [2:0]      write_count;
  logic [BANKS-1:0] bank_clk;
  symbol_t [127:0] word;
  symbol_t [BANKS-1:0][127:0] ring;

  always_comb begin
    for (int i = 0; i < LANE_SYMBOLS; i++) begin
      word[i] = {in_suspect[i], in_data[2*i+1], in_data[2*i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 3'd0;
    end else if (in_valid) begin
      write_count <= write_count + 3'd1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_count[1:0] == 2'(b)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[b])
    );

    symbol_t [127:0] bank;

    always_ff @(posedge bank_clk[b]) begin
      bank <= word;
    end

    assign ring[b] = bank;
  end

  // Register the alignment event with the word
  logic       event_start;
  logic       event_realign;
  logic       event_id;
  logic [9:0] event_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_start <= 1'b0;
      event_realign <= 1'b0;
    end else begin
      event_start <= in_valid && start_valid && (mismatch || !locked);
      event_realign <= in_valid && mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      event_id <= input_id ^ keep_prefix;
      event_position <= {write_count, start_offset};
    end
  end

  // Read side state
  logic        active;
  logic [9:0]  read_pointer;
  logic [11:0] remaining;
  logic        read_id;
  logic        pending;
  logic [9:0]  pending_position;

  logic [9:0]  available;
  logic        last_word;
  logic        abandon_head;
  logic        read;
  logic [9:0]  next_start;

  // Read a word once all its symbols are in the ring
  assign available = {write_count, 7'd0} - read_pointer;
  assign last_word = remaining == 12'(LAST_PAM4);
  assign abandon_head = event_start && active && read_id == event_id;
  assign read = active && !abandon_head
             && available >= (last_word ? 10'(LAST_PAM4) : 10'(WORD_PAM4));

  // Find where the next codeword starts
  always_comb begin
    if (event_start) begin
      next_start = event_position;
    end else if (pending) begin
      next_start = pending_position;
    end else begin
      next_start = read_pointer + 10'(LAST_PAM4);
    end
  end

  // Jump on a relock, or advance by the word read
  // A relock that abandons a later codeword is held until the head codeword is complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_pointer <= 10'd0;
      remaining <= CODEWORD;
      read_id <= 1'b0;
      pending <= 1'b0;
    end else if (!active || abandon_head) begin
      if (event_start) begin
        active <= 1'b1;
        read_pointer <= event_position;
        remaining <= CODEWORD;
        read_id <= event_id;
        pending <= 1'b0;
      end
    end else if (read && last_word) begin
      read_pointer <= next_start;
      remaining <= CODEWORD;
      read_id <= !read_id;
      pending <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 10'(WORD_PAM4);
        remaining <= remaining - 12'(WORD_PAM4);
      end
      if (event_start) begin
        pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_start) begin
      pending_position <= event_position;
    end
  end

  // Rotate the ring coarsely to the read pointer
  symbol_t [RING-1:0]   ring_flat;
  symbol_t [RING-1:0]   coarse_rotated;
  symbol_t [WINDOW-1:0] window;

  assign ring_flat = ring;

  always_comb begin
    coarse_rotated = ring_flat;
    for (int b = 8; b >= 5; b--) begin
      if (read_pointer[b]) begin
        coarse_rotated = (coarse_rotated >> (3 * (1 << b))) | (coarse_rotated << (3 * (RING - (1 << b))));
      end
    end
  end

  // Coarse stage
  logic       coarse_valid;
  logic       coarse_first;
  logic       coarse_last;
  logic       coarse_abort;
  logic       coarse_realign;
  logic [4:0] coarse_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
      coarse_first <= 1'b0;
      coarse_last <= 1'b0;
      coarse_abort <= 1'b0;
      coarse_realign <= 1'b0;
    end else begin
      coarse_valid <= read;
      coarse_first <= read && remaining == CODEWORD;
      coarse_last <= read && last_word;
      coarse_abort <= abandon_head && remaining != CODEWORD;
      coarse_realign <= event_realign;
    end
  end

  always_ff @(posedge clk) begin
    window <= coarse_rotated[WINDOW-1:0];
    coarse_offset <= read_pointer[4:0];
  end

  // Shift the window by the fine offset
  symbol_t [WINDOW-1:0] fine_shifted;

  always_comb begin
    fine_shifted = window;
    for (int b = 4; b >= 0; b--) begin
      if (coarse_offset[b]) begin
        fine_shifted = fine_shifted >> (3 * (1 << b));
      end
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_abort <= 1'b0;
      out_realign <= 1'b0;
    end else begin
      out_valid <= coarse_valid;
      out_first <= coarse_first;
      out_last <= coarse_last;
      out_abort <= coarse_abort;
      out_realign <= coarse_realign;
    end
  end

  // Clear the empty slots of the last word
  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_PAM4; i++) begin
      if (coarse_last && i >= LAST_PAM4) begin
        out_data[2*i+1 -: 2] <= 2'b00;
        out_suspect[i] <= 1'b0;
      end else begin
        out_data[2*i+1 -: 2] <= fine_shifted[i][1:0];
        out_suspect[i] <= fine_shifted[i][2];
      end
    end
  end

endmodule
