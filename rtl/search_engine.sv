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

endmodule
