// Candidate list and detection history

module candidate_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_reset,
  input  logic        rx_enable,
  input  logic        history_clear,
  input  logic        search_start,
  input  logic        one_shot_start,
  input  logic [10:0] start_anchor,
  input  logic [10:0] anchor,
  input  logic        search_end,
  input  logic        search_one_shot,
  input  logic        det_valid,
  input  logic [16:0] det_score,
  input  logic [16:0] det_freq_i,
  input  logic [16:0] det_freq_q,
  input  logic [4:0]  det_offset,
  input  logic [4:0]  det_pattern,
  output logic        cand_valid,
  input  logic        cand_take,
  output logic [16:0] cand_score,
  output logic [4:0]  cand_pattern,
  output logic [4:0]  cand_offset,
  output logic [10:0] cand_anchor,
  output logic [16:0] cand_freq_i,
  output logic [16:0] cand_freq_q,
  output logic [2:0]  list_count,
  output logic        cand_dropped
);

  localparam int ENTRIES = 4;
  localparam int HISTORY = 8;

  // Entry states, adjacent codes along the usual path
  localparam logic [1:0] FREE = 2'b00;
  localparam logic [1:0] PENDING_NEW = 2'b01;
  localparam logic [1:0] PENDING_OLD = 2'b11;
  localparam logic [1:0] READY = 2'b10;

  // Entry anchor less the search anchor, two's complement, with -2 for far
  localparam logic [1:0] SAME = 2'b00;
  localparam logic [1:0] FAR = 2'b10;

  function automatic logic offsets_near(input logic [4:0] first, input logic [4:0] second);
    logic [4:0] difference;
    difference = first - second;
    return (difference == 5'd0) | (difference == 5'd1) | (difference == 5'd31);
  endfunction

  function automatic logic [1:0] place_of(input logic [10:0] entry_anchor, input logic [10:0] search_anchor);
    logic [10:0] difference;
    difference = entry_anchor - search_anchor;
    if ((difference == 11'd0) | (difference == 11'd1) | (difference == 11'h7FF)) begin
      return difference[1:0];
    end
    return FAR;
  endfunction

  // List entries
  logic [1:0]  entry_state [ENTRIES];
  logic [1:0]  entry_place [ENTRIES];
  logic [1:0]  start_place [ENTRIES];
  logic [16:0] entry_score [ENTRIES];
  logic [4:0]  entry_pattern [ENTRIES];
  logic [4:0]  entry_offset [ENTRIES];
  logic [10:0] entry_anchor [ENTRIES];
  logic [16:0] entry_freq_i [ENTRIES];
  logic [16:0] entry_freq_q [ENTRIES];

  // History of taken detections
  logic [1:0]  history_place [HISTORY];
  logic [16:0] history_score [HISTORY];
  logic [4:0]  history_pattern [HISTORY];
  logic [4:0]  history_offset [HISTORY];
  logic [2:0]  history_pointer;

  // Presented entry
  logic [1:0]  present;
  logic        take;

  assign take = cand_valid & cand_take;

  // Compare the detection with the list and the history
  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] locked;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] list_near;
  logic [ENTRIES-1:0] list_higher;
  logic [HISTORY-1:0] history_near;
  logic [HISTORY-1:0] history_higher;
  logic               suppressed;
  logic               accepted;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      in_use[i] = (entry_state[i] != FREE);
      list_near[i] = in_use[i] & (entry_place[i] != FAR) & (entry_pattern[i] == det_pattern) & offsets_near(entry_offset[i], det_offset);
      list_higher[i] = (entry_score[i] >= det_score);
    end
    for (int h = 0; h < HISTORY; h++) begin
      history_near[h] = (history_place[h] != FAR) & (history_pattern[h] == det_pattern) & offsets_near(history_offset[h], det_offset);
      history_higher[h] = (history_score[h] >= det_score);
    end
  end

  assign suppressed = (|(list_near & list_higher)) | (|(history_near & history_higher));
  assign accepted = det_valid & ~suppressed;

  // Find a place: a free entry, else the lowest score if below the detection.
  // The presented entry is removed or replaced like any other; only an entry
  // taken in this cycle has left the list, so its place is free. It still
  // suppresses a lower neighbour, as the history does from the next cycle.
  logic [ENTRIES-1:0] remove;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] first_open;
  logic [ENTRIES-1:0] insert;
  logic [ENTRIES-1:0] replaceable;
  logic               low_pair_second;
  logic               high_pair_second;
  logic               low_pair_valid;
  logic               high_pair_valid;
  logic [16:0]        low_pair_score;
  logic [16:0]        high_pair_score;
  logic               high_pair_wins;
  logic [1:0]         lowest;
  logic               replace;
  logic               no_place;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      taken[i] = take & locked[i];
      remove[i] = accepted & list_near[i] & ~list_higher[i] & ~taken[i];
      open[i] = ~in_use[i] | remove[i] | taken[i];
      replaceable[i] = in_use[i] & ~taken[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      first_open[i] = open[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          first_open[i] = first_open[i] & ~open[j];
        end
      end
    end
  end

  // Lowest score of the entries that may be replaced, ties to the lower index
  assign low_pair_second = replaceable[1] & (~replaceable[0] | (entry_score[1] < entry_score[0]));
  assign high_pair_second = replaceable[3] & (~replaceable[2] | (entry_score[3] < entry_score[2]));
  assign low_pair_valid = replaceable[0] | replaceable[1];
  assign high_pair_valid = replaceable[2] | replaceable[3];
  assign low_pair_score = low_pair_second ? entry_score[1] : entry_score[0];
  assign high_pair_score = high_pair_second ? entry_score[3] : entry_score[2];
  assign high_pair_wins = high_pair_valid & (~low_pair_valid | (high_pair_score < low_pair_score));
  assign lowest = high_pair_wins ? {1'b1, high_pair_second} : {1'b0, low_pair_second};
  assign replace = (low_pair_valid | high_pair_valid) & ~list_higher[lowest];

  always_comb begin
    if (|open) begin
      insert = first_open;
    end else begin
      insert = {ENTRIES{replace}} & (ENTRIES'(1) << lowest);
    end
    insert = insert & {ENTRIES{accepted}};
  end

  assign no_place = accepted & ~(|open) & ~replace;

  // Entry states
  logic rx_enable_last;
  logic rx_fall;
  logic release_all;
  logic age;

  assign rx_fall = rx_enable_last & ~rx_enable;
  assign release_all = rx_fall | (search_end & (search_one_shot | ~rx_enable));
  assign age = search_end & ~search_one_shot & rx_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable_last <= 1'b0;
      cand_dropped <= 1'b0;
    end else begin
      rx_enable_last <= rx_enable;
      cand_dropped <= no_place & ~rx_reset;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_state[i] <= FREE;
      end else if (rx_reset) begin
        entry_state[i] <= FREE;
      end else if (insert[i]) begin
        entry_state[i] <= PENDING_NEW;
      end else if (remove[i] | taken[i]) begin
        entry_state[i] <= FREE;
      end else if (release_all & entry_state[i][0]) begin
        entry_state[i] <= READY;
      end else if (age & (entry_state[i] == PENDING_NEW)) begin
        entry_state[i] <= PENDING_OLD;
      end else if (age & (entry_state[i] == PENDING_OLD)) begin
        entry_state[i] <= READY;
      end
    end

    assign start_place[i] = place_of(entry_anchor[i], start_anchor);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_place[i] <= FAR;
      end else if (insert[i]) begin
        entry_place[i] <= SAME;
      end else if (search_start) begin
        entry_place[i] <= start_place[i];
      end
    end

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [16:0] score;
    logic [4:0]  pattern;
    logic [4:0]  offset;
    logic [10:0] column;
    logic [16:0] freq_i;
    logic [16:0] freq_q;

    always_ff @(posedge entry_clk) begin
      score <= det_score;
      pattern <= det_pattern;
      offset <= det_offset;
      column <= anchor;
      freq_i <= det_freq_i;
      freq_q <= det_freq_q;
    end

    assign entry_score[i] = score;
    assign entry_pattern[i] = pattern;
    assign entry_offset[i] = offset;
    assign entry_anchor[i] = column;
    assign entry_freq_i[i] = freq_i;
    assign entry_freq_q[i] = freq_q;
  end

  // Present one ready entry until the demodulator takes it
  logic [ENTRIES-1:0] ready;
  logic [1:0]         first_ready;

  always_comb begin
    first_ready = 2'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      ready[i] = (entry_state[i] == READY);
      if (ready[i]) begin
        first_ready = 2'(i);
      end
    end
  end

  // Skip cycles with a detection, which could remove a ready entry. The
  // presented entry is also kept one-hot, off the wide output select. A
  // presented entry that is removed or replaced untaken is withdrawn, so the
  // demodulator never takes the new pending detection or the old fields.
  logic withdraw;

  assign withdraw = |(locked & (remove | insert));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      present <= 2'd0;
      locked <= '0;
    end else if (rx_reset | take | withdraw) begin
      cand_valid <= 1'b0;
      locked <= '0;
    end else if (~cand_valid & (|ready) & ~det_valid) begin
      cand_valid <= 1'b1;
      present <= first_ready;
      locked <= ENTRIES'(1) << first_ready;
    end
  end

  assign cand_score = entry_score[present];
  assign cand_pattern = entry_pattern[present];
  assign cand_offset = entry_offset[present];
  assign cand_anchor = entry_anchor[present];
  assign cand_freq_i = entry_freq_i[present];
  assign cand_freq_q = entry_freq_q[present];

  always_comb begin
    list_count = 3'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      list_count = list_count + 3'(in_use[i]);
    end
  end

  // History places move with the search anchor
  logic [10:0]       move;
  logic              move_near;
  logic signed [2:0] move_step;
  logic              history_reset;
  logic [1:0]        taken_place;

  assign move = start_anchor - anchor;
  assign move_near = (move <= 11'd2) | (move >= 11'd2046);
  assign move_step = move[2:0];
  assign history_reset = rx_reset | history_clear | one_shot_start;
  assign taken_place = search_start ? start_place[present] : entry_place[present];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_pointer <= 3'd0;
    end else if (history_reset) begin
      history_pointer <= 3'd0;
    end else if (take) begin
      history_pointer <= history_pointer + 3'd1;
    end
  end

  for (genvar h = 0; h < HISTORY; h++) begin : g_history
    logic              history_clk;
    logic              write;
    logic signed [2:0] shifted;

    assign write = take & (history_pointer == 3'(h));
    assign shifted = 3'($signed(history_place[h])) - move_step;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_place[h] <= FAR;
      end else if (history_reset) begin
        history_place[h] <= FAR;
      end else if (write) begin
        history_place[h] <= taken_place;
      end else if (search_start) begin
        if ((history_place[h] != FAR) & move_near & (shifted >= -3'sd1) & (shifted <= 3'sd1)) begin
          history_place[h] <= shifted[1:0];
        end else begin
          history_place[h] <= FAR;
        end
      end
    end

    clock_gate u_history_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(history_clk)
    );

    logic [16:0] score;
    logic [4:0]  pattern;
    logic [4:0]  offset;

    always_ff @(posedge history_clk) begin
      score <= cand_score;
      pattern <= cand_pattern;
      offset <= cand_offset;
    end

    assign history_score[h] = score;
    assign history_pattern[h] = pattern;
    assign history_offset[h] = offset;
  end

endmodule
