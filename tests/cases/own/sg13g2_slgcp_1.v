// Clock gate model for gate-level simulation

// The kit's Liberty describes this cell by a statetable, which Yosys does not
// turn into a model. The latch is open while CLK is low, as in the statetable.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
