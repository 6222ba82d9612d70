// Packet engine and host link unit test

`timescale 1ns / 1ps

module packet_tb;

  typedef logic [7:0] byte_t;

  typedef struct packed {
    logic [7:0]       length;
    logic [47:0][7:0] data;
  } packet_t;

  typedef struct packed {
    logic [16:0]  score;
    logic [4:0]   pattern;
    logic [4:0]   offset;
    logic [10:0]  anchor;
    logic [16:0]  freq_i;
    logic [16:0]  freq_q;
    logic         crc_ok;
    logic [215:0] payload;
  } report_t;

  typedef struct packed {
    logic [8:0]  addr;
    logic [31:0] data;
  } pattern_write_t;

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, message);
    end
  endfunction

  // Clocks
  logic hst_clk = 1'b0;
  logic core_clk = 1'b0;

  // Resets through the chip's own synchronizers
  logic rst_host_pin = 1'b0;
  logic rst_core_pin = 1'b0;
  logic hst_rst_n;
  logic core_rst_n;

  reset_sync u_hst_reset (
    .clk(hst_clk),
    .rst_n_in(rst_host_pin),
    .test_mode(1'b0),
    .rst_n_out(hst_rst_n)
  );

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_core_pin),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // Host pins
  logic [7:0] hst_in_data = 8'd0;
  logic       hst_in_valid = 1'b0;
  logic       hst_in_ready;
  logic [7:0] hst_out_data;
  logic       hst_out_valid;
  logic       hst_out_ready = 1'b0;

  // Core side
  logic         in_valid;
  logic [8:0]   in_data;
  logic         in_pop;
  logic         out_push;
  logic [7:0]   out_data;
  logic         out_full;
  logic         rx_enable;
  logic [16:0]  threshold;
  logic [4:0]   pilot_position;
  logic [5:0]   pilot_bits;
  logic [10:0]  search_lag;
  logic [3:0]   fft_shift;
  logic [2:0]   freq_shift;
  logic         rx_reset;
  logic         col_ptr_load;
  logic [10:0]  col_ptr_value;
  logic         clear_start;
  logic         one_shot_start;
  logic [10:0]  one_shot_anchor;
  logic [10:0]  col_ptr = 11'd0;
  logic         clear_busy = 1'b0;
  logic         search_busy = 1'b0;
  logic [2:0]   list_count = 3'd0;
  logic         demod_busy = 1'b0;
  logic         viterbi_busy = 1'b0;
  logic         cand_taken = 1'b0;
  logic         cand_dropped = 1'b0;
  logic         search_skipped = 1'b0;
  logic         pat_hst_req;
  logic [8:0]   pat_hst_addr;
  logic [31:0]  pat_hst_wdata;
  logic         pat_hst_grant;
  logic         hst_req;
  logic         hst_write;
  logic [10:0]  hst_addr;
  logic [2:0]   hst_bank;
  logic [63:0]  hst_wdata;
  logic         hst_grant;
  logic [511:0] bank_q = '0;
  logic         report_valid = 1'b0;
  logic         report_take;
  logic         report_sending;
  report_t      report = '0;
  logic         sts_busy;
  logic         sts_irq;

  host_link u_link (
    .hst_clk(hst_clk),
    .hst_rst_n(hst_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .hst_in_data(hst_in_data),
    .hst_in_valid(hst_in_valid),
    .hst_in_ready(hst_in_ready),
    .hst_out_data(hst_out_data),
    .hst_out_valid(hst_out_valid),
    .hst_out_ready(hst_out_ready),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_pop(in_pop),
    .out_push(out_push),
    .out_data(out_data),
    .out_full(out_full)
  );

  packet_engine u_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_pop(in_pop),
    .out_push(out_push),
    .out_data(out_data),
    .out_full(out_full),
    .rx_enable(rx_enable),
    .threshold(threshold),
    .pilot_position(pilot_position),
    .pilot_bits(pilot_bits),
    .search_lag(search_lag),
    .fft_shift(fft_shift),
    .freq_shift(freq_shift),
    .rx_reset(rx_reset),
    .col_ptr_load(col_ptr_load),
    .col_ptr_value(col_ptr_value),
    .clear_start(clear_start),
    .one_shot_start(one_shot_start),
    .one_shot_anchor(one_shot_anchor),
    .col_ptr(col_ptr),
    .search_busy(search_busy),
    .list_count(list_count),
    .demod_busy(demod_busy),
    .viterbi_busy(viterbi_busy),
    .cand_taken(cand_taken),
    .cand_dropped(cand_dropped),
    .search_skipped(search_skipped),
    .pat_hst_req(pat_hst_req),
    .pat_hst_addr(pat_hst_addr),
    .pat_hst_wdata(pat_hst_wdata),
    .pat_hst_grant(pat_hst_grant),
    .hst_req(hst_req),
    .hst_write(hst_write),
    .hst_addr(hst_addr),
    .hst_bank(hst_bank),
    .hst_wdata(hst_wdata),
    .hst_grant(hst_grant),
    .bank_q(bank_q),
    .report_valid(report_valid),
    .report_take(report_take),
    .report_sending(report_sending),
    .report_score(report.score),
    .report_pattern(report.pattern),
    .report_offset(report.offset),
    .report_anchor(report.anchor),
    .report_freq_i(report.freq_i),
    .report_freq_q(report.freq_q),
    .report_crc_ok(report.crc_ok),
    .report_payload(report.payload),
    .sts_busy(sts_busy),
    .sts_irq(sts_irq)
  );

  // Behavioural host, transmit side. A gap item waits for a number of edges
  // at which the chip was ready and the host offered nothing, a wall gap for
  // a number of edges whatever ready does.
  typedef struct {
    bit gap;
    bit wall;
    int value;
  } tx_item_t;

  tx_item_t tx_queue[$];
  int       tx_max_wait = 0;
  int       tx_wait = 0;
  int       bytes_taken = 0;

  always @(posedge hst_clk) begin
    if (hst_in_valid && hst_in_ready) begin
      void'(tx_queue.pop_front());
      bytes_taken++;
      tx_wait = (tx_max_wait > 0) ? $urandom_range(0, tx_max_wait) : 0;
    end else if (!hst_in_valid) begin
      if (tx_queue.size() > 0 && tx_queue[0].gap) begin
        if (hst_in_ready || tx_queue[0].wall) begin
          tx_queue[0].value--;
        end
      end else if (tx_wait > 0) begin
        tx_wait--;
      end
    end
    while (tx_queue.size() > 0 && tx_queue[0].gap && tx_queue[0].value <= 0) begin
      void'(tx_queue.pop_front());
    end
    if (tx_queue.size() > 0 && !tx_queue[0].gap && tx_wait == 0) begin
      hst_in_valid <= 1'b1;
      hst_in_data <= tx_queue[0].value[7:0];
    end else begin
      hst_in_valid <= 1'b0;
      hst_in_data <= 8'($urandom);
    end
  end

  function automatic void send_bytes(input byte_t bytes[$]);
    tx_item_t item;
    foreach (bytes[i]) begin
      item.gap = 1'b0;
      item.wall = 1'b0;
      item.value = int'(bytes[i]);
      tx_queue.push_back(item);
    end
  endfunction

  function automatic void send_byte(input byte_t value);
    tx_item_t item;
    item.gap = 1'b0;
    item.wall = 1'b0;
    item.value = int'(value);
    tx_queue.push_back(item);
  endfunction

  function automatic void send_gap(input int cycles, input bit wall);
    tx_item_t item;
    item.gap = 1'b1;
    item.wall = wall;
    item.value = cycles;
    tx_queue.push_back(item);
  endfunction

  // Behavioural host, receive side
  int      out_ready_percent = 100;
  bit      out_ready_toggle = 1'b0;
  packet_t rx_replies[$];
  packet_t rx_reports[$];
  packet_t rx_partial;
  int      rx_count = 0;
  int      rx_check_errors = 0;
  int      hold_errors = 0;
  logic    last_valid = 1'b0;
  logic    last_ready = 1'b0;
  byte_t   last_data = 8'd0;

  always @(posedge hst_clk) begin
    if (!rst_host_pin) begin
      rx_count = 0;
      rx_partial = '0;
      last_valid = 1'b0;
    end else begin
      // Check that an offered byte stays until taken
      if (last_valid && !last_ready && (!hst_out_valid || hst_out_data != last_data)) begin
        hold_errors++;
      end
      last_valid = hst_out_valid;
      last_ready = hst_out_ready;
      last_data = hst_out_data;

      // Collect packets
      if (hst_out_valid && hst_out_ready) begin
        rx_partial.data[rx_count] = hst_out_data;
        rx_count++;
        if (rx_count >= 2 && rx_count == int'(rx_partial.data[1]) + 3) begin
          byte_t sum;
          sum = 8'd0;
          for (int i = 0; i < rx_count; i++) begin
            sum = sum + rx_partial.data[i];
          end
          if (sum != 8'd0) begin
            rx_check_errors++;
          end
          rx_partial.length = 8'(rx_count);
          if (rx_partial.data[0] == 8'h81) begin
            rx_reports.push_back(rx_partial);
          end else begin
            rx_replies.push_back(rx_partial);
          end
          rx_partial = '0;
          rx_count = 0;
        end
      end
    end
    if (out_ready_toggle) begin
      hst_out_ready <= ~hst_out_ready;
    end else begin
      hst_out_ready <= ($urandom_range(0, 99) < out_ready_percent);
    end
  end

  // Ring port stub: grant in the request cycle t, bank_q slice valid in t+3
  // only, every other slice and cycle random
  bit          ring_stall = 1'b0;
  int          grant_percent = 60;
  logic        grant_enable = 1'b0;
  logic [63:0] ring_mem [int];
  int          ring_writes = 0;
  int          ring_reads = 0;
  int          port_errors = 0;
  logic        read_1 = 1'b0;
  logic        read_2 = 1'b0;
  logic [2:0]  read_bank_1;
  logic [2:0]  read_bank_2;
  logic [63:0] read_data_1;
  logic [63:0] read_data_2;
  bit          bank_waiting = 1'b0;
  logic [78:0] bank_held;

  assign hst_grant = hst_req & grant_enable;

  function automatic logic [63:0] ring_default(input int key);
    return {32'(key) * 32'h9E3779B1, 32'(key) ^ 32'h5A5A0F0F};
  endfunction

  function automatic logic [63:0] ring_word(input int key);
    if (ring_mem.exists(key)) begin
      return ring_mem[key];
    end
    return ring_default(key);
  endfunction

  always @(posedge core_clk) begin
    int key;
    grant_enable <= !ring_stall && ($urandom_range(0, 99) < grant_percent);

    // Check that a waiting request holds still
    if (bank_waiting && core_rst_n && (!hst_req || {hst_write, hst_addr, hst_bank, hst_wdata} != bank_held)) begin
      port_errors++;
      $display("[%0t] bank request changed while waiting", $time);
    end
    bank_waiting = hst_req && !hst_grant;
    bank_held = {hst_write, hst_addr, hst_bank, hst_wdata};

    read_1 <= 1'b0;
    if (hst_req && hst_grant) begin
      key = int'(hst_bank) * 2048 + int'(hst_addr);
      if (hst_write) begin
        ring_mem[key] = hst_wdata;
        ring_writes++;
      end else begin
        read_1 <= 1'b1;
        read_bank_1 <= hst_bank;
        read_data_1 <= ring_word(key);
        ring_reads++;
      end
    end
    read_2 <= read_1;
    read_bank_2 <= read_bank_1;
    read_data_2 <= read_data_1;
    for (int b = 0; b < 8; b++) begin
      if (read_2 && read_bank_2 == 3'(b)) begin
        bank_q[64 * b +: 64] <= read_data_2;
      end else begin
        bank_q[64 * b +: 64] <= {$urandom, $urandom};
      end
    end
  end

  // Pattern port stub
  logic           pattern_enable = 1'b0;
  pattern_write_t pattern_expected[$];
  int             pattern_writes = 0;
  bit             pattern_waiting = 1'b0;
  logic [40:0]    pattern_held;

  assign pat_hst_grant = pat_hst_req & pattern_enable;

  always @(posedge core_clk) begin
    pattern_enable <= ($urandom_range(0, 99) < grant_percent);
    if (pattern_waiting && core_rst_n && (!pat_hst_req || {pat_hst_addr, pat_hst_wdata} != pattern_held)) begin
      port_errors++;
      $display("[%0t] pattern request changed while waiting", $time);
    end
    pattern_waiting = pat_hst_req && !pat_hst_grant;
    pattern_held = {pat_hst_addr, pat_hst_wdata};
    if (pat_hst_req && pat_hst_grant) begin
      pattern_writes++;
      if (pattern_expected.size() == 0) begin
        check(1'b0, "pattern write that no packet asked for");
      end else begin
        check({pat_hst_addr, pat_hst_wdata} == pattern_expected[0], "pattern write address and data");
        void'(pattern_expected.pop_front());
      end
    end
  end

  // Report source, as the decoder: holds a report until report_take, drops a
  // waiting one at a receiver reset unless it is being sent
  report_t report_queue[$];
  packet_t expected_reports[$];
  int      report_errors = 0;
  int      reports_dropped = 0;
  int      report_bytes = 0;
  int      report_gap = 0;
  bit      report_drop_armed = 1'b0;

  function automatic packet_t report_packet(input report_t r);
    byte_t  payload[$];
    payload.push_back(r.anchor[7:0]);
    payload.push_back({5'd0, r.anchor[10:8]});
    payload.push_back({3'd0, r.pattern});
    payload.push_back({3'd0, r.offset});
    payload.push_back(r.score[7:0]);
    payload.push_back(r.score[15:8]);
    payload.push_back({7'd0, r.score[16]});
    payload.push_back(r.freq_i[7:0]);
    payload.push_back(r.freq_i[15:8]);
    payload.push_back(r.freq_i[16] ? 8'hFF : 8'h00);
    payload.push_back(r.freq_q[7:0]);
    payload.push_back(r.freq_q[15:8]);
    payload.push_back(r.freq_q[16] ? 8'hFF : 8'h00);
    payload.push_back({7'd0, r.crc_ok});
    // Decoded bit n is report_payload[215 - n] and goes to byte n / 8, bit 7 - n % 8
    for (int j = 0; j < 27; j++) begin
      byte_t b;
      for (int k = 0; k < 8; k++) begin
        b[7 - k] = r.payload[215 - (8 * j + k)];
      end
      payload.push_back(b);
    end
    return chip_packet(8'h81, payload);
  endfunction

  always @(posedge core_clk) begin
    if (report_sending && out_push) begin
      report_bytes++;
    end
    if (report_take && !report_valid) begin
      report_errors++;
      $display("[%0t] report_take without a report", $time);
    end
    if (report_valid) begin
      if (report_take) begin
        if (!report_sending || report_bytes != 44) begin
          report_errors++;
          $display("[%0t] report_take after %0d bytes, report_sending %b", $time, report_bytes, report_sending);
        end
        report_bytes = 0;
        report_valid <= 1'b0;
        report <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        report_gap = $urandom_range(0, 3);
      end else if (rx_reset && !report_sending) begin
        report_valid <= 1'b0;
        void'(expected_reports.pop_back());
        reports_dropped++;
      end
    end else if (report_gap > 0) begin
      report_gap--;
    end else if (report_drop_armed) begin
      // Raise a report in the cycle of the receiver reset pulse
      if (u_engine.accepted && u_engine.rx_type == 8'h09) begin
        report_t r;
        r = report_queue.pop_front();
        report_valid <= 1'b1;
        report <= r;
        expected_reports.push_back(report_packet(r));
        report_drop_armed = 1'b0;
      end
    end else if (report_queue.size() > 0) begin
      report_valid <= 1'b1;
      report <= report_queue[0];
      expected_reports.push_back(report_packet(report_queue[0]));
      void'(report_queue.pop_front());
    end
  end

  // Model of the engine state
  logic        m_rx_enable = 1'b0;
  logic [16:0] m_threshold = 17'h1FFFF;
  logic [4:0]  m_pilot_position = 5'd0;
  logic [5:0]  m_pilot_bits = 6'd0;
  logic [10:0] m_search_lag = 11'd0;
  logic [3:0]  m_fft_shift = 4'd8;
  logic [2:0]  m_freq_shift = 3'd1;
  int          m_counter[8];
  logic [63:0] m_ring [int];
  packet_t     expected_replies[$];
  int          expected_rx_resets = 0;
  int          expected_clears = 0;
  logic [10:0] expected_col_ptr[$];
  logic [10:0] expected_anchor[$];

  localparam int COUNT_CHECK = 0;
  localparam int COUNT_GAP = 1;
  localparam int COUNT_FORMAT = 2;
  localparam int COUNT_BUSY = 3;
  localparam int COUNT_TAKEN = 4;
  localparam int COUNT_DROPPED = 5;
  localparam int COUNT_SKIPPED = 6;
  localparam int COUNT_CRC = 7;

  function automatic void model_reset();
    m_rx_enable = 1'b0;
    m_threshold = 17'h1FFFF;
    m_pilot_position = 5'd0;
    m_pilot_bits = 6'd0;
    m_search_lag = 11'd0;
    m_fft_shift = 4'd8;
    m_freq_shift = 3'd1;
    for (int i = 0; i < 8; i++) begin
      m_counter[i] = 0;
    end
  endfunction

  function automatic packet_t chip_packet(input byte_t type_byte, input byte_t payload[$]);
    packet_t p;
    byte_t   sum;
    p = '0;
    p.data[0] = type_byte;
    p.data[1] = 8'(payload.size());
    sum = type_byte + 8'(payload.size());
    foreach (payload[i]) begin
      p.data[2 + i] = payload[i];
      sum = sum + payload[i];
    end
    p.data[2 + payload.size()] = 8'd0 - sum;
    p.length = 8'(payload.size() + 3);
    return p;
  endfunction

  function automatic byte_t host_check(input byte_t bytes[$]);
    byte_t sum = 8'd0;
    foreach (bytes[i]) begin
      sum = sum + bytes[i];
    end
    return 8'd0 - sum;
  endfunction

  function automatic bit m_idle();
    return !m_rx_enable && !search_busy && list_count == 3'd0 && !demod_busy && !viterbi_busy;
  endfunction

  function automatic void count(input int index);
    if (m_counter[index] < 65535) begin
      m_counter[index]++;
    end
  endfunction

  function automatic void expect_error(input byte_t code, input byte_t type_byte);
    byte_t payload[$];
    payload.push_back(code);
    payload.push_back(type_byte);
    expected_replies.push_back(chip_packet(8'h84, payload));
  endfunction

  function automatic void expect_status();
    byte_t payload[$];
    payload.push_back({1'b0, list_count, 1'b0, m_idle(), search_busy, m_rx_enable});
    payload.push_back(col_ptr[7:0]);
    payload.push_back({5'd0, col_ptr[10:8]});
    for (int i = 0; i < 8; i++) begin
      payload.push_back(m_counter[i][7:0]);
      payload.push_back(m_counter[i][15:8]);
    end
    payload.push_back(8'd0);
    expected_replies.push_back(chip_packet(8'h83, payload));
  endfunction

  // Work out what a host packet must do, from the specification
  function automatic void expect_packet(input byte_t p[$]);
    byte_t       type_byte;
    int          length;
    byte_t       sum;
    bit          known;
    int          type_length;
    bit          allowed;
    logic [10:0] column;
    int          key;
    byte_t       payload[$];

    type_byte = p[0];
    length = int'(p[1]);
    sum = 8'd0;
    foreach (p[i]) begin
      sum = sum + p[i];
    end
    known = 1'b1;
    type_length = 0;
    case (type_byte)
      8'h01: type_length = 10;
      8'h02: type_length = 6;
      8'h03: type_length = 11;
      8'h04: type_length = 3;
      8'h05: type_length = 0;
      8'h06: type_length = 2;
      8'h07: type_length = 2;
      8'h08: type_length = 0;
      8'h09: type_length = 0;
      default: known = 1'b0;
    endcase
    if (sum != 8'd0) begin
      count(COUNT_CHECK);
      expect_error(8'd1, type_byte);
      return;
    end
    if (!known) begin
      count(COUNT_FORMAT);
      expect_error(8'd4, type_byte);
      return;
    end
    if (length != type_length) begin
      count(COUNT_FORMAT);
      expect_error(8'd3, type_byte);
      return;
    end
    allowed = 1'b1;
    if (type_byte == 8'h02 || type_byte == 8'h05 || type_byte == 8'h06) begin
      allowed = m_idle();
    end
    if (type_byte == 8'h07) begin
      allowed = !m_rx_enable && !search_busy;
    end
    if (!allowed) begin
      count(COUNT_BUSY);
      expect_error(8'd5, type_byte);
      return;
    end
    column = {p[3][2:0], p[2]};
    case (type_byte)
      8'h01: begin
        m_rx_enable = p[2][0];
        m_threshold = {p[5][0], p[4], p[3]};
        m_pilot_position = p[6][4:0];
        m_pilot_bits = p[7][5:0];
        m_search_lag = {p[9][2:0], p[8]};
        m_fft_shift = p[10][3:0];
        m_freq_shift = p[10][6:4];
      end
      8'h02: begin
        pattern_expected.push_back({p[3][0], p[2], p[7], p[6], p[5], p[4]});
      end
      8'h03: begin
        key = int'(p[4][2:0]) * 2048 + int'(column);
        m_ring[key] = {p[12], p[11], p[10], p[9], p[8], p[7], p[6], p[5]};
      end
      8'h04: begin
        logic [63:0] word;
        key = int'(p[4][2:0]) * 2048 + int'(column);
        word = m_ring.exists(key) ? m_ring[key] : ring_default(key);
        payload.push_back(column[7:0]);
        payload.push_back({5'd0, column[10:8]});
        payload.push_back({5'd0, p[4][2:0]});
        for (int i = 0; i < 8; i++) begin
          payload.push_back(word[8 * i +: 8]);
        end
        expected_replies.push_back(chip_packet(8'h82, payload));
      end
      8'h05: expected_clears++;
      8'h06: expected_col_ptr.push_back(column);
      8'h07: expected_anchor.push_back(column);
      8'h08: expect_status();
      default: expected_rx_resets++;
    endcase
  endfunction

  // Build a host packet with a good check byte, send it and model it
  function automatic void host_packet(input byte_t type_byte, input byte_t payload[$]);
    byte_t p[$];
    p.push_back(type_byte);
    p.push_back(8'(payload.size()));
    foreach (payload[i]) begin
      p.push_back(payload[i]);
    end
    p.push_back(host_check(p));
    send_bytes(p);
    expect_packet(p);
  endfunction

  function automatic void host_packet_bad_check(input byte_t type_byte, input byte_t payload[$]);
    byte_t p[$];
    p.push_back(type_byte);
    p.push_back(8'(payload.size()));
    foreach (payload[i]) begin
      p.push_back(payload[i]);
    end
    p.push_back(host_check(p) + 8'($urandom_range(1, 255)));
    send_bytes(p);
    expect_packet(p);
  endfunction

  function automatic void random_payload(output byte_t payload[$], input int length);
    payload.delete();
    for (int i = 0; i < length; i++) begin
      payload.push_back(8'($urandom));
    end
  endfunction

  // Monitors
  int   pulse_errors = 0;
  int   rx_resets_seen = 0;
  int   clears_seen = 0;
  int   col_ptr_loads_seen = 0;
  int   one_shots_seen = 0;
  int   fifo_errors = 0;
  int   status_pin_errors = 0;
  logic last_rx_reset = 1'b0;
  logic last_clear = 1'b0;
  logic last_load = 1'b0;
  logic last_one_shot = 1'b0;
  logic last_search_busy = 1'b0;
  logic last_report_valid = 1'b0;
  bit   core_was_up = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && core_was_up) begin
      if (rx_reset) begin
        rx_resets_seen++;
      end
      if (clear_start) begin
        clears_seen++;
      end
      if (col_ptr_load) begin
        col_ptr_loads_seen++;
        if (expected_col_ptr.size() == 0 || expected_col_ptr[0] != col_ptr_value) begin
          pulse_errors++;
        end else begin
          void'(expected_col_ptr.pop_front());
        end
      end
      if (one_shot_start) begin
        one_shots_seen++;
        if (expected_anchor.size() == 0 || expected_anchor[0] != one_shot_anchor) begin
          pulse_errors++;
        end else begin
          void'(expected_anchor.pop_front());
        end
      end
      if ((rx_reset && last_rx_reset) || (clear_start && last_clear) || (col_ptr_load && last_load)
          || (one_shot_start && last_one_shot)) begin
        pulse_errors++;
      end
      if (sts_busy != last_search_busy || sts_irq != last_report_valid) begin
        status_pin_errors++;
      end
      if (in_pop && !in_valid) begin
        fifo_errors++;
      end
      if (out_push && out_full) begin
        fifo_errors++;
      end
    end
    core_was_up = core_rst_n;
    last_rx_reset = rx_reset;
    last_clear = clear_start;
    last_load = col_ptr_load;
    last_one_shot = one_shot_start;
    last_search_busy = search_busy;
    last_report_valid = report_valid;
  end

  // Input FIFO never written past its size; ready low in and after reset
  int ready_errors = 0;
  int host_edges_up = 0;
  int ready_low_edges = 0;
  int ready_low_with_valid = 0;

  always @(posedge hst_clk) begin
    if (u_link.u_in_fifo.wr_en && u_link.u_in_fifo.wr_level[3]) begin
      fifo_errors++;
    end
    if (!hst_rst_n || !core_rst_n || host_edges_up < 3) begin
      if (hst_in_ready) begin
        ready_errors++;
      end
    end
    if (!hst_rst_n) begin
      host_edges_up = 0;
    end else begin
      host_edges_up++;
    end
    if (!hst_in_ready) begin
      ready_low_edges++;
      if (hst_in_valid) begin
        ready_low_with_valid++;
      end
    end
  end

  // Steps shared by the tests
  function automatic bit link_quiet();
    return tx_queue.size() == 0 && !hst_in_valid && !u_link.pad_valid && !in_valid && !u_engine.hold
        && !u_engine.send_active && !report_sending && !u_link.u_out_fifo.rd_valid && !hst_out_valid
        && !report_valid && report_queue.size() == 0 && !hst_req && !pat_hst_req;
  endfunction

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge hst_clk);
      if (link_quiet()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic compare_packets(input string step);
    int replies = expected_replies.size();
    int reports = expected_reports.size();
    check(rx_replies.size() == expected_replies.size(),
          $sformatf("%s: %0d replies, expected %0d", step, rx_replies.size(), expected_replies.size()));
    while (rx_replies.size() > 0 && expected_replies.size() > 0) begin
      if (rx_replies[0] != expected_replies[0]) begin
        $display("  got      %0d: %h", rx_replies[0].length, rx_replies[0].data);
        $display("  expected %0d: %h", expected_replies[0].length, expected_replies[0].data);
      end
      check(rx_replies[0] == expected_replies[0], $sformatf("%s: reply of type %h", step, expected_replies[0].data[0]));
      void'(rx_replies.pop_front());
      void'(expected_replies.pop_front());
    end
    check(rx_reports.size() == expected_reports.size(),
          $sformatf("%s: %0d reports, expected %0d", step, rx_reports.size(), expected_reports.size()));
    while (rx_reports.size() > 0 && expected_reports.size() > 0) begin
      check(rx_reports[0] == expected_reports[0], $sformatf("%s: telegram report", step));
      void'(rx_reports.pop_front());
      void'(expected_reports.pop_front());
    end
    rx_replies.delete();
    expected_replies.delete();
    rx_reports.delete();
    expected_reports.delete();
    $display("[%0t] %s: %0d replies and %0d reports compared", $time, step, replies, reports);
  endtask

  task automatic check_commands(input string step);
    check(rx_resets_seen == expected_rx_resets, $sformatf("%s: receiver reset pulses %0d, expected %0d", step, rx_resets_seen, expected_rx_resets));
    check(clears_seen == expected_clears, $sformatf("%s: clear pulses %0d, expected %0d", step, clears_seen, expected_clears));
    check(expected_col_ptr.size() == 0 && expected_anchor.size() == 0 && pulse_errors == 0,
          $sformatf("%s: column pointer loads and one-shot starts with their values", step));
    check(pattern_expected.size() == 0, $sformatf("%s: every pattern write reached the port", step));
  endtask

  task automatic check_config(input string step);
    check({rx_enable, threshold, pilot_position, pilot_bits, search_lag, fft_shift, freq_shift}
          == {m_rx_enable, m_threshold, m_pilot_position, m_pilot_bits, m_search_lag, m_fft_shift, m_freq_shift},
          $sformatf("%s: configuration registers", step));
  endtask

  task automatic set_inputs(input logic rx_on, input logic search, input logic [2:0] list,
                            input logic demod, input logic viterbi, input logic clear);
    byte_t payload[$];
    if (rx_on != m_rx_enable) begin
      payload = '{8'(rx_on), m_threshold[7:0], m_threshold[15:8], {7'd0, m_threshold[16]},
                  {3'd0, m_pilot_position}, {2'd0, m_pilot_bits}, m_search_lag[7:0],
                  {5'd0, m_search_lag[10:8]}, {1'b0, m_freq_shift, m_fft_shift}, 8'd0};
      host_packet(8'h01, payload);
      wait_quiet();
    end
    @(posedge core_clk);
    search_busy <= search;
    list_count <= list;
    demod_busy <= demod;
    viterbi_busy <= viterbi;
    clear_busy <= clear;
    @(posedge core_clk);
  endtask

  task automatic reset_chip(input int low_ns);
    rst_host_pin <= 1'b0;
    rst_core_pin <= 1'b0;
    #(low_ns);
    tx_queue.delete();
    tx_wait = 0;
    report_queue.delete();
    rx_replies.delete();
    rx_reports.delete();
    expected_replies.delete();
    expected_reports.delete();
    pattern_expected.delete();
    expected_col_ptr.delete();
    expected_anchor.delete();
    model_reset();
    report_valid <= 1'b0;
    report_gap = 0;
    report_bytes = 0;
    rst_host_pin <= 1'b1;
    rst_core_pin <= 1'b1;
  endtask

  function automatic report_t random_report_crc(input bit crc_ok);
    report_t r;
    r = random_report();
    r.crc_ok = crc_ok;
    return r;
  endfunction

  function automatic report_t random_report();
    report_t r;
    r.score = 17'($urandom);
    r.pattern = 5'($urandom);
    r.offset = 5'($urandom);
    r.anchor = 11'($urandom);
    r.freq_i = 17'($urandom);
    r.freq_q = 17'($urandom);
    r.crc_ok = 1'($urandom);
    for (int i = 0; i < 216; i += 32) begin
      r.payload[i +: 32] = $urandom;
    end
    return r;
  endfunction

  function automatic void queue_report(input report_t r);
    report_queue.push_back(r);
    if (!r.crc_ok) begin
      count(COUNT_CRC);
    end
  endfunction

  // A random host packet of any kind, good or bad
  byte_t last_bank_address[$] = '{8'd0, 8'd0, 8'd0};

  function automatic void random_packet(input bit with_errors);
    byte_t payload[$];
    int    choice;
    int    lengths[9] = '{10, 6, 11, 3, 0, 2, 2, 0, 0};
    choice = $urandom_range(0, with_errors ? 14 : 9);
    if (choice < 9) begin
      random_payload(payload, lengths[choice]);
      host_packet(8'(choice + 1), payload);
    end else if (choice == 9) begin
      host_packet(8'h08, payload);
    end else if (choice == 10) begin
      random_payload(payload, $urandom_range(0, 12));
      host_packet_bad_check(8'($urandom_range(1, 9)), payload);
    end else if (choice == 11) begin
      random_payload(payload, $urandom_range(0, 20));
      host_packet(8'($urandom_range(10, 255)), payload);
    end else if (choice == 12) begin
      int t = $urandom_range(1, 9);
      int l = lengths[t - 1] + $urandom_range(1, 4);
      random_payload(payload, l);
      host_packet(8'(t), payload);
    end else begin
      // Read back the word of the last bank write
      host_packet(8'h04, last_bank_address);
    end
    if (choice == 2) begin
      last_bank_address = payload[0:2];
    end
  endfunction

  // Main sequence
  initial begin
    int      seed;
    real     core_phase;
    byte_t   payload[$];
    byte_t   p[$];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_phase = real'($urandom_range(0, 11111)) / 1000.0;
    $display("[%0t] seed %0d, core clock phase %.3f ns", $time, seed, core_phase);
    fork
      forever #20 hst_clk = ~hst_clk;
      begin
        #(core_phase);
        forever #5.5555 core_clk = ~core_clk;
      end
    join_none
    model_reset();

    // Reset with the host offering a status request all the time. The pins
    // start high and fall, so that every asynchronous reset sees an edge.
    $display("[%0t] reset: ready held low while the host offers a byte", $time);
    rst_host_pin <= 1'b1;
    rst_core_pin <= 1'b1;
    #(200);
    rst_host_pin <= 1'b0;
    rst_core_pin <= 1'b0;
    host_packet(8'h08, payload);
    #(300);
    check(hst_in_ready == 1'b0 && hst_in_valid == 1'b1 && bytes_taken == 0, "no byte taken during reset");
    rst_host_pin <= 1'b1;
    rst_core_pin <= 1'b1;
    wait_quiet();
    check(ready_errors == 0, "ready low during reset and two cycles after it");
    compare_packets("status after reset");
    check_config("reset values");

    // Host and core released apart
    $display("[%0t] reset: host side released 2 us before the core", $time);
    rst_host_pin <= 1'b0;
    rst_core_pin <= 1'b0;
    #(100);
    rst_host_pin <= 1'b1;
    host_packet(8'h08, payload);
    #(2000);
    check(bytes_taken == 3 && hst_in_ready == 1'b0, "ready low while the core is in reset");
    rst_core_pin <= 1'b1;
    wait_quiet();
    check(bytes_taken == 6 && ready_errors == 0, "ready rises once the core is out of reset");
    compare_packets("status after split reset");

    // Receiver configuration
    $display("[%0t] configuration", $time);
    for (int i = 0; i < 8; i++) begin
      random_payload(payload, 10);
      host_packet(8'h01, payload);
      wait_quiet();
      check_config($sformatf("configuration %0d", i));
    end
    payload = '{8'h00, 8'h34, 8'h12, 8'h01, 8'd5, 8'h2A, 8'h10, 8'h02, 8'h27, 8'h00};
    host_packet(8'h01, payload);
    wait_quiet();
    check_config("configuration with the receiver off");
    compare_packets("configuration");

    // Faulty packets are answered and change nothing
    $display("[%0t] check, length and type errors", $time);
    tx_max_wait = 3;
    for (int t = 1; t <= 9; t++) begin
      int lengths[9] = '{10, 6, 11, 3, 0, 2, 2, 0, 0};
      random_payload(payload, lengths[t - 1]);
      host_packet_bad_check(8'(t), payload);
      random_payload(payload, lengths[t - 1] + 1);
      host_packet(8'(t), payload);
      if (lengths[t - 1] > 0) begin
        random_payload(payload, lengths[t - 1] - 1);
        host_packet(8'(t), payload);
      end
    end
    for (int i = 0; i < 6; i++) begin
      byte_t unknown[6] = '{8'h00, 8'h0A, 8'h0B, 8'h81, 8'h84, 8'hFF};
      random_payload(payload, $urandom_range(0, 12));
      host_packet(unknown[i], payload);
    end
    random_payload(payload, 255);
    host_packet(8'h08, payload);
    random_payload(payload, 255);
    host_packet_bad_check(8'h55, payload);
    host_packet(8'h08, '{});
    wait_quiet();
    compare_packets("faulty packets");
    check_config("configuration after faulty packets");
    check_commands("faulty packets");
    check(ring_writes == 0 && ring_reads == 0 && pattern_writes == 0, "faulty packets reach no port");
    tx_max_wait = 0;

    // Gap timeout
    $display("[%0t] gap timeout", $time);
    for (int position = 1; position <= 5; position++) begin
      // Bank read: type, length, three payload bytes, check
      p = '{8'h04, 8'h03, 8'($urandom), 8'($urandom), 8'($urandom)};
      p.push_back(host_check(p));
      for (int i = 0; i < 6; i++) begin
        send_byte(p[i]);
        if (i + 1 == position) begin
          send_gap(255, 1'b0);
        end
      end
      expect_packet(p);
      for (int i = 0; i < 6; i++) begin
        send_byte(p[i]);
        if (i + 1 == position) begin
          send_gap(256, 1'b0);
          break;
        end
      end
      count(COUNT_GAP);
      expect_error(8'd2, 8'h04);
      host_packet(8'h08, '{});
    end
    // Empty packet aborted between length and check
    send_bytes('{8'h09, 8'h00});
    send_gap(256, 1'b0);
    count(COUNT_GAP);
    expect_error(8'd2, 8'h09);
    // Long gaps between packets do nothing
    send_gap(1000, 1'b0);
    host_packet(8'h08, '{});
    send_gap(300, 1'b0);
    host_packet(8'h08, '{});
    wait_quiet();
    compare_packets("gap timeout");
    check_commands("gap timeout");

    // Chip backpressure with the host offering all the time never aborts
    $display("[%0t] gap timeout: chip backpressure", $time);
    ring_stall = 1'b1;
    ready_low_with_valid = 0;
    random_payload(payload, 11);
    host_packet(8'h03, payload);
    for (int i = 0; i < 3; i++) begin
      random_payload(payload, 11);
      host_packet(8'h03, payload);
      random_payload(payload, 3);
      payload[2] = payload[2] & 8'h07;
      host_packet(8'h04, payload);
    end
    #(40 * 1200);
    check(ready_low_with_valid > 1000, $sformatf("ready held low under an offered byte for %0d cycles", ready_low_with_valid));
    ring_stall = 1'b0;
    wait_quiet();
    compare_packets("chip backpressure");

    // Cycles with ready low do not count: 300 idle cycles of which about 100
    // with ready low, then 420 of which about 100 with ready low
    $display("[%0t] gap timeout: idle cycles with ready low", $time);
    for (int round = 0; round < 2; round++) begin
      ring_stall = 1'b1;
      random_payload(payload, 11);
      host_packet(8'h03, payload);
      random_payload(payload, 11);
      p = '{8'h03, 8'd11};
      foreach (payload[i]) begin
        p.push_back(payload[i]);
      end
      p.push_back(host_check(p));
      send_bytes(p[0:6]);
      if (round == 0) begin
        send_gap(300, 1'b1);
        send_bytes(p[7:13]);
        expect_packet(p);
      end else begin
        send_gap(420, 1'b1);
        count(COUNT_GAP);
        expect_error(8'd2, 8'h03);
      end
      host_packet(8'h08, '{});
      while (!(tx_queue.size() > 0 && tx_queue[0].gap)) begin
        @(posedge hst_clk);
      end
      #(40 * 100);
      ring_stall = 1'b0;
      wait_quiet();
      compare_packets(round == 0 ? "300 idle cycles, about 100 with ready low" : "420 idle cycles, about 100 with ready low");
    end
    check_commands("idle cycles with ready low");

    // Idle rule and busy refusals
    $display("[%0t] idle rule and busy refusals", $time);
    for (int condition = 0; condition < 7; condition++) begin
      set_inputs(condition == 0, condition == 1, (condition == 2) ? 3'($urandom_range(1, 7)) : 3'd0,
                 condition == 3, condition == 4, condition == 5);
      random_payload(payload, 6);
      host_packet(8'h02, payload);
      host_packet(8'h05, '{});
      random_payload(payload, 2);
      host_packet(8'h06, payload);
      random_payload(payload, 2);
      host_packet(8'h07, payload);
      random_payload(payload, 11);
      host_packet(8'h03, payload);
      random_payload(payload, 3);
      host_packet(8'h04, payload);
      host_packet(8'h09, '{});
      host_packet(8'h08, '{});
      wait_quiet();
      compare_packets($sformatf("idle rule, condition %0d", condition));
      check_commands($sformatf("idle rule, condition %0d", condition));
    end
    set_inputs(1'b0, 1'b0, 3'd0, 1'b0, 1'b0, 1'b0);

    // Bank write and read round trip
    $display("[%0t] bank write and read round trip", $time);
    grant_percent = 20;
    for (int i = 0; i < 40; i++) begin
      random_payload(payload, 11);
      host_packet(8'h03, payload);
      payload = payload[0:2];
      host_packet(8'h04, payload);
      random_payload(payload, 3);
      host_packet(8'h04, payload);
    end
    wait_quiet();
    compare_packets("bank round trip");
    grant_percent = 60;

    // Status counters from the other units
    $display("[%0t] status counters", $time);
    for (int i = 0; i < 3000; i++) begin
      @(posedge core_clk);
      cand_taken <= 1'($urandom);
      cand_dropped <= 1'($urandom);
      search_skipped <= ($urandom_range(0, 3) == 0);
      col_ptr <= 11'($urandom);
      @(negedge core_clk);
      if (cand_taken) count(COUNT_TAKEN);
      if (cand_dropped) count(COUNT_DROPPED);
      if (search_skipped) count(COUNT_SKIPPED);
    end
    @(posedge core_clk);
    cand_taken <= 1'b0;
    cand_dropped <= 1'b0;
    search_skipped <= 1'b0;
    @(posedge core_clk);
    host_packet(8'h08, '{});
    wait_quiet();
    compare_packets("status counters");

    // Telegram reports, with the host reading at every pace
    $display("[%0t] telegram reports and output backpressure", $time);
    for (int mode = 0; mode < 4; mode++) begin
      out_ready_toggle = (mode == 1);
      out_ready_percent = (mode == 2) ? 30 : 100;
      for (int i = 0; i < 4; i++) begin
        automatic report_t r = random_report_crc(1'b1);
        if (i == 0) begin
          r.freq_i[16] = 1'b1;
          r.freq_q[16] = 1'b0;
        end
        queue_report(r);
        host_packet(8'h08, '{});
      end
      if (mode == 3) begin
        out_ready_percent = 0;
        #(40 * 500);
        out_ready_percent = 100;
      end
      wait_quiet();
      compare_packets($sformatf("telegram reports, host pace %0d", mode));
    end
    out_ready_toggle = 1'b0;

    // Bad CRC counter
    $display("[%0t] bad CRC counter", $time);
    for (int i = 0; i < 5; i++) begin
      queue_report(random_report_crc(i[0]));
    end
    wait_quiet();
    host_packet(8'h08, '{});
    wait_quiet();
    compare_packets("bad CRC counter");

    // Receiver reset while a report is being sent, and as one is raised
    $display("[%0t] receiver reset against a report", $time);
    out_ready_percent = 0;
    queue_report(random_report_crc(1'b1));
    while (!report_sending) begin
      @(posedge core_clk);
    end
    host_packet(8'h09, '{});
    while (rx_resets_seen != expected_rx_resets) begin
      @(posedge core_clk);
    end
    out_ready_percent = 100;
    wait_quiet();
    check(reports_dropped == 0, "a report being sent is finished after a receiver reset");
    compare_packets("receiver reset while sending");
    report_queue.push_back(random_report());
    report_drop_armed = 1'b1;
    host_packet(8'h09, '{});
    while (report_drop_armed) begin
      @(posedge core_clk);
    end
    wait_quiet();
    check(reports_dropped == 1, "a report raised in the receiver reset cycle is dropped");
    compare_packets("receiver reset against a new report");
    check_commands("receiver reset");

    // Random traffic in both directions
    $display("[%0t] random traffic", $time);
    tx_max_wait = 4;
    out_ready_percent = 50;
    grant_percent = 40;
    for (int i = 0; i < 400; i++) begin
      random_packet(1'b1);
      if ($urandom_range(0, 15) == 0) begin
        queue_report(random_report_crc(1'b1));
      end
      while (tx_queue.size() > 200) begin
        @(posedge hst_clk);
      end
    end
    wait_quiet();
    compare_packets("random traffic");
    check_commands("random traffic");
    check_config("random traffic");
    host_packet(8'h08, '{});
    wait_quiet();
    compare_packets("status after random traffic");

    // Counter saturation
    $display("[%0t] counter saturation", $time);
    @(posedge core_clk);
    cand_dropped <= 1'b1;
    repeat (65540) @(posedge core_clk);
    cand_dropped <= 1'b0;
    m_counter[COUNT_DROPPED] = 65535;
    @(posedge core_clk);
    host_packet(8'h08, '{});
    wait_quiet();
    compare_packets("saturated counter");

    // Resets in mid-traffic, then a status request at once
    $display("[%0t] reset in mid-traffic", $time);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 20; i++) begin
        random_packet(1'b1);
        if (i % 5 == 0) begin
          queue_report(random_report_crc(1'b1));
        end
      end
      #($urandom_range(200, 4000));
      reset_chip(100);
      host_packet(8'h08, '{});
      wait_quiet();
      check(ready_errors == 0, "ready low during and after a reset in mid-traffic");
      compare_packets($sformatf("status after reset in mid-traffic %0d", round));
      check_config($sformatf("configuration after reset in mid-traffic %0d", round));
      expected_rx_resets = rx_resets_seen;
      expected_clears = clears_seen;
      pulse_errors = 0;
    end

    // Totals
    check(rx_check_errors == 0, "every chip packet has a good check byte");
    check(hold_errors == 0, $sformatf("offered output bytes held until taken (%0d violations)", hold_errors));
    check(port_errors == 0, "ring and pattern requests held still until granted");
    check(report_errors == 0, "report handshake");
    check(fifo_errors == 0, "no FIFO write when full, no pop when empty");
    check(status_pin_errors == 0, "status pins one cycle after their sources");
    check(ready_errors == 0, "ready low during and just after every reset");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // Watchdog
  initial begin
    #(10_000_000);
    $display("[%0t] FAIL watchdog", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
