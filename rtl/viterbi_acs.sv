// Viterbi add-compare-select unit

module viterbi_acs (
  input  logic       start,
  input  logic       start_high,
  input  logic       hold_even,
  input  logic [9:0] metric_even,
  input  logic [9:0] metric_odd,
  input  logic [5:0] branch_even,
  input  logic [5:0] branch_odd,
  input  logic [6:0] branch_delta,
  output logic [9:0] metric_new,
  output logic       decision
);

  logic [9:0] sum_even;
  logic [9:0] sum_odd;
  logic [9:0] delta_wide;
  logic [9:0] difference;
  logic [9:0] survivor;

  // Add
  assign sum_even = metric_even + {4'd0, branch_even};
  assign sum_odd = metric_odd + {4'd0, branch_odd};

  // Compare modulo 1024
  // The branch difference comes precomputed, so the sign of the candidate
  // difference needs one carry chain that runs beside the two adds.
  assign delta_wide = {{3{branch_delta[6]}}, branch_delta};
  assign difference = metric_odd - metric_even + delta_wide;
  assign decision = difference[9] & ~hold_even;

  // Select
  assign survivor = decision ? sum_odd : sum_even;

  // Load the start metric in the prologue step
  assign metric_new = start ? {1'b0, start_high, 8'd0} : survivor;

endmodule
