// Demodulator

module demodulator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rx_reset,
  input  logic [4:0]    pilot_position,
  input  logic [5:0]    pilot_bits,
  input  logic [2:0]    freq_shift,
  output logic          busy,
  input  logic          cand_valid,
  output logic          cand_take,
  input  logic [16:0]   cand_score,
  input  logic [4:0]    cand_pattern,
  input  logic [4:0]    cand_offset,
  input  logic [10:0]   cand_anchor,
  input  logic [16:0]   cand_freq_i,
  input  logic [16:0]   cand_freq_q,
  output logic          pat_req,
  output logic [8:0]    pat_addr,
  input  logic          pat_grant,
  input  logic [31:0]   pat_rdata,
  output logic          dem_req,
  output logic [10:0]   dem_addr,
  output logic [2:0]    dem_bank,
  input  logic          dem_grant,
  input  logic [511:0]  bank_q,
  output logic          frame_valid,
  output logic          frame_half,
  input  logic          frame_take,
  output logic [16:0]   frame_score,
  output logic [4:0]    frame_pattern,
  output logic [4:0]    frame_offset,
  output logic [10:0]   frame_anchor,
  output logic [16:0]   frame_freq_i,
  output logic [16:0]   frame_freq_q,
  input  logic          half_release,
  input  logic          release_half,
  input  logic          soft_rd,
  input  logic [8:0]    soft_addr,
  output logic [15:0]   soft_rdata
);
  // Sequencer states, one-hot
  localparam int IDLE = 0;
  localparam int PATTERN_REQUEST = 1;
  localparam int PATTERN_WAIT = 2;
  localparam int PATTERN_CAPTURE = 3;
  localparam int PILOT_READ = 4;
  localparam int FREQUENCY = 5;
  localparam int START_ANGLE = 6;
  localparam int PILOT_TURN = 7;
  localparam int PHASE = 8;
  localparam int DATA = 9;
  localparam int FLUSH = 10;

  logic [10:0] state;
  logic [10:0] state_next;
  logic [1:0]  half_full;
  logic        write_pending;

  // Capture the detection
  logic       detection_clk;
  logic [4:0] position;
  logic [5:0] pilot_signs;
  logic [2:0] sum_shift;

  // Take in the cycle of cand_valid, since a ready entry can still be replaced in the list.
  // A finished frame must be taken by the decoder first, because its fields are the
  // detection registers.
  assign cand_take = cand_valid & ~busy & ~(&half_full) & ~rx_reset;

  clock_gate u_detection_gate (
    .clk(clk),
    .enable(cand_take),
    .test_enable(scan_en),
    .gated_clk(detection_clk)
  );

  always_ff @(posedge detection_clk) begin
    frame_score <= cand_score;
    frame_pattern <= cand_pattern;
    frame_offset <= cand_offset;
    frame_anchor <= cand_anchor;
    frame_freq_i <= cand_freq_i;
    frame_freq_q <= cand_freq_q;
    position <= pilot_position;
    pilot_signs <= pilot_bits;
    sum_shift <= freq_shift;
  end

  // Track the halves and the frame handoff
  logic [1:0] half_taken;
  logic [1:0] half_released;

  assign half_taken = cand_take ? (half_full[0] ? 2'b10 : 2'b01) : 2'b00;
  assign half_released = half_release ? (release_half ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 2'b00;
      frame_half <= 1'b0;
      busy <= 1'b0;
      frame_valid <= 1'b0;
    end else if (rx_reset) begin
      half_full <= 2'b00;
      frame_half <= 1'b0;
      busy <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      half_full <= (half_full & ~half_released) | half_taken;
      if (cand_take) begin
        frame_half <= half_full[0];
      end
      busy <= cand_take | (busy & ~(frame_valid & frame_take));
      frame_valid <= (state[FLUSH] & ~write_pending) | (frame_valid & ~frame_take);
    end
  end

  // Split the burst's bin into bank and slot
  logic [4:0]  burst;
  logic [15:0] entry;
  logic [5:0]  bin;
  logic [2:0]  bin_bank;
  logic [2:0]  bin_slot;

  assign pat_req = state[PATTERN_REQUEST];
  assign pat_addr = {frame_pattern, burst[4:1]};
  assign entry = burst[0] ? pat_rdata[31:16] : pat_rdata[15:0];
  assign bin = {1'b0, entry[15:11]} + {1'b0, frame_offset};

  always_comb begin
    bin_bank = 3'd0;
    for (int b = 1; b < 8; b++) begin
      if (bin >= 6'(6 * b)) begin
        bin_bank = 3'(b);
      end
    end
    bin_slot = 3'(bin - 6'(6 * bin_bank));
  end

  // Register the burst fields
  logic        burst_clk;
  logic [10:0] column_base;
  logic [2:0]  slot;
  logic        zero_bin;

  clock_gate u_burst_gate (
    .clk(clk),
    .enable(state[PATTERN_CAPTURE]),
    .test_enable(scan_en),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_base <= 11'd0;
      dem_bank <= 3'd0;
      slot <= 3'd0;
      zero_bin <= 1'b0;
    end else begin
      column_base <= frame_anchor - entry[10:0];
      dem_bank <= bin_bank;
      slot <= bin_slot;
      zero_bin <= bin >= 6'd48;
    end
  end

  // Issue ring reads, the pilots first
  logic       read_stage1;
  logic       read_stage2;
  logic       read_stage3;
  logic [5:0] read_index;
  logic [5:0] read_offset;
  logic       read_in_pilots;
  logic       data_mode;
  logic       pilot_issue;
  logic       data_issue;
  logic       data_skip;
  logic       read_issue;
  logic       symbol_full;
  logic       frequency_start;

  assign read_offset = read_index - {1'b0, position};
  assign read_in_pilots = read_offset < 6'd6;
  assign data_mode = state[FREQUENCY] | state[START_ANGLE] | state[PILOT_TURN] | state[PHASE] | state[DATA];
  assign pilot_issue = state[PILOT_READ] & read_in_pilots & (~dem_req | dem_grant);
  assign data_issue = data_mode & ~read_in_pilots & (read_index < 6'd36) & ~symbol_full & ~dem_req
                      & ~read_stage1 & ~read_stage2 & ~read_stage3;
  assign data_skip = data_mode & read_in_pilots & (read_index < 6'd36);
  assign read_issue = pilot_issue | data_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dem_req <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      read_index <= 6'd0;
    end else if (rx_reset) begin
      dem_req <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      read_index <= 6'd0;
    end else begin
      if (read_issue) begin
        dem_req <= ~zero_bin;
      end else if (dem_grant) begin
        dem_req <= 1'b0;
      end
      // Bins above 47 read as zero, so their reads complete without the ring
      read_stage1 <= (dem_req & dem_grant) | (read_issue & zero_bin);
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      if (state[PATTERN_CAPTURE]) begin
        read_index <= {1'b0, position};
      end else if (frequency_start) begin
        read_index <= 6'd0;
      end else if (read_issue | data_skip) begin
        read_index <= read_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dem_addr <= 11'd0;
    end else if (read_issue) begin
      dem_addr <= column_base + {5'd0, read_index};
    end
  end

  // Select the bin
  logic [63:0] bank_word;
  logic [9:0]  ring_symbol;

  assign bank_word = bank_q[64 * dem_bank +: 64];
  assign ring_symbol = zero_bin ? 10'd0 : bank_word[10 * slot +: 10];

  // Shift pilots in, then out to the CORDIC
  logic       pilot_arrival;
  logic       symbol_arrival;
  logic       turn_start;
  logic       pilot_clk;
  logic [9:0] pilot [6];

  assign pilot_arrival = read_stage3 & state[PILOT_READ];
  assign symbol_arrival = read_stage3 & ~state[PILOT_READ];

  clock_gate u_pilot_gate (
    .clk(clk),
    .enable(pilot_arrival | turn_start),
    .test_enable(scan_en),
    .gated_clk(pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    for (int j = 0; j < 5; j++) begin
      pilot[j] <= pilot[j + 1];
    end
    pilot[5] <= ring_symbol;
  end

  // Hold one data symbol
  logic       symbol_clk;
  logic [9:0] symbol;

  clock_gate u_symbol_gate (
    .clk(clk),
    .enable(symbol_arrival),
    .test_enable(scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol <= ring_symbol;
  end

  // Multiply pilot pairs
  logic [2:0] pilot_count;
  logic       pair_valid;
  logic       pair_equal;
  logic       product_valid;
  logic       product_equal;
  logic [7:0] equal_bits;

  assign equal_bits = {2'b00, pilot_signs[5:1] ~^ pilot_signs[4:0], 1'b0};

  logic signed [4:0]  newer_i;
  logic signed [4:0]  newer_q;
  logic signed [4:0]  older_i;
  logic signed [4:0]  older_q;
  logic signed [9:0]  product_ii;
  logic signed [9:0]  product_qq;
  logic signed [9:0]  product_qi;
  logic signed [9:0]  product_iq;
  logic               product_clk;
  logic signed [10:0] product_x;
  logic signed [10:0] product_y;

  assign newer_i = pilot[5][4:0];
  assign newer_q = pilot[5][9:5];
  assign older_i = pilot[4][4:0];
  assign older_q = pilot[4][9:5];
  assign product_ii = newer_i * older_i;
  assign product_qq = newer_q * older_q;
  assign product_qi = newer_q * older_i;
  assign product_iq = newer_i * older_q;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_x <= 11'(product_ii) + 11'(product_qq);
    product_y <= 11'(product_qi) - 11'(product_iq);
  end

  // Share one CORDIC. Its 19-bit x and y hold W (18-bit components) grown by the
  // gain of 1.647, which stays below 2^18.
  logic               cordic_start;
  logic               cordic_vectoring;
  logic signed [18:0] cordic_x_in;
  logic signed [18:0] cordic_y_in;
  logic [15:0]        angle;
  logic               cordic_take;
  logic               cordic_running;
  logic               cordic_done;
  logic signed [18:0] cordic_x;
  logic signed [18:0] cordic_y;
  logic [15:0]        cordic_z;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [9:0]         turn_symbol;

  assign turn_symbol = state[PILOT_TURN] ? pilot[0] : symbol;
  assign cordic_vectoring = state[PILOT_READ] | state[PHASE];
  assign cordic_x_in = cordic_vectoring ? 19'(sum_i) : 19'($signed({turn_symbol[4:0], 4'd0}));
  assign cordic_y_in = cordic_vectoring ? 19'(sum_q) : 19'($signed({turn_symbol[9:5], 4'd0}));

  cordic_iterative u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(rx_reset),
    .start(cordic_start),
    .vectoring(cordic_vectoring),
    .x_in(cordic_x_in),
    .y_in(cordic_y_in),
    .angle(angle),
    .take(cordic_take),
    .running(cordic_running),
    .done(cordic_done),
    .x(cordic_x),
    .y(cordic_y),
    .z(cordic_z)
  );

  // Sequence the operations
  logic [2:0] angle_count;
  logic [5:0] symbol_index;
  logic [5:0] symbol_offset;
  logic       symbol_is_pilot;
  logic       symbol_end;
  logic       frequency_done;
  logic       turn_retire;
  logic       phase_start;
  logic       phase_done;
  logic       data_step;
  logic       data_start;
  logic       data_retire;
  logic       burst_end;
  logic       write_ready;

  assign frequency_start = state[PILOT_READ] & (pilot_count == 3'd6) & ~pair_valid & ~product_valid;
  assign frequency_done = state[FREQUENCY] & cordic_done;
  assign turn_start = state[PILOT_TURN] & (pilot_count != 3'd6) & ~cordic_running;
  assign turn_retire = state[PILOT_TURN] & cordic_done;
  assign phase_start = state[PHASE] & ~cordic_running & ~cordic_done;
  assign phase_done = state[PHASE] & cordic_done;

  assign symbol_offset = symbol_index - {1'b0, position};
  assign symbol_is_pilot = symbol_offset < 6'd6;
  assign symbol_end = symbol_index >= 6'd36;
  assign data_step = state[DATA] & ~symbol_end & symbol_is_pilot;
  assign data_retire = state[DATA] & cordic_done & write_ready;
  assign data_start = state[DATA] & ~symbol_end & ~symbol_is_pilot & symbol_full & ~cordic_running
                      & (~cordic_done | data_retire);
  assign burst_end = state[DATA] & symbol_end & ~cordic_running & ~cordic_done;

  assign cordic_start = frequency_start | turn_start | phase_start | data_start;
  assign cordic_take = frequency_done | turn_retire | phase_done | data_retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= 3'd0;
      pair_valid <= 1'b0;
      pair_equal <= 1'b0;
      product_valid <= 1'b0;
      product_equal <= 1'b0;
      symbol_full <= 1'b0;
      angle_count <= 3'd0;
      symbol_index <= 6'd0;
    end else if (rx_reset) begin
      pilot_count <= 3'd0;
      pair_valid <= 1'b0;
      pair_equal <= 1'b0;
      product_valid <= 1'b0;
      product_equal <= 1'b0;
      symbol_full <= 1'b0;
      angle_count <= 3'd0;
      symbol_index <= 6'd0;
    end else begin
      if (state[PATTERN_CAPTURE] | (state[START_ANGLE] & (angle_count == 3'd0))) begin
        pilot_count <= 3'd0;
      end else if (pilot_arrival | turn_start) begin
        pilot_count <= pilot_count + 3'd1;
      end
      pair_valid <= pilot_arrival & (pilot_count != 3'd0);
      pair_equal <= equal_bits[pilot_count];
      product_valid <= pair_valid;
      product_equal <= pair_equal;
      if (symbol_arrival) begin
        symbol_full <= 1'b1;
      end else if (data_start) begin
        symbol_full <= 1'b0;
      end
      if (frequency_done) begin
        angle_count <= 3'd4;
      end else if (state[START_ANGLE]) begin
        angle_count <= angle_count - 3'd1;
      end
      if (phase_done) begin
        symbol_index <= 6'd0;
      end else if (data_step | data_start) begin
        symbol_index <= symbol_index + 6'd1;
      end
    end
  end

  // Accumulate W, then V. The pair products add onto F >>> freq_shift, so the
  // register holds W when the last pair is in.
  logic               sum_clk;
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic signed [17:0] term_i;
  logic signed [17:0] term_q;
  logic               subtract_i;
  logic               subtract_q;
  logic               turn_negate;

  assign shifted_i = 18'($signed(frame_freq_i) >>> sum_shift);
  assign shifted_q = 18'($signed(frame_freq_q) >>> sum_shift);
  assign term_i = product_valid ? 18'(product_y) : 18'($signed(cordic_x[11:0]));
  assign term_q = product_valid ? 18'(product_x) : 18'($signed(cordic_y[11:0]));
  assign subtract_i = product_valid ? ~product_equal : turn_negate;
  assign subtract_q = product_valid ? product_equal : turn_negate;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(state[PATTERN_CAPTURE] | frequency_start | product_valid | turn_retire),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (state[PATTERN_CAPTURE]) begin
      sum_i <= shifted_i;
      sum_q <= shifted_q;
    end else if (frequency_start) begin
      sum_i <= 18'sd0;
      sum_q <= 18'sd0;
    end else begin
      sum_i <= subtract_i ? sum_i - term_i : sum_i + term_i;
      sum_q <= subtract_q ? sum_q - term_q : sum_q + term_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_negate <= 1'b0;
    end else if (turn_start) begin
      turn_negate <= pilot_signs[pilot_count];
    end
  end

  // Step the symbol angle
  logic        advance_clk;
  logic [15:0] advance;
  logic        angle_clk;
  logic        angle_enable;
  logic [15:0] angle_base;
  logic [15:0] angle_term;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(frequency_done),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  // Add a quarter turn per symbol to remove the MSK rotation
  always_ff @(posedge advance_clk) begin
    advance <= cordic_z + 16'h4000;
  end

  // Form -(position times advance) by doubling and subtracting, most significant bit
  // first. Each symbol then steps the angle by -advance, and the phase result sets the
  // angle of symbol 0.
  assign angle_enable = frequency_done | state[START_ANGLE] | turn_start | phase_done | data_step | data_start;

  always_comb begin
    if (state[START_ANGLE]) begin
      angle_base = {angle[14:0], 1'b0};
    end else if (state[FREQUENCY] | state[PHASE]) begin
      angle_base = 16'd0;
    end else begin
      angle_base = angle;
    end
    if (state[PHASE]) begin
      angle_term = cordic_z;
    end else if (state[FREQUENCY] | (state[START_ANGLE] & ~position[angle_count])) begin
      angle_term = 16'd0;
    end else begin
      angle_term = advance;
    end
  end

  clock_gate u_angle_gate (
    .clk(clk),
    .enable(angle_enable),
    .test_enable(scan_en),
    .gated_clk(angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle <= angle_base - angle_term;
  end

  // Scale and saturate the soft bit. Rotated symbols stay within +-603, so 12 bits of x
  // carry the real part.
  logic signed [12:0] negated_re;
  logic signed [6:0]  scaled_re;
  logic [3:0]         soft_value;
  logic [7:0]         write_word;

  assign negated_re = -13'($signed(cordic_x[11:0]));
  assign scaled_re = 7'(negated_re >>> 6);

  always_comb begin
    if (scaled_re > 7'sd7) begin
      soft_value = 4'd7;
    end else if (scaled_re < -7'sd8) begin
      soft_value = 4'b1000;
    end else begin
      soft_value = scaled_re[3:0];
    end
  end

  // Code bit 24m + k sits in lane k mod 4 of word 6m + k / 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 8'd0;
    end else if (state[PATTERN_CAPTURE]) begin
      write_word <= {5'd0, burst[4:2]};
    end else if (data_retire) begin
      write_word <= write_word + 8'd6;
    end
  end

  demodulator_soft_memory u_soft (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(rx_reset),
    .write_valid(data_retire),
    .write_addr({frame_half, write_word}),
    .write_lane(burst[1:0]),
    .write_value(soft_value),
    .write_ready(write_ready),
    .write_pending(write_pending),
    .soft_rd(soft_rd),
    .soft_addr(soft_addr),
    .soft_rdata(soft_rdata)
  );

  // Advance the sequencer
  always_comb begin
    state_next = state;
    if (state[IDLE] & cand_take) begin
      state_next = '0;
      state_next[PATTERN_REQUEST] = 1'b1;
    end
    if (state[PATTERN_REQUEST] & pat_grant) begin
      state_next = '0;
      state_next[PATTERN_WAIT] = 1'b1;
    end
    if (state[PATTERN_WAIT]) begin
      state_next = '0;
      state_next[PATTERN_CAPTURE] = 1'b1;
    end
    if (state[PATTERN_CAPTURE]) begin
      state_next = '0;
      state_next[PILOT_READ] = 1'b1;
    end
    if (frequency_start) begin
      state_next = '0;
      state_next[FREQUENCY] = 1'b1;
    end
    if (frequency_done) begin
      state_next = '0;
      state_next[START_ANGLE] = 1'b1;
    end
    if (state[START_ANGLE] & (angle_count == 3'd0)) begin
      state_next = '0;
      state_next[PILOT_TURN] = 1'b1;
    end
    if (turn_retire & (pilot_count == 3'd6)) begin
      state_next = '0;
      state_next[PHASE] = 1'b1;
    end
    if (phase_done) begin
      state_next = '0;
      state_next[DATA] = 1'b1;
    end
    if (burst_end) begin
      state_next = '0;
      if (burst == 5'd23) begin
        state_next[FLUSH] = 1'b1;
      end else begin
        state_next[PATTERN_REQUEST] = 1'b1;
      end
    end
    if (state[FLUSH] & ~write_pending) begin
      state_next = '0;
      state_next[IDLE] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 11'd1 << IDLE;
      burst <= 5'd0;
    end else if (rx_reset) begin
      state <= 11'd1 << IDLE;
      burst <= 5'd0;
    end else begin
      state <= state_next;
      if (cand_take) begin
        burst <= 5'd0;
      end else if (burst_end) begin
        burst <= burst + 5'd1;
      end
    end
  end

endmodule
