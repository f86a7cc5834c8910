// Lane codeword buffer

module lane_buffer
  import fecrx_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  input  logic                    word_valid,
  input  logic                    word_first,
  input  logic                    word_last,
  input  logic [199:0]            word_data,
  input  logic [39:0]             word_class,
  input  logic                    meta_valid,
  input  logic [1:0]              meta_threshold,
  input  logic [10*CHASE_DEPTH-1:0] meta_chase,
  input  logic                    abort_current,
  input  logic                    abort_all,
  input  logic                    realign,

  output logic                    beat_valid,
  output logic                    beat_first,
  output logic [199:0]            beat_data,
  output logic [39:0]             beat_class,
  output logic [19:0]             beat_erase,
  output logic [39:0]             beat_chase,
  input  logic                    beat_ready,
  input  logic                    beat_ready_next,

  output logic                    dec_drop,
  output logic                    dec_realign
);

  localparam int SLOTS = 4;
  localparam int LAST_ROW = CODEWORD_WORDS / 2 - 1;
  localparam int WORD_BITS = WORD_DATA_BITS + WORD_CLASS_BITS;
  localparam int CHASE_BITS = 10 * CHASE_DEPTH;

  // Slot ring pointers and slot state
  logic [2:0]            tail;
  logic [2:0]            head;
  logic [2:0]            slots_used;
  logic                  slot_free;
  logic [SLOTS-1:0]      slot_ready;
  logic [1:0]            slot_threshold [SLOTS];
  logic [CHASE_BITS-1:0] slot_chase [SLOTS];

  // Write side
  logic                  write_active;
  logic                  drop_active;
  logic [1:0]            write_slot;
  logic [3:0]            write_row;
  logic                  next_odd;
  logic                  word_odd;
  logic                  start_write;
  logic                  start_drop;
  logic                  store_word;
  logic                  store_even;
  logic                  store_odd;
  logic                  pending_valid;
  logic                  pending_dropped;
  logic [1:0]            pending_slot;
  logic                  attach_meta;
  logic [1:0]            slots_abandoned;
  logic [WORD_BITS-1:0]  even_word;
  logic [WORD_BITS-1:0]  odd_word;
  logic                  even_clk;
  logic                  odd_clk;
  logic                  drop_pulse;
  logic                  realign_pulse;

  // SRAM port
  logic                  sram_ce;
  logic                  sram_we;
  logic [5:0]            sram_addr;
  // Bits 255:240 of each row are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]          read_a;
  logic [255:0]          read_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // Read side
  logic [1:0]            read_slot;
  logic [3:0]            read_row;
  logic                  read_last;
  logic                  read_start;
  logic                  return_valid;
  logic                  return_row0;
  logic [1:0]            return_slot;

  // Read queue of two rows
  logic [1:0]            row_valid;
  logic [1:0]            row_first;
  logic [1:0]            row_slot [2];
  logic [1:0]            row_threshold [2];
  logic [2*WORD_BITS-1:0] row_data [2];
  logic [1:0]            row_clk;
  logic                  fill_index;
  logic                  head_index;
  logic                  head_half;
  logic [2:0]            rows_reserved;
  logic                  push;
  logic                  release_now;
  logic                  release_later;
  logic                  read_room;

  // Beat fields
  logic [WORD_BITS-1:0]  head_word;
  logic [1:0]            head_threshold;
  logic [CHASE_BITS-1:0] head_chase;
  logic [39:0]           chase_beat0;
  logic [39:0]           chase_beat1;

  // Count slots from registered pointers, so a slot freed in this cycle
  // does not count as free
  assign slots_used = tail - head;
  assign slot_free = (slots_used != 3'd4);

  // Classify the incoming word
  assign word_odd = word_first ? 1'b0 : next_odd;
  assign start_write = word_valid && word_first && slot_free;
  assign start_drop = word_valid && word_first && !slot_free;
  assign store_word = start_write || (word_valid && !word_first && write_active);
  assign store_even = store_word && !word_odd;
  assign store_odd = store_word && word_odd;

  // Attach metadata to the codeword that completed last
  assign attach_meta = meta_valid && pending_valid && !pending_dropped && !abort_all;

  // Abandon the slot being written and one still waiting for metadata
  always_comb begin
    slots_abandoned = 2'd0;
    if (abort_all) begin
      slots_abandoned = {1'b0, write_active} + {1'b0, pending_valid && !pending_dropped};
    end else if (abort_current) begin
      slots_abandoned = {1'b0, write_active};
    end
  end

  // Track the codeword on the write side
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tail <= '0;
      write_active <= 1'b0;
      drop_active <= 1'b0;
      next_odd <= 1'b0;
      pending_valid <= 1'b0;
      drop_pulse <= 1'b0;
      realign_pulse <= 1'b0;
    end else begin
      tail <= tail + {2'b00, start_write} - {1'b0, slots_abandoned};
      drop_pulse <= start_drop;
      realign_pulse <= realign;

      if (word_valid) begin
        next_odd <= !word_odd;
      end

      if (abort_all || abort_current) begin
        write_active <= 1'b0;
        drop_active <= 1'b0;
      end else if (start_write) begin
        write_active <= 1'b1;
        drop_active <= 1'b0;
      end else if (start_drop) begin
        write_active <= 1'b0;
        drop_active <= 1'b1;
      end else if (word_valid && word_last) begin
        write_active <= 1'b0;
        drop_active <= 1'b0;
      end

      if (abort_all) begin
        pending_valid <= 1'b0;
      end else if (word_valid && word_last && (write_active || drop_active)) begin
        pending_valid <= 1'b1;
      end else if (meta_valid) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_write) begin
      write_slot <= tail[1:0];
    end
    if (start_write) begin
      write_row <= '0;
    end else if (store_odd) begin
      write_row <= write_row + 4'd1;
    end
    if (word_valid && word_last) begin
      pending_dropped <= drop_active;
      pending_slot <= write_slot;
    end
  end

  // Hold the even word and capture the odd word through clock gates
  clock_gate u_even_gate (
    .clk       (core_clk),
    .enable    (store_even),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  clock_gate u_odd_gate (
    .clk       (core_clk),
    .enable    (store_odd),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_word <= {word_class, word_data};
  end

  always_ff @(posedge odd_clk) begin
    odd_word <= {word_class, word_data};
  end

  // Store metadata and mark slots readable
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        slot_ready[s] <= 1'b0;
      end else if (attach_meta && pending_slot == s[1:0]) begin
        slot_ready[s] <= 1'b1;
      end else if (read_start && read_row == LAST_ROW[3:0] && read_slot == s[1:0]) begin
        slot_ready[s] <= 1'b0;
      end
    end

    logic                  meta_clk;
    logic [1:0]            threshold;
    logic [CHASE_BITS-1:0] chase;

    clock_gate u_meta_gate (
      .clk       (core_clk),
      .enable    (attach_meta && pending_slot == s[1:0]),
      .scan_en   (scan_en),
      .gated_clk (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      threshold <= meta_threshold;
      chase <= meta_chase;
    end

    assign slot_threshold[s] = threshold;
    assign slot_chase[s] = chase;
  end

  // Count queue rows held or in flight, and rows that leave by the time a
  // read started now returns. Counting the row that leaves next cycle lets a
  // read wait one cycle behind a write without a gap on the link.
  assign rows_reserved = {2'b00, row_valid[0]} + {2'b00, row_valid[1]}
                       + {2'b00, sram_ce && !sram_we} + {2'b00, return_valid};
  assign push = beat_valid && beat_ready;
  assign release_now = push && head_half;
  assign release_later = (push && !head_half) || (!push && head_half && row_valid[head_index]);

  // Keep beat_ready_next, which follows dec_ready, to the last gate of the
  // decision, since dec_ready arrives late in the cycle
  assign read_room = (rows_reserved <= 3'd1)
                  || ((rows_reserved == 3'd2) && (release_now || (release_later && beat_ready_next)));

  // Read when the slot is readable, no write is due and a row will be free
  assign read_start = slot_ready[read_slot] && !store_odd && read_room;

  // Give the SRAM port to the write, else to the read
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= store_odd || read_start;
      sram_we <= store_odd;
    end
  end

  always_ff @(posedge core_clk) begin
    if (store_odd) begin
      sram_addr <= {write_slot, write_row};
    end else if (read_start) begin
      sram_addr <= {read_slot, read_row};
    end
  end

  sram_64x256 u_sram_a (
    .clk        (core_clk),
    .ce         (sram_ce),
    .we         (sram_we),
    .addr       (sram_addr),
    .write_data ({16'h0000, even_word}),
    .read_data  (read_a)
  );

  sram_64x256 u_sram_b (
    .clk        (core_clk),
    .ce         (sram_ce),
    .we         (sram_we),
    .addr       (sram_addr),
    .write_data ({16'h0000, odd_word}),
    .read_data  (read_b)
  );

  // Step through the rows of the oldest slot
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= '0;
      read_slot <= '0;
      read_row <= '0;
      read_last <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      head <= head + {2'b00, read_last};
      read_last <= read_start && (read_row == LAST_ROW[3:0]);
      return_valid <= sram_ce && !sram_we;
      if (read_start) begin
        if (read_row == LAST_ROW[3:0]) begin
          read_row <= '0;
          read_slot <= read_slot + 2'd1;
        end else begin
          read_row <= read_row + 4'd1;
        end
      end
    end
  end

  // Tag the row in flight, taking the threshold now because the slot may be
  // reused while its last rows wait in the queue
  always_ff @(posedge core_clk) begin
    return_slot <= sram_addr[5:4];
    return_row0 <= (sram_addr[3:0] == 4'd0);
  end

  // Land returning rows in the queue
  for (genvar i = 0; i < 2; i++) begin : g_row
    clock_gate u_row_gate (
      .clk       (core_clk),
      .enable    (return_valid && fill_index == i[0]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[i])
    );

    logic [2*WORD_BITS-1:0] data;
    logic                   first;
    logic [1:0]             slot;
    logic [1:0]             threshold;

    always_ff @(posedge row_clk[i]) begin
      data <= {read_b[WORD_BITS-1:0], read_a[WORD_BITS-1:0]};
      first <= return_row0;
      slot <= return_slot;
      threshold <= slot_threshold[return_slot];
    end

    assign row_data[i] = data;
    assign row_first[i] = first;
    assign row_slot[i] = slot;
    assign row_threshold[i] = threshold;
  end

  // Advance the queue as beats leave and rows arrive
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      row_valid <= '0;
      fill_index <= 1'b0;
      head_index <= 1'b0;
      head_half <= 1'b0;
    end else begin
      if (push) begin
        head_half <= !head_half;
        if (head_half) begin
          head_index <= !head_index;
          row_valid[head_index] <= 1'b0;
        end
      end
      if (return_valid) begin
        fill_index <= !fill_index;
        row_valid[fill_index] <= 1'b1;
      end
    end
  end

  // Form the beat at the head of the queue
  assign beat_valid = row_valid[head_index];
  assign head_word = head_half ? row_data[head_index][2*WORD_BITS-1:WORD_BITS]
                               : row_data[head_index][WORD_BITS-1:0];
  assign head_threshold = row_threshold[head_index];
  assign head_chase = slot_chase[row_slot[head_index]];
  assign beat_first = row_first[head_index] && !head_half;
  assign beat_data = head_word[WORD_DATA_BITS-1:0];
  assign beat_class = head_word[WORD_BITS-1:WORD_DATA_BITS];

  // Erase symbols at or above the threshold
  for (genvar j = 0; j < WORD_SYMBOLS; j++) begin : g_erase
    assign beat_erase[j] = (head_threshold != 2'd0) && (beat_class[2*j+1:2*j] >= head_threshold);
  end

  // Spread the chase list over beats 0 and 1, padding with empty entries
  for (genvar k = 0; k < 4; k++) begin : g_chase
    if (k < CHASE_DEPTH) begin : g_beat0
      assign chase_beat0[10*k+9:10*k] = head_chase[10*k+9:10*k];
    end else begin : g_beat0_empty
      assign chase_beat0[10*k+9:10*k] = CHASE_EMPTY;
    end
    if (k + 4 < CHASE_DEPTH) begin : g_beat1
      assign chase_beat1[10*k+9:10*k] = head_chase[10*(k+4)+9:10*(k+4)];
    end else begin : g_beat1_empty
      assign chase_beat1[10*k+9:10*k] = CHASE_EMPTY;
    end
  end

  always_comb begin
    if (!row_first[head_index]) begin
      beat_chase = {4{CHASE_EMPTY}};
    end else if (head_half) begin
      beat_chase = chase_beat1;
    end else begin
      beat_chase = chase_beat0;
    end
  end

  assign dec_drop = drop_pulse;
  assign dec_realign = realign_pulse;

endmodule
