// Viterbi decoder

module viterbi_decoder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rx_reset,
  output logic          busy,
  input  logic          frame_valid,
  input  logic          frame_half,
  output logic          frame_take,
  input  logic [16:0]   frame_score,
  input  logic [4:0]    frame_pattern,
  input  logic [4:0]    frame_offset,
  input  logic [10:0]   frame_anchor,
  input  logic [16:0]   frame_freq_i,
  input  logic [16:0]   frame_freq_q,
  output logic          half_release,
  output logic          release_half,
  output logic          soft_rd,
  output logic [8:0]    soft_addr,
  input  logic [15:0]   soft_rdata,
  output logic          report_valid,
  input  logic          report_take,
  input  logic          report_sending,
  output logic [16:0]   report_score,
  output logic [4:0]    report_pattern,
  output logic [4:0]    report_offset,
  output logic [10:0]   report_anchor,
  output logic [16:0]   report_freq_i,
  output logic [16:0]   report_freq_q,
  output logic          report_crc_ok,
  output logic [215:0]  report_payload
);

  localparam logic [7:0] LAST_STEP = 8'd239;
  localparam logic [9:0] CODE_BITS = 10'd720;
  localparam logic [9:0] LAST_STEP_CODE_BIT = 10'd717;

  // Sequencer, one-hot
  logic state_idle;
  logic state_forward;
  logic state_trace;
  logic state_report;
  logic take;
  logic step_end;
  logic forward_done;
  logic trace_done;
  logic keep_report;

  // Step timing
  logic [7:0] cycle_hot;
  logic [2:0] cycle;
  logic [2:0] next_cycle;
  logic       prologue;
  logic       early_step;
  logic [7:0] step;
  logic       read_bank;

  // Soft-bit fetch
  logic [9:0]  code_bit;
  logic        more_bits;
  logic [1:0]  nibble_offset;
  logic        soft_rd_delayed;
  logic        soft_valid;
  logic [11:0] soft_next;
  logic [11:0] soft_step;
  logic        soft_step_clk;

  // Frame fields
  logic frame_clk;

  // Branch metrics
  logic [3:0][5:0] cost_code;
  logic [3:0][5:0] cost_complement;
  logic [3:0][6:0] delta_lower;
  logic [3:0][6:0] delta_upper;

  // Path metrics
  logic [1:0][63:0][9:0] metric_bank;
  logic [7:0][9:0]       metric_read;
  logic [7:0][9:0]       metric_new;
  logic [7:0]            decision;
  logic [1:0][7:0]       group_enable;

  // Survivor memory
  logic [63:0] decision_word;
  logic        decision_clk;
  logic        survivor_enable;
  logic        survivor_write;
  logic        survivor_read;
  logic [7:0]  survivor_addr;
  logic [63:0] survivor_rdata;
  logic        survivor_capture;
  logic        survivor_update;

  // Sequence the frame
  assign take = state_idle & frame_valid & ~rx_reset;
  assign step_end = state_forward & cycle_hot[7];
  assign forward_done = step_end & ~prologue & (step == LAST_STEP);
  assign keep_report = state_report & report_sending & ~report_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_idle <= 1'b1;
      state_forward <= 1'b0;
      state_trace <= 1'b0;
      state_report <= 1'b0;
    end else if (rx_reset) begin
      state_idle <= ~keep_report;
      state_forward <= 1'b0;
      state_trace <= 1'b0;
      state_report <= keep_report;
    end else if (take) begin
      state_idle <= 1'b0;
      state_forward <= 1'b1;
    end else if (forward_done) begin
      state_forward <= 1'b0;
      state_trace <= 1'b1;
    end else if (trace_done) begin
      state_trace <= 1'b0;
      state_report <= 1'b1;
    end else if (state_report & report_take) begin
      state_report <= 1'b0;
      state_idle <= 1'b1;
    end
  end

  assign report_valid = state_report;

  // Hold busy from the take until the report is gone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (rx_reset) begin
      busy <= keep_report;
    end else if (take) begin
      busy <= 1'b1;
    end else if (state_report & report_take) begin
      busy <= 1'b0;
    end
  end

  // Pulse the take and latch the half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_take <= 1'b0;
      release_half <= 1'b0;
    end else begin
      frame_take <= take;
      if (take) begin
        release_half <= frame_half;
      end
    end
  end

  // Capture the detection fields, which become the report fields
  clock_gate u_frame_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    report_score <= frame_score;
    report_pattern <= frame_pattern;
    report_offset <= frame_offset;
    report_anchor <= frame_anchor;
    report_freq_i <= frame_freq_i;
    report_freq_q <= frame_freq_q;
  end

  // Count the eight cycles of a step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_hot <= 8'd1;
      cycle <= 3'd0;
    end else if (take) begin
      cycle_hot <= 8'd1;
      cycle <= 3'd0;
    end else if (state_forward) begin
      cycle_hot <= {cycle_hot[6:0], cycle_hot[7]};
      cycle <= cycle + 3'd1;
    end
  end

  assign next_cycle = cycle + 3'd1;

  // Count the steps after the prologue step, and swap the banks at each step end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue <= 1'b0;
      step <= '0;
      read_bank <= 1'b0;
    end else if (take) begin
      prologue <= 1'b1;
      step <= '0;
      read_bank <= 1'b1;
    end else if (step_end) begin
      prologue <= 1'b0;
      read_bank <= ~read_bank;
      if (!prologue) begin
        step <= step + 8'd1;
      end
    end
  end

  // Read the soft bits of the next step in cycles 0 and 1
  // A step needs a second word only when its three nibbles start at nibble 2 or 3.
  assign more_bits = (code_bit != CODE_BITS);
  assign nibble_offset = code_bit[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rd <= 1'b0;
      soft_addr <= '0;
    end else if (rx_reset) begin
      soft_rd <= 1'b0;
    end else if (take) begin
      soft_rd <= 1'b1;
      soft_addr <= {frame_half, 8'd0};
    end else if (step_end) begin
      soft_rd <= more_bits;
      soft_addr <= {release_half, code_bit[9:2]};
    end else if (state_forward & cycle_hot[0]) begin
      soft_rd <= soft_rd & code_bit[1];
      soft_addr[7:0] <= soft_addr[7:0] + 8'd1;
    end else begin
      soft_rd <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_bit <= '0;
    end else if (take) begin
      code_bit <= '0;
    end else if (state_forward & cycle_hot[3] & more_bits) begin
      code_bit <= code_bit + 10'd3;
    end
  end

  // Track the two-cycle read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rd_delayed <= 1'b0;
      soft_valid <= 1'b0;
    end else if (rx_reset) begin
      soft_rd_delayed <= 1'b0;
      soft_valid <= 1'b0;
    end else begin
      soft_rd_delayed <= soft_rd;
      soft_valid <= soft_rd_delayed;
    end
  end

  // Collect the three nibbles from the first word in cycle 2 and the second in cycle 3
  for (genvar j = 0; j < 3; j++) begin : g_nibble
    logic [2:0] position;
    logic [1:0] nibble;
    logic       load;

    assign position = {1'b0, nibble_offset} + 3'(j);
    assign nibble = position[1:0];
    assign load = soft_valid & ((cycle_hot[2] & ~position[2]) | (cycle_hot[3] & position[2]));

    always_ff @(posedge clk) begin
      if (load) begin
        soft_next[4 * j +: 4] <= soft_rdata[4 * nibble +: 4];
      end
    end
  end

  // Release the half once the last step's nibbles are in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_release <= 1'b0;
    end else begin
      half_release <= state_forward & cycle_hot[2] & (code_bit == LAST_STEP_CODE_BIT) & ~rx_reset;
    end
  end

  // Hand the nibbles to the branch metric stage after cycle 6
  clock_gate u_soft_step_gate (
    .clk(clk),
    .enable(state_forward & cycle_hot[6]),
    .test_enable(scan_en),
    .gated_clk(soft_step_clk)
  );

  always_ff @(posedge soft_step_clk) begin
    soft_step <= soft_next;
  end

  // Cost the branches one cycle ahead of the ACS units
  viterbi_branch_metric u_branch (
    .clk(clk),
    .scan_en(scan_en),
    .enable(state_forward),
    .soft_bits(soft_step),
    .next_cycle(next_cycle),
    .cost_code(cost_code),
    .cost_complement(cost_complement),
    .delta_lower(delta_lower),
    .delta_upper(delta_upper)
  );

  // Read old states 8k to 8k+7 of the read bank in cycle k
  // Each read port keeps its own copy of the bank select, because one
  // register driving all 640 mux bits missed setup at sign-off by 0.58 ns.
  // The keep attribute stops synthesis from merging the copies again.
  for (genvar p = 0; p < 8; p++) begin : g_read
    logic port_bank;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_bank <= 1'b0;
      end else if (take) begin
        port_bank <= 1'b1;
      end else if (step_end) begin
        port_bank <= ~port_bank;
      end
    end

    assign metric_read[p] = metric_bank[port_bank][{cycle, 3'(p)}];
  end

  // Keep the even predecessor in the first six steps
  // Every path then starts in state 0 whatever the start metrics are, because
  // six even choices shift the start state's bits out of every survivor.
  assign early_step = (step < 8'd6);

  // Run four butterflies: old states 2j and 2j+1 to new states j and j+32
  for (genvar q = 0; q < 4; q++) begin : g_butterfly
    viterbi_acs u_lower (
      .start(prologue),
      .start_high(q != 0 || !cycle_hot[0]),
      .hold_even(early_step),
      .metric_even(metric_read[2 * q]),
      .metric_odd(metric_read[2 * q + 1]),
      .branch_even(cost_code[q]),
      .branch_odd(cost_complement[q]),
      .branch_delta(delta_lower[q]),
      .metric_new(metric_new[q]),
      .decision(decision[q])
    );

    viterbi_acs u_upper (
      .start(prologue),
      .start_high(1'b1),
      .hold_even(early_step),
      .metric_even(metric_read[2 * q]),
      .metric_odd(metric_read[2 * q + 1]),
      .branch_even(cost_complement[q]),
      .branch_odd(cost_code[q]),
      .branch_delta(delta_upper[q]),
      .metric_new(metric_new[4 + q]),
      .decision(decision[4 + q])
    );
  end

  // Write new states into the other bank, group k in cycle k
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign group_enable[b] = {8{state_forward & (read_bank != 1'(b))}} & cycle_hot;

    viterbi_metric_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .group_enable(group_enable[b]),
      .metric_in(metric_new),
      .metric_out(metric_bank[b])
    );
  end

  // Shift the decisions into the survivor word
  clock_gate u_decision_gate (
    .clk(clk),
    .enable(state_forward),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_word <= {decision, decision_word[63:8]};
  end

  // Write word t after each step, then read words 239 down to 0
  // The last write and the first read share address 239, so the read
  // follows the write cycle directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_enable <= 1'b0;
      survivor_write <= 1'b0;
      survivor_read <= 1'b0;
      survivor_addr <= '0;
    end else if (rx_reset) begin
      survivor_enable <= 1'b0;
      survivor_write <= 1'b0;
      survivor_read <= 1'b0;
    end else if (step_end & ~prologue) begin
      survivor_enable <= 1'b1;
      survivor_write <= 1'b1;
      survivor_addr <= step;
    end else if (survivor_write) begin
      survivor_enable <= state_trace;
      survivor_write <= 1'b0;
      survivor_read <= state_trace;
    end else if (survivor_read & (survivor_addr == 8'd0)) begin
      survivor_enable <= 1'b0;
      survivor_read <= 1'b0;
    end else if (survivor_read) begin
      survivor_addr <= survivor_addr - 8'd1;
    end
  end

  sram_wrapper #(
    .WORDS(256),
    .BITS(64)
  ) u_survivors (
    .clk(clk),
    .chip_enable(survivor_enable),
    .write_enable(survivor_write),
    .read_enable(survivor_read),
    .addr(survivor_addr),
    .wdata(decision_word),
    .bit_mask({64{1'b1}}),
    .rdata(survivor_rdata)
  );

  // Track the read latency of the survivor memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_capture <= 1'b0;
      survivor_update <= 1'b0;
    end else if (rx_reset) begin
      survivor_capture <= 1'b0;
      survivor_update <= 1'b0;
    end else begin
      survivor_capture <= survivor_read;
      survivor_update <= survivor_capture;
    end
  end

  // Trace back from state 0 and check the CRC
  viterbi_traceback u_traceback (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(forward_done),
    .capture(survivor_capture),
    .update(survivor_update),
    .survivor_rdata(survivor_rdata),
    .last(trace_done),
    .payload(report_payload),
    .crc_ok(report_crc_ok)
  );

endmodule
