// Reset runs: receiver reset packet, rst_n in traffic, at its minimum length, at random and swept over a transfer

  // Status that a chip reset leaves
  function chip_packet_t reset_status();
    byte_queue_t payload;
    payload.push_back(STATE_IDLE);
    for (int i = 1; i < 20; i++) begin
      payload.push_back(8'h00);
    end
    return chip_packet(TYPE_STATUS, payload);
  endfunction

  // Pulse rst_n while a status request waits at the pins, so that it is offered in the first cycle after the
  // reset and must be held off until the chip is out of reset
  task reset_with_access(input real after_edge, input real length, input string what);
    @(posedge pins.hst_clk);
    #(after_edge);
    pins.rst_n = 1'b0;
    #0.5;
    forget_state();
    host.send(empty_packet(TYPE_STATUS_REQUEST));
    host.expect_response(reset_status());
    #(length - 0.5);

    // Keep the release off a host clock edge, where the edge count after the release would be a race
    while (host_edge_distance() < 1.0) begin
      #0.5;
    end
    pins.rst_n = 1'b1;
    host.wait_responses(400, what);
  endtask

  // Time to the nearest rising edge of hst_clk
  function real host_edge_distance();
    real phase;
    phase = $realtime - HOST_FIRST_EDGE;
    phase = phase - 40.0 * $floor(phase / 40.0);
    return phase < 20.0 ? phase : 40.0 - phase;
  endfunction

  function void error_for_counters();
    byte_queue_t bytes;
    bytes = empty_packet(TYPE_STATUS_REQUEST);
    bytes[2] ^= 8'h01;
    send_error(bytes, ERROR_CHECK, TYPE_STATUS_REQUEST);
  endfunction

  task test_rx_reset();
    int anchor;
    int pointer;
    anchor = 1200;
    pointer = 400;

    $display("rx_reset: setup with crafted pilots at anchor %0d", anchor);
    host.out_stall_percent = 20;
    crafted_setup(anchor);
    send(pointer_load_packet(pointer));
    state.pointer_expected = pointer;
    error_for_counters();
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(4000, "setup");

    // Mid-search: the search and its pending detection are dropped, the next packet is answered
    $display("rx_reset: receiver reset in mid-search");
    host.report_mode = host_agent::REPORTS_NONE;
    send(one_shot_packet(anchor));
    wait_busy(1'b1, 2000, "search start");
    core_cycles(3000);
    send({empty_packet(TYPE_RX_RESET), empty_packet(TYPE_STATUS_REQUEST)});
    host.expect_response(status_expected(STATE_IDLE, 8'hFF));
    wait_busy(1'b0, 400, "search stop at the receiver reset");
    host.wait_responses(400, "status after receiver reset");
    host.wait_cycles(3000);

    // Mid-decode: the detection in the demodulator is dropped
    $display("rx_reset: receiver reset in mid-decode");
    send(one_shot_packet(anchor));
    wait_busy(1'b1, 2000, "search start");
    wait_busy(1'b0, 4 * SEARCH_HOST_CYCLES, "search end");
    core_cycles(3000);
    state.counters[COUNTER_TAKEN]++;
    send({empty_packet(TYPE_RX_RESET), empty_packet(TYPE_STATUS_REQUEST)});
    host.expect_response(status_expected(STATE_IDLE, 8'hFF));
    host.wait_responses(400, "status after receiver reset");
    host.wait_cycles(6000);

    // Configuration, patterns and ring were kept: the crafted report again
    $display("rx_reset: search again with the kept configuration");
    crafted_search(anchor, "repeat");
    count_reports();

    // Receiver enabled: the enable is kept, and columns and searches go on
    $display("rx_reset: receiver reset with the receiver enabled");
    host.report_mode = host_agent::REPORTS_NONE;
    samples.source = sample_source::SOURCE_NOISE;
    send(config_packet(1'b1, THRESHOLD_NEVER, 0, 0, 0, 8, 3));
    wait_busy(1'b1, 50000, "first column search");
    core_cycles(2000);
    state.pointer_expected = pointer + 1;
    send({empty_packet(TYPE_RX_RESET), empty_packet(TYPE_STATUS_REQUEST)});
    host.expect_response(status_expected(STATE_RX_ENABLE, STATE_RX_ENABLE | STATE_SEARCH | STATE_IDLE));
    wait_busy(1'b0, 400, "search stop at the receiver reset");
    host.wait_responses(400, "status after receiver reset");
    wait_busy(1'b1, 50000, "next column search");
    state.pointer_expected = pointer + 2;
    status_check(STATE_RX_ENABLE | STATE_SEARCH, 8'h07);
    send(config_packet(1'b0, THRESHOLD_NEVER, 0, 0, 0, 8, 3));
    host.wait_responses(400, "after the next column");
    wait_idle(60, "receiver off");
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(400, "final status");

    // Receiver reset at each host cycle over the first two candidates of a search
    $display("rx_reset: receiver reset swept over the last bursts of the first two candidates");
    rx_reset_sweep(600);
  endtask

  // Every bin of the columns that burst 23 of pattern 0 reads holds (1, 0), so the first two candidates of a
  // search (pattern 0, offset groups 0 and 1) end with a nonzero score in every lane, and threshold 0 makes
  // each one a detection. A receiver reset that meets a candidate end in the burst end unit must leave no
  // detection behind, so the list stays empty and the chip idle.
  task rx_reset_sweep(input int anchor);
    logic [63:0] ones;
    ones = '0;
    for (int i = 0; i < 6; i++) begin
      ones[10 * i] = 1'b1;
    end
    for (int j = 0; j < 6; j++) begin
      bank_write((anchor - CRAFTED_LAST_DISTANCE + j) & 2047, 0, ones);
      bank_write((anchor - CRAFTED_LAST_DISTANCE + j) & 2047, 1, ones);
    end
    send(config_packet(1'b0, 0, 0, 0, 0, 8, 3));
    host.out_stall_percent = 0;
    for (int gap = 0; gap < 100; gap++) begin
      send(one_shot_packet(anchor));
      host.send_with_gap(empty_packet(TYPE_RX_RESET), 0, gap);
      status_check(STATE_IDLE, 8'hFF);
      host.wait_responses(400, $sformatf("receiver reset %0d host cycles after a search start", gap));
    end
  endtask

  // Bank reads and writes in flight in both directions
  function void queue_bank_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      logic [63:0] data;
      data = {next_random(random_state), next_random(random_state)};
      bank_write(1600 + i, i % 8, data);
      bank_read(1600 + i, i % 8, data);
    end
  endfunction

  task test_reset_traffic();
    $display("reset_traffic: receiver running, host traffic both ways");
    host.out_stall_percent = 40;
    host.idle_percent = 10;
    samples.source = sample_source::SOURCE_NOISE;
    samples.noise_amplitude = 2000;
    ring_clear();
    send(pointer_load_packet(1000));
    error_for_counters();

    // Strong noise and a small FFT shift drive the bins into saturation
    send(config_packet(1'b1, THRESHOLD_NEVER, 0, 0, 0, 2, 3));
    queue_bank_traffic(40);
    wait_busy(1'b1, 50000, "first column search");
    core_cycles(500);
    queue_bank_traffic(40);
    host.wait_cycles(30);
    if (host.expected_responses.size() == 0 || host.send_bytes.size() == 0) begin
      bench_fail("traffic ended before the reset");
    end

    $display("reset_traffic: rst_n during a search with bytes in flight");
    reset_with_access(7.0, 250.0, "first access after the reset");
    if (pins.sts_busy) begin
      bench_fail("a search runs after the reset");
    end

    // The receiver starts from column 0 again
    $display("reset_traffic: receiver after the reset");
    send(config_packet(1'b1, THRESHOLD_NEVER, 0, 0, 0, 8, 3));
    queue_bank_traffic(20);
    wait_busy(1'b1, 50000, "first column after the reset");
    state.pointer_expected = 1;
    status_check(STATE_RX_ENABLE, STATE_RX_ENABLE | STATE_IDLE);
    host.wait_responses(8000, "traffic after the reset");

    // Once more while the output side is held off by the host
    $display("reset_traffic: rst_n with responses held in the output FIFO");
    host.out_hold_low = 1'b1;
    queue_bank_traffic(10);
    host.wait_cycles(400);
    host.out_hold_low = 1'b0;
    host.wait_cycles(3);
    reset_with_access(23.0, 400.0, "second access after the reset");
    host.out_stall_percent = 0;
    queue_bank_traffic(4);
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(2000, "traffic after the second reset");
  endtask

  task test_reset_min();
    real phases[7];
    phases = '{2.0, 7.0, 13.0, 19.0, 26.0, 33.0, 38.0};

    // rst_n alone, 100 ns at each phase of the host clock
    $display("reset_min: 100 ns rst_n at seven host clock phases");
    foreach (phases[i]) begin
      send(pointer_load_packet(100 + i));
      error_for_counters();
      send(config_packet(1'b1, THRESHOLD_NEVER, 1, 2, 3, 7, 2));
      state.pointer_expected = -1;
      status_check(STATE_RX_ENABLE, STATE_RX_ENABLE | STATE_IDLE);
      host.wait_responses(400, "before the reset");
      reset_with_access(phases[i], 100.0, "after a minimum reset");
    end

    // rst_n during a one-shot search
    $display("reset_min: 100 ns rst_n during a search");
    send(one_shot_packet(50));
    wait_busy(1'b1, 2000, "search start");
    core_cycles(1000);
    reset_with_access(15.0, 100.0, "after a reset in mid-search");
    if (pins.sts_busy) begin
      bench_fail("the search survived rst_n");
    end

    // rst_n around a receiver reset packet, from before its first byte to after it took effect
    $display("reset_min: 100 ns rst_n together with a receiver reset packet");
    for (int shift = -3; shift <= 8; shift++) begin
      longint unsigned taken;
      send(pointer_load_packet(200 + shift));
      host.wait_sent(100, "pointer load");
      taken = host.bytes_taken;
      send(empty_packet(TYPE_RX_RESET));
      host.wait_taken(shift < 0 ? taken + longint'(3 + shift) : taken + 3, 400, "receiver reset packet");
      if (shift > 0) begin
        host.wait_cycles(shift);
      end
      reset_with_access(3.0 + real'((4 * (shift + 3)) % 35), 100.0, "after rst_n with a receiver reset");
    end

    // The whole chain still works: search, demodulate, decode and report
    $display("reset_min: crafted search after the resets");
    crafted_setup(900);
    crafted_search(900, "after the resets");
    count_reports();
    status_check(8'h00, 8'h03);
    host.wait_responses(400, "final status");
  endtask

  task test_reset_sweep();
    $display("reset_sweep: rst_n at each host cycle of a status request and its answer");
    for (int edge_count = 0; edge_count <= 40; edge_count++) begin
      for (int phase = 0; phase < 4; phase++) begin
        host.out_stall_percent = (phase % 2 == 1) ? 50 : 0;
        send(pointer_load_packet(555));
        state.pointer_expected = 555;
        error_for_counters();
        host.wait_responses(400, "before the sweep point");
        status_check(STATE_IDLE, 8'hFF);
        host.wait_sent(100, "status request");
        host.wait_cycles(edge_count);
        reset_with_access(2.5 + 9.5 * phase, 100.0, $sformatf("reset %0d cycles after the request, phase %0d",
                                                                 edge_count, phase));
      end
    end

    // Both directions again at full rate
    queue_bank_traffic(8);
    status_check(STATE_IDLE, 8'hFF);
    host.wait_responses(2000, "after the sweep");
  endtask

  // Random host traffic with a model of what the chip must answer
  task random_traffic(input int packets);
    for (int n = 0; n < packets; n++) begin
      int choice;
      int column;
      int bank;
      byte_queue_t bytes;
      choice = random_below(100);
      column = 1024 + random_below(1024);
      bank = random_below(8);
      if (choice < 20) begin
        logic [63:0] data;
        data = {next_random(random_state), next_random(random_state)};
        bank_write(column, bank, data);
        state.ring[column * 8 + bank] = data;
      end else if (choice < 40) begin
        if (state.ring.exists(column * 8 + bank)) begin
          bank_read(column, bank, state.ring[column * 8 + bank]);
        end
      end else if (choice < 48) begin
        status_check(state.rx_on ? STATE_RX_ENABLE : (state.idle_known ? STATE_IDLE : 8'h00),
                     STATE_RX_ENABLE | ((state.rx_on || state.idle_known) ? STATE_IDLE : 8'h00) | (state.idle_known ? STATE_SEARCH : 8'h00));
      end else if (choice < 56) begin
        state.rx_on = random_below(2) == 1;
        send(config_packet(state.rx_on, THRESHOLD_NEVER, random_below(31), random_below(64), random_below(2048),
                           random_below(16), random_below(8)));
        if (state.rx_on) begin
          state.pointer_expected = -1;
        end
        state.idle_known = 1'b0;
      end else if (choice < 68) begin
        if (!state.rx_on && !state.idle_known) begin
          host.wait_responses(4 * SEARCH_HOST_CYCLES, "random traffic");
          wait_idle(60, "random traffic");
          state.idle_known = 1'b1;
        end
        case (random_below(4))
          0: bytes = pattern_write_packet(random_below(512), next_random(random_state));
          1: bytes = pointer_load_packet(random_below(512));
          2: bytes = empty_packet(TYPE_RING_CLEAR);
          default: bytes = one_shot_packet(random_below(2048));
        endcase
        if (state.rx_on) begin
          send_busy(bytes);
        end else begin
          send(bytes);
          if (bytes[0] == TYPE_POINTER_LOAD) begin
            state.pointer_expected = int'({bytes[3], bytes[2]});
          end else if (bytes[0] == TYPE_RING_CLEAR) begin
            state.ring.delete();
            state.idle_known = 1'b0;
          end else if (bytes[0] == TYPE_ONE_SHOT) begin
            state.idle_known = 1'b0;
          end
        end
      end else if (choice < 76) begin
        bytes = bank_read_packet(column, bank);
        bank = 2 + random_below(4);
        bytes[bank] ^= 8'(1 + random_below(255));
        send_error(bytes, ERROR_CHECK, TYPE_BANK_READ);
      end else if (choice < 82) begin
        bytes = {TYPE_PATTERN_WRITE, 8'(7 + random_below(4))};
        while (bytes.size() < 2 + int'(bytes[1])) begin
          bytes.push_back(8'(random_below(256)));
        end
        bytes.push_back(check_byte(bytes));
        send_error(bytes, ERROR_LENGTH, TYPE_PATTERN_WRITE);
      end else if (choice < 86) begin
        bytes = {8'(8'h0A + random_below(200)), 8'(random_below(6))};
        while (bytes.size() < 2 + int'(bytes[1])) begin
          bytes.push_back(8'(random_below(256)));
        end
        bytes.push_back(check_byte(bytes));
        send_error(bytes, ERROR_TYPE, bytes[0]);
      end else if (choice < 89) begin
        status_check(8'h00, 8'h00);
        host.wait_responses(4 * SEARCH_HOST_CYCLES, "before a truncated packet");
        bytes = bank_write_packet(column, bank, 64'h0);
        host.send(bytes[0:4]);
        host.wait_sent(4000, "truncated packet");
        host.send_with_gap(empty_packet(TYPE_STATUS_REQUEST), 0, 257 + random_below(40));
        host.expect_response(error_response(ERROR_GAP, TYPE_BANK_WRITE));
        state.counters[COUNTER_GAP]++;
        host.expect_response(status_expected(8'h00, 8'h00));
      end else if (choice < 92) begin
        send(empty_packet(TYPE_RX_RESET));
        state.idle_known = 1'b0;
      end else begin
        host.wait_cycles(random_below(400));
      end
    end
  endtask

  task test_reset_random();
    $display("reset_random: seed %0d", seed);
    samples.source = sample_source::SOURCE_NOISE;
    samples.noise_amplitude = 64 + random_below(1900);
    for (int round = 0; round < 6; round++) begin
      real after_edge;
      real length;
      host.idle_percent = random_below(30);
      host.out_stall_percent = random_below(60);
      ring_clear();
      state.ring.delete();
      state.rx_on = 1'b0;
      state.idle_known = 1'b1;
      random_traffic(20 + random_below(30));
      host.wait_cycles(random_below(host.send_bytes.size() + 60));
      after_edge = 2.0 + real'(random_below(3600)) / 100.0;
      length = 100.0 + real'(random_below(500));
      $display("reset_random: round %0d, rst_n for %0.1f ns at %0.1f ns after a host edge, %0d bytes waiting", round,
               length, after_edge, host.send_bytes.size());
      reset_with_access(after_edge, length, "first access after a random reset");
    end
    state.rx_on = 1'b0;
    state.idle_known = 1'b1;
    random_traffic(40);
    host.wait_responses(20000, "final traffic");
  endtask
