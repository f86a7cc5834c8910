// Decoder link monitor

module link_monitor #(
  parameter int LANE = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   ready_mode,
  output logic         ready,
  input  logic         valid,
  input  logic         first,
  input  logic [199:0] data,
  input  logic [19:0]  erase,
  input  logic [39:0]  cls,
  input  logic [39:0]  chase,
  input  logic         drop,
  input  logic         realign,
  output int           errors,
  output logic         done,
  output longint       backlog_cycles,
  output longint       backlog_intervals
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_CODEWORDS = 512;
  localparam int BEATS = 28;
  localparam real LANE_PERIOD = 1.2045;
  localparam real DRIVE_DELAY = 0.3;
  localparam logic [39:0] CHASE_NONE = {4{10'd1023}};

  localparam int MUST_LEAVE = 0;
  localparam int MAY_DROP = 1;
  localparam int MAY_VANISH = 2;
  localparam int MUST_DROP = 3;
  localparam int MUST_VANISH = 4;

  localparam int FLAG_SYNDROMES = 2;
  localparam int MAX_EVENTS = 1024;
  localparam int EVENT_REALIGN = 5;

  // Allow 20 ns from a disagreeing word to its realign, which covers 8 core
  // cycles and the capture and FIFO ahead of the core side
  localparam real REALIGN_LIMIT = 20.0;
  localparam real WAIT_MARGIN = 2.7;

  logic [1151:0] expect_mem [MAX_CODEWORDS];
  logic [63:0]   setup [64];
  logic [63:0]   events [MAX_EVENTS];
  real           realign_due [64];
  int            realigns_due = 0;
  string         test = "";
  int            expected = 0;
  real           phase = 0.0;
  real           word_period = LANE_PERIOD;
  real           realign_from = 0.0;
  real           realign_to = 0.0;
  real           check_from = 0.0;
  real           end_time = 0.0;
  longint        flags = 0;
  int            realign_min = 0;
  int            realign_max = 0;
  int            drop_min = 0;
  int            drop_max = 0;

  // Link state
  int            beat = 0;
  int            next = 0;
  int            matched = 0;
  int            drops_seen = 0;
  int            drops_used = 0;
  int            realigns_seen = 0;
  int            syndrome_checks = 0;
  int            vanished = 0;
  longint        cycle = 0;
  int            reset_edges = 0;
  int            release_cycles = 100;
  logic          prev_valid = 1'b0;
  logic          prev_ready = 1'b0;
  logic          prev_transfer = 1'b0;
  logic [300:0]  prev_beat = '0;
  logic [31:0]   codeword_crc = '1;
  logic [31:0]   beat_crcs [BEATS];
  logic [300:0]  beats [BEATS];
  logic          x_reported = 1'b0;

  // Throughput state
  real           offer_time = 0.0;
  logic          offer_after_idle = 1'b0;
  real           first_time = 0.0;
  longint        first_cycle = 0;
  logic          first_after_idle = 1'b0;
  real           latency_max = -1.0;
  int            prev_match = -10;
  real           prev_first_time = 0.0;
  longint        prev_first_cycle = 0;
  logic          ready_dropped = 1'b1;
  logic          interval_clean = 1'b0;

  // GF(2^10) tables
  int            gf_exp [1023];
  int            gf_log [1024];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0.3f ns lane %0d: %s", $realtime, LANE, message);
    end
  endfunction

  function automatic int kind_of(int entry);
    return int'(expect_mem[entry][1012:1010]);
  endfunction

  function automatic real last_drive(int entry);
    return phase + real'(expect_mem[entry][1055:1024]) * word_period + DRIVE_DELAY;
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [303:0] value);
    for (int bit_index = 0; bit_index < 304; bit_index++) begin
      if (crc[0] ^ value[bit_index]) begin
        crc = (crc >> 1) ^ 32'hEDB88320;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic int gf_alpha_times(int value, int power);
    if (value == 0) begin
      return 0;
    end
    return gf_exp[(gf_log[value] + power) % 1023];
  endfunction

  // Build the field tables for x^10 + x^3 + 1
  initial begin
    int value;
    value = 1;
    for (int power = 0; power < 1023; power++) begin
      gf_exp[power] = value;
      gf_log[value] = power;
      value = value << 1;
      if ((value & 1024) != 0) begin
        value = value ^ 'h409;
      end
    end
  end

  // Load the expected codewords
  initial begin
    errors = 0;
    done = 1'b0;
    backlog_cycles = 0;
    backlog_intervals = 0;
    for (int entry = 0; entry < MAX_CODEWORDS; entry++) begin
      expect_mem[entry] = '0;
    end
    for (int entry = 0; entry < 64; entry++) begin
      setup[entry] = '0;
    end
    for (int entry = 0; entry < MAX_EVENTS; entry++) begin
      events[entry] = '0;
    end
    void'($value$plusargs("test=%s", test));
    $readmemh($sformatf("tests/cases/%s/setup.hex", test), setup);
    $readmemh($sformatf("tests/cases/%s/lane%0d_expect.hex", test, LANE), expect_mem);
    $readmemh($sformatf("tests/cases/%s/events.hex", test), events);

    // Keep the drive times of this lane's disagreeing words
    for (int entry = 0; entry < int'(setup[4]) && entry < MAX_EVENTS; entry++) begin
      if (int'(events[entry][63:60]) == EVENT_REALIGN && int'(events[entry][57:56]) == LANE
          && realigns_due < 64) begin
        realign_due[realigns_due] = real'(events[entry][51:0]) * 1.0e-6;
        realigns_due++;
      end
    end
    end_time = real'(setup[1]) * 1.0e-6;
    check_from = real'(setup[2]) * 1.0e-6;
    flags = longint'(setup[3]);
    phase = real'(setup[5 + LANE]) * 1.0e-6;
    if (setup[37] != 0) begin
      word_period = real'(setup[37]) * 1.0e-6;
    end
    realign_from = real'(setup[38 + LANE]) * 1.0e-6;
    realign_to = real'(setup[42 + LANE]) * 1.0e-6;
    expected = int'(setup[13 + LANE]);
    realign_min = int'(setup[17 + LANE]);
    realign_max = int'(setup[21 + LANE]);
    drop_min = int'(setup[25 + LANE]);
    drop_max = int'(setup[29 + LANE]);
    if (expected > MAX_CODEWORDS) begin
      fail($sformatf("%0d expected codewords do not fit the monitor", expected));
      expected = MAX_CODEWORDS;
    end
  end

  // Drive ready after each rising edge
  initial ready = 1'b0;
  always @(posedge core_clk) begin
    #(0.2);
    case (ready_mode)
      2'd0: ready <= 1'b0;
      2'd1: ready <= 1'b1;
      2'd2: ready <= 1'($urandom_range(0, 1));
      default: ready <= ($urandom_range(0, 3) != 0);
    endcase
  end

  // Check the syndromes on the link
  task automatic check_syndromes(int entry);
    int syndrome [30];
    int symbol;
    for (int root = 0; root < 30; root++) begin
      syndrome[root] = 0;
    end
    for (int position = 0; position < 544; position++) begin
      symbol = int'(beats[position / 20][(position % 20) * 10 +: 10]);
      for (int root = 0; root < 30; root++) begin
        syndrome[root] = gf_alpha_times(syndrome[root], root) ^ symbol;
      end
    end
    for (int root = 0; root < 30; root++) begin
      if (syndrome[root] != 0) begin
        fail($sformatf("expected codeword %0d has syndrome S%0d = %0d on the link", entry, root, syndrome[root]));
        break;
      end
    end
  endtask

  // Explain a codeword that matches no expected one, and return where to go on
  function automatic int report_mismatch(logic [31:0] seen_crc);
    logic [1151:0] entry;
    int threshold;
    int slot_class;
    logic erased;
    entry = expect_mem[next];
    for (int index = next + 1; index < expected; index++) begin
      if (expect_mem[index][927:896] == seen_crc) begin
        fail($sformatf("codeword equals expected %0d, but expected %0d (kind %0d) was next",
                       index, next, kind_of(next)));
        return index + 1;
      end
    end
    fail($sformatf("codeword CRC %08x differs from expected %0d (CRC %08x, kind %0d)",
                   seen_crc, next, entry[927:896], kind_of(next)));
    for (int index = 0; index < BEATS; index++) begin
      if (beat_crcs[index] != entry[index*32 +: 32]) begin
        fail($sformatf("first bad beat %0d: data %050x class %010x erase %05x chase %010x",
                       index, beats[index][199:0], beats[index][239:200],
                       beats[index][259:240], beats[index][299:260]));
        break;
      end
    end

    // Check each erasure flag against its class and the expected threshold
    threshold = int'(entry[1009:1008]);
    for (int position = 0; position < 544; position++) begin
      slot_class = int'(beats[position / 20][200 + (position % 20) * 2 +: 2]);
      erased = beats[position / 20][240 + position % 20];
      if (erased != (threshold != 0 && slot_class >= threshold)) begin
        fail($sformatf("symbol %0d of class %0d has erase %0b at threshold %0d",
                       position, slot_class, erased, threshold));
        break;
      end
    end
    if (beats[1][299:260] != entry[1007:968]) begin
      fail($sformatf("beat 1 chase entries %010x, expected %010x", beats[1][299:260], entry[1007:968]));
    end
    if (beats[0][299:260] != entry[967:928]) begin
      fail($sformatf("chase list %010x, expected %010x", beats[0][299:260], entry[967:928]));
    end
    if (beats[0][9:0] != entry[1097:1088]) begin
      fail($sformatf("symbol 0 is %0d, expected %0d", beats[0][9:0], entry[1097:1088]));
    end
    return next + 1;
  endfunction

  // Match a complete codeword against the expected list
  task automatic finish_codeword();
    logic [31:0] seen_crc;
    int index;
    int found;
    int kind;
    real ready_time;
    seen_crc = ~codeword_crc;
    found = -1;
    index = next;
    while (index < expected) begin
      kind = kind_of(index);
      if (expect_mem[index][927:896] == seen_crc) begin
        found = index;
        break;
      end
      if (kind == MUST_LEAVE) begin
        break;
      end
      index++;
    end

    if (found < 0) begin
      if (next < expected) begin
        next = report_mismatch(seen_crc);
      end else begin
        fail($sformatf("codeword CRC %08x after the last expected one", seen_crc));
      end
      prev_match = -10;
      return;
    end

    // Account for the codewords that were skipped
    for (int skipped = next; skipped < found; skipped++) begin
      kind = kind_of(skipped);
      if (kind == MAY_VANISH || kind == MUST_VANISH) begin
        vanished++;
      end
      if (kind == MAY_DROP || kind == MUST_DROP) begin
        drops_used++;
        if (drops_used > drops_seen) begin
          fail($sformatf("expected codeword %0d is missing and no decN_drop accounts for it", skipped));
        end
      end
    end
    kind = kind_of(found);
    if (kind == MUST_DROP) begin
      fail($sformatf("expected codeword %0d left the link but must have been dropped", found));
    end
    if (kind == MUST_VANISH) begin
      fail($sformatf("expected codeword %0d left the link after a core reset emptied its slot", found));
    end
    next = found + 1;
    matched++;

    // Check the chase fields beyond beat 1 and the fill of beat 27
    for (int index2 = 2; index2 < BEATS; index2++) begin
      if (beats[index2][299:260] != CHASE_NONE) begin
        fail($sformatf("beat %0d carries chase entries %010x", index2, beats[index2][299:260]));
      end
    end
    if (beats[27][199:40] != '0 || beats[27][239:208] != '0 || beats[27][259:244] != '0) begin
      fail("beat 27 has data in its empty slots");
    end
    if ((flags & FLAG_SYNDROMES) != 0 && expect_mem[found][1013]) begin
      check_syndromes(found);
      syndrome_checks++;
    end

    // Learn the latency from codewords that met an idle link
    if (offer_time < last_drive(found)) begin
      fail($sformatf("expected codeword %0d was offered before its last word was driven", found));
    end
    if (first_after_idle && offer_time - last_drive(found) > latency_max) begin
      latency_max = offer_time - last_drive(found);
    end

    // Time a codeword that was waiting when its predecessor started. It counts as waiting when its
    // last word was driven the longest latency seen on an idle link, plus three cycles, before that.
    if (found == prev_match + 1 && interval_clean && latency_max >= 0.0) begin
      ready_time = last_drive(found) + latency_max + WAIT_MARGIN;
      if (ready_time <= prev_first_time) begin
        backlog_cycles += first_cycle - prev_first_cycle;
        backlog_intervals++;
        if (first_cycle - prev_first_cycle != BEATS) begin
          fail($sformatf("codeword %0d started %0d cycles after its backlogged predecessor",
                         found, first_cycle - prev_first_cycle));
        end
      end
    end
    prev_match = found;
    prev_first_time = first_time;
    prev_first_cycle = first_cycle;

    if (matched % 10 == 0) begin
      $display("lane %0d: %0d codewords match", LANE, matched);
    end
  endtask

  // Count rising edges into a core reset
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
    end
  end

  // Sample the link at the falling edge
  always @(negedge core_clk) begin
    logic [300:0] current;
    logic transfer;
    cycle++;
    current = {first, chase, erase, cls, data};
    transfer = valid && ready;

    if ($realtime < check_from) begin
      prev_valid = 1'b0;
      prev_transfer = 1'b0;
      beat = 0;
    end else if (!core_rst_n) begin

      // Two synchronizer stages, the distribution register and the clear must have cleared the outputs by the fourth edge
      release_cycles = 0;
      if (reset_edges >= 4 && (valid || drop || realign)) begin
        fail($sformatf("valid %0b drop %0b realign %0b at rising edge %0d of a core reset",
                       valid, drop, realign, reset_edges));
      end
      beat = 0;
      prev_valid = 1'b0;
      prev_transfer = 1'b0;
      prev_match = -10;
      ready_dropped = 1'b1;
    end else begin
      release_cycles++;

      if (!x_reported && $isunknown({valid, drop, realign, current})) begin
        fail("an output is unknown");
        x_reported = 1'b1;
      end
      if (release_cycles <= 8 && valid) begin
        fail("a beat is offered right after a core reset");
      end
      if (drop) begin
        drops_seen++;
      end
      if (realign) begin
        if (realigns_seen < realigns_due) begin
          if ($realtime < realign_due[realigns_seen]
              || $realtime > realign_due[realigns_seen] + REALIGN_LIMIT) begin
            fail($sformatf("realign %0d pulsed %0.1f ns after its disagreeing word was driven",
                           realigns_seen, $realtime - realign_due[realigns_seen]));
          end
        end
        if (realign_to > 0.0 && ($realtime < realign_from || $realtime > realign_to)) begin
          fail($sformatf("realign pulsed at %0.1f ns, outside the start words of %0.1f to %0.1f ns",
                         $realtime, realign_from, realign_to));
        end
        realigns_seen++;
      end

      // Hold rule and gap rule
      if (prev_valid && !prev_ready) begin
        if (!valid) begin
          fail("decN_valid fell before the beat was taken");
        end else if (current != prev_beat) begin
          fail("a beat changed while it waited for decN_ready");
        end
      end
      if (prev_transfer && beat != 0 && ready && !valid) begin
        fail($sformatf("gap before beat %0d while decN_ready is high", beat));
      end
      if (!ready) begin
        ready_dropped = 1'b1;
      end
      if (valid && beat == 0 && !(prev_valid && !prev_ready)) begin
        offer_time = $realtime;
        offer_after_idle = !prev_valid;
      end

      // Take a beat
      if (transfer) begin
        if (first && beat != 0) begin
          fail($sformatf("decN_first on beat %0d", beat));
          beat = 0;
        end
        if (!first && beat == 0) begin
          fail("beat 0 without decN_first");
        end
        if (beat == 0) begin
          codeword_crc = '1;
          first_time = $realtime;
          first_cycle = cycle;
          first_after_idle = offer_after_idle && prev_ready;
          interval_clean = !ready_dropped;
          ready_dropped = 1'b0;
        end
        beats[beat] = current;
        beat_crcs[beat] = ~crc_update('1, {3'b000, current});
        codeword_crc = crc_update(codeword_crc, {3'b000, current});
        if (beat == BEATS - 1) begin
          finish_codeword();
          beat = 0;
        end else begin
          beat++;
        end
      end

      prev_valid = valid;
      prev_transfer = transfer;
      prev_beat = current;
    end
    prev_ready = ready;
  end

  // Account for every expected codeword and event at the end
  initial begin
    int missing;
    int kind;
    #(1.0);
    #(end_time - $realtime);
    if (beat != 0) begin
      fail($sformatf("codeword unfinished at the end, %0d beats taken", beat));
    end
    missing = 0;
    for (int index = next; index < expected; index++) begin
      kind = kind_of(index);
      if (kind == MUST_LEAVE) begin
        missing++;
        if (missing <= 3) begin
          fail($sformatf("expected codeword %0d never left", index));
        end
      end else if (kind == MAY_DROP || kind == MUST_DROP) begin
        drops_used++;
      end else begin
        vanished++;
      end
    end
    if (drops_used > drops_seen) begin
      fail($sformatf("%0d codewords are missing, but decN_drop pulsed %0d times", drops_used, drops_seen));
    end
    if (drops_seen < drop_min || drops_seen > drop_max) begin
      fail($sformatf("decN_drop pulsed %0d times, expected %0d to %0d", drops_seen, drop_min, drop_max));
    end
    if (realigns_seen < realign_min || realigns_seen > realign_max) begin
      fail($sformatf("decN_realign pulsed %0d times, expected %0d to %0d",
                     realigns_seen, realign_min, realign_max));
    end
    if ((flags & FLAG_SYNDROMES) != 0 && syndrome_checks < 4) begin
      fail($sformatf("only %0d codewords had their syndromes checked", syndrome_checks));
    end
    $display("lane %0d: %0d of %0d codewords left, %0d vanished, %0d drops, %0d realigns, latency %0.1f ns, %0d errors",
             LANE, matched, expected, vanished, drops_seen, realigns_seen, latency_max, errors);
    done = 1'b1;
  end

endmodule
