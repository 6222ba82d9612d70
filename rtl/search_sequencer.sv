// Search sequencer

module search_sequencer #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_reset,
  input  logic        rx_enable,
  input  logic [16:0] threshold,
  input  logic [4:0]  pilot_position,
  input  logic [5:0]  pilot_bits,
  input  logic [10:0] search_lag,
  input  logic        col_done,
  input  logic [10:0] col_ptr,
  input  logic        one_shot_start,
  input  logic [10:0] one_shot_anchor,
  input  logic        pipeline_active,
  output logic        busy,
  output logic        search_skipped,
  output logic        search_start,
  output logic [10:0] start_anchor,
  output logic [10:0] anchor,
  output logic        search_end,
  output logic        search_one_shot,
  output logic [16:0] search_threshold,
  output logic        srch_req,
  output logic [10:0] srch_addr,
  output logic [7:0]  srch_bank_en,
  input  logic        srch_grant,
  output logic        pat_req,
  output logic [8:0]  pat_addr,
  input  logic [31:0] pat_rdata,
  output logic        read_valid,
  output logic [3:0]  read_bank,
  output logic [2:0]  read_bin,
  output logic        read_first,
  output logic        read_last,
  output logic        read_ratio,
  output logic        read_burst_first,
  output logic        read_burst_last,
  output logic [4:0]  cand_pattern,
  output logic [4:0]  cand_offset_base
);

  localparam logic [4:0] GROUP_LAST = 5'(24 - LANES);
  localparam logic [4:0] GROUP_STEP = 5'(LANES);

  function automatic logic [3:0] bank_of(input logic [5:0] bin);
    bank_of = 4'd0;
    for (int b = 1; b < 10; b++) begin
      if (bin >= 6'(6 * b)) begin
        bank_of = 4'(b);
      end
    end
  endfunction

  // Column triggers
  logic        column_trigger;
  logic [10:0] column_anchor;
  logic        trigger_pending;
  logic [10:0] trigger_anchor;
  logic        trigger_start;
  logic        trigger_clk;

  assign column_trigger = col_done & rx_enable;
  // Newest column less the lag: col_ptr - 1 - search_lag
  assign column_anchor = col_ptr + ~search_lag;
  assign trigger_start = trigger_pending & rx_enable & ~busy;
  assign search_start = trigger_start | one_shot_start;
  assign start_anchor = one_shot_start ? one_shot_anchor : trigger_anchor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_pending <= 1'b0;
      search_skipped <= 1'b0;
    end else begin
      search_skipped <= column_trigger & trigger_pending & ~trigger_start;
      if (rx_reset | ~rx_enable) begin
        trigger_pending <= 1'b0;
      end else if (column_trigger) begin
        trigger_pending <= 1'b1;
      end else if (trigger_start) begin
        trigger_pending <= 1'b0;
      end
    end
  end

  clock_gate u_trigger_gate (
    .clk(clk),
    .enable(column_trigger),
    .test_enable(scan_en),
    .gated_clk(trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    trigger_anchor <= column_anchor;
  end

  // Capture the search settings at the start
  logic        start_clk;
  logic [10:0] pilot_anchor;
  logic [5:0]  search_pilot_bits;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(search_start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor <= 11'd0;
      search_one_shot <= 1'b0;
    end else begin
      anchor <= start_anchor;
      search_one_shot <= one_shot_start;
    end
  end

  always_ff @(posedge start_clk) begin
    pilot_anchor <= start_anchor + 11'(pilot_position);
    search_threshold <= threshold;
    search_pilot_bits <= pilot_bits;
  end

  // Sequencer state, one-hot with all zero for idle
  logic state_fetch;
  logic state_run;
  logic state_drain;
  logic accept;
  logic word_ready;
  logic setup;
  logic [2:0] pilot;
  logic [4:0] burst;
  logic [4:0] group_base;
  logic [4:0] pattern;
  logic burst_done;
  logic last_burst;
  logic last_group;
  logic last_read;
  logic tag_valid;

  assign srch_req = state_run;
  assign accept = state_run & srch_grant;
  assign burst_done = (pilot == 3'd5);
  assign last_burst = (burst == 5'd23);
  assign last_group = (group_base == GROUP_LAST);
  assign last_read = burst_done & last_burst & last_group & (pattern == 5'd31);
  assign setup = (state_fetch & word_ready) | (accept & burst_done & ~last_read);
  assign search_end = state_drain & ~tag_valid & ~read_valid & ~pipeline_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_fetch <= 1'b0;
      state_run <= 1'b0;
      state_drain <= 1'b0;
      busy <= 1'b0;
    end else if (rx_reset) begin
      state_fetch <= 1'b0;
      state_run <= 1'b0;
      state_drain <= 1'b0;
      busy <= 1'b0;
    end else if (search_start) begin
      state_fetch <= 1'b1;
      busy <= 1'b1;
    end else if (state_fetch & word_ready) begin
      state_fetch <= 1'b0;
      state_run <= 1'b1;
    end else if (accept & last_read) begin
      state_run <= 1'b0;
      state_drain <= 1'b1;
    end else if (search_end) begin
      state_drain <= 1'b0;
      busy <= 1'b0;
    end
  end

  // Loop counters: pattern, offset group, burst, pilot
  logic [4:0] burst_next;
  logic [4:0] group_next;
  logic [4:0] pattern_next;

  assign burst_next = last_burst ? 5'd0 : burst + 5'd1;
  assign group_next = (last_burst & last_group) ? 5'd0 : (last_burst ? group_base + GROUP_STEP : group_base);
  assign pattern_next = (last_burst & last_group) ? pattern + 5'd1 : pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot <= 3'd0;
      burst <= 5'd0;
      group_base <= 5'd0;
      pattern <= 5'd0;
    end else if (search_start) begin
      pilot <= 3'd0;
      burst <= 5'd0;
      group_base <= 5'd0;
      pattern <= 5'd0;
    end else if (accept) begin
      if (burst_done) begin
        pilot <= 3'd0;
        burst <= burst_next;
        group_base <= group_next;
        pattern <= pattern_next;
      end else begin
        pilot <= pilot + 3'd1;
      end
    end
  end

  // Pattern words, read one pair of bursts ahead
  logic [4:0]  prefetch_pattern;
  logic [8:0]  prefetch_addr;
  logic        read_wait;
  logic        read_capture;
  logic        word_clk;
  logic [31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pat_req <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      pat_req <= search_start | (accept & burst_done & ~burst[0]);
      read_wait <= pat_req & ~rx_reset;
      read_capture <= read_wait & ~rx_reset;
      word_ready <= read_capture & state_fetch;
    end
  end

  // Word 0 of the next candidate follows burst 22
  assign prefetch_pattern = last_group ? pattern + 5'd1 : pattern;
  assign prefetch_addr = (burst == 5'd22) ? {prefetch_pattern, 4'd0} : {pattern, burst[4:1] + 4'd1};

  always_ff @(posedge clk) begin
    if (search_start) begin
      pat_addr <= 9'd0;
    end else if (accept & burst_done & ~burst[0]) begin
      pat_addr <= prefetch_addr;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(read_capture),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= pat_rdata;
  end

  // Burst setup: column and bank window of the next burst
  logic [15:0] entry;
  logic [4:0]  setup_group;
  logic [5:0]  first_bin;
  logic [3:0]  first_bank;
  logic [3:0]  last_bank;
  logic [3:0]  window_bank;
  logic [2:0]  window_bin;

  assign entry = (state_run & ~burst[0]) ? word[31:16] : word[15:0];
  assign setup_group = state_run ? group_next : group_base;
  assign first_bin = {1'b0, entry[15:11]} + {1'b0, setup_group};
  assign first_bank = bank_of(first_bin);
  assign last_bank = bank_of(first_bin + 6'(LANES - 1));

  always_ff @(posedge clk) begin
    if (setup) begin
      srch_addr <= pilot_anchor - entry[10:0];
    end else if (accept) begin
      srch_addr <= srch_addr + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      window_bank <= first_bank;
      window_bin <= 3'(first_bin - 6'(6 * first_bank));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_bank_en <= 8'd0;
    end else if (setup) begin
      for (int b = 0; b < 8; b++) begin
        srch_bank_en[b] <= (4'(b) >= first_bank) & (4'(b) <= last_bank);
      end
    end
  end

  // Read tags, stages 2 and 3
  logic       ratio;
  logic [5:0] ratios;
  logic [3:0] tag_bank;
  logic [2:0] tag_bin;
  logic       tag_first;
  logic       tag_last;
  logic       tag_ratio;
  logic       tag_burst_first;
  logic       tag_burst_last;

  assign ratios = {search_pilot_bits[5:1] ^ search_pilot_bits[4:0], 1'b0};
  assign ratio = ratios[pilot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (rx_reset) begin
      tag_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      tag_valid <= accept;
      read_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_bank <= window_bank;
    tag_bin <= window_bin;
    tag_first <= (pilot == 3'd1);
    tag_last <= burst_done;
    tag_ratio <= ratio;
    tag_burst_first <= (burst == 5'd0);
    tag_burst_last <= last_burst;
    read_bank <= tag_bank;
    read_bin <= tag_bin;
    read_first <= tag_first;
    read_last <= tag_last;
    read_ratio <= tag_ratio;
    read_burst_first <= tag_burst_first;
    read_burst_last <= tag_burst_last;
  end

  // Hold the candidate identity until its detections are listed
  logic candidate_clk;

  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(accept & burst_done & last_burst),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    cand_pattern <= pattern;
    cand_offset_base <= group_base;
  end

endmodule
