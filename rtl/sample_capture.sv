// Sample bus capture

module sample_capture (
  input  logic          smp_clk_rise,
  input  logic          smp_clk_fall,
  input  logic          smp_rst_n,
  input  logic [11:0]   smp_data,
  input  logic          clk,
  input  logic          rst_n,
  output logic          sample_valid,
  output logic [11:0]   sample_i,
  output logic [11:0]   sample_q
);

endmodule
