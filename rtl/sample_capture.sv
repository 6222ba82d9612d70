// Sample bus capture

module sample_capture (
  input  logic          smp_clk_rise,
  input  logic          smp_clk_fall,
  input  logic          smp_rst_n,
  input  logic [11:0]   smp_data,
  input  logic          clk,
  input  logic          rst_n,
  output logic          sample_valid,
  output logic [11:0]   sample_i,
  output logic [11:0]   sample_q
);

  logic [11:0] capture_i;
  logic [11:0] capture_q;
  logic        pair_started;
  logic [11:0] hold_i;
  logic [11:0] hold_q;
  logic        hold_toggle;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        sample_load;

  // Capture I on the rising edge
  always_ff @(posedge smp_clk_rise or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      capture_i <= '0;
    end else begin
      capture_i <= smp_data;
    end
  end

  // Capture Q on the falling edge
  always_ff @(posedge smp_clk_fall or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= smp_data;
    end
  end

  // Hold the pair and toggle the flag
  // The reset ends just after a rising edge, so the first Q after it has no I of
  // its own. The first rising edge only marks the pair as started, to avoid
  // handing a torn pair to the core.
  always_ff @(posedge smp_clk_rise or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pair_started <= 1'b0;
      hold_i <= '0;
      hold_q <= '0;
      hold_toggle <= 1'b0;
    end else begin
      pair_started <= 1'b1;
      if (pair_started) begin
        hold_i <= capture_i;
        hold_q <= capture_q;
        hold_toggle <= ~hold_toggle;
      end
    end
  end

  // Bring the flag into the core
  sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(hold_toggle),
    .q(toggle_sync)
  );

  assign sample_load = toggle_sync ^ toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      sample_valid <= sample_load;
    end
  end

  // Copy the held pair
  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_i <= hold_i;
      sample_q <= hold_q;
    end
  end

endmodule
