// Hopping pattern memory

module pattern_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        search_req,
  input  logic [8:0]  search_addr,
  input  logic        dem_req,
  input  logic [8:0]  dem_addr,
  output logic        dem_grant,
  input  logic        host_req,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_grant,
  output logic [31:0] rdata
);

  logic        read;
  logic [8:0]  addr;
  logic [31:0] sram_rdata;
  logic        read_done;
  logic        rdata_clk;

  // Arbitrate: search, then demodulator, then host
  assign dem_grant = dem_req & ~search_req;
  assign host_grant = host_req & ~search_req & ~dem_req;
  assign read = search_req | dem_req;

  always_comb begin
    if (search_req) begin
      addr = search_addr;
    end else if (dem_req) begin
      addr = dem_addr;
    end else begin
      addr = host_addr;
    end
  end

  sram_wrapper #(
    .WORDS(512),
    .BITS(32)
  ) u_sram (
    .clk(clk),
    .chip_enable(read | host_req),
    .write_enable(host_grant),
    .read_enable(read),
    .addr(addr),
    .wdata(host_wdata),
    .bit_mask('1),
    .rdata(sram_rdata)
  );

  // Load the output register in the cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= sram_rdata;
  end

endmodule
