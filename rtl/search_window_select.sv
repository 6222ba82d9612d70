// Search window and bin select

module search_window_select #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                rx_reset,
  input  logic                read_valid,
  input  logic [3:0]          read_bank,
  input  logic [2:0]          read_bin,
  input  logic                read_first,
  input  logic                read_last,
  input  logic                read_ratio,
  input  logic                read_burst_first,
  input  logic                read_burst_last,
  input  logic [511:0]        bank_q,
  output logic [LANES*10-1:0] samples,
  output logic                sample_valid,
  output logic                sample_first,
  output logic                sample_last,
  output logic                sample_ratio,
  output logic                sample_burst_first,
  output logic                sample_burst_last,
  output logic                active
);

  localparam int SLOTS = (LANES + 10) / 6;
  localparam int WINDOW = LANES + 5;

  // Decode the selects of the word that arrives next cycle
  logic       select_valid;
  logic [SLOTS-1:0][2:0] slot_bank;
  logic [LANES-1:0][5:0] lane_select;
  logic       select_first;
  logic       select_last;
  logic       select_ratio;
  logic       select_burst_first;
  logic       select_burst_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid & ~rx_reset;
    end
  end

  // Bins at 48 and above get no select and read as zero
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_bank[s] <= 3'(read_bank + 4'(s));
    end
    for (int l = 0; l < LANES; l++) begin
      if (7'(6 * read_bank) + 7'(read_bin) + 7'(l) < 7'd48) begin
        lane_select[l] <= 6'd1 << read_bin;
      end else begin
        lane_select[l] <= 6'd0;
      end
    end
    select_first <= read_first;
    select_last <= read_last;
    select_ratio <= read_ratio;
    select_burst_first <= read_burst_first;
    select_burst_last <= read_burst_last;
  end

  // Select the window: 4:1 in each channel, then 2:1 between channels
  logic [63:0] bank_word [8];
  logic [63:0] channel_upper [SLOTS];
  logic [63:0] channel_lower [SLOTS];
  logic [63:0] window_word [SLOTS];
  logic [9:0]  window_bin [WINDOW];
  logic [9:0]  lane_bin [LANES];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_word[b] = bank_q[64 * b +: 64];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [1:0] bank_select;
    logic       channel_select;

    assign bank_select = slot_bank[s][1:0];
    assign channel_select = slot_bank[s][2];
    assign channel_upper[s] = bank_word[{1'b0, bank_select}];
    assign channel_lower[s] = bank_word[{1'b1, bank_select}];
    assign window_word[s] = channel_select ? channel_lower[s] : channel_upper[s];
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    assign window_bin[i] = window_word[i / 6][10 * (i % 6) +: 10];
  end

  // Select each lane's bin
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bin[l] = 10'd0;
      for (int k = 0; k < 6; k++) begin
        lane_bin[l] = lane_bin[l] | (window_bin[l + k] & {10{lane_select[l][k]}});
      end
    end
  end

  // Lane input registers
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(select_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int l = 0; l < LANES; l++) begin
      samples[10 * l +: 10] <= lane_bin[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= select_valid & ~rx_reset;
      sample_last <= select_valid & select_last & ~rx_reset;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= select_first;
    sample_ratio <= select_ratio;
    sample_burst_first <= select_burst_first;
    sample_burst_last <= select_burst_last;
  end

  assign active = select_valid | sample_valid;

endmodule
