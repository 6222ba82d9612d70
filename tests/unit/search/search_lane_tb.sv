// Search lane exhaustive product testbench

module search_lane_tb;

  logic        clk = 1'b0;
  logic [9:0]  sample;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic        sample_ratio;
  logic [12:0] burst_sum_i;
  logic [12:0] burst_sum_q;

  search_lane dut (
    .clk(clk),
    .scan_en(1'b0),
    .sample(sample),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_ratio(sample_ratio),
    .burst_sum_i(burst_sum_i),
    .burst_sum_q(burst_sum_q)
  );

  task automatic tick();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  int errors = 0;
  int passed = 0;
  int failed = 0;

  // Every pair of 5-bit samples, both pilot ratios, as one-pair sums
  initial begin
    $display("search lane: every sample pair and ratio");
    for (int ratio = 0; ratio < 2; ratio++) begin
      for (int previous = 0; previous < 1024; previous++) begin
        for (int current = 0; current < 1024; current++) begin
          int ai;
          int aq;
          int bi;
          int bq;
          int x;
          int y;
          ai = int'($signed(5'(previous)));
          aq = int'($signed(5'(previous >> 5)));
          bi = int'($signed(5'(current)));
          bq = int'($signed(5'(current >> 5)));
          x = bi * ai + bq * aq;
          y = bq * ai - bi * aq;
          sample_ratio = ratio[0];
          sample_valid = 1'b1;
          sample_first = 1'b1;
          sample_last = 1'b0;
          sample = 10'(previous);
          tick();
          sample_last = 1'b1;
          sample = 10'(current);
          tick();
          if ((int'($signed(burst_sum_i)) != (ratio != 0 ? -y : y)) || (int'($signed(burst_sum_q)) != (ratio != 0 ? x : -x))) begin
            errors++;
            if (errors < 4) begin
              $display("FAIL: samples %h %h ratio %0d: %0d %0d", previous, current, ratio, $signed(burst_sum_i), $signed(burst_sum_q));
            end
          end
        end
      end
      $display("  ratio %0d: %0d of 1048576 sample pairs wrong", ratio, errors);
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
      errors = 0;
    end
    $finish(0);
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
