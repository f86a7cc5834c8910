// Lane word FIFO

module lane_fifo #(
  parameter int WIDTH = 392
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             scan_en,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ENTRIES = 4;

  logic [2:0]       write_count;
  logic [2:0]       write_gray;
  logic [2:0]       read_count;
  logic [2:0]       read_gray;
  logic [2:0]       write_gray_sync;
  logic [2:0]       read_gray_sync;
  logic [2:0]       read_count_sync;
  logic [2:0]       write_used;
  logic             write_enable;
  logic             read_enable;
  logic [2:0]       write_next;
  logic [2:0]       read_next;
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_clk;
  logic [WIDTH-1:0] entry [ENTRIES];
  logic             read_data_clk;

  // Bring each Gray pointer into the other domain
  synchronizer #(.WIDTH(3)) u_write_gray_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  synchronizer #(.WIDTH(3)) u_read_gray_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Count entries in use as the write side sees them
  assign read_count_sync[2] = read_gray_sync[2];
  assign read_count_sync[1] = read_gray_sync[2] ^ read_gray_sync[1];
  assign read_count_sync[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];
  assign write_used = write_count - read_count_sync;

  // A word's entry is seen free four or five lane cycles after it was
  // written, so in steady state four entries look used although the faster
  // core side read the oldest about two cycles before. Drop the word only
  // when five look used, which happens only while the read side is held in
  // reset or runs on the same clock in test mode.
  assign write_enable = !wr_rst && (write_used <= 3'd4);
  assign write_next = write_count + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Write each entry through its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_enable[i] = write_enable && (write_count[1:0] == i[1:0]);

    clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= wr_data;
    end

    assign entry[i] = stored;
  end

  // Read one word whenever the synchronized write pointer is ahead
  assign read_enable = !rd_rst && (read_gray != write_gray_sync);
  assign read_next = read_count + 3'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_count <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_enable;
      if (read_enable) begin
        read_count <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  clock_gate u_read_gate (
    .clk       (rd_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rd_data <= entry[read_count[1:0]];
  end

endmodule
