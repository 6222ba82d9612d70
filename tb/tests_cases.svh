// Telegram runs from the reference model's cases

  // Read one file of a case, failing when it is missing
  function word_queue_t case_file(input string folder, input string name);
    word_queue_t words;
    bit found;
    words = read_hex({folder, "/", name}, name == "steps.hex" ? 2 : 1, found);
    if (!found) begin
      bench_fail($sformatf("cannot read %s/%s", folder, name));
    end
    return words;
  endfunction

  // Split the expected byte stream into packets: reports as a set, the rest in order
  function int expect_case_packets(input word_queue_t bytes);
    int index;
    int packets;
    index = 0;
    packets = 0;
    while (index < bytes.size()) begin
      byte_queue_t payload;
      logic [7:0] kind;
      int length;
      chip_packet_t packet;
      kind = bytes[index][7:0];
      length = int'(bytes[index+1][7:0]);
      for (int i = 0; i < length; i++) begin
        payload.push_back(bytes[index+2+i][7:0]);
      end
      packet = chip_packet(kind, payload);
      if (kind == TYPE_REPORT) begin
        host.expect_report(packet);
      end else begin
        host.expect_response(packet);
      end
      index += length + 3;
      packets++;
    end
    return packets;
  endfunction

  // Send a host file so that its last byte is taken within 200 ns to 3 us after the rising edge of smp_clk
  // that takes the I of the first sample line; the chip then starts its first column with that line
  task send_aligned(input byte_queue_t bytes, input string name);
    real first_edge;
    @(posedge pins.smp_clk);
    first_edge = $realtime + 6566.0;
    samples.source = sample_source::SOURCE_FILE;
    samples.next_index = 0;
    samples.looping = 1'b0;
    #(6566.0 + 1100.0 - 40.0 * bytes.size());
    host.send(bytes);
    host.wait_sent(200, name);
    if (host.last_take_time < first_edge + 200.0 || host.last_take_time > first_edge + 3000.0) begin
      bench_fail($sformatf("%s: configuration taken %0.1f ns after the first sample edge", name,
                           host.last_take_time - first_edge));
    end
  endtask

  // Play one case of tests/cases through its steps
  task run_case(input string name);
    string folder;
    word_queue_t lengths;
    word_queue_t steps;
    word_queue_t expected;
    int packet_base;
    int busy_base;
    int waited;
    folder = {case_root, "/", name};
    $display("case %s", name);
    lengths = case_file(folder, "expect.len");
    steps = case_file(folder, "steps.hex");
    expected = case_file(folder, "expect.hex");
    if (lengths.size() != 6 || expected.size() != int'(lengths[1]) || steps.size() != 2 * int'(lengths[5])) begin
      bench_fail($sformatf("%s: files disagree with expect.len (%0d words, %0d expected bytes, %0d step words)", name,
                           lengths.size(), expected.size(), steps.size()));
    end
    if (lengths[3] != 0) begin
      samples.load({folder, "/samples.hex"});
    end

    // Start from a chip reset with quiet sample data and the host always ready
    samples.source = sample_source::SOURCE_ZERO;
    host.idle_percent = 0;
    host.out_stall_percent = 0;
    host.out_hold_low = 1'b0;
    @(posedge pins.hst_clk);
    #(9.0);
    pins.rst_n = 1'b0;
    #(140.0);
    pins.rst_n = 1'b1;
    forget_state();
    host.wait_cycles(8);
    host.report_mode = host_agent::REPORTS_EXPECTED;
    if (expect_case_packets(expected) != int'(lengths[0]) || host.expected_reports.size() != int'(lengths[2])) begin
      bench_fail($sformatf("%s: expect.hex disagrees with expect.len", name));
    end
    packet_base = host.responses_received + host.reports_received;
    state.host_file = 0;

    for (int step = 0; step < steps.size() / 2; step++) begin
      int command;
      int argument;
      command = int'(steps[2*step]);
      argument = int'(steps[2*step+1]);
      case (command)
        1, 2: begin
          word_queue_t words;
          byte_queue_t bytes;
          words = case_file(folder, $sformatf("host%0d.hex", state.host_file));
          foreach (words[i]) begin
            bytes.push_back(words[i][7:0]);
          end
          if (bytes.size() != argument) begin
            bench_fail($sformatf("%s: host%0d.hex has %0d bytes, not %0d", name, state.host_file, bytes.size(), argument));
          end
          if (command == 2) begin
            $display("  step %0d: host%0d.hex, %0d bytes, aligned with the samples", step, state.host_file, argument);
            send_aligned(bytes, name);
          end else begin
            $display("  step %0d: host%0d.hex, %0d bytes", step, state.host_file, argument);
            host.send(bytes);
            host.wait_sent(2 * argument + 4 * SEARCH_HOST_CYCLES, name);
          end
          state.host_file++;
        end
        3: begin
          $display("  step %0d: %0d search ends", step, argument);
          busy_base = state.busy_falls;
          waited = 0;
          while (state.busy_falls < busy_base + argument) begin
            #(core_period * 100);
            waited += 100;
            if (waited > 60000 * (argument + 1)) begin
              bench_fail($sformatf("%s: step %0d, sts_busy fell %0d of %0d times", name, step,
                                   state.busy_falls - busy_base, argument));
            end
          end
        end
        4: begin
          $display("  step %0d: %0d chip packets", step, argument);
          waited = 0;
          while (host.responses_received + host.reports_received - packet_base < argument) begin
            host.wait_cycles(25);
            waited += 25;
            if (waited > 4 * TELEGRAM_HOST_CYCLES) begin
              bench_fail($sformatf("%s: step %0d, %0d of %0d chip packets arrived", name, step,
                                   host.responses_received + host.reports_received - packet_base, argument));
            end
          end
        end
        5: begin
          $display("  step %0d: host idle for %0d cycles", step, argument);
          host.wait_cycles(argument);
        end
        6: begin
          $display("  step %0d: %0d core cycles", step, argument);
          core_cycles(argument);
        end
        7: begin
          $display("  step %0d: %0d core cycles, demodulator busy", step, argument);
          core_cycles(argument);
        end
        default: begin
          host.wait_responses(4 * TELEGRAM_HOST_CYCLES, name);
          host.wait_reports(4 * TELEGRAM_HOST_CYCLES, name);
          host.wait_cycles(500);
          if (pins.sts_irq !== 1'b0) begin
            bench_fail($sformatf("%s: sts_irq high at the end", name));
          end
          $display("  step %0d: end, %0d chip packets as expected", step,
                   host.responses_received + host.reports_received - packet_base);
          break;
        end
      endcase
    end
    samples.source = sample_source::SOURCE_ZERO;
  endtask

  task test_workload();
    run_case("workload");
    $display("FIGURE search_cycles %0d", state.busy_longest);
  endtask

  task test_offsets();
    run_case("offsets");
    run_case("half_symbol");
    run_case("bad_crc");
  endtask

  task test_oneshot();
    run_case("back_to_back");
    run_case("neighbour");
    run_case("noise_only");
    run_case("history_turn");
    run_case("untaken");
  endtask
