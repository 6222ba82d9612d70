// Search burst end unit

module search_burst_end #(
  parameter int LANES = 6,
  parameter int START_DELAY = 0,
  parameter int OUTPUT_DELAY = 0,
  parameter int FIRST_LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                rx_reset,
  input  logic                burst_valid,
  input  logic                burst_first,
  input  logic                burst_last,
  input  logic [LANES*13-1:0] burst_sum_i,
  input  logic [LANES*13-1:0] burst_sum_q,
  input  logic [16:0]         threshold,
  input  logic [4:0]          offset_base,
  output logic                hit,
  output logic [4:0]          hit_offset,
  output logic [16:0]         score,
  output logic [16:0]         freq_i,
  output logic [16:0]         freq_q,
  output logic                active
);

  // Delay the start so that units emit their detections in lane order
  logic start_valid;
  logic start_first;
  logic start_last;
  logic start_active;

  if (START_DELAY == 0) begin : g_start_direct
    assign start_valid = burst_valid;
    assign start_first = burst_first;
    assign start_last = burst_last;
    assign start_active = 1'b0;
  end else begin : g_start_delay
    logic [START_DELAY-1:0] delay_valid;
    logic [START_DELAY-1:0] delay_first;
    logic [START_DELAY-1:0] delay_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else if (rx_reset) begin
        delay_valid <= '0;
      end else begin
        delay_valid[0] <= burst_valid;
        for (int d = 1; d < START_DELAY; d++) begin
          delay_valid[d] <= delay_valid[d - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      delay_first[0] <= burst_first;
      delay_last[0] <= burst_last;
      for (int d = 1; d < START_DELAY; d++) begin
        delay_first[d] <= delay_first[d - 1];
        delay_last[d] <= delay_last[d - 1];
      end
    end

    assign start_valid = delay_valid[START_DELAY - 1];
    assign start_first = delay_first[START_DELAY - 1];
    assign start_last = delay_last[START_DELAY - 1];
    assign start_active = |delay_valid;
  end

  // Step through the lanes, one per cycle. Each lane holds its pair sum for
  // six cycles after its burst end, which bounds a unit to six lanes.
  logic [LANES-1:0] step;
  logic             step_first;
  logic             step_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (rx_reset) begin
      step <= '0;
    end else begin
      step <= {step[LANES-2:0], start_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      step_first <= start_first;
      step_last <= start_last;
    end
  end

  // Stage 6: magnitude of the selected pair sum
  logic [12:0] sum_i;
  logic [12:0] sum_q;
  logic [11:0] abs_i;
  logic [11:0] abs_q;
  logic [11:0] larger;
  logic [11:0] smaller;
  logic [4:0]  lane_offset;

  always_comb begin
    sum_i = 13'd0;
    sum_q = 13'd0;
    lane_offset = 5'd0;
    for (int l = 0; l < LANES; l++) begin
      sum_i = sum_i | (burst_sum_i[13 * l +: 13] & {13{step[l]}});
      sum_q = sum_q | (burst_sum_q[13 * l +: 13] & {13{step[l]}});
      lane_offset = lane_offset | (5'(FIRST_LANE + l) & {5{step[l]}});
    end
  end

  assign abs_i = sum_i[12] ? 12'(-sum_i) : sum_i[11:0];
  assign abs_q = sum_q[12] ? 12'(-sum_q) : sum_q[11:0];
  assign larger = (abs_i > abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i > abs_q) ? abs_q : abs_i;

  // Magnitude record: first, last, lane, magnitude, pair sum
  localparam int RECORD = 45;

  logic              mag_valid;
  logic              mag_clk;
  logic [RECORD-1:0] mag_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= (|step) & ~rx_reset;
    end
  end

  clock_gate u_mag_gate (
    .clk(clk),
    .enable(|step),
    .test_enable(scan_en),
    .gated_clk(mag_clk)
  );

  always_ff @(posedge mag_clk) begin
    mag_record <= {step_first, step_last, lane_offset, 12'(larger + (smaller >> 1)), sum_i, sum_q};
  end

  // Hold the record back for a later unit
  logic              add_valid;
  logic [RECORD-1:0] add_record;
  logic              delay_active;

  if (OUTPUT_DELAY == 0) begin : g_direct
    assign add_valid = mag_valid;
    assign add_record = mag_record;
    assign delay_active = 1'b0;
  end else begin : g_delay
    logic [OUTPUT_DELAY-1:0] delay_valid;
    logic [RECORD-1:0]       delay_record [OUTPUT_DELAY];
    logic                    delay_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else if (rx_reset) begin
        delay_valid <= '0;
      end else begin
        delay_valid[0] <= mag_valid;
        for (int d = 1; d < OUTPUT_DELAY; d++) begin
          delay_valid[d] <= delay_valid[d - 1];
        end
      end
    end

    clock_gate u_delay_gate (
      .clk(clk),
      .enable(mag_valid | (|delay_valid)),
      .test_enable(scan_en),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_record[0] <= mag_record;
      for (int d = 1; d < OUTPUT_DELAY; d++) begin
        delay_record[d] <= delay_record[d - 1];
      end
    end

    assign add_valid = delay_valid[OUTPUT_DELAY - 1];
    assign add_record = delay_record[OUTPUT_DELAY - 1];
    assign delay_active = |delay_valid;
  end

  // Stage 7: score and frequency sums. The sums rotate by one lane a step,
  // so each lane is at the head in its own step and back in place at the end.
  logic        add_first;
  logic        add_last;
  logic [4:0]  add_lane;
  logic [11:0] add_magnitude;
  logic [12:0] add_sum_i;
  logic [12:0] add_sum_q;
  logic [16:0] chain_score [LANES];
  logic [16:0] chain_freq_i [LANES];
  logic [16:0] chain_freq_q [LANES];
  logic [16:0] new_score;
  logic [16:0] new_freq_i;
  logic [16:0] new_freq_q;
  logic        chain_clk;

  assign {add_first, add_last, add_lane, add_magnitude, add_sum_i, add_sum_q} = add_record;
  assign new_score = (add_first ? 17'd0 : chain_score[0]) + 17'(add_magnitude);
  assign new_freq_i = (add_first ? 17'd0 : chain_freq_i[0]) + 17'($signed(add_sum_i));
  assign new_freq_q = (add_first ? 17'd0 : chain_freq_q[0]) + 17'($signed(add_sum_q));

  clock_gate u_chain_gate (
    .clk(clk),
    .enable(add_valid),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int l = 0; l < LANES - 1; l++) begin
      chain_score[l] <= chain_score[l + 1];
      chain_freq_i[l] <= chain_freq_i[l + 1];
      chain_freq_q[l] <= chain_freq_q[l + 1];
    end
    chain_score[LANES - 1] <= new_score;
    chain_freq_i[LANES - 1] <= new_freq_i;
    chain_freq_q[LANES - 1] <= new_freq_q;
  end

  // Threshold compare at the candidate end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= add_valid & add_last & (new_score > threshold) & ~rx_reset;
    end
  end

  always_ff @(posedge chain_clk) begin
    hit_offset <= offset_base + add_lane;
  end

  assign score = chain_score[LANES - 1];
  assign freq_i = chain_freq_i[LANES - 1];
  assign freq_q = chain_freq_q[LANES - 1];
  assign active = start_active | (|step) | mag_valid | delay_active | hit;

endmodule
