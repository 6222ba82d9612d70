// Four-state reset testbench

`timescale 1ns/1ps

module reset_states_tb;

  localparam realtime CORE_HALF = 11.111 / 2;
  localparam realtime HOST_HALF = 20.0;
  localparam realtime SAMPLE_HALF = 3283.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime INPUT_DELAY = 5.0;
  localparam int STATUS_BYTES = 23;

  logic        core_clk = 1'b0;
  logic        hst_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  hst_in_data = 8'h00;
  logic        hst_in_valid = 1'b0;
  logic        hst_out_ready = 1'b0;
  wire         hst_in_ready;
  wire  [7:0]  hst_out_data;
  wire         hst_out_valid;
  wire         sts_busy;
  wire         sts_irq;

  malambo_chip dut (
    .smp_clk(smp_clk),
    .smp_data(12'd0),
    .hst_clk(hst_clk),
    .hst_in_data(hst_in_data),
    .hst_in_valid(hst_in_valid),
    .hst_in_ready(hst_in_ready),
    .hst_out_data(hst_out_data),
    .hst_out_valid(hst_out_valid),
    .hst_out_ready(hst_out_ready),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .tst_mode(1'b0),
    .tst_scan_en(1'b0),
    .sts_busy(sts_busy),
    .sts_irq(sts_irq)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HOST_HALF) hst_clk = ~hst_clk;
  always #(SAMPLE_HALF) smp_clk = ~smp_clk;

  bit judging = 1'b0;
  int unknowns = 0;
  int received = 0;
  string packet = "";

  // Report an unknown control output once per signal and edge
  task automatic judge(string edge_name);
    if (!judging) begin
      return;
    end
    if ((^{hst_in_ready, hst_out_valid, sts_busy, sts_irq}) === 1'bx
        || (hst_out_valid === 1'b1 && (^hst_out_data) === 1'bx)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("reset: X at %0t on %s: hst_in_ready %b hst_out_valid %b hst_out_data %b sts_busy %b sts_irq %b",
                 $realtime, edge_name, hst_in_ready, hst_out_valid, hst_out_data, sts_busy, sts_irq);
      end
    end
  endtask

  always @(posedge core_clk) judge("core_clk");

  always @(posedge hst_clk) begin
    judge("hst_clk");
    if (judging && hst_out_valid === 1'b1 && hst_out_ready) begin
      received++;
      packet = {packet, $sformatf(" %h", hst_out_data)};
    end
  end

  // Offer one byte and wait until it is taken
  task automatic send(logic [7:0] value);
    hst_in_data = value;
    hst_in_valid = 1'b1;
    do begin
      @(posedge hst_clk);
    end while (hst_in_ready !== 1'b1);
    #(INPUT_DELAY);
    hst_in_valid = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset with every clock running
    #(37.0);
    $display("reset: before reset hst_in_ready %b hst_out_valid %b sts_busy %b sts_irq %b",
             hst_in_ready, hst_out_valid, sts_busy, sts_irq);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    judging = 1'b1;
    $display("reset: rst_n released at %0t", $realtime);
    judge("release");

    // Ask for the status, whose answer reads out counters and pointers
    repeat (8) @(posedge hst_clk);
    #(INPUT_DELAY);
    hst_out_ready = 1'b1;
    send(8'h08);
    send(8'h00);
    send(8'hf8);
    $display("reset: status request sent at %0t", $realtime);
    fork
      wait (received == STATUS_BYTES);
      repeat (200) @(posedge hst_clk);
    join_any
    disable fork;
    repeat (20) @(posedge hst_clk);
    $display("reset: answer%s", packet);

    if (received != STATUS_BYTES) begin
      unknowns++;
      $display("reset: %0d of %0d status bytes arrived, so hst_out_data was not judged", received, STATUS_BYTES);
    end
    $display("reset: %0d unknown control outputs after reset", unknowns);
    $display("reset: %s", unknowns ? "FAIL" : "pass");
    $finish;
  end

endmodule
