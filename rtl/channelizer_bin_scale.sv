// Bin shift and saturation

module channelizer_bin_scale (
  input  logic signed [19:0] value,
  input  logic [3:0]         shift,
  output logic signed [4:0]  scaled
);

  logic signed [19:0] shifted;
  logic               in_range;

  assign shifted = value >>> shift;
  assign in_range = (shifted[19:4] == '0) || (shifted[19:4] == '1);

  // Saturate to -16 to 15
  always_comb begin
    if (in_range) begin
      scaled = shifted[4:0];
    end else if (shifted[19]) begin
      scaled = -5'sd16;
    end else begin
      scaled = 5'sd15;
    end
  end

endmodule
