// Host link

module host_link (
  input  logic          hst_clk,
  input  logic          hst_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    hst_in_data,
  input  logic          hst_in_valid,
  output logic          hst_in_ready,
  output logic [7:0]    hst_out_data,
  output logic          hst_out_valid,
  input  logic          hst_out_ready,
  output logic          in_valid,
  output logic [8:0]    in_data,
  input  logic          in_pop,
  input  logic          out_push,
  input  logic [7:0]    out_data,
  output logic          out_full
);

endmodule
