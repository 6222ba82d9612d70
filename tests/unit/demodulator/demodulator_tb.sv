// Demodulator unit testbench

`timescale 1ns / 1ps

module demodulator_tb;

  localparam int TELEGRAMS = 5;
  localparam int HALF_WORDS = 180;
  localparam int IDEAL_CYCLE_LIMIT = 16000;

  logic         clk;
  logic         rst_n;
  logic         rx_reset;
  logic         busy;
  logic         cand_valid;
  logic         cand_take;
  logic [16:0]  cand_score;
  logic [4:0]   cand_pattern;
  logic [4:0]   cand_offset;
  logic [10:0]  cand_anchor;
  logic [16:0]  cand_freq_i;
  logic [16:0]  cand_freq_q;
  logic [4:0]   pilot_position;
  logic [5:0]   pilot_bits;
  logic [2:0]   freq_shift;
  logic         pat_req;
  logic [8:0]   pat_addr;
  logic         pat_grant;
  logic [31:0]  pat_rdata;
  logic         dem_req;
  logic [10:0]  dem_addr;
  logic [2:0]   dem_bank;
  logic         dem_grant;
  logic [511:0] bank_q;
  logic         frame_valid;
  logic         frame_half;
  logic         frame_take;
  logic [16:0]  frame_score;
  logic [4:0]   frame_pattern;
  logic [4:0]   frame_offset;
  logic [10:0]  frame_anchor;
  logic [16:0]  frame_freq_i;
  logic [16:0]  frame_freq_q;
  logic         half_release;
  logic         release_half;
  logic         soft_rd;
  logic [8:0]   soft_addr;
  logic [15:0]  soft_rdata;

  demodulator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rx_reset(rx_reset),
    .pilot_position(pilot_position),
    .pilot_bits(pilot_bits),
    .freq_shift(freq_shift),
    .busy(busy),
    .cand_valid(cand_valid),
    .cand_take(cand_take),
    .cand_score(cand_score),
    .cand_pattern(cand_pattern),
    .cand_offset(cand_offset),
    .cand_anchor(cand_anchor),
    .cand_freq_i(cand_freq_i),
    .cand_freq_q(cand_freq_q),
    .pat_req(pat_req),
    .pat_addr(pat_addr),
    .pat_grant(pat_grant),
    .pat_rdata(pat_rdata),
    .dem_req(dem_req),
    .dem_addr(dem_addr),
    .dem_bank(dem_bank),
    .dem_grant(dem_grant),
    .bank_q(bank_q),
    .frame_valid(frame_valid),
    .frame_half(frame_half),
    .frame_take(frame_take),
    .frame_score(frame_score),
    .frame_pattern(frame_pattern),
    .frame_offset(frame_offset),
    .frame_anchor(frame_anchor),
    .frame_freq_i(frame_freq_i),
    .frame_freq_q(frame_freq_q),
    .half_release(half_release),
    .release_half(release_half),
    .soft_rd(soft_rd),
    .soft_addr(soft_addr),
    .soft_rdata(soft_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Vectors
  logic [63:0] ring [2048 * 8];
  logic [31:0] patterns [512];
  logic [95:0] detections [TELEGRAMS];
  logic [15:0] expected [TELEGRAMS * HALF_WORDS];

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/ring.hex"}, ring);
    $readmemh({folder, "/pattern.hex"}, patterns);
    $readmemh({folder, "/detections.hex"}, detections);
    $readmemh({folder, "/expected.hex"}, expected);
  end

  // Results
  int passed;
  int failed;
  int violations;
  int cycle;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic violation(input string what);
    violations++;
    if (violations <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ring port: the search takes the port at random and overwrites bank output registers
  int          grant_percent;
  int          stall_left;
  logic        port_free;
  logic        stage1_valid;
  logic        stage1_junk;
  logic [2:0]  stage1_bank;
  logic [10:0] stage1_addr;
  logic        stage2_valid;
  logic [2:0]  stage2_bank;
  logic [63:0] stage2_data;
  logic [2:0]  last_bank;

  assign dem_grant = dem_req & port_free;

  initial begin
    for (int b = 0; b < 8; b++) begin
      bank_q[64 * b +: 64] = {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (stage2_valid) begin
      bank_q[64 * stage2_bank +: 64] <= stage2_data;
    end
    stage2_valid <= stage1_valid;
    stage2_bank <= stage1_bank;
    stage2_data <= stage1_junk ? {$urandom, $urandom} : ring[{stage1_addr, stage1_bank}];
    if (dem_req && dem_grant) begin
      stage1_valid <= 1'b1;
      stage1_junk <= 1'b0;
      stage1_addr <= dem_addr;
      stage1_bank <= dem_bank;
      last_bank <= dem_bank;
    end else if (!port_free && $urandom_range(0, 99) < 80) begin
      stage1_valid <= 1'b1;
      stage1_junk <= 1'b1;
      stage1_bank <= $urandom_range(0, 1) == 1 ? last_bank : 3'($urandom_range(0, 7));
    end else begin
      stage1_valid <= 1'b0;
    end
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
    end
    port_free <= stall_left == 0 && $urandom_range(0, 99) < grant_percent;
  end

  // Pattern memory: output register valid exactly two cycles after the grant
  int          pattern_percent;
  logic        pattern_free;
  logic        pattern_stage_valid;
  logic        pattern_stage_junk;
  logic [8:0]  pattern_stage_addr;

  assign pat_grant = pat_req & pattern_free;

  always @(posedge clk) begin
    if (pattern_stage_valid) begin
      pat_rdata <= pattern_stage_junk ? $urandom : patterns[pattern_stage_addr];
    end
    pattern_stage_valid <= (pat_req && pat_grant) || !pattern_free;
    pattern_stage_junk <= !(pat_req && pat_grant);
    pattern_stage_addr <= pat_addr;
    pattern_free <= $urandom_range(0, 99) < pattern_percent;
  end

  // Detection source
  int   present_index;
  bit   presenting;
  int   valid_percent;
  int   take_cycle [2];
  int   half_owner [2];
  bit   half_used [2];
  int   takes;
  int   frames;
  int   last_take_cycle;
  int   last_frame_cycle;

  always @(posedge clk) begin
    logic [95:0] fields;
    fields = detections[present_index];
    cand_score <= fields[95:79];
    cand_pattern <= fields[78:74];
    cand_offset <= fields[73:69];
    cand_anchor <= fields[68:58];
    cand_freq_i <= fields[57:41];
    cand_freq_q <= fields[40:24];
    pilot_position <= fields[23:19];
    pilot_bits <= fields[18:13];
    freq_shift <= fields[12:10];
    cand_valid <= presenting && !cand_take && $urandom_range(0, 99) < valid_percent;
  end

  // Decoder model: take a frame, read its half twice, release it
  int   viterbi_state;
  int   viterbi_wait;
  int   viterbi_half;
  int   viterbi_owner;
  int   viterbi_word;
  int   viterbi_pass;
  int   viterbi_mismatches;
  int   take_delay_max;
  int   release_delay_min;
  int   release_delay_max;
  bit   viterbi_hold;
  int   noise_left;
  bit   noise_enable;
  bit   read1_valid;
  bit   read1_check;
  logic [15:0] read1_expected;
  bit   read2_valid;
  bit   read2_check;
  logic [15:0] read2_expected;
  int   read2_owner;
  bit   read3_valid;
  bit   read3_check;
  logic [15:0] read3_expected;
  int   read3_owner;
  int   read1_owner;
  int   soft_ok [TELEGRAMS];
  int   soft_done [TELEGRAMS];
  int   held_writes;

  always @(posedge clk) begin
    bit issued;
    bit check_read;

    // Compare the read that the bus carried two cycles ago
    if (read3_valid && read3_check) begin
      if (soft_rdata !== read3_expected) begin
        viterbi_mismatches++;
        soft_ok[read3_owner] = 0;
        if (viterbi_mismatches <= 10) begin
          $display("ERROR cycle %0d: telegram %0d soft word %h expected %h", cycle, read3_owner, soft_rdata,
                   read3_expected);
        end
      end
    end
    read3_valid = read2_valid;
    read3_check = read2_check;
    read3_expected = read2_expected;
    read3_owner = read2_owner;
    read2_valid = read1_valid;
    read2_check = read1_check;
    read2_expected = read1_expected;
    read2_owner = read1_owner;

    // Count writes held behind a decoder read
    if (dut.u_soft.write_pending && soft_rd) begin
      held_writes++;
    end

    issued = 0;
    check_read = 0;
    frame_take <= 1'b0;
    half_release <= 1'b0;
    if (rx_reset) begin
      viterbi_state = 0;
      viterbi_wait = 0;
    end else begin
      case (viterbi_state)
        0: begin
          if (frame_valid && !viterbi_hold) begin
            if (viterbi_wait > 0) begin
              viterbi_wait--;
            end else begin
              frame_take <= 1'b1;
              viterbi_half = frame_half;
              viterbi_owner = half_owner[frame_half];
              check(frame_score == detections[viterbi_owner][95:79] && frame_pattern == detections[viterbi_owner][78:74]
                    && frame_offset == detections[viterbi_owner][73:69]
                    && frame_anchor == detections[viterbi_owner][68:58]
                    && frame_freq_i == detections[viterbi_owner][57:41]
                    && frame_freq_q == detections[viterbi_owner][40:24],
                    $sformatf("telegram %0d frame fields in half %0d", viterbi_owner, viterbi_half));
              viterbi_word = 0;
              viterbi_pass = 0;
              viterbi_state = 1;
            end
          end else begin
            viterbi_wait = $urandom_range(0, take_delay_max);
          end
        end
        1: begin
          if ($urandom_range(0, 99) < (viterbi_pass == 0 ? 90 : 15)) begin
            issued = 1;
            check_read = 1;
            soft_addr <= 9'({viterbi_half[0], 8'(viterbi_word)});
            read1_expected = expected[viterbi_owner * HALF_WORDS + viterbi_word];
            viterbi_word++;
            if (viterbi_word == HALF_WORDS) begin
              viterbi_word = 0;
              viterbi_pass++;
              if (viterbi_pass == 2) begin
                viterbi_state = 2;
                viterbi_wait = $urandom_range(release_delay_min, release_delay_max);
              end
            end
          end
        end
        default: begin
          if (viterbi_wait > 0) begin
            viterbi_wait--;
          end else begin
            half_release <= 1'b1;
            release_half <= viterbi_half[0];
            soft_done[viterbi_owner]++;
            viterbi_state = 0;
            viterbi_wait = $urandom_range(0, take_delay_max);
          end
        end
      endcase
    end

    // Read random words in bursts, as the decoder does between steps
    if (!issued && noise_enable) begin
      if (noise_left == 0 && $urandom_range(0, 99) < 3) begin
        noise_left = $urandom_range(1, 40);
      end
      if (noise_left > 0) begin
        noise_left--;
        issued = 1;
        soft_addr <= 9'($urandom_range(0, 511));
      end
    end
    soft_rd <= issued;
    read1_valid = issued;
    read1_check = check_read;
    read1_owner = viterbi_owner;
  end

  // Protocol monitors
  bit          dem_wait;
  logic [10:0] dem_wait_addr;
  logic [2:0]  dem_wait_bank;
  bit          pat_wait;
  logic [8:0]  pat_wait_addr;
  bit          busy_model;
  int          expected_half [TELEGRAMS];
  int          current_half;
  int          blocked_cycles;

  always @(posedge clk) begin
    if (rst_n && !rx_reset) begin
      if (cand_take && !cand_valid) begin
        violation("cand_take without cand_valid");
      end
      if (cand_take && half_used[0] && half_used[1]) begin
        violation("detection taken with both halves in use");
      end
      if (busy !== busy_model) begin
        violation($sformatf("busy %b, expected %b", busy, busy_model));
      end
      if (dem_wait && !(dem_req && dem_addr == dem_wait_addr && dem_bank == dem_wait_bank)) begin
        violation("ring request changed before its grant");
      end
      if (pat_wait && !(pat_req && pat_addr == pat_wait_addr)) begin
        violation("pattern request changed before its grant");
      end
      if (cand_valid && half_used[0] && half_used[1]) begin
        blocked_cycles++;
      end
      if (frame_valid && frame_half != current_half) begin
        violation("frame offered in another half than its detection was taken into");
      end
    end
    dem_wait <= dem_req && !dem_grant && !rx_reset;
    dem_wait_addr <= dem_addr;
    dem_wait_bank <= dem_bank;
    pat_wait <= pat_req && !pat_grant && !rx_reset;
    pat_wait_addr <= pat_addr;

    if (rx_reset) begin
      busy_model <= 1'b0;
      half_used[0] = 0;
      half_used[1] = 0;
    end else begin
      if (half_release) begin
        half_used[release_half] = 0;
      end
      if (cand_take) begin
        int half;
        half = half_used[0] ? 1 : 0;
        half_used[half] = 1;
        half_owner[half] = present_index;
        expected_half[present_index] = half;
        current_half = half;
        take_cycle[half] = cycle;
        last_take_cycle = cycle;
        takes++;
        busy_model <= 1'b1;
      end else if (frame_take) begin
        busy_model <= 1'b0;
      end
      if (frame_valid && !frame_take && last_frame_cycle <= last_take_cycle) begin
        last_frame_cycle = cycle;
        frames++;
        $display("telegram %0d: %0d cycles from take to frame_valid (half %0d)", half_owner[frame_half],
                 cycle - take_cycle[frame_half], frame_half);
      end
    end
  end

  // Scenario tasks
  task automatic present(input int index);
    int start_takes;
    start_takes = takes;
    present_index = index;
    presenting = 1;
    while (takes == start_takes) begin
      @(posedge clk);
    end
    presenting = 0;
    @(posedge clk);
  endtask

  task automatic wait_released(input int index, input int count);
    while (soft_done[index] < count) begin
      @(posedge clk);
    end
  endtask

  task automatic pulse_rx_reset();
    @(negedge clk);
    rx_reset = 1'b1;
    @(negedge clk);
    rx_reset = 1'b0;
    check(!busy && !frame_valid && !dem_req && !pat_req && !dut.u_soft.write_pending,
          "rx_reset clears requests, busy, frame and the held write");
  endtask

  // Scenario
  int ideal_cycles;

  initial begin
    rst_n = 1'b0;
    rx_reset = 1'b0;
    frame_take = 1'b0;
    half_release = 1'b0;
    release_half = 1'b0;
    soft_rd = 1'b0;
    soft_addr = '0;
    presenting = 0;
    present_index = 0;
    valid_percent = 100;
    grant_percent = 100;
    pattern_percent = 100;
    stall_left = 0;
    take_delay_max = 0;
    release_delay_min = 0;
    release_delay_max = 0;
    viterbi_hold = 0;
    noise_enable = 0;
    cycle = 0;
    for (int t = 0; t < TELEGRAMS; t++) begin
      soft_ok[t] = 1;
      soft_done[t] = 0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    $display("step 1: telegram 0 with an idle ring port");
    present(0);
    wait_released(0, 1);
    ideal_cycles = last_frame_cycle - last_take_cycle;
    check(ideal_cycles <= IDEAL_CYCLE_LIMIT, $sformatf("telegram with an idle port takes %0d cycles", ideal_cycles));

    $display("step 2: telegrams 1 to 4 with a busy ring, pattern port and decoder");
    grant_percent = 40;
    pattern_percent = 50;
    valid_percent = 30;
    noise_enable = 1;
    take_delay_max = 400;
    release_delay_max = 3000;
    present(1);
    valid_percent = 100;
    present(2);
    stall_left = 3000;
    // Hold a half long, so the other fills and the next detection waits
    release_delay_min = 20000;
    release_delay_max = 25000;
    present(3);
    release_delay_min = 0;
    release_delay_max = 2000;
    present(4);
    wait_released(4, 1);
    wait_released(3, 1);

    $display("step 3: rx_reset in the middle of a telegram, then the same detection again");
    present(1);
    repeat (5000) @(posedge clk);
    pulse_rx_reset();
    present(1);
    wait_released(1, 2);

    $display("step 4: rx_reset while a frame is offered, then a telegram into half 0");
    viterbi_hold = 1;
    present(2);
    while (!frame_valid) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    pulse_rx_reset();
    viterbi_hold = 0;
    present(0);
    wait_released(0, 2);
    check(expected_half[0] == 0, "after rx_reset the next detection fills half 0");

    // Summary
    for (int t = 0; t < TELEGRAMS; t++) begin
      check(soft_ok[t] == 1 && soft_done[t] > 0, $sformatf("telegram %0d soft bits match the model", t));
    end
    check(blocked_cycles > 0, $sformatf("a detection waited %0d cycles while both halves were in use", blocked_cycles));
    check(held_writes > 0, $sformatf("writes held behind decoder reads in %0d cycles, none lost", held_writes));
    check(violations == 0, $sformatf("handshake monitors, %0d violations", violations));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
