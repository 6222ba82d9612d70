// Host link driver and monitor

class host_agent;

  // Report handling
  static const int REPORTS_NONE = 0;
  static const int REPORTS_EXPECTED = 1;
  static const int REPORTS_ANY = 2;

  static const real HOST_PERIOD = 40.0;

  virtual malambo_pins pins;

  // Host clock edges, counted at the strobe just before each one
  longint unsigned cycle;

  // Bytes waiting to be offered, each with the idle edges before its offer
  logic [7:0] send_bytes[$];
  int send_gaps[$];
  bit offering;
  bit paused;
  int edges_since_take;

  // Driver settings
  int unsigned random_state;
  int idle_percent;
  int out_stall_percent;
  bit out_hold_low;
  bit pause_on_backpressure;
  real drive_delay_min;
  real drive_delay_max;

  // Input side observations
  longint unsigned bytes_taken;
  real last_take_time;
  int quiet_edges;
  int longest_quiet;
  int ready_low_run;
  int longest_ready_low;
  int edges_after_release;
  bit asserted_once;
  bit released_once;

  // Output side parser
  int parse_state;
  int parse_index;
  logic [7:0] parse_kind;
  logic [7:0] parse_length;
  logic [7:0] parse_sum;
  logic [PACKET_BYTES*8-1:0] parse_payload;
  bit hold_check;
  logic [7:0] held_data;
  longint unsigned bytes_received;

  // Expected and received chip packets
  chip_packet_t expected_responses[$];
  chip_packet_t expected_reports[$];
  chip_packet_t reports_seen[$];
  chip_packet_t last_response;
  chip_packet_t last_status;
  int report_mode;
  int responses_received;
  int reports_received;
  bit trace;

  function new(virtual malambo_pins pins, int unsigned seed);
    this.pins = pins;
    cycle = 0;
    offering = 1'b0;
    paused = 1'b0;
    edges_since_take = 1000;
    random_state = seed | 1;
    idle_percent = 0;
    out_stall_percent = 0;
    out_hold_low = 1'b0;
    pause_on_backpressure = 1'b0;
    drive_delay_min = 2.0;
    drive_delay_max = 16.0;
    bytes_taken = 0;
    last_take_time = 0.0;
    quiet_edges = 0;
    longest_quiet = 0;
    ready_low_run = 0;
    longest_ready_low = 0;
    edges_after_release = 1000;
    asserted_once = 1'b0;
    released_once = 1'b0;
    parse_state = 0;
    parse_index = 0;
    parse_kind = 8'h00;
    parse_length = 8'h00;
    parse_sum = 8'h00;
    parse_payload = '0;
    hold_check = 1'b0;
    held_data = 8'h00;
    bytes_received = 0;
    last_response = '0;
    last_status = '0;
    report_mode = REPORTS_NONE;
    responses_received = 0;
    reports_received = 0;
    trace = 1'b0;
    pins.hst_in_data = 8'h00;
    pins.hst_in_valid = 1'b0;
    pins.hst_out_ready = 1'b0;
  endfunction

  function int unsigned random_below(input int unsigned limit);
    return next_random(random_state) % limit;
  endfunction

  // Forget everything in flight when rst_n asserts
  function void reset_asserted();
    asserted_once = 1'b1;
    send_bytes.delete();
    send_gaps.delete();
    offering = 1'b0;
    paused = 1'b0;
    parse_state = 0;
    hold_check = 1'b0;
    expected_responses.delete();
    expected_reports.delete();
  endfunction

  // A rise of rst_n at time 0 from an unknown start is no release
  function void reset_released();
    edges_after_release = 0;
    released_once = asserted_once;
  endfunction

  // Time from the strobe to the next input change, within the hold and input delay limits
  function real drive_delay();
    return 0.001 + drive_delay_min + (drive_delay_max - drive_delay_min) * real'(random_below(1001)) / 1000.0;
  endfunction

  // Sample the pins just before each rising edge
  function void sample_edge();
    cycle++;
    if (edges_since_take < 1000000) begin
      edges_since_take++;
    end
    if (pins.rst_n && edges_after_release < 1000) begin
      edges_after_release++;
    end

    // Outputs while in reset and just after it
    if (released_once && !pins.rst_n) begin
      if (pins.hst_in_ready !== 1'b0) begin
        bench_fail("hst_in_ready is high while rst_n is low");
      end
      if (pins.hst_out_valid !== 1'b0) begin
        bench_fail("hst_out_valid is high while rst_n is low");
      end
    end
    // The host side leaves reset at the second edge, the core-ready flag then crosses two flops, and the
    // ready pin is a flop of its own, so ready is still low at the fifth edge
    if (pins.rst_n && edges_after_release >= 1 && edges_after_release <= 5 && pins.hst_in_ready !== 1'b0) begin
      bench_fail($sformatf("hst_in_ready is high at host edge %0d after rst_n rose", edges_after_release));
    end

    // Input transfer
    if (pins.rst_n && pins.hst_in_ready) begin
      ready_low_run = 0;
    end else begin
      ready_low_run++;
      if (ready_low_run > longest_ready_low) begin
        longest_ready_low = ready_low_run;
      end
    end
    if (pins.rst_n && pins.hst_in_valid && pins.hst_in_ready) begin
      if (!offering || send_bytes.size() == 0) begin
        bench_fail("a byte was taken that the host did not offer");
      end
      bytes_taken++;
      last_take_time = $realtime;
      if (quiet_edges > longest_quiet) begin
        longest_quiet = quiet_edges;
      end
      quiet_edges = 0;
      void'(send_bytes.pop_front());
      void'(send_gaps.pop_front());
      offering = 1'b0;
      edges_since_take = 0;
    end else if (pins.rst_n && pins.hst_in_ready && !pins.hst_in_valid) begin
      quiet_edges++;
    end

    // Output transfer and the rule that an offered byte is held
    if (pins.rst_n && hold_check) begin
      if (pins.hst_out_valid !== 1'b1 || pins.hst_out_data !== held_data) begin
        bench_fail($sformatf("chip withdrew or changed an offered byte (%02x, valid %b, data %02x)", held_data,
                             pins.hst_out_valid, pins.hst_out_data));
      end
    end
    if (pins.rst_n && pins.hst_out_valid && pins.hst_out_ready) begin
      receive(pins.hst_out_data);
    end
    hold_check = pins.rst_n && pins.hst_out_valid && !pins.hst_out_ready;
    held_data = pins.hst_out_data;
  endfunction

  function void drive();
    if (offering && pause_on_backpressure && !pins.hst_in_ready) begin
      offering = 1'b0;
      paused = 1'b1;
    end
    if (!offering && send_bytes.size() > 0) begin
      if (paused) begin
        if (pins.hst_in_ready) begin
          paused = 1'b0;
          offering = 1'b1;
        end
      end else if (edges_since_take >= send_gaps[0]) begin
        offering = 1'b1;
      end
    end
    pins.hst_in_valid = offering;
    pins.hst_in_data = offering ? send_bytes[0] : 8'(random_below(256));
    if (out_hold_low) begin
      pins.hst_out_ready = 1'b0;
    end else begin
      pins.hst_out_ready = random_below(100) >= out_stall_percent;
    end
  endfunction

  function void receive(input logic [7:0] value);
    bytes_received++;
    parse_sum = parse_sum + value;
    case (parse_state)
      0: begin
        parse_kind = value;
        parse_sum = value;
        parse_payload = '0;
        parse_state = 1;
      end
      1: begin
        parse_length = value;
        parse_index = 0;
        parse_state = (value == 8'd0) ? 3 : 2;
      end
      2: begin
        if (parse_index < PACKET_BYTES) begin
          parse_payload[8*parse_index +: 8] = value;
        end
        parse_index++;
        if (parse_index == int'(parse_length)) begin
          parse_state = 3;
        end
      end
      default: begin
        parse_state = 0;
        packet_done();
      end
    endcase
  endfunction

  // Take one chip packet
  function void packet_done();
    chip_packet_t packet;
    int wanted;
    int found;
    packet.kind = parse_kind;
    packet.length = parse_length;
    packet.payload = parse_payload;
    packet.mask = '0;
    for (int i = 0; i < int'(parse_length) && i < PACKET_BYTES; i++) begin
      packet.mask[8*i +: 8] = 8'hFF;
    end
    if (parse_sum != 8'h00) begin
      bench_fail($sformatf("chip packet with a wrong check byte: %s", packet_text(packet)));
    end
    case (parse_kind)
      TYPE_REPORT: wanted = 41;
      TYPE_BANK_DATA: wanted = 11;
      TYPE_STATUS: wanted = 20;
      TYPE_ERROR: wanted = 2;
      default: wanted = -1;
    endcase
    if (wanted != int'(parse_length)) begin
      bench_fail($sformatf("chip packet of unknown type or length: %s", packet_text(packet)));
    end
    if (trace) begin
      $display("  host <- %s", packet_text(packet));
    end

    // Compare a telegram report with the expected set, in any order
    if (parse_kind == TYPE_REPORT) begin
      reports_received++;
      reports_seen.push_back(packet);
      if (report_mode == REPORTS_NONE) begin
        bench_fail($sformatf("telegram report where none is expected: %s", packet_text(packet)));
      end else if (report_mode == REPORTS_EXPECTED) begin
        found = -1;
        foreach (expected_reports[i]) begin
          if (found < 0 && packet_matches(expected_reports[i], packet)) begin
            found = i;
          end
        end
        if (found < 0) begin
          foreach (expected_reports[i]) begin
            $display("  expected report %s", packet_text(expected_reports[i]));
          end
          bench_fail($sformatf("telegram report not in the expected set: %s", packet_text(packet)));
        end
        expected_reports.delete(found);
      end
      $display("  report: anchor %0d pattern %0d offset %0d score %0d crc %0d, %0d expected left", packet.payload[15:0],
               packet.payload[23:16], packet.payload[31:24], packet.payload[55:32], packet.payload[111:104],
               expected_reports.size());
      return;
    end

    // Compare a response with the next expected one, in order
    responses_received++;
    last_response = packet;
    if (parse_kind == TYPE_STATUS) begin
      last_status = packet;
    end
    if (expected_responses.size() == 0) begin
      bench_fail($sformatf("response where none is expected: %s", packet_text(packet)));
    end
    if (!packet_matches(expected_responses[0], packet)) begin
      $display("  expected %s", packet_text(expected_responses[0]));
      bench_fail($sformatf("response mismatch: %s", packet_text(packet)));
    end
    void'(expected_responses.pop_front());
  endfunction

  // Queue a byte sequence, with random idle edges inside it where asked. A byte with a gap of g is offered
  // so that exactly g edges pass with valid low after the previous byte was taken.
  function void send(input byte_queue_t bytes);
    if (trace) begin
      $display("  host -> %p (%0.1f ns)", bytes, $realtime);
    end
    foreach (bytes[i]) begin
      send_bytes.push_back(bytes[i]);
      send_gaps.push_back((idle_percent > 0 && random_below(100) < idle_percent) ? 1 + random_below(6) : 0);
    end
  endfunction

  // Queue a byte sequence with a fixed idle time before one of its bytes
  function void send_with_gap(input byte_queue_t bytes, input int index, input int gap);
    foreach (bytes[i]) begin
      send_bytes.push_back(bytes[i]);
      send_gaps.push_back(i == index ? gap : 0);
    end
  endfunction

  // Waits step in whole host periods, which costs less than waiting on the clock from a class
  task wait_cycles(input int count);
    #(HOST_PERIOD * count);
  endtask

  task wait_sent(input int limit, input string what);
    int waited;
    waited = 0;
    while (send_bytes.size() > 0) begin
      #(HOST_PERIOD);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: %0d host bytes still not taken after %0d cycles", what, send_bytes.size(), limit));
      end
    end
  endtask

  task wait_taken(input longint unsigned count, input int limit, input string what);
    int waited;
    waited = 0;
    while (bytes_taken < count) begin
      #(HOST_PERIOD);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: host byte %0d not taken after %0d cycles", what, count, limit));
      end
    end
  endtask

  function void expect_response(input chip_packet_t packet);
    expected_responses.push_back(packet);
  endfunction

  function void expect_report(input chip_packet_t packet);
    expected_reports.push_back(packet);
  endfunction

  task wait_responses(input int limit, input string what);
    int waited;
    waited = 0;
    while (expected_responses.size() > 0 || send_bytes.size() > 0) begin
      #(HOST_PERIOD);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: %0d responses missing after %0d host cycles, next %s", what, expected_responses.size(),
                             limit, expected_responses.size() > 0 ? packet_text(expected_responses[0]) : "none"));
      end
    end
  endtask

  task wait_reports(input int limit, input string what);
    int waited;
    waited = 0;
    while (expected_reports.size() > 0) begin
      #(HOST_PERIOD);
      waited++;
      if (waited > limit) begin
        foreach (expected_reports[i]) begin
          $display("  missing report %s", packet_text(expected_reports[i]));
        end
        bench_fail($sformatf("%s: %0d telegram reports missing after %0d host cycles", what, expected_reports.size(),
                             limit));
      end
    end
  endtask

endclass
