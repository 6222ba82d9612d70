// Chip pins as seen by the testbench

interface malambo_pins;

  logic        smp_clk;
  logic [11:0] smp_data;
  logic        hst_clk;
  logic [7:0]  hst_in_data;
  logic        hst_in_valid;
  logic        hst_in_ready;
  logic [7:0]  hst_out_data;
  logic        hst_out_valid;
  logic        hst_out_ready;
  logic        core_clk;
  logic        rst_n;
  logic        tst_mode;
  logic        tst_scan_en;
  logic        sts_busy;
  logic        sts_irq;

  // Sampling points one picosecond ahead of each rising edge
  logic        core_strobe;
  logic        hst_strobe;

endinterface
