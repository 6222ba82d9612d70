// Search engine

module search_engine #(
  parameter int LANES = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rx_reset,
  input  logic          rx_enable,
  input  logic [16:0]   threshold,
  input  logic [4:0]    pilot_position,
  input  logic [5:0]    pilot_bits,
  input  logic [10:0]   search_lag,
  input  logic          col_done,
  input  logic [10:0]   col_ptr,
  input  logic          one_shot_start,
  input  logic [10:0]   one_shot_anchor,
  input  logic          history_clear,
  output logic          busy,
  output logic [2:0]    list_count,
  output logic          search_skipped,
  output logic          cand_dropped,
  output logic          srch_req,
  output logic [10:0]   srch_addr,
  output logic [7:0]    srch_bank_en,
  input  logic          srch_grant,
  input  logic [511:0]  bank_q,
  input  logic          pat_dem_req,
  input  logic [8:0]    pat_dem_addr,
  output logic          pat_dem_grant,
  input  logic          pat_hst_req,
  input  logic [8:0]    pat_hst_addr,
  input  logic [31:0]   pat_hst_wdata,
  output logic          pat_hst_grant,
  output logic [31:0]   pat_rdata,
  output logic          cand_valid,
  input  logic          cand_take,
  output logic [16:0]   cand_score,
  output logic [4:0]    cand_pattern,
  output logic [4:0]    cand_offset,
  output logic [10:0]   cand_anchor,
  output logic [16:0]   cand_freq_i,
  output logic [16:0]   cand_freq_q
);

  // A burst end unit serves up to six lanes, since burst ends are six reads apart
  localparam int UNITS = (LANES + 5) / 6;
  localparam int UNIT_LANES = LANES / UNITS;

  // Sequencer
  logic        pipeline_active;
  logic        search_start;
  logic [10:0] start_anchor;
  logic [10:0] anchor;
  logic        search_end;
  logic        search_one_shot;
  logic [16:0] search_threshold;
  logic        pat_srch_req;
  logic [8:0]  pat_srch_addr;
  logic        read_valid;
  logic [3:0]  read_bank;
  logic [2:0]  read_bin;
  logic        read_first;
  logic        read_last;
  logic        read_ratio;
  logic        read_burst_first;
  logic        read_burst_last;
  logic [4:0]  det_pattern;
  logic [4:0]  offset_base;

  search_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_reset(rx_reset),
    .rx_enable(rx_enable),
    .threshold(threshold),
    .pilot_position(pilot_position),
    .pilot_bits(pilot_bits),
    .search_lag(search_lag),
    .col_done(col_done),
    .col_ptr(col_ptr),
    .one_shot_start(one_shot_start),
    .one_shot_anchor(one_shot_anchor),
    .pipeline_active(pipeline_active),
    .busy(busy),
    .search_skipped(search_skipped),
    .search_start(search_start),
    .start_anchor(start_anchor),
    .anchor(anchor),
    .search_end(search_end),
    .search_one_shot(search_one_shot),
    .search_threshold(search_threshold),
    .srch_req(srch_req),
    .srch_addr(srch_addr),
    .srch_bank_en(srch_bank_en),
    .srch_grant(srch_grant),
    .pat_req(pat_srch_req),
    .pat_addr(pat_srch_addr),
    .pat_rdata(pat_rdata),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_bin(read_bin),
    .read_first(read_first),
    .read_last(read_last),
    .read_ratio(read_ratio),
    .read_burst_first(read_burst_first),
    .read_burst_last(read_burst_last),
    .cand_pattern(det_pattern),
    .cand_offset_base(offset_base)
  );

  // Pattern memory
  pattern_memory u_pattern_memory (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .search_req(pat_srch_req),
    .search_addr(pat_srch_addr),
    .dem_req(pat_dem_req),
    .dem_addr(pat_dem_addr),
    .dem_grant(pat_dem_grant),
    .host_req(pat_hst_req),
    .host_addr(pat_hst_addr),
    .host_wdata(pat_hst_wdata),
    .host_grant(pat_hst_grant),
    .rdata(pat_rdata)
  );

  // Window and bin select
  logic [LANES*10-1:0] samples;
  logic                sample_valid;
  logic                sample_first;
  logic                sample_last;
  logic                sample_ratio;
  logic                sample_burst_first;
  logic                sample_burst_last;
  logic                select_active;

  search_window_select #(
    .LANES(LANES)
  ) u_window_select (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_reset(rx_reset),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_bin(read_bin),
    .read_first(read_first),
    .read_last(read_last),
    .read_ratio(read_ratio),
    .read_burst_first(read_burst_first),
    .read_burst_last(read_burst_last),
    .bank_q(bank_q),
    .samples(samples),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_ratio(sample_ratio),
    .sample_burst_first(sample_burst_first),
    .sample_burst_last(sample_burst_last),
    .active(select_active)
  );

  // Lanes
  logic [LANES*13-1:0] burst_sum_i;
  logic [LANES*13-1:0] burst_sum_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    search_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .sample(samples[10 * l +: 10]),
      .sample_valid(sample_valid),
      .sample_first(sample_first),
      .sample_last(sample_last),
      .sample_ratio(sample_ratio),
      .burst_sum_i(burst_sum_i[13 * l +: 13]),
      .burst_sum_q(burst_sum_q[13 * l +: 13])
    );
  end

  // Burst end units
  logic [UNITS-1:0] unit_hit;
  logic [UNITS-1:0] unit_active;
  logic [4:0]       unit_offset [UNITS];
  logic [16:0]      unit_score [UNITS];
  logic [16:0]      unit_freq_i [UNITS];
  logic [16:0]      unit_freq_q [UNITS];

  // Later units start late and wait, so detections leave in offset order
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    search_burst_end #(
      .LANES(UNIT_LANES),
      .START_DELAY(u * (6 - UNIT_LANES)),
      .OUTPUT_DELAY(u * (2 * UNIT_LANES - 6)),
      .FIRST_LANE(u * UNIT_LANES)
    ) u_burst_end (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rx_reset(rx_reset),
      .burst_valid(sample_last),
      .burst_first(sample_burst_first),
      .burst_last(sample_burst_last),
      .burst_sum_i(burst_sum_i[13 * UNIT_LANES * u +: 13 * UNIT_LANES]),
      .burst_sum_q(burst_sum_q[13 * UNIT_LANES * u +: 13 * UNIT_LANES]),
      .threshold(search_threshold),
      .offset_base(offset_base),
      .hit(unit_hit[u]),
      .hit_offset(unit_offset[u]),
      .score(unit_score[u]),
      .freq_i(unit_freq_i[u]),
      .freq_q(unit_freq_q[u]),
      .active(unit_active[u])
    );
  end

  assign pipeline_active = select_active | (|unit_active);

  // Merge the detections, at most one a cycle
  logic        det_valid;
  logic [16:0] det_score;
  logic [16:0] det_freq_i;
  logic [16:0] det_freq_q;
  logic [4:0]  det_offset;

  always_comb begin
    det_score = 17'd0;
    det_freq_i = 17'd0;
    det_freq_q = 17'd0;
    det_offset = 5'd0;
    for (int u = 0; u < UNITS; u++) begin
      det_score = det_score | (unit_score[u] & {17{unit_hit[u]}});
      det_freq_i = det_freq_i | (unit_freq_i[u] & {17{unit_hit[u]}});
      det_freq_q = det_freq_q | (unit_freq_q[u] & {17{unit_hit[u]}});
      det_offset = det_offset | (unit_offset[u] & {5{unit_hit[u]}});
    end
  end

  assign det_valid = |unit_hit;

  // Candidate list and history
  candidate_list u_candidate_list (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_reset(rx_reset),
    .rx_enable(rx_enable),
    .history_clear(history_clear),
    .search_start(search_start),
    .one_shot_start(one_shot_start),
    .start_anchor(start_anchor),
    .anchor(anchor),
    .search_end(search_end),
    .search_one_shot(search_one_shot),
    .det_valid(det_valid),
    .det_score(det_score),
    .det_freq_i(det_freq_i),
    .det_freq_q(det_freq_q),
    .det_offset(det_offset),
    .det_pattern(det_pattern),
    .cand_valid(cand_valid),
    .cand_take(cand_take),
    .cand_score(cand_score),
    .cand_pattern(cand_pattern),
    .cand_offset(cand_offset),
    .cand_anchor(cand_anchor),
    .cand_freq_i(cand_freq_i),
    .cand_freq_q(cand_freq_q),
    .list_count(list_count),
    .cand_dropped(cand_dropped)
  );

endmodule
