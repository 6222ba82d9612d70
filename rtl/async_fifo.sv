// Dual-clock FIFO, 8 entries

module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_level,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 8;

  logic [3:0]       wr_bin;
  logic [3:0]       wr_bin_next;
  logic [3:0]       wr_gray;
  logic [3:0]       wr_gray_sync;
  logic [3:0]       rd_bin;
  logic [3:0]       rd_bin_next;
  logic [3:0]       rd_gray;
  logic [3:0]       rd_gray_sync;
  logic [3:0]       rd_bin_sync;
  logic [WIDTH-1:0] entry [DEPTH];

  // Advance the write pointer
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] value;

    assign entry_write = wr_en & (wr_bin[2:0] == i);

    clock_gate u_gate (
      .clk(wr_clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  // Bring the read pointer to the write side
  sync_2ff #(
    .WIDTH(4)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  assign rd_bin_sync[3] = rd_gray_sync[3];
  assign rd_bin_sync[2] = rd_bin_sync[3] ^ rd_gray_sync[2];
  assign rd_bin_sync[1] = rd_bin_sync[2] ^ rd_gray_sync[1];
  assign rd_bin_sync[0] = rd_bin_sync[1] ^ rd_gray_sync[0];

  // Count entries as the writer sees them, never fewer than there are
  assign wr_level = wr_bin - rd_bin_sync;

  // Bring the write pointer to the read side
  sync_2ff #(
    .WIDTH(4)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  // Advance the read pointer; rd_en comes only with rd_valid
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Show the oldest entry
  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data = entry[rd_bin[2:0]];

endmodule
