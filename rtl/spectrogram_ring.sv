// Spectrogram ring

module spectrogram_ring (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear_start,
  output logic          clear_busy,
  input  logic          col_ptr_load,
  input  logic [10:0]   col_ptr_value,
  output logic [10:0]   col_ptr,
  output logic          col_done,
  input  logic          col_req,
  output logic          col_grant,
  input  logic [511:0]  col_words,
  input  logic          srch_req,
  input  logic [10:0]   srch_addr,
  input  logic [7:0]    srch_bank_en,
  output logic          srch_grant,
  input  logic          dem_req,
  input  logic [10:0]   dem_addr,
  input  logic [2:0]    dem_bank,
  output logic          dem_grant,
  input  logic          hst_req,
  input  logic          hst_write,
  input  logic [10:0]   hst_addr,
  input  logic [2:0]    hst_bank,
  input  logic [63:0]   hst_wdata,
  output logic          hst_grant,
  output logic [511:0]  bank_q
);

endmodule
