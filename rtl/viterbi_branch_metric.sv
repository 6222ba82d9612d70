// Viterbi branch metric stage

module viterbi_branch_metric (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [11:0]     soft_bits,
  input  logic [2:0]      next_cycle,
  output logic [3:0][5:0] cost_code,
  output logic [3:0][5:0] cost_complement,
  output logic [3:0][6:0] delta_lower,
  output logic [3:0][6:0] delta_upper
);

  localparam logic [6:0] GENERATOR_0 = 7'o133;
  localparam logic [6:0] GENERATOR_1 = 7'o171;
  localparam logic [6:0] GENERATOR_2 = 7'o165;
  localparam logic [6:0] BRANCH_SUM = 7'd45;

  logic [3:0] offset_0;
  logic [3:0] offset_1;
  logic [3:0] offset_2;
  logic [3:0][5:0] code_next;
  logic [3:0][5:0] complement_next;
  logic [3:0][6:0] lower_next;
  logic [3:0][6:0] upper_next;
  logic [3:0][6:1] lower_held;
  logic [3:0][6:1] upper_held;
  logic stage_clk;

  // Offset each soft bit to s + 8, the cost of an expected 0
  // Its bitwise inverse is 7 - s, the cost of an expected 1.
  assign offset_0 = soft_bits[3:0] ^ 4'b1000;
  assign offset_1 = soft_bits[7:4] ^ 4'b1000;
  assign offset_2 = soft_bits[11:8] ^ 4'b1000;

  // Cost the codeword of each butterfly of the next cycle
  for (genvar q = 0; q < 4; q++) begin : g_butterfly
    logic [5:0] predecessor;
    logic [2:0] code;
    logic [3:0] cost_0;
    logic [3:0] cost_1;
    logic [3:0] cost_2;

    // Take the even predecessor with input bit 0
    assign predecessor = {next_cycle, 2'(q), 1'b0};
    assign code[0] = ^(GENERATOR_0[5:0] & predecessor);
    assign code[1] = ^(GENERATOR_1[5:0] & predecessor);
    assign code[2] = ^(GENERATOR_2[5:0] & predecessor);

    assign cost_0 = offset_0 ^ {4{code[0]}};
    assign cost_1 = offset_1 ^ {4{code[1]}};
    assign cost_2 = offset_2 ^ {4{code[2]}};
    assign code_next[q] = {2'd0, cost_0} + {2'd0, cost_1} + {2'd0, cost_2};

    // Use the fixed sum of a codeword and its complement
    assign complement_next[q] = 6'(BRANCH_SUM - {1'b0, code_next[q]});
    assign lower_next[q] = BRANCH_SUM - {code_next[q], 1'b0};
    assign upper_next[q] = {code_next[q], 1'b0} - BRANCH_SUM;
  end

  // Register for the next cycle
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    cost_code <= code_next;
    cost_complement <= complement_next;
    for (int q = 0; q < 4; q++) begin
      lower_held[q] <= lower_next[q][6:1];
      upper_held[q] <= upper_next[q][6:1];
    end
  end

  // Both deltas are odd (45 less an even number), so bit 0 is not held
  for (genvar q = 0; q < 4; q++) begin : g_delta
    assign delta_lower[q] = {lower_held[q], 1'b1};
    assign delta_upper[q] = {upper_held[q], 1'b1};
  end

endmodule
