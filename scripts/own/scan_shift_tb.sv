// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int GUARD = 64;
  localparam realtime HALF_PERIOD = 25.0;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               hst_in_ready;
  wire               hst_out_valid;
  wire               sts_busy;
  wire               sts_irq;

  // Shift mode: every flop on core_clk, reset synchronizers bypassed
  malambo_chip dut (
    .smp_clk(1'b0),
    .smp_data(12'd0),
    .hst_clk(1'b0),
    .hst_in_data(scan_in),
    .hst_in_valid(1'b0),
    .hst_in_ready(hst_in_ready),
    .hst_out_data(scan_out),
    .hst_out_valid(hst_out_valid),
    .hst_out_ready(1'b0),
    .core_clk(core_clk),
    .rst_n(1'b1),
    .tst_mode(1'b1),
    .tst_scan_en(1'b1),
    .sts_busy(sts_busy),
    .sts_irq(sts_irq)
  );

  always #(HALF_PERIOD) core_clk = ~core_clk;

  int flops;
  int seed;
  int depth;
  int total;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];
  int lengths [CHAINS];

  // Find the delay at which a chain's output repeats its input
  function automatic int chain_delay(int chain);
    for (int delay = 1; delay <= depth; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < total && match; t++) begin
        match = response[t][chain] == stimulus[t - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int sum;
    int broken;
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan: +flops=N is needed");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Build 0101 for one chain length at most, then random bits
    depth = flops;
    total = 2 * depth + GUARD;
    stimulus = new[total];
    response = new[total];
    for (int t = 0; t < total; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[t][chain] = t < depth ? 1'((t + chain) % 2) : 1'($urandom_range(1));
      end
    end
    $display("scan: %0d flops, shifting %0d cycles at 20 MHz, seed %0d", flops, total, seed);

    // Shift, sampling each output ahead of the next rising edge
    for (int t = 0; t < total; t++) begin
      @(negedge core_clk);
      response[t] = scan_out;
      scan_in = stimulus[t];
      if (t % 2000 == 0) begin
        $display("scan: cycle %0d of %0d", t, total);
      end
    end

    // Compare each chain
    sum = 0;
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_delay(chain);
      if (lengths[chain] == 0) begin
        broken++;
        $display("scan: chain %0d from hst_in_data[%0d] to hst_out_data[%0d] is broken", chain, chain, chain);
      end else begin
        $display("scan: chain %0d shifts through %0d flops", chain, lengths[chain]);
      end
      sum += lengths[chain];
    end
    if (!broken && sum != flops) begin
      broken++;
      $display("scan: the chains hold %0d flops of %0d", sum, flops);
    end
    $display("scan: %s", broken ? "FAIL" : "pass");
    $finish;
  end

endmodule
