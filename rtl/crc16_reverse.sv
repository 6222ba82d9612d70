// CRC-16 check on reversed bit order

module crc16_reverse (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic shift,
  input  logic data_bit,
  output logic match
);

  // The bits arrive last bit first, so the register divides by the reciprocal
  // of 0x11021 (0x10811). Payload and CRC bits then agree exactly when the
  // remainder equals the reversed initial value, which is 0xFFFF.
  localparam logic [15:0] RECIPROCAL = 16'h0811;
  localparam logic [15:0] GOOD_REMAINDER = 16'hFFFF;

  logic [15:0] remainder;
  logic [15:0] remainder_next;
  logic crc_clk;

  // Divide by one bit
  assign remainder_next = {remainder[14:0], data_bit} ^ (RECIPROCAL & {16{remainder[15]}});

  clock_gate u_crc_gate (
    .clk(clk),
    .enable(clear | shift),
    .test_enable(scan_en),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      match <= 1'b0;
    end else if (clear) begin
      remainder <= '0;
      match <= 1'b0;
    end else begin
      remainder <= remainder_next;
      match <= (remainder_next == GOOD_REMAINDER);
    end
  end

endmodule
