// Viterbi path metric bank

module viterbi_metric_bank (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [7:0]       group_enable,
  input  logic [7:0][9:0]  metric_in,
  output logic [63:0][9:0] metric_out
);

  // Write group k holds states 4k to 4k+3 and 4k+32 to 4k+35
  for (genvar k = 0; k < 8; k++) begin : g_group
    logic [7:0][9:0] group_metric;
    logic group_clk;

    clock_gate u_group_gate (
      .clk(clk),
      .enable(group_enable[k]),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_metric <= metric_in;
    end

    for (genvar q = 0; q < 4; q++) begin : g_state
      assign metric_out[4 * k + q] = group_metric[q];
      assign metric_out[32 + 4 * k + q] = group_metric[4 + q];
    end
  end

endmodule
