// Search correlation lane

module search_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [9:0]  sample,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        sample_ratio,
  output logic [12:0] burst_sum_i,
  output logic [12:0] burst_sum_q
);

  // Radix-4 Booth row of multiplier digit k times the multiplicand, negated
  // on request. The row keeps 7 bits with its sign bit inverted, and the sum
  // adds the constant that stands for all sign extensions. Bit 7 is the +1
  // that completes a negation.
  function automatic logic [7:0] booth_row(input logic [4:0] multiplier, input int digit, input logic [4:0] multiplicand, input logic negate);
    logic [5:0] extended;
    logic [2:0] code;
    logic [6:0] product;
    logic       flip;
    extended = {multiplier[4], multiplier};
    code = (digit == 0) ? {extended[1:0], 1'b0} : extended[2 * digit + 1 -: 3];
    case (code)
      3'b001, 3'b010, 3'b101, 3'b110: product = 7'($signed(multiplicand));
      3'b011, 3'b100: product = 7'($signed(multiplicand)) << 1;
      default: product = 7'd0;
    endcase
    flip = code[2] ^ negate;
    return {flip, (product ^ {7{flip}}) ^ 7'h40};
  endfunction

  // Sign extension of six rows at digits 0, 1, 2, 0, 1, 2: -2 * 64 * 21
  localparam logic [12:0] SIGN_CONSTANT = 13'h1580;

  logic [9:0]  previous;
  logic [4:0]  bi;
  logic [4:0]  bq;
  logic [4:0]  ai;
  logic [4:0]  aq;
  logic [7:0]  rows_i [6];
  logic [7:0]  rows_q [6];
  logic [12:0] terms_i [6];
  logic [12:0] terms_q [6];
  logic [12:0] flips_i [6];
  logic [12:0] flips_q [6];
  logic [12:0] pair_i;
  logic [12:0] pair_q;
  logic [12:0] sum_i;
  logic [12:0] sum_q;

  assign bi = sample[4:0];
  assign bq = sample[9:5];
  assign ai = previous[4:0];
  assign aq = previous[9:5];

  // Differential product b(j) conj(b(j-1)) = x + iy, turned to (y, -x) where
  // the pilot bits agree and to (-y, x) where they differ:
  // x = bi ai + bq aq, y = bq ai - bi aq
  for (genvar k = 0; k < 3; k++) begin : g_digit
    assign rows_i[k] = booth_row(bq, k, ai, sample_ratio);
    assign rows_i[k + 3] = booth_row(bi, k, aq, ~sample_ratio);
    assign rows_q[k] = booth_row(bi, k, ai, ~sample_ratio);
    assign rows_q[k + 3] = booth_row(bq, k, aq, ~sample_ratio);
  end

  for (genvar r = 0; r < 6; r++) begin : g_row
    assign terms_i[r] = 13'(rows_i[r][6:0]) << (2 * (r % 3));
    assign terms_q[r] = 13'(rows_q[r][6:0]) << (2 * (r % 3));
    assign flips_i[r] = 13'(rows_i[r][7]) << (2 * (r % 3));
    assign flips_q[r] = 13'(rows_q[r][7]) << (2 * (r % 3));
  end

  // Add to the pair sum, restarted at the first pair of a burst
  assign sum_i = (sample_first ? 13'd0 : pair_i) + SIGN_CONSTANT
               + terms_i[0] + terms_i[1] + terms_i[2] + terms_i[3] + terms_i[4] + terms_i[5]
               + flips_i[0] + flips_i[1] + flips_i[2] + flips_i[3] + flips_i[4] + flips_i[5];
  assign sum_q = (sample_first ? 13'd0 : pair_q) + SIGN_CONSTANT
               + terms_q[0] + terms_q[1] + terms_q[2] + terms_q[3] + terms_q[4] + terms_q[5]
               + flips_q[0] + flips_q[1] + flips_q[2] + flips_q[3] + flips_q[4] + flips_q[5];

  logic pair_clk;
  logic burst_clk;

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  clock_gate u_burst_gate (
    .clk(clk),
    .enable(sample_last),
    .test_enable(scan_en),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge pair_clk) begin
    previous <= sample;
    pair_i <= sum_i;
    pair_q <= sum_q;
  end

  // Hold the finished pair sum for the burst end unit
  always_ff @(posedge burst_clk) begin
    burst_sum_i <= sum_i;
    burst_sum_q <= sum_q;
  end

endmodule
