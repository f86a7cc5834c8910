// Lane reliability classes

module lane_classify
  import fecrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [99:0] in_suspect,
  output logic [39:0] word_class,
  output logic        count_valid,
  output logic        count_first,
  output logic        count_last,
  output logic [59:0] count,
  output logic [1:0]  threshold
);

  // Tallies saturate one above the cap, which is all the threshold needs.
  localparam int TALLY_MAX = ERASE_CAP + 1;
  localparam int TALLY_BITS = $clog2(TALLY_MAX + 1);
  localparam logic [TALLY_BITS-1:0] CAP = TALLY_BITS'(ERASE_CAP);

  logic [19:0][2:0] suspect_count;

  // Count the suspect PAM4 symbols of each RS symbol
  always_comb begin
    for (int s = 0; s < WORD_SYMBOLS; s++) begin
      suspect_count[s] = 3'(in_suspect[5*s]) + 3'(in_suspect[5*s+1]) + 3'(in_suspect[5*s+2])
                       + 3'(in_suspect[5*s+3]) + 3'(in_suspect[5*s+4]);
      word_class[2*s+1 -: 2] = (suspect_count[s] >= 3'd3) ? 2'd3 : suspect_count[s][1:0];
    end
  end

  // Register the counts for the chase list and the tallies
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last <= 1'b0;
    end else begin
      count_valid <= in_valid;
      count_first <= in_valid && in_first;
      count_last <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    count <= suspect_count;
  end

  // Count the symbols of each class in the word
  logic [4:0] word_ge1;
  logic [4:0] word_ge2;
  logic [4:0] word_eq3;

  always_comb begin
    word_ge1 = 5'd0;
    word_ge2 = 5'd0;
    word_eq3 = 5'd0;
    for (int s = 0; s < WORD_SYMBOLS; s++) begin
      word_ge1 = word_ge1 + 5'(count[3*s+2 -: 3] != 3'd0);
      word_ge2 = word_ge2 + 5'(count[3*s+2 -: 3] >= 3'd2);
      word_eq3 = word_eq3 + 5'(count[3*s+2 -: 3] >= 3'd3);
    end
  end

  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic [4:0] sum_ge1;
  logic [4:0] sum_ge2;
  logic [4:0] sum_eq3;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= count_valid;
      sum_first <= count_first;
      sum_last <= count_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_ge1 <= word_ge1;
    sum_ge2 <= word_ge2;
    sum_eq3 <= word_eq3;
  end

  // Accumulate the codeword tallies
  logic [TALLY_BITS-1:0] tally_ge1;
  logic [TALLY_BITS-1:0] tally_ge2;
  logic [TALLY_BITS-1:0] tally_eq3;
  logic                  tally_done;

  function automatic logic [TALLY_BITS-1:0] tally_add(input logic [TALLY_BITS-1:0] tally,
                                                     input logic [4:0] amount);
    logic [TALLY_BITS+4:0] total;
    total = (TALLY_BITS+5)'(tally) + (TALLY_BITS+5)'(amount);
    if (total > (TALLY_BITS+5)'(TALLY_MAX)) begin
      total = (TALLY_BITS+5)'(TALLY_MAX);
    end
    return total[TALLY_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      tally_done <= 1'b0;
    end else begin
      tally_done <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      tally_ge1 <= tally_add(sum_first ? '0 : tally_ge1, sum_ge1);
      tally_ge2 <= tally_add(sum_first ? '0 : tally_ge2, sum_ge2);
      tally_eq3 <= tally_add(sum_first ? '0 : tally_eq3, sum_eq3);
    end
  end

  // Pick the lowest class whose tally fits under the cap
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 2'd0;
    end else if (tally_done) begin
      if (tally_ge1 <= CAP) begin
        threshold <= 2'd1;
      end else if (tally_ge2 <= CAP) begin
        threshold <= 2'd2;
      end else if (tally_eq3 <= CAP) begin
        threshold <= 2'd3;
      end else begin
        threshold <= 2'd0;
      end
    end
  end

endmodule
