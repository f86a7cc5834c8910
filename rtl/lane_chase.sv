// Lane chase list

module lane_chase #(
  parameter int CHASE_DEPTH = fecrx_pkg::CHASE_DEPTH
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [59:0]               in_count,
  output logic                      list_valid,
  output logic [10*CHASE_DEPTH-1:0] list
);

  localparam int K = CHASE_DEPTH;
  localparam int N = fecrx_pkg::WORD_SYMBOLS;

  logic [N-1:0][2:0] key;

  assign key = in_count;

  // Compare every pair of slots once
  // A slot is behind a higher key, and behind an equal key in an earlier slot.
  logic [N-1:0][N-1:0] ahead;
  logic [N-1:0][4:0]   rank;

  always_comb begin
    ahead = '0;
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        ahead[i][j] = key[j] > key[i];
        ahead[j][i] = !ahead[i][j];
      end
    end
  end

  // Count the slots ahead of each slot
  always_comb begin
    for (int i = 0; i < N; i++) begin
      rank[i] = 5'd0;
      for (int j = 0; j < N; j++) begin
        rank[i] = rank[i] + 5'(ahead[i][j]);
      end
    end
  end

  // Track the position of slot 0
  logic [9:0] next_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_base <= 10'd0;
    end else if (in_valid) begin
      next_base <= (in_first ? 10'd0 : next_base) + 10'(N);
    end
  end

  logic              rank_valid;
  logic              rank_first;
  logic              rank_last;
  logic [9:0]        rank_base;
  logic [N-1:0][4:0] rank_q;
  logic [N-1:0][2:0] rank_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
      rank_first <= 1'b0;
      rank_last <= 1'b0;
    end else begin
      rank_valid <= in_valid;
      rank_first <= in_valid && in_first;
      rank_last <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    rank_base <= in_first ? 10'd0 : next_base;
    rank_q <= rank;
    rank_key <= key;
  end

  // Select the best K of the word by rank
  logic [K-1:0][2:0] best_key;
  logic [K-1:0][4:0] best_slot;

  always_comb begin
    for (int m = 0; m < K; m++) begin
      best_key[m] = 3'd0;
      best_slot[m] = 5'd0;
      for (int i = 0; i < N; i++) begin
        if (rank_q[i] == 5'(m)) begin
          best_key[m] = best_key[m] | rank_key[i];
          best_slot[m] = best_slot[m] | 5'(i);
        end
      end
    end
  end

  logic              word_valid;
  logic              word_first;
  logic              word_last;
  logic [9:0]        word_base;
  logic [K-1:0][2:0] word_key;
  logic [K-1:0][4:0] word_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= rank_valid;
      word_first <= rank_first;
      word_last <= rank_last;
    end
  end

  always_ff @(posedge clk) begin
    word_base <= rank_base;
    word_key <= best_key;
    word_slot <= best_slot;
  end

  // Merge the word into the running list in one cycle
  // Each entry's place is its own index plus the entries of the other list
  // ahead of it. List entries stay ahead of new ones on equal keys.
  logic [K-1:0][2:0] list_key;
  logic [K-1:0][9:0] list_pos;
  logic [K-1:0][2:0] old_key;
  logic [K-1:0][9:0] old_pos;
  logic [K-1:0][9:0] new_pos;
  logic [K-1:0][2:0] merged_key;
  logic [K-1:0][9:0] merged_pos;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      old_key[i] = word_first ? 3'd0 : list_key[i];
      old_pos[i] = word_first ? fecrx_pkg::CHASE_EMPTY : list_pos[i];
      new_pos[i] = (word_key[i] == 3'd0) ? fecrx_pkg::CHASE_EMPTY : word_base + 10'(word_slot[i]);
    end
  end

  always_comb begin
    logic [3:0] place;
    merged_key = '0;
    merged_pos = '0;
    for (int i = 0; i < K; i++) begin
      place = 4'(i);
      for (int j = 0; j < K; j++) begin
        place = place + 4'(word_key[j] > old_key[i]);
      end
      for (int m = 0; m < K; m++) begin
        if (place == 4'(m)) begin
          merged_key[m] = merged_key[m] | old_key[i];
          merged_pos[m] = merged_pos[m] | old_pos[i];
        end
      end
    end
    for (int j = 0; j < K; j++) begin
      place = 4'(j);
      for (int i = 0; i < K; i++) begin
        place = place + 4'(old_key[i] >= word_key[j]);
      end
      for (int m = 0; m < K; m++) begin
        if (place == 4'(m)) begin
          merged_key[m] = merged_key[m] | word_key[j];
          merged_pos[m] = merged_pos[m] | new_pos[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      list_key <= merged_key;
      list_pos <= merged_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= word_valid && word_last;
    end
  end

  assign list = list_pos;

endmodule
