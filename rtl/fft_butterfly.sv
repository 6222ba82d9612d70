// FFT butterfly datapath

module fft_butterfly (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [63:0]        read_data,
  input  logic               capture_a,
  input  logic               capture_b,
  input  logic signed [12:0] coefficient,
  input  logic               operand_sample,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               turn_load,
  input  logic               subtract,
  output logic signed [19:0] result_i,
  output logic signed [19:0] result_q,
  output logic signed [11:0] window_i,
  output logic signed [11:0] window_q,
  output logic signed [19:0] bin_i,
  output logic signed [19:0] bin_q
);

  logic               a_clk;
  logic               b_clk;
  logic               turn_clk;
  logic signed [19:0] a_i;
  logic signed [19:0] a_q;
  logic signed [19:0] b_i;
  logic signed [19:0] b_q;
  logic signed [12:0] held_coefficient;
  logic signed [19:0] operand_i;
  logic signed [19:0] operand_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [31:0] first_product_i;
  logic signed [31:0] first_product_q;
  logic signed [31:0] turn_sum_i;
  logic signed [31:0] turn_sum_q;
  logic signed [19:0] turn_i;
  logic signed [19:0] turn_q;

  // Capture the work words straight from the buffer
  clock_gate u_a_gate (
    .clk(clk),
    .enable(capture_a),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  clock_gate u_b_gate (
    .clk(clk),
    .enable(capture_b),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_i <= read_data[19:0];
    a_q <= read_data[51:32];
  end

  always_ff @(posedge b_clk) begin
    b_i <= read_data[19:0];
    b_q <= read_data[51:32];
  end

  assign bin_i = b_i;
  assign bin_q = b_q;

  // Multiply b by Wr and then by Wi, or a sample by its window weight
  always_ff @(posedge clk) begin
    held_coefficient <= coefficient;
  end

  assign operand_i = operand_sample ? 20'(sample_i) : b_i;
  assign operand_q = operand_sample ? 20'(sample_q) : b_q;

  fft_multiplier u_multiplier_i (
    .clk(clk),
    .operand(operand_i),
    .coefficient(held_coefficient),
    .product(product_i),
    .first_product(first_product_i)
  );

  fft_multiplier u_multiplier_q (
    .clk(clk),
    .operand(operand_q),
    .coefficient(held_coefficient),
    .product(product_q),
    .first_product(first_product_q)
  );

  // Take the windowed sample, floor of the product over 4096
  assign window_i = first_product_i[23:12];
  assign window_q = first_product_q[23:12];

  // Form and round the turned b, Wr bi - Wi bq and Wr bq + Wi bi
  assign turn_sum_i = first_product_i - product_q + 32'sd512;
  assign turn_sum_q = first_product_q + product_i + 32'sd512;

  clock_gate u_turn_gate (
    .clk(clk),
    .enable(turn_load),
    .test_enable(scan_en),
    .gated_clk(turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_i <= turn_sum_i[29:10];
    turn_q <= turn_sum_q[29:10];
  end

  // Add or subtract the turned b
  assign result_i = subtract ? a_i - turn_i : a_i + turn_i;
  assign result_q = subtract ? a_q - turn_q : a_q + turn_q;

endmodule
