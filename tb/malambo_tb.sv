// Malambo-UNB chip testbench

module malambo_tb;
  import malambo_tb_pkg::*;

  malambo_pins pins ();

  malambo_chip dut (
    .smp_clk(pins.smp_clk),
    .smp_data(pins.smp_data),
    .hst_clk(pins.hst_clk),
    .hst_in_data(pins.hst_in_data),
    .hst_in_valid(pins.hst_in_valid),
    .hst_in_ready(pins.hst_in_ready),
    .hst_out_data(pins.hst_out_data),
    .hst_out_valid(pins.hst_out_valid),
    .hst_out_ready(pins.hst_out_ready),
    .core_clk(pins.core_clk),
    .rst_n(pins.rst_n),
    .tst_mode(pins.tst_mode),
    .tst_scan_en(pins.tst_scan_en),
    .sts_busy(pins.sts_busy),
    .sts_irq(pins.sts_irq)
  );

  // Run settings
  string test;
  string case_root;
  int seed;
  real core_period;
  real watchdog_us;
  chip_tests tests;
  bit started;

  localparam real HST_PERIOD = 40.0;
  localparam real SMP_PERIOD = 6566.0;

  initial begin
    pins.smp_clk = 1'b0;
    pins.hst_clk = 1'b0;
    pins.core_clk = 1'b0;
    pins.core_strobe = 1'b0;
    pins.hst_strobe = 1'b0;
    pins.rst_n = 1'b1;
    pins.tst_mode = 1'b0;
    pins.tst_scan_en = 1'b0;
    started = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "packets";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 11.111;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 12000.0;
    end
    tests = new(pins, test, seed, case_root, core_period);
    started = 1'b1;
    tests.run();
  end

  // Monitors and drivers run from the module, so that their waits are static events
  always @(posedge pins.core_strobe) begin
    if (started) begin
      tests.core_edge();
    end
  end

  always @(posedge pins.hst_strobe) begin
    if (started) begin
      tests.host.sample_edge();
      #(tests.host.drive_delay());
      tests.host.drive();
    end
  end

  always @(negedge pins.rst_n) begin
    if (started) begin
      tests.host.reset_asserted();
    end
  end

  always @(posedge pins.rst_n) begin
    if (started) begin
      tests.host.reset_released();
    end
  end

  // Change Q after a rising edge and the next I after a falling edge, within the sample bus budget
  always @(posedge pins.smp_clk) begin
    if (started) begin
      #(tests.samples.drive_delay());
      pins.smp_data = tests.samples.next_q;
    end
  end

  always @(negedge pins.smp_clk) begin
    if (started) begin
      tests.samples.next_sample();
      #(tests.samples.drive_delay());
      pins.smp_data = tests.samples.next_i;
    end
  end

  // Clocks, each with its own phase, and a strobe one picosecond ahead of each rising edge
  initial begin
    real high;
    real low;
    #0.001;
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    #1.3;
    forever begin
      #(low - 0.001) pins.core_strobe = 1'b1;
      #0.001 pins.core_clk = 1'b1;
      #(high);
      pins.core_clk = 1'b0;
      pins.core_strobe = 1'b0;
    end
  end

  // The first rising edge falls at 23.7 ns, which the reset runs rely on
  initial begin
    #3.7;
    forever begin
      #(HST_PERIOD / 2.0 - 0.001) pins.hst_strobe = 1'b1;
      #0.001 pins.hst_clk = 1'b1;
      #(HST_PERIOD / 2.0);
      pins.hst_clk = 1'b0;
      pins.hst_strobe = 1'b0;
    end
  end

  initial begin
    #17.0;
    forever begin
      #(SMP_PERIOD / 2.0) pins.smp_clk = 1'b1;
      #(SMP_PERIOD / 2.0) pins.smp_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #0.002;
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: %s still running after %0.0f us", test, watchdog_us));
  end

endmodule
