// Host packet runs: framing, errors, counters, backpressure and the idle rule

  task test_packets();
    byte_queue_t bytes;
    logic [63:0] first_word;
    logic [63:0] burst_words[12];

    // Check the reset status, then run with host idles and output stalls
    $display("packets: status after reset");
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(200, "reset status");
    host.idle_percent = 20;
    host.out_stall_percent = 30;

    $display("packets: bank write and read round trip");
    send(empty_packet(TYPE_RING_CLEAR));
    first_word = 64'h0123_4567_89AB_CDEF;
    bank_write(100, 2, first_word);
    bank_read(100, 2, first_word);
    bank_read(101, 2, 64'h0);
    bank_write(2047, 7, 64'hFEDC_BA98_7654_3210);
    bank_read(2047, 7, 64'hFEDC_BA98_7654_3210);
    host.wait_responses(4000, "round trip");

    // Wrong check bytes change nothing
    $display("packets: wrong check bytes");
    bytes = empty_packet(TYPE_STATUS_REQUEST);
    bytes[2] ^= 8'h5A;
    send_error(bytes, ERROR_CHECK, TYPE_STATUS_REQUEST);
    bytes = bank_write_packet(100, 2, 64'hDEAD_BEEF_DEAD_BEEF);
    bytes[13] ^= 8'h01;
    send_error(bytes, ERROR_CHECK, TYPE_BANK_WRITE);
    bytes = empty_packet(TYPE_RING_CLEAR);
    bytes[2] += 8'h80;
    send_error(bytes, ERROR_CHECK, TYPE_RING_CLEAR);
    bytes = config_packet(1'b1, 0, 0, 0, 0, 8, 3);
    bytes[12] ^= 8'hFF;
    send_error(bytes, ERROR_CHECK, TYPE_CONFIG);
    bank_read(100, 2, first_word);
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(4000, "wrong check bytes");

    // Lengths other than the type's, read to their end
    $display("packets: wrong lengths");
    bytes = {TYPE_BANK_READ, 8'd4, 8'd100, 8'd0, 8'd2, 8'd0};
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_LENGTH, TYPE_BANK_READ);
    bytes = {TYPE_STATUS_REQUEST, 8'd1, 8'd0};
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_LENGTH, TYPE_STATUS_REQUEST);
    bytes = {TYPE_BANK_WRITE, 8'd10, 8'd100, 8'd0, 8'd2, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7};
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_LENGTH, TYPE_BANK_WRITE);

    // A long payload made of whole packets must not be read as packets
    bytes = {TYPE_RING_CLEAR, 8'd200};
    for (int i = 0; i < 50; i++) begin
      bytes = {bytes, bank_write_packet(100, 2, 64'h0)};
    end
    while (bytes.size() < 202) begin
      bytes.push_back(8'h00);
    end
    while (bytes.size() > 202) begin
      void'(bytes.pop_back());
    end
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_LENGTH, TYPE_RING_CLEAR);
    bank_read(100, 2, first_word);

    $display("packets: unknown types");
    bytes = {8'h00, 8'd0};
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_TYPE, 8'h00);
    bytes = {8'h0A, 8'd2, 8'h11, 8'h22};
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_TYPE, 8'h0A);
    bytes = {TYPE_ERROR, 8'd2, ERROR_BUSY, TYPE_CONFIG};
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_TYPE, TYPE_ERROR);
    bytes = {8'hFF, 8'd255};
    for (int i = 0; i < 255; i++) begin
      bytes.push_back(8'(i));
    end
    bytes.push_back(check_byte(bytes));
    send_error(bytes, ERROR_TYPE, 8'hFF);
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(8000, "lengths and types");

    // Gap rule, exactly at its limit, with the chip's ready high throughout
    $display("packets: gap of 255 cycles keeps the packet");
    host.idle_percent = 0;
    host.wait_sent(1000, "gaps");
    host.longest_quiet = 0;
    host.send_with_gap(empty_packet(TYPE_STATUS_REQUEST), 1, 255);
    host.expect_response(status_expected(STATE_IDLE, 8'hFF));
    host.wait_responses(1000, "gap of 255");
    if (host.longest_quiet != 255) begin
      bench_fail($sformatf("gap of 255: the chip held ready low, %0d quiet edges", host.longest_quiet));
    end
    bytes = bank_write_packet(100, 2, 64'h5555_AAAA_5555_AAAA);
    host.send_with_gap(bytes, 13, 255);
    first_word = 64'h5555_AAAA_5555_AAAA;
    bank_read(100, 2, first_word);
    host.wait_responses(1000, "gap of 255 before the check byte");

    $display("packets: gap of 256 cycles aborts the packet");
    host.send({TYPE_STATUS_REQUEST});
    host.wait_sent(100, "gap of 256");
    host.longest_quiet = 0;
    host.send_with_gap(empty_packet(TYPE_STATUS_REQUEST), 0, 256);
    host.expect_response(error_response(ERROR_GAP, TYPE_STATUS_REQUEST));
    state.counters[COUNTER_GAP]++;
    host.expect_response(status_expected(STATE_IDLE, 8'hFF));
    host.wait_responses(1000, "gap of 256");
    if (host.longest_quiet != 256) begin
      bench_fail($sformatf("gap of 256: the chip held ready low, %0d quiet edges", host.longest_quiet));
    end

    // A truncated bank write writes nothing, and the next byte starts a packet
    bytes = bank_write_packet(100, 2, 64'h0);
    for (int i = 0; i < 7; i++) begin
      host.send({bytes[i]});
    end
    host.wait_sent(100, "truncated bank write");
    host.send_with_gap(bank_read_packet(100, 2), 0, 300);
    host.expect_response(error_response(ERROR_GAP, TYPE_BANK_WRITE));
    state.counters[COUNTER_GAP]++;
    host.expect_response(bank_data_response(100, 2, first_word));

    // A gap right after the type byte counts as well
    host.wait_responses(1000, "truncated bank write");
    host.send({TYPE_RING_CLEAR});
    host.wait_sent(100, "truncated state.ring clear");
    host.send_with_gap(bank_read_packet(100, 2), 0, 260);
    host.expect_response(error_response(ERROR_GAP, TYPE_RING_CLEAR));
    state.counters[COUNTER_GAP]++;
    host.expect_response(bank_data_response(100, 2, first_word));
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(4000, "truncated packets");

    // A search holds the ring port, so bank writes wait and the chip holds ready low
    $display("packets: bank write burst against a running search");
    host.idle_percent = 20;
    host.pause_on_backpressure = 1'b1;
    send(one_shot_packet(700));
    status_check(STATE_SEARCH, 8'hFF);
    for (int i = 0; i < 12; i++) begin
      burst_words[i] = {next_random(random_state), next_random(random_state)};
      bank_write(1500 + i, i % 8, burst_words[i]);
    end
    host.longest_ready_low = 0;
    host.wait_responses(SEARCH_HOST_CYCLES, "burst");
    host.wait_sent(SEARCH_HOST_CYCLES, "burst");
    $display("  ready held low for up to %0d host cycles", host.longest_ready_low);
    if (host.longest_ready_low < 300) begin
      bench_fail("the burst met no backpressure, so the gap rule was not tested under it");
    end
    host.pause_on_backpressure = 1'b0;
    for (int i = 0; i < 12; i++) begin
      bank_read(1500 + i, i % 8, burst_words[i]);
    end
    wait_busy(1'b0, 4 * SEARCH_HOST_CYCLES, "search end");
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(SEARCH_HOST_CYCLES, "burst read back");

    // Reports are never expected in this run
    $display("packets: receiver configuration and reset packets give no answer");
    send(config_packet(1'b0, THRESHOLD_NEVER, 3, 6'h2A, 5, 8, 3));
    send(empty_packet(TYPE_RX_RESET));
    send(pointer_load_packet(1234));
    state.pointer_expected = 1234;
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(2000, "silent packets");
    host.wait_cycles(200);
  endtask

  task test_idle();
    int anchor;
    anchor = 1900;

    $display("idle: setup with crafted pilots at anchor %0d", anchor);
    host.out_stall_percent = 10;
    crafted_setup(anchor);
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(4000, "setup");

    // Receiver enabled: the idle-only packets and a one-shot search are refused
    $display("idle: refusals with the receiver enabled");
    samples.source = sample_source::SOURCE_NOISE;
    send(config_packet(1'b1, THRESHOLD_NEVER, 0, 0, 0, 8, 3));
    send_busy(pattern_write_packet(16 * 5, 32'h1234_5678));
    send_busy(pointer_load_packet(10));
    send_busy(empty_packet(TYPE_RING_CLEAR));
    send_busy(one_shot_packet(anchor));
    bank_write(1000, 4, 64'h1111_2222_3333_4444);
    bank_read(1000, 4, 64'h1111_2222_3333_4444);
    state.pointer_expected = -1;
    status_check(STATE_RX_ENABLE, STATE_RX_ENABLE | STATE_IDLE);
    host.wait_responses(4000, "receiver enabled");

    // Receiver disabled again: accepted once idle
    $display("idle: accepted once the receiver is off and idle");
    send(config_packet(1'b0, 0, 0, 0, 0, 8, 3));
    wait_idle(60, "receiver off");
    send(pointer_load_packet(321));
    state.pointer_expected = 321;
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(2000, "pointer load");

    // Search running, then a detection in the demodulator
    $display("idle: refusals while a search runs and while a detection is pending");
    host.report_mode = host_agent::REPORTS_EXPECTED;
    host.expect_report(crafted_report(anchor));
    send(one_shot_packet(anchor));
    send_busy(pattern_write_packet(16 * 5, 32'h1234_5678));
    send_busy(one_shot_packet(anchor));
    status_check(STATE_SEARCH, STATE_SEARCH | STATE_IDLE | STATE_RX_ENABLE);
    host.wait_responses(4000, "search running");
    wait_busy(1'b1, 2000, "one-shot search");
    wait_busy(1'b0, 4 * SEARCH_HOST_CYCLES, "one-shot search end");
    state.counters[COUNTER_TAKEN]++;
    send_busy(pattern_write_packet(16 * 5, 32'h1234_5678));
    send_busy(pointer_load_packet(10));
    send_busy(empty_packet(TYPE_RING_CLEAR));
    status_check(8'h00, STATE_SEARCH | STATE_IDLE | STATE_RX_ENABLE);
    host.wait_responses(4000, "detection pending");
    host.wait_reports(TELEGRAM_HOST_CYCLES, "crafted report");
    count_reports();

    // Idle again: all three are accepted and take effect
    $display("idle: accepted after the report");
    wait_idle(20, "after the report");
    send(pattern_write_packet(16 * 5, 32'h1234_5678));
    send(pointer_load_packet(77));
    state.pointer_expected = 77;
    send(empty_packet(TYPE_RING_CLEAR));
    bank_read(1000, 4, 64'h0);
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(6000, "idle again");

    // Eleven detections in one search: the list keeps the best four and drops what finds no place
    $display("idle: more detections than the candidate list holds");
    list_full(anchor);

    // A ring clear in progress is not part of the idle condition
    $display("idle: pattern write and pointer load behind a ring clear");
    send(empty_packet(TYPE_RING_CLEAR));
    send(pattern_write_packet(16 * 31 + 15, 32'hCAFE_F00D));
    send(pointer_load_packet(12));
    state.pointer_expected = 12;
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(4000, "behind a ring clear");

    // Column searches one after the other, with the receiver streaming
    $display("idle: a better neighbour one column later replaces two pending detections");
    list_streaming();
  endtask

  // Pilots of pattern 0 at bins 4 and 6 (amplitude 9) for anchor a, and at bin 5 (amplitude 10) one column
  // later. With a threshold of 404 the search at a lists offsets 4 and 6 (405 each) as pending, and the next
  // search finds offset 5 at a + 1 (500), a better neighbour of both, which must take their place. Once
  // taken, that detection suppresses its repeat by a later search at the same anchor.
  task list_streaming();
    int pointer;
    int lag;
    int anchor;
    int threshold;
    pointer = 100;
    lag = 1000;
    threshold = 404;
    anchor = (pointer - lag) & 2047;
    ring_clear();
    send(pointer_load_packet(pointer));
    state.pointer_expected = pointer;
    for (int j = 0; j < 7; j++) begin
      logic [63:0] low_word;
      logic [63:0] high_word;
      low_word = '0;
      high_word = '0;
      if (j < 6) begin
        low_word[44:40] = 5'd9;
        high_word[4:0] = 5'd9;
      end
      if (j > 0) begin
        low_word[54:50] = 5'd10;
      end
      bank_write((anchor - CRAFTED_LAST_DISTANCE + j) & 2047, 0, low_word);
      bank_write((anchor - CRAFTED_LAST_DISTANCE + j) & 2047, 1, high_word);
    end
    samples.source = sample_source::SOURCE_ZERO;
    host.wait_sent(4000, "streaming pilots");

    // Two column searches, then the receiver stops and releases the list
    host.report_mode = host_agent::REPORTS_EXPECTED;
    host.expect_report(crafted_report((anchor + 1) & 2047, 5, 500));
    send(config_packet(1'b1, threshold, 0, 0, lag, 8, 3));
    for (int search = 0; search < 2; search++) begin
      wait_busy(1'b1, 60000, "column search");
      wait_busy(1'b0, 4 * SEARCH_HOST_CYCLES, "column search end");
    end
    send(config_packet(1'b0, threshold, 0, 0, lag, 8, 3));
    host.wait_reports(TELEGRAM_HOST_CYCLES, "better neighbour");
    state.counters[COUNTER_TAKEN]++;
    count_reports();
    state.pointer_expected = pointer + 2;
    wait_idle(20, "better neighbour");
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(1000, "better neighbour");

    // One more column search at a + 1: the history drops the repeat
    $display("idle: the taken detection suppresses its repeat one receiver start later");
    send(config_packet(1'b1, threshold, 0, 0, lag + 1, 8, 3));
    wait_busy(1'b1, 60000, "repeat search");
    wait_busy(1'b0, 4 * SEARCH_HOST_CYCLES, "repeat search end");
    send(config_packet(1'b0, threshold, 0, 0, lag + 1, 8, 3));
    state.pointer_expected = pointer + 3;
    wait_idle(20, "repeat");
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(1000, "repeat");
  endtask

  // Pilots at bins 0, 2, .. 22 of pattern 0, so that no two detections are neighbours. The amplitude
  // rises with the offset, so later detections replace earlier ones, except the last, which is weakest.
  task list_full(input int anchor);
    int amplitude;
    for (int bank = 0; bank < 4; bank++) begin
      for (int j = 0; j < 6; j++) begin
        logic [63:0] word;
        word = '0;
        for (int k = 3 * bank; k < 3 * bank + 3; k++) begin
          amplitude = (k == 11) ? 3 : 4 + k;
          word[10 * ((2 * k) % 6) +: 5] = 5'(amplitude);
        end
        bank_write((anchor - CRAFTED_LAST_DISTANCE + j) & 2047, bank, word);
      end
    end
    host.wait_sent(4000, "list pilots");
    host.report_mode = host_agent::REPORTS_EXPECTED;
    for (int k = 7; k < 11; k++) begin
      host.expect_report(crafted_report(anchor, 2 * k, 5 * (4 + k) * (4 + k)));
      state.counters[COUNTER_TAKEN]++;
    end
    state.counters[COUNTER_LIST_FULL]++;
    send(one_shot_packet(anchor));
    host.wait_reports(2 * SEARCH_HOST_CYCLES + 4 * TELEGRAM_HOST_CYCLES, "list full");
    count_reports();
    wait_idle(20, "list full");
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(1000, "list full");
  endtask
