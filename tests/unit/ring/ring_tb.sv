// Spectrogram ring unit testbench

`timescale 1ns / 1ps

module ring_tb;

  localparam real CORE_PERIOD = 11.111;
  localparam int RANDOM_CYCLES = 60000;

  logic         clk;
  logic         rst_n;
  logic         clear_start;
  logic         clear_busy;
  logic         col_ptr_load;
  logic [10:0]  col_ptr_value;
  logic [10:0]  col_ptr;
  logic         col_done;
  logic         col_req;
  logic         col_grant;
  logic [511:0] col_words;
  logic         srch_req;
  logic [10:0]  srch_addr;
  logic [7:0]   srch_bank_en;
  logic         srch_grant;
  logic         dem_req;
  logic [10:0]  dem_addr;
  logic [2:0]   dem_bank;
  logic         dem_grant;
  logic         hst_req;
  logic         hst_write;
  logic [10:0]  hst_addr;
  logic [2:0]   hst_bank;
  logic [63:0]  hst_wdata;
  logic         hst_grant;
  logic [511:0] bank_q;

  // Reference state
  logic [63:0]  memory [8][2048];
  logic [10:0]  model_ptr;
  logic         model_clear_busy;
  logic [10:0]  model_clear_address;
  logic         model_done;
  logic [63:0]  model_q [8];
  logic [7:0]   model_q_known;
  logic [63:0]  pending_data [4][8];
  logic [7:0]   pending_load [4];
  longint       cycle;

  int           errors;
  int           checks;
  int           grant_count [4];
  int           same_word_reads;

  spectrogram_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .col_ptr_load(col_ptr_load),
    .col_ptr_value(col_ptr_value),
    .col_ptr(col_ptr),
    .col_done(col_done),
    .col_req(col_req),
    .col_grant(col_grant),
    .col_words(col_words),
    .srch_req(srch_req),
    .srch_addr(srch_addr),
    .srch_bank_en(srch_bank_en),
    .srch_grant(srch_grant),
    .dem_req(dem_req),
    .dem_addr(dem_addr),
    .dem_bank(dem_bank),
    .dem_grant(dem_grant),
    .hst_req(hst_req),
    .hst_write(hst_write),
    .hst_addr(hst_addr),
    .hst_bank(hst_bank),
    .hst_wdata(hst_wdata),
    .hst_grant(hst_grant),
    .bank_q(bank_q)
  );

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  task automatic fail(string text);
    $display("tb: ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Check one cycle in its middle and advance the reference
  task automatic check_cycle();
    logic       blocked;
    logic       expect_col;
    logic       expect_srch;
    logic       expect_dem;
    logic       expect_hst;
    logic [1:0] slot;
    logic [1:0] due;

    blocked = clear_start | model_clear_busy;
    expect_col = col_req & ~blocked;
    expect_srch = srch_req & ~col_req & ~blocked;
    expect_dem = dem_req & ~srch_req & ~col_req & ~blocked;
    expect_hst = hst_req & ~dem_req & ~srch_req & ~col_req & ~blocked;

    // Grants, in priority order
    checks++;
    if ({col_grant, srch_grant, dem_grant, hst_grant} !== {expect_col, expect_srch, expect_dem, expect_hst}) begin
      fail($sformatf("grants %b, expected %b", {col_grant, srch_grant, dem_grant, hst_grant}, {expect_col, expect_srch, expect_dem, expect_hst}));
    end

    // Registered outputs
    checks++;
    if (clear_busy !== model_clear_busy || col_ptr !== model_ptr || col_done !== model_done) begin
      fail($sformatf("clear_busy %b col_ptr %0d col_done %b, expected %b %0d %b", clear_busy, col_ptr, col_done, model_clear_busy, model_ptr, model_done));
    end

    // Bank output registers load three cycles after the grant and hold otherwise
    slot = 2'(cycle);
    for (int bank = 0; bank < 8; bank++) begin
      if (pending_load[slot][bank]) begin
        model_q[bank] = pending_data[slot][bank];
        model_q_known[bank] = 1'b1;
      end
      if (model_q_known[bank]) begin
        checks++;
        if (bank_q[64 * bank +: 64] !== model_q[bank]) begin
          fail($sformatf("bank_q[%0d] %016x, expected %016x", bank, bank_q[64 * bank +: 64], model_q[bank]));
        end
      end
    end
    pending_load[slot] = '0;

    // Apply the granted access in grant order
    due = 2'(cycle + 3);
    model_done = expect_col;
    if (model_clear_busy) begin
      for (int bank = 0; bank < 8; bank++) begin
        memory[bank][model_clear_address] = '0;
      end
    end
    if (expect_col) begin
      grant_count[0]++;
      for (int bank = 0; bank < 8; bank++) begin
        memory[bank][model_ptr] = col_words[64 * bank +: 64];
      end
    end
    if (expect_srch) begin
      grant_count[1]++;
      for (int bank = 0; bank < 8; bank++) begin
        if (srch_bank_en[bank]) begin
          pending_load[due][bank] = 1'b1;
          pending_data[due][bank] = memory[bank][srch_addr];
        end
      end
    end
    if (expect_dem) begin
      grant_count[2]++;
      pending_load[due][dem_bank] = 1'b1;
      pending_data[due][dem_bank] = memory[dem_bank][dem_addr];
    end
    if (expect_hst) begin
      grant_count[3]++;
      if (hst_write) begin
        memory[hst_bank][hst_addr] = hst_wdata;
      end else begin
        pending_load[due][hst_bank] = 1'b1;
        pending_data[due][hst_bank] = memory[hst_bank][hst_addr];
      end
    end

    // Column pointer and clear counter
    if (col_ptr_load) begin
      model_ptr = col_ptr_value;
    end else if (expect_col) begin
      model_ptr = model_ptr + 11'd1;
    end
    if (clear_start) begin
      model_clear_busy = 1'b1;
      model_clear_address = '0;
    end else if (model_clear_busy) begin
      if (model_clear_address == 11'd2047) begin
        model_clear_busy = 1'b0;
      end
      model_clear_address = model_clear_address + 11'd1;
    end
  endtask

  // Finish a cycle: check it, then drop one-cycle commands and granted requests
  task automatic step();
    logic col_granted;
    logic srch_granted;
    logic dem_granted;
    logic hst_granted;
    @(negedge clk);
    col_granted = col_grant;
    srch_granted = srch_grant;
    dem_granted = dem_grant;
    hst_granted = hst_grant;
    check_cycle();
    @(posedge clk);
    #1;
    cycle++;
    clear_start = 1'b0;
    col_ptr_load = 1'b0;
    if (col_granted) begin
      col_req = 1'b0;
    end
    if (srch_granted) begin
      srch_req = 1'b0;
    end
    if (dem_granted) begin
      dem_req = 1'b0;
    end
    if (hst_granted) begin
      hst_req = 1'b0;
    end
  endtask

  function automatic logic [511:0] random_column();
    logic [511:0] words;
    for (int part = 0; part < 16; part++) begin
      words[32 * part +: 32] = $urandom();
    end
    return words;
  endfunction

  task automatic start_col(logic [511:0] words);
    col_req = 1'b1;
    col_words = words;
  endtask

  task automatic start_srch(logic [10:0] address, logic [7:0] banks);
    srch_req = 1'b1;
    srch_addr = address;
    srch_bank_en = banks;
  endtask

  task automatic start_dem(logic [10:0] address, logic [2:0] bank);
    dem_req = 1'b1;
    dem_addr = address;
    dem_bank = bank;
  endtask

  task automatic start_hst(logic write, logic [10:0] address, logic [2:0] bank, logic [63:0] data);
    hst_req = 1'b1;
    hst_write = write;
    hst_addr = address;
    hst_bank = bank;
    hst_wdata = data;
  endtask

  task automatic wait_idle();
    while (col_req || srch_req || dem_req || hst_req || model_clear_busy) begin
      step();
    end
    repeat (4) step();
  endtask

  // Pick an address near the column being written, so reads meet writes
  function automatic logic [10:0] nearby_address();
    if ($urandom_range(3) == 0) begin
      return 11'($urandom());
    end
    return model_ptr + 11'($urandom_range(4)) - 11'd2;
  endfunction

  initial begin
    logic [511:0] words;
    logic [63:0]  data;
    logic [10:0]  target;
    longint       clear_begin;

    rst_n = 1'b0;
    clear_start = 1'b0;
    col_ptr_load = 1'b0;
    col_ptr_value = '0;
    col_req = 1'b0;
    col_words = '0;
    srch_req = 1'b0;
    srch_addr = '0;
    srch_bank_en = '0;
    dem_req = 1'b0;
    dem_addr = '0;
    dem_bank = '0;
    hst_req = 1'b0;
    hst_write = 1'b0;
    hst_addr = '0;
    hst_bank = '0;
    hst_wdata = '0;
    model_ptr = '0;
    model_clear_busy = 1'b0;
    model_clear_address = '0;
    model_done = 1'b0;
    model_q_known = '0;
    for (int index = 0; index < 4; index++) begin
      pending_load[index] = '0;
    end
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Clear the ring, with every requester waiting behind it
    $display("tb: ring clear with requests waiting");
    clear_start = 1'b1;
    start_col(random_column());
    clear_begin = cycle;
    step();
    start_srch(11'd5, 8'hff);
    start_dem(11'd6, 3'd2);
    start_hst(1'b0, 11'd7, 3'd5, '0);
    while (model_clear_busy) begin
      step();
    end
    checks++;
    if (cycle - clear_begin != 2049) begin
      fail($sformatf("clear took %0d cycles", cycle - clear_begin - 1));
    end
    wait_idle();

    // Read every bank once after the clear
    $display("tb: reads after the clear");
    for (int bank = 0; bank < 8; bank++) begin
      start_dem(11'(bank * 200 + 17), 3'(bank));
      step();
    end
    wait_idle();

    // Host write and read of every bank
    $display("tb: host writes and reads");
    for (int bank = 0; bank < 8; bank++) begin
      start_hst(1'b1, 11'(2047 - bank), 3'(bank), {$urandom(), $urandom()});
      step();
      wait_idle();
    end
    for (int bank = 0; bank < 8; bank++) begin
      start_hst(1'b0, 11'(2047 - bank), 3'(bank), '0);
      wait_idle();
    end

    // All four requests at once take the port in priority order
    $display("tb: priority order");
    start_col(random_column());
    start_srch(11'd100, 8'h0f);
    start_dem(11'd101, 3'd6);
    start_hst(1'b0, 11'd102, 3'd7, '0);
    for (int expected = 0; expected < 4; expected++) begin
      #1;
      checks++;
      if ({col_grant, srch_grant, dem_grant, hst_grant} !== 4'b1000 >> expected) begin
        fail($sformatf("priority step %0d grants %b", expected, {col_grant, srch_grant, dem_grant, hst_grant}));
      end
      step();
    end
    wait_idle();

    // A read that waits behind a column write to the same word gets the new column
    $display("tb: reads behind a column write to the same word");
    for (int round = 0; round < 4; round++) begin
      target = model_ptr;
      words = random_column();
      start_col(words);
      start_srch(target, 8'hff);
      start_dem(target, 3'(round));
      start_hst(1'b0, target, 3'(7 - round), '0);
      while (srch_req || dem_req || hst_req) begin
        step();
      end
      repeat (3) step();
      checks++;
      if (bank_q[64 * round +: 64] !== words[64 * round +: 64] || bank_q[64 * (7 - round) +: 64] !== words[64 * (7 - round) +: 64]) begin
        fail("read behind a column write returned the old word");
      end
      same_word_reads++;
    end
    wait_idle();

    // Column pointer load, then wrap past the last column
    $display("tb: column pointer load and wrap");
    col_ptr_value = 11'd2046;
    col_ptr_load = 1'b1;
    step();
    for (int count = 0; count < 3; count++) begin
      start_col(random_column());
      wait_idle();
    end
    checks++;
    if (col_ptr !== 11'd1) begin
      fail($sformatf("column pointer %0d after the wrap", col_ptr));
    end

    // Random traffic
    $display("tb: %0d cycles of random traffic", RANDOM_CYCLES);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      if (!col_req && $urandom_range(40) == 0) begin
        start_col(random_column());
      end
      if (!srch_req && $urandom_range(3) != 0) begin
        start_srch(nearby_address(), 8'($urandom()));
      end
      if (!dem_req && $urandom_range(3) == 0) begin
        start_dem(nearby_address(), 3'($urandom()));
      end
      if (!hst_req && $urandom_range(8) == 0) begin
        data = {$urandom(), $urandom()};
        start_hst(1'($urandom()), nearby_address(), 3'($urandom()), data);
      end
      if (!col_req && !model_clear_busy && $urandom_range(5000) == 0) begin
        col_ptr_value = 11'($urandom());
        col_ptr_load = 1'b1;
      end
      if (!model_clear_busy && $urandom_range(20000) == 0) begin
        $display("tb: clear during random traffic");
        clear_start = 1'b1;
      end
      step();
      if (count % 20000 == 19999) begin
        $display("tb: %0d random cycles, grants col %0d srch %0d dem %0d hst %0d", count + 1, grant_count[0], grant_count[1], grant_count[2], grant_count[3]);
      end
    end
    wait_idle();

    $display("tb: %0d same-word reads behind column writes", same_word_reads);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "ring test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CORE_PERIOD * (RANDOM_CYCLES + 40000));
    $fatal(1, "ring test timed out");
  end

endmodule
