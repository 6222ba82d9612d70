// FFT channelizer

module channelizer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rx_reset,
  input  logic          rx_enable,
  input  logic [3:0]    fft_shift,
  input  logic          sample_valid,
  input  logic [11:0]   sample_i,
  input  logic [11:0]   sample_q,
  output logic          col_req,
  input  logic          col_grant,
  output logic [511:0]  col_words
);

  logic               stop;

  // Column states, one-hot with the transform phases and the request
  logic               state_collect;
  logic               state_output;

  // Sample store sequence
  logic               fifo_not_empty;
  logic [11:0]        head_i;
  logic [11:0]        head_q;
  logic               held_clk;
  logic [11:0]        held_i;
  logic [11:0]        held_q;
  logic [3:0]         store_step;
  logic               store_start;
  logic [5:0]         sample_count;
  logic               last_sample;
  logic [3:0]         column_shift;

  // Transform sequence
  logic               transform_start;
  logic [7:0]         slot;
  logic [3:0]         phase;
  logic [2:0]         stage;
  logic [4:0]         butterfly;
  logic               slot_reads;
  logic               slot_writes;
  logic               transform_done;
  logic [5:0]         address_a;
  logic [5:0]         address_b;
  logic [4:0]         twiddle_index;
  logic [5:0]         write_address_a;
  logic [5:0]         write_address_b;

  // Output sequence
  logic [5:0]         output_count;
  logic [2:0]         output_pipe;
  logic               output_done;

  // Work buffer port
  logic               issue_read_b;
  logic               issue_read_a;
  logic               issue_write_a;
  logic               issue_write_b;
  logic               issue_read_bin;
  logic               issue_store;
  logic               buffer_enable;
  logic               buffer_write;
  logic               buffer_read;
  logic [5:0]         buffer_address;
  logic [5:0]         next_address;
  logic signed [19:0] buffer_data_i;
  logic signed [19:0] buffer_data_q;
  logic [63:0]        buffer_wdata;
  logic [63:0]        buffer_rdata;

  // Butterfly
  logic [11:0]        window_weight;
  logic signed [11:0] twiddle_real;
  logic signed [11:0] twiddle_imag;
  logic signed [12:0] coefficient;
  logic signed [19:0] result_i;
  logic signed [19:0] result_q;
  logic signed [11:0] window_i;
  logic signed [11:0] window_q;
  logic signed [19:0] bin_i;
  logic signed [19:0] bin_q;

  // Column
  logic signed [4:0]  scaled_i;
  logic signed [4:0]  scaled_q;
  logic               column_clk;
  logic [479:0]       column;

  // Disabling the receiver or a receiver reset drops the column in progress
  assign stop = ~rx_enable | rx_reset;

  // Queue samples that arrive during the transform
  channelizer_sample_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(stop),
    .push(sample_valid),
    .push_i(sample_i),
    .push_q(sample_q),
    .pop(store_step[1]),
    .not_empty(fifo_not_empty),
    .head_i(head_i),
    .head_q(head_q)
  );

  // Hold the oldest sample one step ahead of its product
  // The FIFO's read select then ends in this register, not in the multiplier.
  // The read pointer moves only at store_step[1], so the sample held at
  // store_step[0] is the one that the FIFO pops at store_step[1].
  clock_gate u_held_gate (
    .clk(clk),
    .enable(store_step[0]),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_i <= head_i;
    held_q <= head_q;
  end

  // Step through weight load, multiply, product and write for each sample
  assign last_sample = sample_count == 6'd63;
  assign transform_start = store_step[3] & last_sample;
  assign store_start = state_collect & fifo_not_empty & ~(|store_step[2:0]) & ~transform_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_step <= '0;
      sample_count <= '0;
      column_shift <= 4'd8;
    end else if (stop) begin
      store_step <= '0;
      sample_count <= '0;
    end else begin
      store_step <= {store_step[2:0], store_start};
      if (store_step[3]) begin
        sample_count <= sample_count + 6'd1;
      end
      if (store_step[3] && sample_count == 6'd0) begin
        column_shift <= fft_shift;
      end
    end
  end

  // Sequence the column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_collect <= 1'b1;
      state_output <= 1'b0;
      col_req <= 1'b0;
    end else if (stop) begin
      state_collect <= 1'b1;
      state_output <= 1'b0;
      col_req <= 1'b0;
    end else begin
      if (transform_start) begin
        state_collect <= 1'b0;
      end
      if (transform_done) begin
        state_output <= 1'b1;
      end
      if (state_output && output_done) begin
        state_output <= 1'b0;
        col_req <= 1'b1;
      end
      if (col_req && col_grant) begin
        col_req <= 1'b0;
        state_collect <= 1'b1;
      end
    end
  end

  // Step through four phases per butterfly slot, one-hot
  // Slot k reads b and a of butterfly k and writes a and b of butterfly k-1,
  // so slot 192 only writes the last butterfly back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      slot <= '0;
    end else if (stop || transform_done) begin
      phase <= '0;
      slot <= '0;
    end else begin
      phase <= {phase[2:0], phase[3] | transform_start};
      if (phase[3]) begin
        slot <= slot + 8'd1;
      end
    end
  end

  assign stage = slot[7:5];
  assign butterfly = slot[4:0];
  assign slot_reads = ~(slot[7] & slot[6]);
  assign slot_writes = slot != 8'd0;
  assign transform_done = slot[7] & slot[6] & phase[3];

  // Place the butterfly pair and its twiddle
  always_comb begin
    case (stage)
      3'd0: begin
        address_a = {butterfly, 1'b0};
        twiddle_index = 5'd0;
      end
      3'd1: begin
        address_a = {butterfly[4:1], 1'b0, butterfly[0]};
        twiddle_index = {butterfly[0], 4'd0};
      end
      3'd2: begin
        address_a = {butterfly[4:2], 1'b0, butterfly[1:0]};
        twiddle_index = {butterfly[1:0], 3'd0};
      end
      3'd3: begin
        address_a = {butterfly[4:3], 1'b0, butterfly[2:0]};
        twiddle_index = {butterfly[2:0], 2'd0};
      end
      3'd4: begin
        address_a = {butterfly[4], 1'b0, butterfly[3:0]};
        twiddle_index = {butterfly[3:0], 1'b0};
      end
      default: begin
        address_a = {1'b0, butterfly};
        twiddle_index = butterfly;
      end
    endcase
  end

  assign address_b = address_a | (6'd1 << stage);

  // Keep the pair for its write-back in the next slot
  always_ff @(posedge clk) begin
    if (phase[3]) begin
      write_address_a <= address_a;
      write_address_b <= address_b;
    end
  end

  // Read the 48 kept bins, lowest frequency first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      output_pipe <= '0;
    end else if (stop) begin
      output_count <= '0;
      output_pipe <= '0;
    end else begin
      output_pipe <= {output_pipe[1:0], issue_read_bin};
      if (state_output) begin
        output_count <= output_count + 6'd1;
      end else begin
        output_count <= '0;
      end
    end
  end

  assign output_done = output_count == 6'd50;

  // Decode the buffer operation of this cycle
  assign issue_read_b = phase[0] & slot_reads;
  assign issue_read_a = phase[1] & slot_reads;
  assign issue_write_a = phase[2] & slot_writes;
  assign issue_write_b = phase[3] & slot_writes;
  assign issue_read_bin = state_output & (output_count < 6'd48);
  assign issue_store = store_step[3];

  // Pick the address, with each sample stored at its bit-reversed index
  always_comb begin
    if (issue_read_b) begin
      next_address = address_b;
    end else if (issue_read_a) begin
      next_address = address_a;
    end else if (issue_write_a) begin
      next_address = write_address_a;
    end else if (issue_write_b) begin
      next_address = write_address_b;
    end else if (state_output) begin
      next_address = output_count + 6'd40;
    end else begin
      next_address = {sample_count[0], sample_count[1], sample_count[2], sample_count[3], sample_count[4], sample_count[5]};
    end
  end

  // Drive the buffer pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      buffer_enable <= issue_read_b | issue_read_a | issue_write_a | issue_write_b | issue_read_bin | issue_store;
      buffer_write <= issue_write_a | issue_write_b | issue_store;
      buffer_read <= issue_read_b | issue_read_a | issue_read_bin;
    end
  end

  always_ff @(posedge clk) begin
    buffer_address <= next_address;
    if (state_collect) begin
      buffer_data_i <= 20'(window_i);
      buffer_data_q <= 20'(window_q);
    end else begin
      buffer_data_i <= result_i;
      buffer_data_q <= result_q;
    end
  end

  assign buffer_wdata = {{12{buffer_data_q[19]}}, buffer_data_q, {12{buffer_data_i[19]}}, buffer_data_i};

  sram_wrapper #(
    .WORDS(64),
    .BITS(64)
  ) u_work_buffer (
    .clk(clk),
    .chip_enable(buffer_enable),
    .write_enable(buffer_write),
    .read_enable(buffer_read),
    .addr(buffer_address),
    .wdata(buffer_wdata),
    .bit_mask({64{1'b1}}),
    .rdata(buffer_rdata)
  );

  // Butterfly and window datapath
  channelizer_window_rom u_window_rom (
    .index(sample_count),
    .weight(window_weight)
  );

  fft_twiddle_rom u_twiddle_rom (
    .index(twiddle_index),
    .twiddle_real(twiddle_real),
    .twiddle_imag(twiddle_imag)
  );

  // Present Wr in phase 2 and Wi in phase 3 for the two products that follow
  always_comb begin
    if (state_collect) begin
      coefficient = $signed({1'b0, window_weight});
    end else if (phase[3]) begin
      coefficient = 13'(twiddle_imag);
    end else begin
      coefficient = 13'(twiddle_real);
    end
  end

  // The b word is captured two cycles after its read, the a word likewise,
  // and the turned b of butterfly k is ready in phase 2 of slot k+1.
  fft_butterfly u_butterfly (
    .clk(clk),
    .scan_en(scan_en),
    .read_data(buffer_rdata),
    .capture_a(phase[3]),
    .capture_b(phase[2] | output_pipe[1]),
    .coefficient(coefficient),
    .operand_sample(store_step[1]),
    .sample_i(held_i),
    .sample_q(held_q),
    .turn_load(phase[1]),
    .subtract(phase[3]),
    .result_i(result_i),
    .result_q(result_q),
    .window_i(window_i),
    .window_q(window_q),
    .bin_i(bin_i),
    .bin_q(bin_q)
  );

  // Scale the bins and shift them into the column
  channelizer_bin_scale u_scale_i (
    .value(bin_i),
    .shift(column_shift),
    .scaled(scaled_i)
  );

  channelizer_bin_scale u_scale_q (
    .value(bin_q),
    .shift(column_shift),
    .scaled(scaled_q)
  );

  clock_gate u_column_gate (
    .clk(clk),
    .enable(output_pipe[2]),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= {scaled_q, scaled_i, column[479:10]};
  end

  // Pack six bins into each bank word
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_word
    assign col_words[64 * bank +: 64] = {4'd0, column[60 * bank +: 60]};
  end

endmodule
