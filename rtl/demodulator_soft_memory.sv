// Soft-bit memory with one held write

module demodulator_soft_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [1:0]  write_lane,
  input  logic [3:0]  write_value,
  output logic        write_ready,
  output logic        write_pending,
  input  logic        soft_rd,
  input  logic [8:0]  soft_addr,
  output logic [15:0] soft_rdata
);

  // Held write
  logic       pending_clk;
  logic [8:0] pending_addr;
  logic [1:0] pending_lane;
  logic [3:0] pending_value;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_addr <= write_addr;
    pending_lane <= write_lane;
    pending_value <= write_value;
  end

  // Keep the write while the decoder reads, since its read always wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (clear) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid | (write_pending & soft_rd);
    end
  end

  assign write_ready = ~write_pending | ~soft_rd;

  // Macro pins
  logic [8:0]  ram_addr;
  logic [15:0] ram_mask;
  logic [15:0] ram_rdata;

  assign ram_addr = soft_rd ? soft_addr : pending_addr;

  always_comb begin
    ram_mask = 16'h0000;
    ram_mask[4 * pending_lane +: 4] = 4'hF;
  end

  sram_wrapper #(
    .WORDS(512),
    .BITS(16)
  ) u_ram (
    .clk(clk),
    .chip_enable(soft_rd | write_pending),
    .write_enable(write_pending & ~soft_rd),
    .read_enable(soft_rd),
    .addr(ram_addr),
    .wdata({4{pending_value}}),
    .bit_mask(ram_mask),
    .rdata(ram_rdata)
  );

  // Soft output register
  logic read_delayed;
  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
    end else begin
      read_delayed <= soft_rd;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(read_delayed),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    soft_rdata <= ram_rdata;
  end

endmodule
