// Butterfly real multiplier

module fft_multiplier (
  input  logic               clk,
  input  logic signed [19:0] operand,
  input  logic signed [12:0] coefficient,
  output logic signed [31:0] product,
  output logic signed [31:0] first_product
);

  logic signed [6:0]  coefficient_high;
  logic signed [6:0]  coefficient_low;
  logic signed [26:0] partial_high;
  logic signed [25:0] partial_low;

  // Split the coefficient into a signed upper and an unsigned lower six bits
  // A full 20x13 product with the adders behind it does not fit one cycle at
  // the slow corner, so the two partial products are registered first.
  assign coefficient_high = coefficient[12:6];
  assign coefficient_low = {1'b0, coefficient[5:0]};

  always_ff @(posedge clk) begin
    partial_high <= operand * coefficient_high;
    partial_low <= operand * coefficient_low;
  end

  // Combine the partial products
  assign product = (32'(partial_high) <<< 6) + 32'(partial_low);

  // Keep the first of the two products of a butterfly
  always_ff @(posedge clk) begin
    first_product <= product;
  end

endmodule
