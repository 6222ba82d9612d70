// Malambo-UNB core

module malambo_core #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        hst_clk,
  input  logic        smp_clk,
  input  logic        rst_n,
  input  logic        tst_mode,
  input  logic        tst_scan_en,
  input  logic [11:0] smp_data,
  input  logic [7:0]  hst_in_data,
  input  logic        hst_in_valid,
  output logic        hst_in_ready,
  output logic [7:0]  hst_out_data,
  output logic        hst_out_valid,
  input  logic        hst_out_ready,
  output logic        sts_busy,
  output logic        sts_irq
);

  // Clocks
  logic hst_clk_int;
  logic smp_clk_n;
  logic smp_clk_rise;
  logic smp_clk_fall;

  clock_mux u_hst_clk_mux (
    .func_clk(hst_clk),
    .test_clk(core_clk),
    .test_mode(tst_mode),
    .clk_out(hst_clk_int)
  );

  clock_mux u_smp_rise_mux (
    .func_clk(smp_clk),
    .test_clk(core_clk),
    .test_mode(tst_mode),
    .clk_out(smp_clk_rise)
  );

  clock_inverter u_smp_clk_inv (
    .clk_in(smp_clk),
    .clk_out(smp_clk_n)
  );

  clock_mux u_smp_fall_mux (
    .func_clk(smp_clk_n),
    .test_clk(core_clk),
    .test_mode(tst_mode),
    .clk_out(smp_clk_fall)
  );

  // Resets
  logic core_rst_n;
  logic hst_rst_n;
  logic smp_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(tst_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_hst_reset (
    .clk(hst_clk_int),
    .rst_n_in(rst_n),
    .test_mode(tst_mode),
    .rst_n_out(hst_rst_n)
  );

  reset_sync u_smp_reset (
    .clk(smp_clk_rise),
    .rst_n_in(rst_n),
    .test_mode(tst_mode),
    .rst_n_out(smp_rst_n)
  );

  // Configuration and commands
  logic        rx_enable;
  logic [16:0] threshold;
  logic [4:0]  pilot_position;
  logic [5:0]  pilot_bits;
  logic [10:0] search_lag;
  logic [3:0]  fft_shift;
  logic [2:0]  freq_shift;
  logic        rx_reset;
  logic        col_ptr_load;
  logic [10:0] col_ptr_value;
  logic        clear_start;
  logic        one_shot_start;
  logic [10:0] one_shot_anchor;

  // Samples
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  // Ring port
  logic         col_req;
  logic         col_grant;
  logic [511:0] col_words;
  logic [10:0]  col_ptr;
  logic         col_done;
  logic         clear_busy;
  logic         srch_req;
  logic [10:0]  srch_addr;
  logic [7:0]   srch_bank_en;
  logic         srch_grant;
  logic         dem_req;
  logic [10:0]  dem_addr;
  logic [2:0]   dem_bank;
  logic         dem_grant;
  logic         hst_req;
  logic         hst_write;
  logic [10:0]  hst_addr;
  logic [2:0]   hst_bank;
  logic [63:0]  hst_wdata;
  logic         hst_grant;
  logic [511:0] bank_q;

  // Pattern memory ports
  logic        pat_dem_req;
  logic [8:0]  pat_dem_addr;
  logic        pat_dem_grant;
  logic        pat_hst_req;
  logic [8:0]  pat_hst_addr;
  logic [31:0] pat_hst_wdata;
  logic        pat_hst_grant;
  logic [31:0] pat_rdata;

  // Detections
  logic        search_busy;
  logic [2:0]  list_count;
  logic        search_skipped;
  logic        cand_dropped;
  logic        cand_valid;
  logic        cand_take;
  logic [16:0] cand_score;
  logic [4:0]  cand_pattern;
  logic [4:0]  cand_offset;
  logic [10:0] cand_anchor;
  logic [16:0] cand_freq_i;
  logic [16:0] cand_freq_q;

  // Demodulator to decoder
  logic        demod_busy;
  logic        frame_valid;
  logic        frame_half;
  logic        frame_take;
  logic [16:0] frame_score;
  logic [4:0]  frame_pattern;
  logic [4:0]  frame_offset;
  logic [10:0] frame_anchor;
  logic [16:0] frame_freq_i;
  logic [16:0] frame_freq_q;
  logic        half_release;
  logic        release_half;
  logic        soft_rd;
  logic [8:0]  soft_addr;
  logic [15:0] soft_rdata;

  // Reports
  logic         viterbi_busy;
  logic         report_valid;
  logic         report_take;
  logic         report_sending;
  logic [16:0]  report_score;
  logic [4:0]   report_pattern;
  logic [4:0]   report_offset;
  logic [10:0]  report_anchor;
  logic [16:0]  report_freq_i;
  logic [16:0]  report_freq_q;
  logic         report_crc_ok;
  logic [215:0] report_payload;

  // Host link FIFOs
  logic       in_valid;
  logic [8:0] in_data;
  logic       in_pop;
  logic       out_push;
  logic [7:0] out_data;
  logic       out_full;

  // Units
  sample_capture u_sample_capture (
    .smp_clk_rise(smp_clk_rise),
    .smp_clk_fall(smp_clk_fall),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  channelizer u_channelizer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(tst_scan_en),
    .rx_reset(rx_reset),
    .rx_enable(rx_enable),
    .fft_shift(fft_shift),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .col_req(col_req),
    .col_grant(col_grant),
    .col_words(col_words)
  );

  spectrogram_ring u_ring (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(tst_scan_en),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .col_ptr_load(col_ptr_load),
    .col_ptr_value(col_ptr_value),
    .col_ptr(col_ptr),
    .col_done(col_done),
    .col_req(col_req),
    .col_grant(col_grant),
    .col_words(col_words),
    .srch_req(srch_req),
    .srch_addr(srch_addr),
    .srch_bank_en(srch_bank_en),
    .srch_grant(srch_grant),
    .dem_req(dem_req),
    .dem_addr(dem_addr),
    .dem_bank(dem_bank),
    .dem_grant(dem_grant),
    .hst_req(hst_req),
    .hst_write(hst_write),
    .hst_addr(hst_addr),
    .hst_bank(hst_bank),
    .hst_wdata(hst_wdata),
    .hst_grant(hst_grant),
    .bank_q(bank_q)
  );

  search_engine #(
    .LANES(LANES)
  ) u_search (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(tst_scan_en),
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
    .history_clear(col_ptr_load),
    .busy(search_busy),
    .list_count(list_count),
    .search_skipped(search_skipped),
    .cand_dropped(cand_dropped),
    .srch_req(srch_req),
    .srch_addr(srch_addr),
    .srch_bank_en(srch_bank_en),
    .srch_grant(srch_grant),
    .bank_q(bank_q),
    .pat_dem_req(pat_dem_req),
    .pat_dem_addr(pat_dem_addr),
    .pat_dem_grant(pat_dem_grant),
    .pat_hst_req(pat_hst_req),
    .pat_hst_addr(pat_hst_addr),
    .pat_hst_wdata(pat_hst_wdata),
    .pat_hst_grant(pat_hst_grant),
    .pat_rdata(pat_rdata),
    .cand_valid(cand_valid),
    .cand_take(cand_take),
    .cand_score(cand_score),
    .cand_pattern(cand_pattern),
    .cand_offset(cand_offset),
    .cand_anchor(cand_anchor),
    .cand_freq_i(cand_freq_i),
    .cand_freq_q(cand_freq_q)
  );

  demodulator u_demod (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(tst_scan_en),
    .rx_reset(rx_reset),
    .pilot_position(pilot_position),
    .pilot_bits(pilot_bits),
    .freq_shift(freq_shift),
    .busy(demod_busy),
    .cand_valid(cand_valid),
    .cand_take(cand_take),
    .cand_score(cand_score),
    .cand_pattern(cand_pattern),
    .cand_offset(cand_offset),
    .cand_anchor(cand_anchor),
    .cand_freq_i(cand_freq_i),
    .cand_freq_q(cand_freq_q),
    .pat_req(pat_dem_req),
    .pat_addr(pat_dem_addr),
    .pat_grant(pat_dem_grant),
    .pat_rdata(pat_rdata),
    .dem_req(dem_req),
    .dem_addr(dem_addr),
    .dem_bank(dem_bank),
    .dem_grant(dem_grant),
    .bank_q(bank_q),
    .frame_valid(frame_valid),
    .frame_half(frame_half),
    .frame_take(frame_take),
    .frame_score(frame_score),
    .frame_pattern(frame_pattern),
    .frame_offset(frame_offset),
    .frame_anchor(frame_anchor),
    .frame_freq_i(frame_freq_i),
    .frame_freq_q(frame_freq_q),
    .half_release(half_release),
    .release_half(release_half),
    .soft_rd(soft_rd),
    .soft_addr(soft_addr),
    .soft_rdata(soft_rdata)
  );

  viterbi_decoder u_viterbi (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(tst_scan_en),
    .rx_reset(rx_reset),
    .busy(viterbi_busy),
    .frame_valid(frame_valid),
    .frame_half(frame_half),
    .frame_take(frame_take),
    .frame_score(frame_score),
    .frame_pattern(frame_pattern),
    .frame_offset(frame_offset),
    .frame_anchor(frame_anchor),
    .frame_freq_i(frame_freq_i),
    .frame_freq_q(frame_freq_q),
    .half_release(half_release),
    .release_half(release_half),
    .soft_rd(soft_rd),
    .soft_addr(soft_addr),
    .soft_rdata(soft_rdata),
    .report_valid(report_valid),
    .report_take(report_take),
    .report_sending(report_sending),
    .report_score(report_score),
    .report_pattern(report_pattern),
    .report_offset(report_offset),
    .report_anchor(report_anchor),
    .report_freq_i(report_freq_i),
    .report_freq_q(report_freq_q),
    .report_crc_ok(report_crc_ok),
    .report_payload(report_payload)
  );

  packet_engine u_packet (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(tst_scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_pop(in_pop),
    .out_push(out_push),
    .out_data(out_data),
    .out_full(out_full),
    .rx_enable(rx_enable),
    .threshold(threshold),
    .pilot_position(pilot_position),
    .pilot_bits(pilot_bits),
    .search_lag(search_lag),
    .fft_shift(fft_shift),
    .freq_shift(freq_shift),
    .rx_reset(rx_reset),
    .col_ptr_load(col_ptr_load),
    .col_ptr_value(col_ptr_value),
    .clear_start(clear_start),
    .one_shot_start(one_shot_start),
    .one_shot_anchor(one_shot_anchor),
    .col_ptr(col_ptr),
        .search_busy(search_busy),
    .list_count(list_count),
    .demod_busy(demod_busy),
    .viterbi_busy(viterbi_busy),
    .cand_taken(cand_take),
    .cand_dropped(cand_dropped),
    .search_skipped(search_skipped),
    .pat_hst_req(pat_hst_req),
    .pat_hst_addr(pat_hst_addr),
    .pat_hst_wdata(pat_hst_wdata),
    .pat_hst_grant(pat_hst_grant),
    .hst_req(hst_req),
    .hst_write(hst_write),
    .hst_addr(hst_addr),
    .hst_bank(hst_bank),
    .hst_wdata(hst_wdata),
    .hst_grant(hst_grant),
    .bank_q(bank_q),
    .report_valid(report_valid),
    .report_take(report_take),
    .report_sending(report_sending),
    .report_score(report_score),
    .report_pattern(report_pattern),
    .report_offset(report_offset),
    .report_anchor(report_anchor),
    .report_freq_i(report_freq_i),
    .report_freq_q(report_freq_q),
    .report_crc_ok(report_crc_ok),
    .report_payload(report_payload),
    .sts_busy(sts_busy),
    .sts_irq(sts_irq)
  );

  host_link u_host_link (
    .hst_clk(hst_clk_int),
    .hst_rst_n(hst_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(tst_scan_en),
    .hst_in_data(hst_in_data),
    .hst_in_valid(hst_in_valid),
    .hst_in_ready(hst_in_ready),
    .hst_out_data(hst_out_data),
    .hst_out_valid(hst_out_valid),
    .hst_out_ready(hst_out_ready),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_pop(in_pop),
    .out_push(out_push),
    .out_data(out_data),
    .out_full(out_full)
  );

endmodule
