// Single-port SRAM wrapper

module sram_wrapper #(
  parameter int WORDS = 2048,
  parameter int BITS = 64,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 chip_enable,
  input  logic                 write_enable,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  input  logic [BITS-1:0]      bit_mask,
  output logic [BITS-1:0]      rdata
);

  localparam logic [ADDR_BITS-1:0] BIST_ADDR = '0;
  localparam logic [BITS-1:0] BIST_DATA = '0;

  // Pick the kit macro
  if (WORDS == 2048 && BITS == 64) begin : g_2048x64
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(chip_enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(rdata),
      .A_BM(bit_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(BIST_ADDR),
      .A_BIST_DIN(BIST_DATA),
      .A_BIST_BM(BIST_DATA)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(chip_enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(rdata),
      .A_BM(bit_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(BIST_ADDR),
      .A_BIST_DIN(BIST_DATA),
      .A_BIST_BM(BIST_DATA)
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(chip_enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(rdata),
      .A_BM(bit_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(BIST_ADDR),
      .A_BIST_DIN(BIST_DATA),
      .A_BIST_BM(BIST_DATA)
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(chip_enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(rdata),
      .A_BM(bit_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(BIST_ADDR),
      .A_BIST_DIN(BIST_DATA),
      .A_BIST_BM(BIST_DATA)
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_512x16
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(chip_enable),
      .A_WEN(write_enable),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(rdata),
      .A_BM(bit_mask),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(BIST_ADDR),
      .A_BIST_DIN(BIST_DATA),
      .A_BIST_BM(BIST_DATA)
    );
  end

endmodule
