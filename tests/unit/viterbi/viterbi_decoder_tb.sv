// Viterbi decoder unit testbench

`timescale 1ns / 1ps

module viterbi_decoder_tb;

  localparam int MAX_FRAMES = 64;
  localparam int WORDS_PER_FRAME = 180;
  localparam int HALF_EMPTY = 0;
  localparam int HALF_FULL = 1;
  localparam int HALF_DECODING = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_reset = 1'b0;
  logic busy;
  logic frame_valid = 1'b0;
  logic frame_half = 1'b0;
  logic frame_take;
  logic [16:0] frame_score = '0;
  logic [4:0] frame_pattern = '0;
  logic [4:0] frame_offset = '0;
  logic [10:0] frame_anchor = '0;
  logic [16:0] frame_freq_i = '0;
  logic [16:0] frame_freq_q = '0;
  logic half_release;
  logic release_half;
  logic soft_rd;
  logic [8:0] soft_addr;
  logic [15:0] soft_rdata;
  logic report_valid;
  logic report_take = 1'b0;
  logic report_sending = 1'b0;
  logic [16:0] report_score;
  logic [4:0] report_pattern;
  logic [4:0] report_offset;
  logic [10:0] report_anchor;
  logic [16:0] report_freq_i;
  logic [16:0] report_freq_q;
  logic report_crc_ok;
  logic [215:0] report_payload;

  always #5.555 clk = ~clk;

  viterbi_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rx_reset(rx_reset),
    .busy(busy),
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
    .soft_rdata(soft_rdata),
    .report_valid(report_valid),
    .report_take(report_take),
    .report_sending(report_sending),
    .report_score(report_score),
    .report_pattern(report_pattern),
    .report_offset(report_offset),
    .report_anchor(report_anchor),
    .report_freq_i(report_freq_i),
    .report_freq_q(report_freq_q),
    .report_crc_ok(report_crc_ok),
    .report_payload(report_payload)
  );

  // Reference frames
  int frame_count;
  logic [16:0] ref_score [MAX_FRAMES];
  logic [4:0] ref_pattern [MAX_FRAMES];
  logic [4:0] ref_offset [MAX_FRAMES];
  logic [10:0] ref_anchor [MAX_FRAMES];
  logic [16:0] ref_freq_i [MAX_FRAMES];
  logic [16:0] ref_freq_q [MAX_FRAMES];
  logic ref_crc_ok [MAX_FRAMES];
  logic ref_decodes [MAX_FRAMES];
  logic [215:0] ref_expected [MAX_FRAMES];
  logic [215:0] ref_input [MAX_FRAMES];
  logic [2879:0] ref_soft [MAX_FRAMES];

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Soft-bit memory with its output register: data exactly two cycles after soft_rd, noise otherwise
  logic [15:0] soft_memory [512];
  logic [15:0] macro_out;
  logic [15:0] output_register;
  logic [15:0] noise;
  logic macro_read = 1'b0;
  logic output_valid = 1'b0;
  int reads_this_frame = 0;
  int bad_reads = 0;

  always @(posedge clk) begin
    noise <= 16'($urandom);
    macro_read <= soft_rd;
    output_valid <= macro_read;
    if (soft_rd) begin
      macro_out <= soft_memory[soft_addr];
    end
    if (macro_read) begin
      output_register <= macro_out;
    end
  end

  assign soft_rdata = output_valid ? output_register : noise;

  // Demodulator model: two halves, filled in order and offered oldest first
  int half_state [2] = '{HALF_EMPTY, HALF_EMPTY};
  int half_frame [2];
  longint half_stamp [2];
  int pending [$];
  int offered_half = -1;
  int decoding_frame;
  longint decoding_take;
  bit model_resets = 1;
  int last_take_half = -1;
  int same_half_takes = 0;
  int busy_errors = 0;
  int releases = 0;
  bit demodulator_errors_seen = 0;

  task automatic fill_half(input int half, input int index);
    for (int w = 0; w < 256; w++) begin
      if (w < WORDS_PER_FRAME) begin
        soft_memory[256 * half + w] = ref_soft[index][16 * w +: 16];
      end else begin
        soft_memory[256 * half + w] = 16'($urandom);
      end
    end
    half_state[half] = HALF_FULL;
    half_frame[half] = index;
    half_stamp[half] = cycle;
  endtask

  task automatic scribble_half(input int half);
    for (int w = 0; w < 256; w++) begin
      soft_memory[256 * half + w] = 16'($urandom);
    end
  endtask

  always @(posedge clk) begin
    int next_half;

    // Check the reads against the half in hand
    if (rst_n && soft_rd) begin
      if (!(half_state[soft_addr[8]] == HALF_DECODING || (frame_take && offered_half == int'(soft_addr[8])))
          || soft_addr[7:0] >= WORDS_PER_FRAME) begin
        bad_reads++;
        $display("FAIL cycle %0d: soft read at %0d outside the half in hand", cycle, soft_addr);
      end
      reads_this_frame++;
    end

    // Check busy against the frame in hand and the report
    if (rst_n && !busy && (report_valid || half_state[0] == HALF_DECODING || half_state[1] == HALF_DECODING)) begin
      busy_errors++;
      $display("FAIL cycle %0d: busy low with a frame in hand or a report waiting", cycle);
    end

    if (rx_reset && model_resets) begin
      half_state[0] = HALF_EMPTY;
      half_state[1] = HALF_EMPTY;
      pending.delete();
      offered_half = -1;
      frame_valid <= 1'b0;
    end else begin
      // Hand over on the take pulse
      if (frame_take) begin
        if (offered_half < 0 || !frame_valid) begin
          demodulator_errors_seen = 1;
          $display("FAIL cycle %0d: frame_take without a frame offered", cycle);
        end else begin
          half_state[offered_half] = HALF_DECODING;
          if (offered_half == last_take_half) begin
            same_half_takes++;
          end
          last_take_half = offered_half;
          decoding_frame = half_frame[offered_half];
          decoding_take = cycle;
          offered_half = -1;
        end
      end

      // Free a released half and overwrite it at once
      if (half_release) begin
        if (half_state[release_half] != HALF_DECODING) begin
          demodulator_errors_seen = 1;
          $display("FAIL cycle %0d: release of half %0d that is not in hand", cycle, release_half);
        end
        half_state[release_half] = HALF_EMPTY;
        scribble_half(int'(release_half));
        releases++;
      end

      // Fill an empty half with the next frame
      for (int h = 0; h < 2; h++) begin
        if (half_state[h] == HALF_EMPTY && pending.size() > 0) begin
          fill_half(h, pending.pop_front());
        end
      end

      // Offer the oldest full half
      if (offered_half < 0) begin
        next_half = -1;
        for (int h = 0; h < 2; h++) begin
          if (half_state[h] == HALF_FULL && (next_half < 0 || half_stamp[h] < half_stamp[next_half])) begin
            next_half = h;
          end
        end
        if (next_half >= 0) begin
          offered_half = next_half;
          frame_valid <= 1'b1;
          frame_half <= 1'(next_half);
          frame_score <= ref_score[half_frame[next_half]];
          frame_pattern <= ref_pattern[half_frame[next_half]];
          frame_offset <= ref_offset[half_frame[next_half]];
          frame_anchor <= ref_anchor[half_frame[next_half]];
          frame_freq_i <= ref_freq_i[half_frame[next_half]];
          frame_freq_q <= ref_freq_q[half_frame[next_half]];
        end else begin
          frame_valid <= 1'b0;
        end
      end
    end
  end

  // Packet engine model: checks a report and takes it after a delay
  bit auto_take = 1;
  int take_delay_limit = 40;
  int reports = 0;
  int report_frames [$];
  longint report_cycles [$];

  task automatic check_report(input int index, input longint cycles);
    string name;
    name = $sformatf("frame %0d", index);
    check(report_score == ref_score[index] && report_pattern == ref_pattern[index]
          && report_offset == ref_offset[index] && report_anchor == ref_anchor[index]
          && report_freq_i == ref_freq_i[index] && report_freq_q == ref_freq_q[index],
          {name, ": report fields"});
    check(report_payload == ref_expected[index], {name, ": payload against the reference decoder"});
    check(report_crc_ok == ref_crc_ok[index], {name, ": crc_ok against the reference decoder"});
    if (ref_decodes[index]) begin
      check(report_payload == ref_input[index], {name, ": payload against the encoder input"});
    end
    $display("  frame %2d: crc_ok %0d, payload %s, %0d cycles from take to report",
             index, report_crc_ok, (report_payload == ref_expected[index]) ? "matches" : "DIFFERS", cycles);
  endtask

  always @(posedge clk) begin
    if (report_valid && !report_take) begin
      if (reports == report_frames.size()) begin
        report_frames.push_back(decoding_frame);
        report_cycles.push_back(cycle - decoding_take);
        check_report(decoding_frame, cycle - decoding_take);
      end
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  initial begin
    forever begin
      tick();
      if (auto_take && report_valid && reports < report_frames.size()) begin
        repeat ($urandom_range(take_delay_limit)) tick();
        report_sending = 1'b1;
        repeat ($urandom_range(8)) tick();
        check(report_valid && report_payload == ref_expected[report_frames[reports]],
              "report held until the take");
        report_take = 1'b1;
        tick();
        report_take = 1'b0;
        report_sending = 1'b0;
        reports++;
      end
    end
  end

  // Watchdog
  initial begin
    #50ms;
    check(0, "watchdog expired");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "watchdog");
  end

  task automatic read_frames(input string path);
    int file;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    fields = $fscanf(file, "%d\n", frame_count);
    for (int n = 0; n < frame_count; n++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", ref_score[n], ref_pattern[n], ref_offset[n],
                       ref_anchor[n], ref_freq_i[n], ref_freq_q[n], ref_crc_ok[n], ref_decodes[n],
                       ref_expected[n], ref_input[n], ref_soft[n]);
      if (fields != 11) begin
        $fatal(1, "frame %0d: read %0d fields", n, fields);
      end
    end
    $fclose(file);
  endtask

  task automatic wait_reports(input int count, input int limit);
    int waited;
    waited = 0;
    while (reports < count && waited < limit) begin
      tick();
      waited++;
    end
    check(reports >= count, $sformatf("%0d reports arrived", count));
  endtask

  task automatic run_frames(input int first, input int last);
    int target;
    target = reports + (last - first + 1);
    for (int n = first; n <= last; n++) begin
      pending.push_back(n);
    end
    wait_reports(target, 3000 * (last - first + 2));
  endtask

  task automatic pulse_rx_reset();
    rx_reset = 1'b1;
    tick();
    rx_reset = 1'b0;
  endtask

  // Abort a frame with a receiver reset this many cycles after its take
  task automatic abort_frame(input int index, input int delay);
    int reads_before;
    pending.push_back(index);
    do tick(); while (!frame_take);
    repeat (delay) tick();
    pulse_rx_reset();
    check(!busy && !report_valid && !soft_rd, $sformatf("rx_reset at %0d cycles clears busy, report and reads", delay));
    reads_before = reads_this_frame;
    repeat (2500) tick();
    check(!report_valid && !busy && reads_this_frame == reads_before,
          $sformatf("rx_reset at %0d cycles: decoder stays idle", delay));
  endtask

  initial begin
    string path;
    int expected_reports;
    longint shortest;
    longint longest;

    if (!$value$plusargs("frames=%s", path)) begin
      path = "frames.txt";
    end
    read_frames(path);
    $display("viterbi tb: %0d frames from %s", frame_count, path);

    repeat (5) tick();
    rst_n = 1'b1;
    repeat (3) tick();
    check(!busy && !report_valid && !soft_rd && !frame_take, "idle after reset");

    $display("test single: frame 0 alone in half 0");
    run_frames(0, 0);
    check(releases == 1, "one release for one frame");

    $display("test stream: frames 1 to %0d back to back in alternating halves", frame_count - 1);
    last_take_half = -1;
    same_half_takes = 0;
    run_frames(1, frame_count - 1);
    check(releases == frame_count, "one release per frame");
    check(same_half_takes == 0, "frames taken from alternating halves");

    $display("test rx_reset in the forward pass");
    abort_frame(3, 700);
    $display("test rx_reset in the traceback");
    abort_frame(4, 2000);
    $display("test rx_reset in the take cycle");
    abort_frame(5, 0);

    $display("test frame offered during rx_reset and taken in the first cycle after");
    model_resets = 0;
    pending.push_back(6);
    do tick(); while (!frame_valid);
    pulse_rx_reset();
    check(!frame_take && !busy, "no take during rx_reset");
    tick();
    check(frame_take && busy, "take in the first cycle after rx_reset");
    model_resets = 1;
    wait_reports(reports + 1, 4000);

    $display("test rx_reset with a report waiting");
    auto_take = 0;
    pending.push_back(7);
    do tick(); while (!report_valid);
    repeat (20) tick();
    check(busy, "busy while a report waits");
    pulse_rx_reset();
    check(!report_valid && !busy, "rx_reset drops a waiting report");
    reports++;

    $display("test rx_reset while the report is being sent");
    pending.push_back(8);
    do tick(); while (!report_valid);
    report_sending = 1'b1;
    tick();
    pulse_rx_reset();
    check(report_valid && busy, "rx_reset keeps a report that is being sent");
    check(report_payload == ref_expected[8] && report_crc_ok == ref_crc_ok[8], "kept report unchanged");
    repeat (5) tick();
    report_take = 1'b1;
    tick();
    report_take = 1'b0;
    report_sending = 1'b0;
    reports++;
    check(!report_valid && !busy, "report gone after the take");

    $display("test held report blocks the next frame");
    pending.push_back(9);
    pending.push_back(10);
    do tick(); while (!report_valid);
    repeat (3000) tick();
    check(report_valid && frame_valid && busy, "second frame waits while the report is held");
    auto_take = 1;
    wait_reports(reports + 2, 6000);

    check(bad_reads == 0, "no soft read outside the half in hand");
    check(busy_errors == 0, "busy while a frame is in hand or a report waits");
    check(!demodulator_errors_seen, "frame and release handshakes");

    shortest = report_cycles[0];
    longest = report_cycles[0];
    foreach (report_cycles[n]) begin
      if (report_cycles[n] < shortest) shortest = report_cycles[n];
      if (report_cycles[n] > longest) longest = report_cycles[n];
    end
    $display("cycles from take to report: %0d to %0d", shortest, longest);
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "viterbi tb failed");
    end
    $finish(0);
  end

  // Print the summary after the simulator's own finish line
  final begin
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
    end
  end

endmodule
