// FFT channelizer

module channelizer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rx_reset,
  input  logic          rx_enable,
  input  logic [3:0]    fft_shift,
  input  logic          sample_valid,
  input  logic [11:0]   sample_i,
  input  logic [11:0]   sample_q,
  output logic          col_req,
  input  logic          col_grant,
  output logic [511:0]  col_words
);

endmodule
