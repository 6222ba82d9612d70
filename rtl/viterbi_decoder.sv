// Viterbi decoder

module viterbi_decoder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rx_reset,
  output logic          busy,
  input  logic          frame_valid,
  input  logic          frame_half,
  output logic          frame_take,
  input  logic [16:0]   frame_score,
  input  logic [4:0]    frame_pattern,
  input  logic [4:0]    frame_offset,
  input  logic [10:0]   frame_anchor,
  input  logic [16:0]   frame_freq_i,
  input  logic [16:0]   frame_freq_q,
  output logic          half_release,
  output logic          release_half,
  output logic          soft_rd,
  output logic [8:0]    soft_addr,
  input  logic [15:0]   soft_rdata,
  output logic          report_valid,
  input  logic          report_take,
  input  logic          report_sending,
  output logic [16:0]   report_score,
  output logic [4:0]    report_pattern,
  output logic [4:0]    report_offset,
  output logic [10:0]   report_anchor,
  output logic [16:0]   report_freq_i,
  output logic [16:0]   report_freq_q,
  output logic          report_crc_ok,
  output logic [215:0]  report_payload
);

endmodule
