// Channelizer unit testbench

`timescale 1ns / 1ps

module channelizer_tb;

  localparam int MAX_LINES = 4096;
  localparam int MAX_COLUMNS = 64;
  localparam real CORE_PERIOD = 11.111;

  // Stimulus flags, as written by the model
  localparam int RESTART = 1;
  localparam int RESET = 2;
  localparam int SET_SHIFT = 4;
  localparam int DISABLED = 8;

  logic         clk;
  logic         rst_n;
  logic         smp_clk;
  logic         smp_rst_n;
  logic [11:0]  smp_data;
  logic         rx_enable;
  logic         rx_reset;
  logic [3:0]   fft_shift;
  logic         sample_valid;
  logic [11:0]  sample_i;
  logic [11:0]  sample_q;
  logic         col_req;
  logic         col_grant;
  logic [511:0] col_words;
  logic         clear_start;
  logic         clear_busy;
  logic [10:0]  col_ptr;
  logic         col_done;
  logic         hst_req;
  logic [10:0]  hst_addr;
  logic [2:0]   hst_bank;
  logic         hst_grant;
  logic [511:0] bank_q;

  logic [11:0]  stimulus [4 * MAX_LINES + 1];
  logic [511:0] expected [MAX_COLUMNS + 1];
  logic [39:0]  spectra [64 * MAX_COLUMNS + 1];
  int           transforms_seen;
  int           fifo_peak;
  int           line_count;
  int           column_count;
  real          smp_period;
  int           event_delay;

  int           errors;
  int           checks;
  int           samples_seen;
  int           columns_seen;
  longint       cycle;
  longint       transform_begin;
  int           longest_column;
  int           shortest_column;

  // Devices under test
  sample_capture u_capture (
    .smp_clk_rise(smp_clk),
    .smp_clk_fall(~smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data),
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  channelizer u_channelizer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rx_reset(rx_reset),
    .rx_enable(rx_enable),
    .fft_shift(fft_shift),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .col_req(col_req),
    .col_grant(col_grant),
    .col_words(col_words)
  );

  spectrogram_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .col_ptr_load(1'b0),
    .col_ptr_value(11'd0),
    .col_ptr(col_ptr),
    .col_done(col_done),
    .col_req(col_req),
    .col_grant(col_grant),
    .col_words(col_words),
    .srch_req(1'b0),
    .srch_addr(11'd0),
    .srch_bank_en(8'd0),
    .srch_grant(),
    .dem_req(1'b0),
    .dem_addr(11'd0),
    .dem_bank(3'd0),
    .dem_grant(),
    .hst_req(hst_req),
    .hst_write(1'b0),
    .hst_addr(hst_addr),
    .hst_bank(hst_bank),
    .hst_wdata(64'd0),
    .hst_grant(hst_grant),
    .bank_q(bank_q)
  );

  // Core clock
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load the vectors
  initial begin
    string samples_file;
    string columns_file;
    string spectra_file;
    if (!$value$plusargs("samples=%s", samples_file)) begin
      $fatal(1, "missing +samples");
    end
    if (!$value$plusargs("columns=%s", columns_file)) begin
      $fatal(1, "missing +columns");
    end
    if (!$value$plusargs("spectra=%s", spectra_file)) begin
      $fatal(1, "missing +spectra");
    end
    if (!$value$plusargs("smp_period_ns=%f", smp_period)) begin
      smp_period = 6566.0;
    end
    if (!$value$plusargs("event_delay=%d", event_delay)) begin
      event_delay = 450;
    end
    $readmemh(samples_file, stimulus);
    $readmemh(columns_file, expected);
    $readmemh(spectra_file, spectra);
    line_count = int'(stimulus[0]);
    column_count = int'(expected[0]);
    $display("tb: %0d samples, %0d columns expected, sample period %0.1f ns", line_count, column_count, smp_period);
  end

  function automatic logic [11:0] line_i(int index);
    return stimulus[1 + 4 * index];
  endfunction

  function automatic logic [11:0] line_q(int index);
    return stimulus[2 + 4 * index];
  endfunction

  function automatic int line_flags(int index);
    return int'(stimulus[3 + 4 * index]);
  endfunction

  function automatic logic [3:0] line_shift(int index);
    return stimulus[4 + 4 * index][3:0];
  endfunction

  // Drive the sample bus, I before the rising edge and Q before the falling edge
  initial begin
    smp_clk = 1'b0;
    smp_rst_n = 1'b0;
    smp_data = 12'h5a5;
    #(smp_period);

    // Release the sample reset just after a rising edge, as its synchronizer does,
    // so that the first falling edge captures a Q with no I of its own
    smp_clk = 1'b1;
    #1;
    smp_rst_n = 1'b1;
    #(smp_period / 4.0 - 1.0);
    smp_data = 12'h3c3;
    #(smp_period / 4.0);
    smp_clk = 1'b0;
    for (int index = 0; index < line_count; index++) begin
      #(smp_period / 4.0);
      smp_data = line_i(index);
      #(smp_period / 4.0);
      smp_clk = 1'b1;
      #(smp_period / 4.0);
      smp_data = line_q(index);
      #(smp_period / 4.0);
      smp_clk = 1'b0;
    end
    // One more rising edge hands over the last pair
    #(smp_period / 2.0);
    smp_clk = 1'b1;
    #(smp_period / 2.0);
    smp_clk = 1'b0;
  end

  // Check every sample that reaches the core
  always @(posedge clk) begin
    if (rst_n && sample_valid) begin
      checks++;
      if (samples_seen >= line_count) begin
        $display("tb: ERROR unexpected sample %0d", samples_seen);
        errors++;
      end else if (sample_i !== line_i(samples_seen) || sample_q !== line_q(samples_seen)) begin
        $display("tb: ERROR sample %0d is %03x %03x, expected %03x %03x", samples_seen, sample_i, sample_q, line_i(samples_seen), line_q(samples_seen));
        errors++;
      end
      samples_seen++;
    end
  end

  // Apply each line's control changes between its sample and the one before
  initial begin
    rst_n = 1'b0;
    rx_enable = 1'b0;
    rx_reset = 1'b0;
    fft_shift = 4'd8;
    clear_start = 1'b0;
    hst_req = 1'b0;
    hst_addr = '0;
    hst_bank = '0;
    #(10.0 * CORE_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < line_count; index++) begin
      int flags;
      flags = line_flags(index);
      if (index > 0) begin
        wait (samples_seen >= index);
        repeat (event_delay) @(negedge clk);
      end
      if ((flags & SET_SHIFT) != 0) begin
        fft_shift = line_shift(index);
      end
      if ((flags & RESTART) != 0) begin
        rx_enable = 1'b0;
        repeat (3) @(negedge clk);
      end
      if ((flags & RESET) != 0) begin
        rx_reset = 1'b1;
        @(negedge clk);
        rx_reset = 1'b0;
      end
      rx_enable = (flags & DISABLED) == 0;
    end
  end

  // Compare each column at its grant
  always @(posedge clk) begin
    if (rst_n && col_req && col_grant) begin
      checks++;
      if (columns_seen >= column_count) begin
        $display("tb: ERROR unexpected column %0d", columns_seen);
        errors++;
      end else if (col_words !== expected[1 + columns_seen]) begin
        $display("tb: ERROR column %0d differs", columns_seen);
        for (int bank = 0; bank < 8; bank++) begin
          $display("tb:   bank %0d got %016x expected %016x", bank, col_words[64 * bank +: 64], expected[1 + columns_seen][64 * bank +: 64]);
        end
        errors++;
      end else begin
        $display("tb: column %0d matches (%0d cycles from transform start to request)", columns_seen, cycle - transform_begin);
      end
      columns_seen++;
    end
  end

  // Measure the transform and output time of each column
  logic col_req_before;

  always @(posedge clk) begin
    col_req_before <= col_req;
    if (rst_n && u_channelizer.transform_start) begin
      transform_begin <= cycle;
    end
    if (rst_n && col_req && !col_req_before) begin
      if (cycle - transform_begin > longest_column) begin
        longest_column <= int'(cycle - transform_begin);
      end
      if (shortest_column == 0 || cycle - transform_begin < shortest_column) begin
        shortest_column <= int'(cycle - transform_begin);
      end
    end
  end

  // Check the whole work buffer against the model once the last write is done
  logic [2:0] done_delay;

  always @(posedge clk) begin
    done_delay <= {done_delay[1:0], rst_n & u_channelizer.transform_done};
    if (done_delay[2]) begin
      for (int address = 0; address < 64; address++) begin
        logic [63:0] word;
        logic [39:0] model_word;
        word = u_channelizer.u_work_buffer.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        model_word = spectra[1 + 64 * transforms_seen + address];
        checks++;
        if (transforms_seen >= column_count || word[19:0] !== model_word[19:0] || word[51:32] !== model_word[39:20]
            || word[31:20] !== {12{word[19]}} || word[63:52] !== {12{word[51]}}) begin
          $display("tb: ERROR transform %0d word %0d is %016x, expected %010x", transforms_seen, address, word, model_word);
          errors++;
        end
      end
      transforms_seen++;
    end
  end

  // Watch the sample FIFO for overflow and record its peak
  always @(posedge clk) begin
    if (rst_n && int'(u_channelizer.u_fifo.count) > fifo_peak) begin
      fifo_peak <= int'(u_channelizer.u_fifo.count);
    end
    if (rst_n && u_channelizer.u_fifo.push && u_channelizer.u_fifo.full && !u_channelizer.u_fifo.flush) begin
      $display("tb: ERROR sample FIFO overflow");
      errors++;
    end
  end

  // Read the columns back through the host port
  task automatic read_back();
    for (int column = 0; column < column_count; column++) begin
      for (int bank = 0; bank < 8; bank++) begin
        @(negedge clk);
        hst_req = 1'b1;
        hst_addr = 11'(column);
        hst_bank = 3'(bank);
        @(posedge clk);
        while (!hst_grant) begin
          @(posedge clk);
        end
        @(negedge clk);
        hst_req = 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        checks++;
        if (bank_q[64 * bank +: 64] !== expected[1 + column][64 * bank +: 64]) begin
          $display("tb: ERROR ring column %0d bank %0d reads %016x", column, bank, bank_q[64 * bank +: 64]);
          errors++;
        end
      end
    end
  endtask

  initial begin
    longint limit;
    #1;
    limit = longint'((real'(line_count) + 4.0) * smp_period / CORE_PERIOD) + 20000;
    wait (rst_n);
    while (cycle < limit && !(samples_seen == line_count && columns_seen == column_count && cycle > transform_begin + 2000)) begin
      @(posedge clk);
    end
    $display("tb: %0d samples and %0d columns seen after %0d cycles", samples_seen, columns_seen, cycle);
    checks += 2;
    if (samples_seen != line_count) begin
      $display("tb: ERROR %0d samples seen, %0d sent", samples_seen, line_count);
      errors++;
    end
    if (columns_seen != column_count) begin
      $display("tb: ERROR %0d columns seen, %0d expected", columns_seen, column_count);
      errors++;
    end
    checks++;
    if (col_ptr != 11'(column_count)) begin
      $display("tb: ERROR column pointer %0d", col_ptr);
      errors++;
    end
    $display("tb: reading %0d columns back from the ring", column_count);
    read_back();
    $display("tb: transform and output take %0d to %0d cycles per column", shortest_column, longest_column);
    $display("tb: %0d transforms checked at full precision, sample FIFO peak %0d", transforms_seen, fifo_peak);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "channelizer test failed");
    end
    $finish;
  end

endmodule
