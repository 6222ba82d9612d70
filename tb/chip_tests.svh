// Chip tests on the host link and the sample bus

class chip_tests;

  virtual malambo_pins pins;
  host_agent host;
  sample_source samples;
  string test;
  string case_root;
  int seed;
  int unsigned random_state;
  real core_period;

  chip_state state;

  static const int COUNTER_CHECK = 0;
  static const int COUNTER_GAP = 1;
  static const int COUNTER_FORMAT = 2;
  static const int COUNTER_BUSY = 3;
  static const int COUNTER_TAKEN = 4;
  static const int COUNTER_LIST_FULL = 5;
  static const int COUNTER_SKIPPED = 6;
  static const int COUNTER_BAD_CRC = 7;

  // Crafted detection: pattern 0, offset 0, pilots of the last burst only
  static const int CRAFTED_SCORE = 1125;
  static const int CRAFTED_LAST_DISTANCE = 35;

  // First rising edge of hst_clk, as the top places it
  static const real HOST_FIRST_EDGE = 23.7;

  // Cycle counts with margin
  static const int SEARCH_HOST_CYCLES = 12000;
  static const int TELEGRAM_HOST_CYCLES = 30000;

  function new(virtual malambo_pins pins, string test, int seed, string case_root, real core_period);
    this.pins = pins;
    this.core_period = core_period;
    this.test = test;
    this.seed = seed;
    this.case_root = case_root;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    host = new(pins, next_random(random_state));
    samples = new(pins, next_random(random_state));
    state = new();
  endfunction

  // Status outputs on the core clock
  function void core_edge();
    state.core_cycle++;
    if (pins.rst_n) begin
      state.released_once = 1'b1;
    end
    if (state.released_once && !pins.rst_n && (pins.sts_busy !== 1'b0 || pins.sts_irq !== 1'b0)) begin
      bench_fail("sts_busy or sts_irq is high while rst_n is low");
    end
    if (pins.rst_n && pins.sts_busy) begin
      if (state.busy_run == 0) begin
        state.busy_starts++;
      end
      state.busy_run++;
    end else begin
      if (state.busy_run > state.busy_longest) begin
        state.busy_longest = state.busy_run;
      end
      if (state.busy_run > 0) begin
        state.busy_falls++;
      end
      state.busy_run = 0;
    end

    // A report must have been announced on sts_irq before it reaches the host
    if (pins.rst_n && pins.sts_irq) begin
      state.irq_seen = 1'b1;
    end
    if (host.reports_received != state.reports_announced) begin
      state.reports_announced = host.reports_received;
      if (!state.irq_seen) begin
        bench_fail("telegram report without sts_irq");
      end
      state.irq_seen = pins.sts_irq;
    end
  endfunction

  task run();
    $display("run %s, seed %0d", test, seed);
    if ($test$plusargs("trace")) begin
      host.trace = 1'b1;
    end
    power_on_reset();
    case (test)
      "packets": begin
        test_packets();
        run_case("packet_errors");
      end
      "idle": test_idle();
      "rx_reset": begin
        test_rx_reset();
        run_case("rx_reset");
      end
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "reset_random": test_reset_random();
      "reset_sweep": test_reset_sweep();
      "workload": test_workload();
      "offsets": test_offsets();
      "oneshot": test_oneshot();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
    finish_pass();
  endtask

  function int random_below(input int unsigned limit);
    return int'(next_random(random_state) % limit);
  endfunction

  // Waits step in whole core periods, which costs less than waiting on the clock from a class
  task core_cycles(input int count);
    #(core_period * count);
  endtask

  task wait_busy(input bit level, input int limit, input string what);
    int waited;
    waited = 0;
    while (pins.sts_busy !== level) begin
      #(core_period);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: pins.sts_busy not %b after %0d core cycles", what, level, limit));
      end
    end
  endtask

  // A chip reset clears the configuration, counters and the column pointer
  function void forget_state();
    state.pointer_expected = 0;
    foreach (state.counters[i]) begin
      state.counters[i] = 0;
    end
    host.report_mode = host_agent::REPORTS_NONE;
    host.reports_seen.delete();
    state.irq_seen = 1'b0;
  endfunction

  // Power-on reset, with the host clock edges around the release checked by the host agent
  task power_on_reset();
    #5.0;
    pins.rst_n = 1'b0;
    #(300.0);
    @(posedge pins.hst_clk);
    #(11.0);
    pins.rst_n = 1'b1;
    forget_state();
    core_cycles(4);
  endtask

  function void count_error(input logic [7:0] code);
    case (code)
      ERROR_CHECK: state.counters[COUNTER_CHECK]++;
      ERROR_GAP: state.counters[COUNTER_GAP]++;
      ERROR_LENGTH, ERROR_TYPE: state.counters[COUNTER_FORMAT]++;
      ERROR_BUSY: state.counters[COUNTER_BUSY]++;
      default: ;
    endcase
  endfunction

  function void send(input byte_queue_t bytes);
    host.send(bytes);
  endfunction

  function void send_error(input byte_queue_t bytes, input logic [7:0] code, input logic [7:0] kind);
    host.send(bytes);
    host.expect_response(error_response(code, kind));
    count_error(code);
  endfunction

  function void send_busy(input byte_queue_t bytes);
    send_error(bytes, ERROR_BUSY, bytes[0]);
  endfunction

  function void bank_write(input int column, input int bank, input logic [63:0] data);
    host.send(bank_write_packet(column, bank, data));
  endfunction

  function void bank_read(input int column, input int bank, input logic [63:0] data);
    host.send(bank_read_packet(column, bank));
    host.expect_response(bank_data_response(column, bank, data));
  endfunction

  // Status as it must read, with byte 0 compared under a mask
  function chip_packet_t status_expected(input logic [7:0] flags, input logic [7:0] flags_mask);
    byte_queue_t payload;
    chip_packet_t packet;
    put_field(payload, flags, 1);
    put_field(payload, state.pointer_expected < 0 ? 0 : state.pointer_expected, 2);
    foreach (state.counters[i]) begin
      put_field(payload, state.counters[i] < 0 ? 0 : state.counters[i], 2);
    end
    put_field(payload, 0, 1);
    packet = chip_packet(TYPE_STATUS, payload);
    packet.mask[7:0] = flags_mask;
    if (state.pointer_expected < 0) begin
      packet.mask[23:8] = '0;
    end
    foreach (state.counters[i]) begin
      if (state.counters[i] < 0) begin
        packet.mask[8*(3+2*i) +: 16] = '0;
      end
    end
    return packet;
  endfunction

  function void status_check(input logic [7:0] flags, input logic [7:0] flags_mask);
    host.send(empty_packet(TYPE_STATUS_REQUEST));
    host.expect_response(status_expected(flags, flags_mask));
  endfunction

  // Ask for status until the chip reports itself idle
  task wait_idle(input int limit, input string what);
    int polls;
    polls = 0;
    forever begin
      status_check(8'h00, 8'h00);
      host.wait_responses(4 * SEARCH_HOST_CYCLES, what);
      if ((host.last_status.payload[7:0] & STATE_IDLE) != 0) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        bench_fail($sformatf("%s: chip not idle after %0d status requests", what, limit));
      end
      host.wait_cycles(500);
    end
  endtask

  // Write all 32 patterns: pattern 0 with back-to-back bursts, the others reading the anchor columns alone.
  // Burst 0 of pattern 0 sits at base bin 31, so that from offset 17 on its bin lies above 47 and reads as zero.
  task load_patterns();
    for (int pattern = 0; pattern < 32; pattern++) begin
      for (int word = 0; word < 12; word++) begin
        logic [31:0] data;
        data = '0;
        if (pattern == 0) begin
          data[10:0] = 11'(CRAFTED_LAST_DISTANCE + 36 * (23 - 2 * word));
          data[26:16] = 11'(CRAFTED_LAST_DISTANCE + 36 * (22 - 2 * word));
          if (word == 0) begin
            data[15:11] = 5'd31;
          end
        end
        send(pattern_write_packet(16 * pattern + word, data));
      end
    end
    host.wait_sent(20000, "pattern load");
  endtask

  // Pilots of the last burst of pattern 0 at bin 0, every one (15, 0)
  task place_crafted(input int anchor);
    for (int j = 0; j < 6; j++) begin
      bank_write((anchor - CRAFTED_LAST_DISTANCE + j) & 2047, 0, 64'h0000_0000_0000_000F);
    end
  endtask

  // The report fields that follow from the lane arithmetic; CRC flag and payload are not known
  function chip_packet_t crafted_report(input int anchor, input int offset = 0, input int score = CRAFTED_SCORE);
    byte_queue_t payload;
    chip_packet_t packet;
    put_field(payload, anchor, 2);
    put_field(payload, 0, 1);
    put_field(payload, offset, 1);
    put_field(payload, score, 3);
    put_field(payload, 0, 3);
    put_field(payload, 24'(-score), 3);
    for (int i = 0; i < 28; i++) begin
      payload.push_back(8'h00);
    end
    packet = chip_packet(TYPE_REPORT, payload);
    packet.mask[8*13 +: 8*28] = '0;
    return packet;
  endfunction

  // Count a report's bad CRC, as the chip must
  function void count_reports();
    foreach (host.reports_seen[i]) begin
      if (host.reports_seen[i].payload[8*13 +: 8] == 8'h00 && state.counters[COUNTER_BAD_CRC] >= 0) begin
        state.counters[COUNTER_BAD_CRC]++;
      end
    end
    host.reports_seen.delete();
  endfunction

  // Clear the ring and wait out the 2048 clear cycles
  task ring_clear();
    send(empty_packet(TYPE_RING_CLEAR));
    host.wait_sent(4 * SEARCH_HOST_CYCLES, "ring clear");
    core_cycles(2048 + 100);
  endtask

  // Clear the ring, write patterns and the crafted pilots, and set a threshold of 0
  task crafted_setup(input int anchor);
    ring_clear();
    load_patterns();
    place_crafted(anchor);
    send(config_packet(1'b0, 0, 0, 0, 0, 8, 3));
    host.wait_sent(4000, "crafted setup");
  endtask

  // One-shot search at the crafted anchor and its single report
  task crafted_search(input int anchor, input string what);
    host.report_mode = host_agent::REPORTS_EXPECTED;
    host.expect_report(crafted_report(anchor));
    send(one_shot_packet(anchor));
    host.wait_reports(2 * SEARCH_HOST_CYCLES + TELEGRAM_HOST_CYCLES, what);
    state.counters[COUNTER_TAKEN]++;
    $display("  %s: crafted report after %0d busy cycles", what, state.busy_longest);
  endtask

  function void finish_pass();
    $display("%s: %0d host bytes in, %0d out, %0d reports, %0d core cycles, %0.0f us", test, host.bytes_taken,
             host.bytes_received, host.reports_received, state.core_cycle, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  endfunction


  `include "tests_packets.svh"
  `include "tests_resets.svh"
  `include "tests_cases.svh"


endclass
