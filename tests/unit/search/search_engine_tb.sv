// Search engine unit testbench

module search_engine_tb;

  parameter int LANES = 6;
  parameter string FOLDER = ".";

  localparam int READS = 768 * 144 / LANES;
  localparam int WAIT_LIMIT = 200000;
  localparam int PRESENT_LIMIT = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Unit ports
  logic          rx_reset = 1'b0;
  logic          rx_enable = 1'b0;
  logic [16:0]   threshold = 17'h1FFFF;
  logic [4:0]    pilot_position = 5'd0;
  logic [5:0]    pilot_bits = 6'd0;
  logic [10:0]   search_lag = 11'd0;
  logic          col_done = 1'b0;
  logic [10:0]   col_ptr = 11'd0;
  logic          one_shot_start = 1'b0;
  logic [10:0]   one_shot_anchor = 11'd0;
  logic          history_clear = 1'b0;
  logic          busy;
  logic [2:0]    list_count;
  logic          search_skipped;
  logic          cand_dropped;
  logic          srch_req;
  logic [10:0]   srch_addr;
  logic [7:0]    srch_bank_en;
  logic          srch_grant;
  logic [511:0]  bank_q;
  logic          pat_dem_req = 1'b0;
  logic [8:0]    pat_dem_addr = 9'd0;
  logic          pat_dem_grant;
  logic          pat_hst_req = 1'b0;
  logic [8:0]    pat_hst_addr = 9'd0;
  logic [31:0]   pat_hst_wdata = 32'd0;
  logic          pat_hst_grant;
  logic [31:0]   pat_rdata;
  logic          cand_valid;
  logic          cand_take = 1'b0;
  logic [16:0]   cand_score;
  logic [4:0]    cand_pattern;
  logic [4:0]    cand_offset;
  logic [10:0]   cand_anchor;
  logic [16:0]   cand_freq_i;
  logic [16:0]   cand_freq_q;

  search_engine #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rx_reset(rx_reset),
    .rx_enable(rx_enable),
    .threshold(threshold),
    .pilot_position(pilot_position),
    .pilot_bits(pilot_bits),
    .search_lag(search_lag),
    .col_done(col_done),
    .col_ptr(col_ptr),
    .one_shot_start(one_shot_start),
    .one_shot_anchor(one_shot_anchor),
    .history_clear(history_clear),
    .busy(busy),
    .list_count(list_count),
    .search_skipped(search_skipped),
    .cand_dropped(cand_dropped),
    .srch_req(srch_req),
    .srch_addr(srch_addr),
    .srch_bank_en(srch_bank_en),
    .srch_grant(srch_grant),
    .bank_q(bank_q),
    .pat_dem_req(pat_dem_req),
    .pat_dem_addr(pat_dem_addr),
    .pat_dem_grant(pat_dem_grant),
    .pat_hst_req(pat_hst_req),
    .pat_hst_addr(pat_hst_addr),
    .pat_hst_wdata(pat_hst_wdata),
    .pat_hst_grant(pat_hst_grant),
    .pat_rdata(pat_rdata),
    .cand_valid(cand_valid),
    .cand_take(cand_take),
    .cand_score(cand_score),
    .cand_pattern(cand_pattern),
    .cand_offset(cand_offset),
    .cand_anchor(cand_anchor),
    .cand_freq_i(cand_freq_i),
    .cand_freq_q(cand_freq_q)
  );

  int passed = 0;
  int failed = 0;
  int random_grant = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Ring: grant in cycle t, address register at the end of t, macro read at
  // the end of t+1, bank output register at the end of t+2
  logic [63:0] ring [8][2048];
  logic        allow = 1'b1;
  logic        other_read = 1'b0;
  logic [2:0]  other_bank = 3'd0;
  logic [10:0] other_addr = 11'd0;
  logic [7:0]  port_en;
  logic [10:0] port_addr;
  logic [7:0]  address_en = 8'd0;
  logic [10:0] address = 11'd0;
  logic [7:0]  access_en = 8'd0;
  logic [63:0] macro_out [8];
  logic [63:0] bank_out [8];

  assign srch_grant = srch_req & allow;
  assign port_en = srch_grant ? srch_bank_en : (other_read ? 8'(1) << other_bank : 8'd0);
  assign port_addr = srch_grant ? srch_addr : other_addr;

  always_ff @(posedge clk) begin
    address_en <= port_en;
    address <= port_addr;
    access_en <= address_en;
    for (int b = 0; b < 8; b++) begin
      if (address_en[b]) begin
        macro_out[b] <= ring[b][address];
      end
      if (access_en[b]) begin
        bank_out[b] <= macro_out[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_q[64 * b +: 64] = bank_out[b];
    end
  end

  // Random refusals, with another requester reading some bank instead
  always_ff @(posedge clk) begin
    if (random_grant != 0) begin
      allow <= ($urandom_range(0, 99) >= 30);
      other_read <= ($urandom_range(0, 1) == 1);
      other_bank <= 3'($urandom_range(0, 7));
      other_addr <= 11'($urandom_range(0, 2047));
    end else begin
      allow <= 1'b1;
      other_read <= 1'b0;
    end
  end

  // Pattern copy and random demodulator reads, checked two cycles after grant
  logic [31:0] patterns [512];
  logic        dem_wait [2];
  logic [8:0]  dem_wait_addr [2];
  int          dem_reads = 0;
  int          dem_errors = 0;

  initial begin
    dem_wait[0] = 1'b0;
    dem_wait[1] = 1'b0;
  end

  always_ff @(posedge clk) begin
    dem_wait[0] <= pat_dem_req & pat_dem_grant;
    dem_wait_addr[0] <= pat_dem_addr;
    dem_wait[1] <= dem_wait[0];
    dem_wait_addr[1] <= dem_wait_addr[0];
    if (dem_wait[1]) begin
      dem_reads <= dem_reads + 1;
      if (pat_rdata !== patterns[dem_wait_addr[1]]) begin
        dem_errors <= dem_errors + 1;
      end
    end
    if (pat_dem_req & pat_dem_grant) begin
      pat_dem_req <= 1'b0;
    end else if (~pat_dem_req & (random_grant != 0) & ($urandom_range(0, 7) == 0)) begin
      pat_dem_req <= 1'b1;
      pat_dem_addr <= 9'($urandom_range(0, 511));
    end
  end

  // Expected search reads, recomputed from the pattern copy
  int          expected_anchor [$];
  int          expected_pilot [$];
  logic        busy_last = 1'b0;
  int          read_anchor;
  int          read_pilot;
  int          read_count;
  int          read_errors;
  int          read_pattern;
  int          read_group;
  int          read_burst;
  int          read_index;
  int          cycles;
  int          last_cycles;
  int          searches = 0;
  int          protocol_errors = 0;
  int          read_passed = 0;
  int          read_failed = 0;
  logic        aborted = 1'b0;
  logic        reset_last = 1'b0;
  logic        request_last = 1'b0;
  logic        grant_last = 1'b0;
  logic [10:0] addr_last;
  logic [7:0]  enable_last;

  function automatic logic [7:0] bank_window(input int first_bin);
    logic [7:0] enables;
    enables = 8'd0;
    for (int bin = first_bin; bin < first_bin + LANES; bin++) begin
      if (bin < 48) begin
        enables[bin / 6] = 1'b1;
      end
    end
    return enables;
  endfunction

  always_ff @(posedge clk) begin
    busy_last <= busy;
    request_last <= srch_req;
    grant_last <= srch_grant;
    addr_last <= srch_addr;
    enable_last <= srch_bank_en;
    reset_last <= rx_reset;
    if (request_last & ~grant_last & ~reset_last) begin
      if (~srch_req | (srch_addr != addr_last) | (srch_bank_en != enable_last)) begin
        protocol_errors <= protocol_errors + 1;
        $display("FAIL: ring request changed while not granted");
      end
    end
    if (srch_req & ~busy) begin
      protocol_errors <= protocol_errors + 1;
      $display("FAIL: ring request outside a search");
    end
    if (busy & ~busy_last) begin
      read_anchor <= expected_anchor.pop_front();
      read_pilot <= expected_pilot.pop_front();
      read_count <= 0;
      read_errors <= 0;
      read_pattern <= 0;
      read_group <= 0;
      read_burst <= 0;
      read_index <= 0;
      cycles <= 1;
    end else if (busy) begin
      cycles <= cycles + 1;
    end
    if (srch_req & srch_grant) begin
      int entry;
      int column;
      entry = int'(patterns[16 * read_pattern + read_burst / 2] >> (16 * (read_burst % 2))) & 16'hFFFF;
      column = (read_anchor - (entry & 11'h7FF) + read_pilot + read_index) % 2048;
      if (column < 0) begin
        column += 2048;
      end
      if ((int'(srch_addr) != column) | (srch_bank_en != bank_window((entry >> 11) + read_group * LANES))) begin
        read_errors <= read_errors + 1;
      end
      read_count <= read_count + 1;
      if (read_index < 5) begin
        read_index <= read_index + 1;
      end else begin
        read_index <= 0;
        if (read_burst < 23) begin
          read_burst <= read_burst + 1;
        end else begin
          read_burst <= 0;
          if (read_group < 24 / LANES - 1) begin
            read_group <= read_group + 1;
          end else begin
            read_group <= 0;
            read_pattern <= read_pattern + 1;
          end
        end
      end
    end
    if (rx_reset & busy) begin
      aborted <= 1'b1;
    end else if (busy & ~busy_last) begin
      aborted <= 1'b0;
    end
    if (~busy & busy_last & ~aborted & ~rx_reset) begin
      searches <= searches + 1;
      last_cycles <= cycles;
      $display("search %0d at %0d: %0d cycles, %0d reads, %0d read errors", searches, read_anchor, cycles, read_count, read_errors);
      if ((read_errors == 0) & (read_count == READS)) begin
        read_passed <= read_passed + 1;
      end else begin
        read_failed <= read_failed + 1;
        $display("FAIL: search reads");
      end
    end
  end

  // Pulse counters
  int dropped_count = 0;
  int skipped_count = 0;
  int detections_after_withdrawal = 0;
  logic take_last = 1'b0;
  logic valid_last = 1'b0;
  logic [72:0] fields_last;
  logic [72:0] withdrawn [$];

  // A presented entry either stays as it is until taken or is withdrawn untaken
  always_ff @(posedge clk) begin
    dropped_count <= dropped_count + int'(cand_dropped);
    skipped_count <= skipped_count + int'(search_skipped);
    take_last <= cand_take;
    valid_last <= cand_valid;
    fields_last <= {cand_score, cand_pattern, cand_offset, cand_anchor, cand_freq_i, cand_freq_q};
    if (valid_last & ~take_last & ~reset_last) begin
      if (~cand_valid) begin
        withdrawn.push_back(fields_last);
        detections_after_withdrawal <= detections_after_withdrawal + int'(dut.det_valid);
      end else if (fields_last != {cand_score, cand_pattern, cand_offset, cand_anchor, cand_freq_i, cand_freq_q}) begin
        protocol_errors <= protocol_errors + 1;
        $display("FAIL: presented entry changed before it was taken");
      end
    end
  end

  // Take the presented entry in the cycle of a given detection
  logic [72:0] take_expected;
  logic        take_armed = 1'b0;
  int          take_countdown = 0;
  int          take_errors = 0;

  always @(negedge clk) begin
    if (take_armed & dut.det_valid & (take_countdown > 1)) begin
      take_countdown--;
    end else if (take_armed & dut.det_valid) begin
      if (!cand_valid || ({cand_score, cand_pattern, cand_offset, cand_anchor, cand_freq_i, cand_freq_q} != take_expected)) begin
        take_errors++;
        $display("FAIL: entry taken with a detection: valid %0d score %0d pattern %0d offset %0d anchor %0d",
                 cand_valid, cand_score, cand_pattern, cand_offset, cand_anchor);
      end
      $display("  entry score %0d pattern %0d offset %0d anchor %0d taken with a detection", cand_score, cand_pattern,
               cand_offset, cand_anchor);
      cand_take = 1'b1;
      take_armed = 1'b0;
      @(negedge clk);
      cand_take = 1'b0;
    end
  end

  // Every detection of a search, in order
  int          stream_pattern [$];
  int          stream_offset [$];
  int          stream_score [$];
  int          stream_freq_i [$];
  int          stream_freq_q [$];
  int          stream_errors = 0;
  int          stream_seen = 0;

  always_ff @(posedge clk) begin
    if (dut.det_valid) begin
      if (stream_score.size() != 0) begin
        stream_seen <= stream_seen + 1;
        if ((int'(dut.det_pattern) != stream_pattern[0]) || (int'(dut.det_offset) != stream_offset[0])
            || (int'(dut.det_score) != stream_score[0]) || (int'(dut.det_freq_i) != stream_freq_i[0])
            || (int'(dut.det_freq_q) != stream_freq_q[0])) begin
          stream_errors <= stream_errors + 1;
          if (stream_errors < 4) begin
            $display("FAIL: detection pattern %0d offset %0d score %0d freq %0h %0h, expected %0d %0d %0d %0h %0h",
                     dut.det_pattern, dut.det_offset, dut.det_score, dut.det_freq_i, dut.det_freq_q,
                     stream_pattern[0], stream_offset[0], stream_score[0], stream_freq_i[0], stream_freq_q[0]);
          end
        end
        void'(stream_pattern.pop_front());
        void'(stream_offset.pop_front());
        void'(stream_score.pop_front());
        void'(stream_freq_i.pop_front());
        void'(stream_freq_q.pop_front());
      end
    end
  end

  // Command script
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      @(negedge clk);
      quiet = busy ? 0 : quiet + 1;
      waited++;
      if (waited > 4 * WAIT_LIMIT) begin
        $display("FAIL: search does not end");
        $fatal(1, "watchdog");
      end
    end
  endtask

  int    script;
  string command;
  int    value [6];
  int    dropped_seen = 0;
  int    skipped_seen = 0;

  initial begin
    $readmemh({FOLDER, "/ring.hex"}, ring);
    script = $fopen({FOLDER, "/commands.txt"}, "r");
    if (script == 0) begin
      $fatal(1, "no command script");
    end
    $display("search engine unit test, LANES = %0d", LANES);
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);

    forever begin
      if ($fscanf(script, "%s", command) != 1) begin
        break;
      end
      if (command == "#") begin
        string text;
        void'($fgets(text, script));
        $write("step:%s", text);
        continue;
      end
      case (command)
        "C": begin
          void'($fscanf(script, "%h %h %h %h", value[0], value[1], value[2], value[3]));
          threshold = 17'(value[0]);
          pilot_position = 5'(value[1]);
          pilot_bits = 6'(value[2]);
          search_lag = 11'(value[3]);
        end
        "G": begin
          void'($fscanf(script, "%h", value[0]));
          random_grant = value[0];
        end
        "P": begin
          void'($fscanf(script, "%h %h", value[0], value[1]));
          @(negedge clk);
          pat_hst_req = 1'b1;
          pat_hst_addr = 9'(value[0]);
          pat_hst_wdata = 32'(value[1]);
          do begin
            @(posedge clk);
          end while (!pat_hst_grant);
          patterns[value[0]] = 32'(value[1]);
          @(negedge clk);
          pat_hst_req = 1'b0;
        end
        "W": begin
          longint word;
          void'($fscanf(script, "%h %h %h", value[0], value[1], word));
          ring[value[0]][value[1]] = 64'(word);
        end
        "R": begin
          void'($fscanf(script, "%h", value[0]));
          @(negedge clk);
          rx_enable = value[0][0];
        end
        "Z": begin
          void'($fscanf(script, "%h %h", value[0], value[1]));
          expected_anchor.push_back(value[0]);
          expected_pilot.push_back(value[1]);
        end
        "Y": begin
          int count;
          void'($fscanf(script, "%h", count));
          stream_errors = 0;
          stream_seen = 0;
          for (int n = 0; n < count; n++) begin
            void'($fscanf(script, "%s %h %h %h %h %h", command, value[0], value[1], value[2], value[3], value[4]));
            stream_pattern.push_back(value[0]);
            stream_offset.push_back(value[1]);
            stream_score.push_back(value[2]);
            stream_freq_i.push_back(value[3]);
            stream_freq_q.push_back(value[4]);
          end
          value[5] = count;
        end
        "O": begin
          void'($fscanf(script, "%h", value[0]));
          @(negedge clk);
          one_shot_start = 1'b1;
          one_shot_anchor = 11'(value[0]);
          @(negedge clk);
          one_shot_start = 1'b0;
          wait_idle();
          if (stream_seen != 0 || stream_score.size() != 0) begin
            check((stream_errors == 0) && (stream_score.size() == 0),
                  $sformatf("detections: %0d seen, %0d wrong, %0d missing", stream_seen, stream_errors, stream_score.size()));
            $display("  %0d detections match the reference", stream_seen);
            stream_score.delete();
            stream_seen = 0;
          end
        end
        "D": begin
          void'($fscanf(script, "%h", value[0]));
          @(negedge clk);
          col_done = 1'b1;
          col_ptr = 11'(value[0]);
          @(negedge clk);
          col_done = 1'b0;
        end
        "J": begin
          int waited;
          void'($fscanf(script, "%h", value[0]));
          waited = 0;
          while (!cand_valid && waited < PRESENT_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          @(negedge clk);
          col_done = 1'b1;
          col_ptr = 11'(value[0]);
          @(negedge clk);
          col_done = 1'b0;
          void'($fscanf(script, "%s %h %h %h %h %h %h", command, value[0], value[1], value[2], value[3], value[4], value[5]));
          check(cand_valid && !busy && (cand_score == 17'(value[0])) && (cand_pattern == 5'(value[1]))
                && (cand_offset == 5'(value[2])) && (cand_anchor == 11'(value[3])),
                "entry taken as a search starts");
          cand_take = 1'b1;
          @(negedge clk);
          cand_take = 1'b0;
          check(busy, "search started with the take");
        end
        "B": begin
          wait_idle();
        end
        "N": begin
          void'($fscanf(script, "%h", value[0]));
          wait_cycles(value[0]);
        end
        "T": begin
          int count;
          logic [72:0] expected [$];
          logic [72:0] taken [$];
          void'($fscanf(script, "%h", count));

          // Clear what the last step left, since variables of this block are static
          expected.delete();
          taken.delete();
          for (int n = 0; n < count; n++) begin
            void'($fscanf(script, "%s %h %h %h %h %h %h", command, value[0], value[1], value[2], value[3], value[4], value[5]));
            expected.push_back({17'(value[0]), 5'(value[1]), 5'(value[2]), 11'(value[3]), 17'(value[4]), 17'(value[5])});
          end
          $display("taking %0d entries in the order presented", count);

          // Take what is presented, each expected entry matching once
          for (int n = 0; n < count; n++) begin
            int waited;
            int match[$];
            int again[$];
            string reason;
            logic [72:0] fields;
            waited = 0;
            while (!cand_valid && waited < PRESENT_LIMIT) begin
              @(negedge clk);
              waited++;
            end
            if (!cand_valid) begin
              foreach (expected[i]) begin
                check(1'b0, $sformatf("entry not presented: score %0d pattern %0d offset %0d anchor %0d, %0d of %0d taken",
                                      expected[i][71:55], expected[i][54:50], expected[i][49:45], expected[i][44:34], n, count));
              end
              break;
            end
            fields = {cand_score, cand_pattern, cand_offset, cand_anchor, cand_freq_i, cand_freq_q};
            match = expected.find_first_index(entry) with (entry == fields);
            again = taken.find_first_index(entry) with (entry == fields);
            if (match.size() != 0) begin
              expected.delete(match[0]);
            end
            reason = (again.size() != 0) ? string'("taken twice") : string'("not ready");
            check(match.size() != 0, $sformatf("entry %s: score %0d pattern %0d offset %0d anchor %0d freq %0h %0h", reason,
                                               cand_score, cand_pattern, cand_offset, cand_anchor, cand_freq_i, cand_freq_q));
            taken.push_back(fields);
            $display("  entry score %0d pattern %0d offset %0d anchor %0d", cand_score, cand_pattern, cand_offset, cand_anchor);
            cand_take = 1'b1;
            @(negedge clk);
            cand_take = 1'b0;
          end
        end
        "V": begin
          int waited;
          void'($fscanf(script, "%h", value[0]));
          wait_cycles(3);
          waited = 3;
          while (value[0][0] && !cand_valid && waited < PRESENT_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          check(cand_valid == value[0][0], $sformatf("cand_valid %0d, expected %0d", cand_valid, value[0]));
        end
        "L": begin
          void'($fscanf(script, "%h", value[0]));
          wait_cycles(2);
          check(list_count == 3'(value[0]), $sformatf("list_count %0d, expected %0d", list_count, value[0]));
        end
        "U": begin
          int count;
          int least;
          logic [72:0] candidates [$];
          logic [72:0] matched [$];
          void'($fscanf(script, "%h %h", count, least));

          // Clear what the last step left
          candidates.delete();
          matched.delete();
          for (int n = 0; n < count; n++) begin
            void'($fscanf(script, "%s %h %h %h %h %h %h", command, value[0], value[1], value[2], value[3], value[4], value[5]));
            candidates.push_back({17'(value[0]), 5'(value[1]), 5'(value[2]), 11'(value[3]), 17'(value[4]), 17'(value[5])});
          end

          // Match each withdrawal with a ready entry that left untaken
          foreach (withdrawn[w]) begin
            int match[$];
            int again[$];
            string reason;
            match = candidates.find_first_index(entry) with (entry == withdrawn[w]);
            again = matched.find_first_index(entry) with (entry == withdrawn[w]);
            if (match.size() != 0) begin
              candidates.delete(match[0]);
            end
            reason = (again.size() != 0) ? string'("withdrawn twice") : string'("never left the list while ready");
            check(match.size() != 0, $sformatf("withdrawn entry %s: score %0d pattern %0d offset %0d anchor %0d", reason,
                                               withdrawn[w][71:55], withdrawn[w][54:50], withdrawn[w][49:45],
                                               withdrawn[w][44:34]));
            matched.push_back(withdrawn[w]);
            $display("  withdrawn score %0d pattern %0d offset %0d anchor %0d", withdrawn[w][71:55], withdrawn[w][54:50],
                     withdrawn[w][49:45], withdrawn[w][44:34]);
          end
          check(withdrawn.size() >= least, $sformatf("%0d withdrawals of %0d entries that left the list, at least %0d expected",
                                                     withdrawn.size(), count, least));
          withdrawn.delete();
        end
        "A": begin
          void'($fscanf(script, "%h", take_countdown));
          void'($fscanf(script, "%s %h %h %h %h %h %h", command, value[0], value[1], value[2], value[3], value[4], value[5]));
          take_expected = {17'(value[0]), 5'(value[1]), 5'(value[2]), 11'(value[3]), 17'(value[4]), 17'(value[5])};
          take_armed = 1'b1;
        end
        "K": begin
          void'($fscanf(script, "%h", value[0]));
          check(dropped_count - dropped_seen == value[0], $sformatf("dropped %0d, expected %0d", dropped_count - dropped_seen, value[0]));
          dropped_seen = dropped_count;
        end
        "S": begin
          void'($fscanf(script, "%h", value[0]));
          check(skipped_count - skipped_seen == value[0], $sformatf("skipped %0d, expected %0d", skipped_count - skipped_seen, value[0]));
          skipped_seen = skipped_count;
        end
        "M": begin
          void'($fscanf(script, "%h", value[0]));
          $display("search cycles with full grant: %0d (%0d reads and %0d of fill)", last_cycles, READS, last_cycles - READS);
          check((last_cycles >= READS) && (last_cycles <= READS + 40), "search cycle count");
        end
        "X": begin
          @(negedge clk);
          rx_reset = 1'b1;
          @(negedge clk);
          rx_reset = 1'b0;
          wait_cycles(1);
          check(!busy && !srch_req, "receiver reset stops the search");
        end
        "I": begin
          check(!busy, "no search starts");
        end
        "H": begin
          @(negedge clk);
          history_clear = 1'b1;
          @(negedge clk);
          history_clear = 1'b0;
        end
        "Q": begin
          break;
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end

    $display("%0d detections in the cycle after a withdrawal", detections_after_withdrawal);
    passed += read_passed;
    failed += read_failed;
    check(!take_armed && (take_errors == 0), $sformatf("take with a detection: armed %0d, %0d errors", take_armed, take_errors));
    check(protocol_errors == 0, $sformatf("%0d port protocol errors", protocol_errors));
    check((dem_errors == 0) && (dem_reads > 0), $sformatf("%0d demodulator pattern reads, %0d wrong", dem_reads, dem_errors));
    $finish(0);
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
