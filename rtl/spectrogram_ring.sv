// Spectrogram ring

module spectrogram_ring (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear_start,
  output logic          clear_busy,
  input  logic          col_ptr_load,
  input  logic [10:0]   col_ptr_value,
  output logic [10:0]   col_ptr,
  output logic          col_done,
  input  logic          col_req,
  output logic          col_grant,
  input  logic [511:0]  col_words,
  input  logic          srch_req,
  input  logic [10:0]   srch_addr,
  input  logic [7:0]    srch_bank_en,
  output logic          srch_grant,
  input  logic          dem_req,
  input  logic [10:0]   dem_addr,
  input  logic [2:0]    dem_bank,
  output logic          dem_grant,
  input  logic          hst_req,
  input  logic          hst_write,
  input  logic [10:0]   hst_addr,
  input  logic [2:0]    hst_bank,
  input  logic [63:0]   hst_wdata,
  output logic          hst_grant,
  output logic [511:0]  bank_q
);

  logic        port_blocked;
  logic [10:0] clear_address;
  logic [10:0] granted_address;
  logic [7:0]  dem_select;
  logic [7:0]  hst_select;
  logic [7:0]  bank_access;
  logic [7:0]  bank_write;

  // Grant the port in priority order
  // The clear also holds the port in the cycle of its start command, so a
  // column request that meets it is written after the clear.
  assign port_blocked = clear_start | clear_busy;
  assign col_grant = col_req & ~port_blocked;
  assign srch_grant = srch_req & ~col_req & ~port_blocked;
  assign dem_grant = dem_req & ~srch_req & ~col_req & ~port_blocked;
  assign hst_grant = hst_req & ~dem_req & ~srch_req & ~col_req & ~port_blocked;

  // Select the banks and the address of the granted request
  assign dem_select = 8'd1 << dem_bank;
  assign hst_select = 8'd1 << hst_bank;

  for (genvar b = 0; b < 8; b++) begin : g_select
    assign bank_access[b] = clear_busy | col_grant | (srch_grant & srch_bank_en[b]) | (dem_grant & dem_select[b]) | (hst_grant & hst_select[b]);
    assign bank_write[b] = clear_busy | col_grant | (hst_grant & hst_write & hst_select[b]);
  end

  always_comb begin
    if (clear_busy) begin
      granted_address = clear_address;
    end else if (col_req) begin
      granted_address = col_ptr;
    end else if (srch_req) begin
      granted_address = srch_addr;
    end else if (dem_req) begin
      granted_address = dem_addr;
    end else begin
      granted_address = hst_addr;
    end
  end

  // Clear all banks in parallel, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'd2047) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Advance the column pointer after each column write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_ptr <= '0;
      col_done <= 1'b0;
    end else begin
      col_done <= col_grant;
      if (col_ptr_load) begin
        col_ptr <= col_ptr_value;
      end else if (col_grant) begin
        col_ptr <= col_ptr + 11'd1;
      end
    end
  end

  // One register set, macro and output register per bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        access_clk;
    logic        output_clk;
    logic        bank_enable;
    logic        bank_wen;
    logic        bank_ren;
    logic        bank_read_done;
    logic [10:0] bank_address;
    logic [63:0] bank_wdata;
    logic [63:0] bank_rdata;
    logic [63:0] bank_output;

    // Register the granted access at the bank pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable <= 1'b0;
        bank_wen <= 1'b0;
        bank_ren <= 1'b0;
        bank_read_done <= 1'b0;
      end else begin
        bank_enable <= bank_access[b];
        bank_wen <= bank_write[b];
        bank_ren <= bank_access[b] & ~bank_write[b];
        bank_read_done <= bank_ren;
      end
    end

    clock_gate u_access_gate (
      .clk(clk),
      .enable(bank_access[b]),
      .test_enable(scan_en),
      .gated_clk(access_clk)
    );

    always_ff @(posedge access_clk) begin
      bank_address <= granted_address;
      if (clear_busy) begin
        bank_wdata <= '0;
      end else if (col_req) begin
        bank_wdata <= col_words[64 * b +: 64];
      end else begin
        bank_wdata <= hst_wdata;
      end
    end

    sram_wrapper #(
      .WORDS(2048),
      .BITS(64)
    ) u_bank (
      .clk(clk),
      .chip_enable(bank_enable),
      .write_enable(bank_wen),
      .read_enable(bank_ren),
      .addr(bank_address),
      .wdata(bank_wdata),
      .bit_mask({64{1'b1}}),
      .rdata(bank_rdata)
    );

    // Load the output register in the cycle after the bank was read
    clock_gate u_output_gate (
      .clk(clk),
      .enable(bank_read_done),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      bank_output <= bank_rdata;
    end

    assign bank_q[64 * b +: 64] = bank_output;
  end

endmodule
