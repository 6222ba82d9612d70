// Packet engine

module packet_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [8:0]    in_data,
  output logic          in_pop,
  output logic          out_push,
  output logic [7:0]    out_data,
  input  logic          out_full,
  output logic          rx_enable,
  output logic [16:0]   threshold,
  output logic [4:0]    pilot_position,
  output logic [5:0]    pilot_bits,
  output logic [10:0]   search_lag,
  output logic [3:0]    fft_shift,
  output logic [2:0]    freq_shift,
  output logic          rx_reset,
  output logic          col_ptr_load,
  output logic [10:0]   col_ptr_value,
  output logic          clear_start,
  output logic          one_shot_start,
  output logic [10:0]   one_shot_anchor,
  input  logic [10:0]   col_ptr,
  input  logic          search_busy,
  input  logic [2:0]    list_count,
  input  logic          demod_busy,
  input  logic          viterbi_busy,
  input  logic          cand_taken,
  input  logic          cand_dropped,
  input  logic          search_skipped,
  output logic          pat_hst_req,
  output logic [8:0]    pat_hst_addr,
  output logic [31:0]   pat_hst_wdata,
  input  logic          pat_hst_grant,
  output logic          hst_req,
  output logic          hst_write,
  output logic [10:0]   hst_addr,
  output logic [2:0]    hst_bank,
  output logic [63:0]   hst_wdata,
  input  logic          hst_grant,
  input  logic [511:0]  bank_q,
  input  logic          report_valid,
  output logic          report_take,
  output logic          report_sending,
  input  logic [16:0]   report_score,
  input  logic [4:0]    report_pattern,
  input  logic [4:0]    report_offset,
  input  logic [10:0]   report_anchor,
  input  logic [16:0]   report_freq_i,
  input  logic [16:0]   report_freq_q,
  input  logic          report_crc_ok,
  input  logic [215:0]  report_payload,
  output logic          sts_busy,
  output logic          sts_irq
);

  // Host packet types
  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_PATTERN = 8'h02;
  localparam logic [7:0] TYPE_BANK_WRITE = 8'h03;
  localparam logic [7:0] TYPE_BANK_READ = 8'h04;
  localparam logic [7:0] TYPE_CLEAR = 8'h05;
  localparam logic [7:0] TYPE_COL_PTR = 8'h06;
  localparam logic [7:0] TYPE_ONE_SHOT = 8'h07;
  localparam logic [7:0] TYPE_STATUS = 8'h08;
  localparam logic [7:0] TYPE_RX_RESET = 8'h09;

  // Chip packet kinds, the low bits of their type byte
  localparam logic [2:0] KIND_REPORT = 3'd1;
  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam logic [2:0] KIND_STATUS = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  // Error codes
  localparam logic [2:0] ERROR_CHECK = 3'd1;
  localparam logic [2:0] ERROR_GAP = 3'd2;
  localparam logic [2:0] ERROR_LENGTH = 3'd3;
  localparam logic [2:0] ERROR_TYPE = 3'd4;
  localparam logic [2:0] ERROR_BUSY = 3'd5;

  // Receive states along the packet, one bit change per step
  typedef enum logic [1:0] {
    RX_TYPE = 2'b00,
    RX_LENGTH = 2'b01,
    RX_PAYLOAD = 2'b11,
    RX_CHECK = 2'b10
  } rx_state_t;

  rx_state_t   rx_state;
  logic [7:0]  rx_type;
  logic        rx_length_ok;
  logic [7:0]  rx_remaining;
  logic [3:0]  rx_slot;
  logic [7:0]  rx_sum;
  logic [7:0]  in_byte;
  logic        in_mark;
  logic        hold;
  logic        type_known;
  logic [7:0]  type_length;

  logic        resp_pending;
  logic [2:0]  resp_kind;
  logic [2:0]  error_code;
  logic [2:0]  read_wait;
  logic        send_active;
  logic [2:0]  send_kind;

  logic [7:0]  slot [11];
  logic [15:0] counter [8];

  assign in_byte = in_data[7:0];
  assign in_mark = in_data[8];

  // Take no byte while the last packet is still being answered
  assign hold = resp_pending | (send_active & ~report_sending) | hst_req | pat_hst_req | (|read_wait);
  assign in_pop = in_valid & ~hold;

  // Length of each known type
  always_comb begin
    type_known = 1'b1;
    type_length = 8'd0;
    case (rx_type)
      TYPE_CONFIG: type_length = 8'd10;
      TYPE_PATTERN: type_length = 8'd6;
      TYPE_BANK_WRITE: type_length = 8'd11;
      TYPE_BANK_READ: type_length = 8'd3;
      TYPE_COL_PTR: type_length = 8'd2;
      TYPE_ONE_SHOT: type_length = 8'd2;
      TYPE_CLEAR: type_length = 8'd0;
      TYPE_STATUS: type_length = 8'd0;
      TYPE_RX_RESET: type_length = 8'd0;
      default: type_known = 1'b0;
    endcase
  end

  // Follow the framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_TYPE;
      rx_type <= '0;
      rx_length_ok <= 1'b0;
      rx_remaining <= '0;
      rx_slot <= '0;
      rx_sum <= '0;
    end else if (in_pop) begin
      case (rx_state)
        RX_TYPE: begin
          if (!in_mark) begin
            rx_type <= in_byte;
            rx_sum <= in_byte;
            rx_state <= RX_LENGTH;
          end
        end
        RX_LENGTH: begin
          rx_length_ok <= in_byte == type_length;
          rx_remaining <= in_byte;
          rx_slot <= '0;
          rx_sum <= rx_sum + in_byte;
          if (in_mark) begin
            rx_state <= RX_TYPE;
          end else if (in_byte == 8'd0) begin
            rx_state <= RX_CHECK;
          end else begin
            rx_state <= RX_PAYLOAD;
          end
        end
        RX_PAYLOAD: begin
          rx_remaining <= rx_remaining - 8'd1;
          rx_slot <= rx_slot + 4'd1;
          rx_sum <= rx_sum + in_byte;
          if (in_mark) begin
            rx_state <= RX_TYPE;
          end else if (rx_remaining == 8'd1) begin
            rx_state <= RX_CHECK;
          end
        end
        default: begin
          rx_state <= RX_TYPE;
        end
      endcase
    end
  end

  // Judge the packet at its check byte or abort mark
  logic       idle;
  logic       take_check;
  logic       take_abort;
  logic       check_ok;
  logic       error_check;
  logic       error_format;
  logic       packet_good;
  logic       wants_idle;
  logic       wants_stopped;
  logic       refused;
  logic       accepted;
  logic       error_taken;
  logic [2:0] error_next;

  assign idle = ~rx_enable & ~search_busy & (list_count == 3'd0) & ~demod_busy & ~viterbi_busy;

  assign take_check = in_pop & ~in_mark & (rx_state == RX_CHECK);
  assign take_abort = in_pop & in_mark & (rx_state != RX_TYPE);
  assign check_ok = (rx_sum + in_byte) == 8'd0;
  assign error_check = take_check & ~check_ok;
  assign error_format = take_check & check_ok & ~(type_known & rx_length_ok);
  assign packet_good = take_check & check_ok & type_known & rx_length_ok;

  assign wants_idle = (rx_type == TYPE_PATTERN) | (rx_type == TYPE_CLEAR) | (rx_type == TYPE_COL_PTR);
  assign wants_stopped = rx_type == TYPE_ONE_SHOT;
  assign refused = packet_good & ((wants_idle & ~idle) | (wants_stopped & (rx_enable | search_busy)));
  assign accepted = packet_good & ~refused;
  assign error_taken = take_abort | error_check | error_format | refused;

  // Report a bad check ahead of the type and length that it may have corrupted
  always_comb begin
    if (take_abort) begin
      error_next = ERROR_GAP;
    end else if (!check_ok) begin
      error_next = ERROR_CHECK;
    end else if (!type_known) begin
      error_next = ERROR_TYPE;
    end else if (!rx_length_ok) begin
      error_next = ERROR_LENGTH;
    end else begin
      error_next = ERROR_BUSY;
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reset <= 1'b0;
      clear_start <= 1'b0;
      col_ptr_load <= 1'b0;
      one_shot_start <= 1'b0;
    end else begin
      rx_reset <= accepted & (rx_type == TYPE_RX_RESET);
      clear_start <= accepted & (rx_type == TYPE_CLEAR);
      col_ptr_load <= accepted & (rx_type == TYPE_COL_PTR);
      one_shot_start <= accepted & (rx_type == TYPE_ONE_SHOT);
    end
  end

  assign col_ptr_value = {slot[1][2:0], slot[0]};
  assign one_shot_anchor = {slot[1][2:0], slot[0]};

  // Hold pattern and bank requests until granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pat_hst_req <= 1'b0;
    end else if (accepted & (rx_type == TYPE_PATTERN)) begin
      pat_hst_req <= 1'b1;
    end else if (pat_hst_grant) begin
      pat_hst_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hst_req <= 1'b0;
    end else if (accepted & ((rx_type == TYPE_BANK_WRITE) | (rx_type == TYPE_BANK_READ))) begin
      hst_req <= 1'b1;
    end else if (hst_grant) begin
      hst_req <= 1'b0;
    end
  end

  // Bit 0 of the held type tells a bank write (0x03) from a bank read (0x04)
  assign hst_write = rx_type[0];

  assign pat_hst_addr = {slot[1][0], slot[0]};
  assign pat_hst_wdata = {slot[5], slot[4], slot[3], slot[2]};
  assign hst_addr = {slot[1][2:0], slot[0]};
  assign hst_bank = slot[2][2:0];
  assign hst_wdata = {slot[10], slot[9], slot[8], slot[7], slot[6], slot[5], slot[4], slot[3]};

  // Wait for the bank output register, valid in the third cycle after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else begin
      read_wait <= {read_wait[1:0], hst_req & hst_grant & ~hst_write};
    end
  end

  // Keep the payload in slots; a bank read puts its word into slots 3 to 10
  logic        payload_write;
  logic        capture;
  logic [63:0] bank_word;

  assign payload_write = in_pop & ~in_mark & (rx_state == RX_PAYLOAD);
  assign capture = read_wait[2];
  assign bank_word = bank_q[64 * hst_bank +: 64];

  for (genvar i = 0; i < 11; i++) begin : g_slot
    logic       slot_write;
    logic       slot_clk;
    logic [7:0] slot_next;
    logic [7:0] value;

    if (i < 3) begin : g_header
      assign slot_write = payload_write & (rx_slot == i);
      assign slot_next = in_byte;
    end else begin : g_data
      assign slot_write = (payload_write & (rx_slot == i)) | capture;
      assign slot_next = capture ? bank_word[8 * (i - 3) +: 8] : in_byte;
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_write),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= slot_next;
      end
    end

    assign slot[i] = value;
  end

  // Load the receiver configuration
  logic config_load;
  logic config_clk;

  assign config_load = accepted & (rx_type == TYPE_CONFIG);

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      threshold <= 17'h1FFFF;
      pilot_position <= 5'd0;
      pilot_bits <= 6'd0;
      search_lag <= 11'd0;
      fft_shift <= 4'd8;
      freq_shift <= 3'd1;
    end else begin
      rx_enable <= slot[0][0];
      threshold <= {slot[3][0], slot[2], slot[1]};
      pilot_position <= slot[4][4:0];
      pilot_bits <= slot[5][5:0];
      search_lag <= {slot[7][2:0], slot[6]};
      fft_shift <= slot[8][3:0];
      freq_shift <= slot[8][6:4];
    end
  end

  // Count status events
  logic [7:0] counter_increment;

  assign counter_increment[0] = error_check;
  assign counter_increment[1] = take_abort;
  assign counter_increment[2] = error_format;
  assign counter_increment[3] = refused;
  assign counter_increment[4] = cand_taken;
  assign counter_increment[5] = cand_dropped;
  assign counter_increment[6] = search_skipped;
  assign counter_increment[7] = report_take & ~report_crc_ok;

  for (genvar i = 0; i < 8; i++) begin : g_counter
    packet_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .increment(counter_increment[i]),
      .count(counter[i])
    );
  end

  // Remember the answer to the last host packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_code <= '0;
    end else if (error_taken) begin
      error_code <= error_next;
    end
  end

  logic sender_free;
  logic start_report;
  logic start_reply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_pending <= 1'b0;
      resp_kind <= '0;
    end else if (error_taken) begin
      resp_pending <= 1'b1;
      resp_kind <= KIND_ERROR;
    end else if (accepted & (rx_type == TYPE_STATUS)) begin
      resp_pending <= 1'b1;
      resp_kind <= KIND_STATUS;
    end else if (capture) begin
      resp_pending <= 1'b1;
      resp_kind <= KIND_BANK;
    end else if (start_reply) begin
      resp_pending <= 1'b0;
    end
  end

  // Start one chip packet at a time. A receiver reset pulse blocks a report
  // start, because the decoder drops a report that is not yet being sent.
  assign sender_free = ~send_active & ~report_sending;
  assign start_report = sender_free & report_valid & ~rx_reset;
  assign start_reply = sender_free & resp_pending & ~start_report;

  logic [5:0] send_index;
  logic [7:0] send_length;
  logic [5:0] send_last_index;
  logic       send_last;
  logic [7:0] send_sum;
  logic [7:0] send_byte;
  logic [7:0] kind_byte;
  logic [7:0] report_byte;
  logic [7:0] status_byte;
  logic [7:0] bank_byte;
  logic [7:0] error_byte;
  logic [7:0] msb_hold;
  logic [7:0] msb_next;

  assign out_push = send_active & ~out_full;
  assign out_data = send_byte;

  always_comb begin
    case (send_kind)
      KIND_REPORT: begin
        send_length = 8'd41;
        send_last_index = 6'd43;
        kind_byte = report_byte;
      end
      KIND_BANK: begin
        send_length = 8'd11;
        send_last_index = 6'd13;
        kind_byte = bank_byte;
      end
      KIND_STATUS: begin
        send_length = 8'd20;
        send_last_index = 6'd22;
        kind_byte = status_byte;
      end
      default: begin
        send_length = 8'd2;
        send_last_index = 6'd4;
        kind_byte = error_byte;
      end
    endcase
  end

  assign send_last = send_index == send_last_index;

  // Type, length, payload and check byte
  always_comb begin
    if (send_last) begin
      send_byte = 8'd0 - send_sum;
    end else if (send_index == 6'd0) begin
      send_byte = {5'b10000, send_kind};
    end else if (send_index == 6'd1) begin
      send_byte = send_length;
    end else begin
      send_byte = kind_byte;
    end
  end

  // Telegram report bytes
  always_comb begin
    report_byte = 8'd0;
    case (send_index)
      6'd2: report_byte = report_anchor[7:0];
      6'd3: report_byte = {5'd0, report_anchor[10:8]};
      6'd4: report_byte = {3'd0, report_pattern};
      6'd5: report_byte = {3'd0, report_offset};
      6'd6: report_byte = report_score[7:0];
      6'd7: report_byte = report_score[15:8];
      6'd8: report_byte = {7'd0, report_score[16]};
      6'd9: report_byte = report_freq_i[7:0];
      6'd10: report_byte = report_freq_i[15:8];
      6'd11: report_byte = {8{report_freq_i[16]}};
      6'd12: report_byte = report_freq_q[7:0];
      6'd13: report_byte = report_freq_q[15:8];
      6'd14: report_byte = {8{report_freq_q[16]}};
      6'd15: report_byte = {7'd0, report_crc_ok};
      default: begin
        for (int j = 0; j < 27; j++) begin
          if (send_index == 6'(16 + j)) begin
            report_byte = report_payload[215 - 8 * j -: 8];
          end
        end
      end
    endcase
  end

  // Status bytes. The high byte of a two-byte field is held when its low
  // byte leaves, so that a field counting meanwhile is never torn.
  always_comb begin
    status_byte = msb_hold;
    case (send_index)
      6'd2: status_byte = {1'b0, list_count, 1'b0, idle, search_busy, rx_enable};
      6'd3: status_byte = col_ptr[7:0];
      6'd21: status_byte = 8'd0;
      default: begin
        for (int j = 0; j < 8; j++) begin
          if (send_index == 6'(5 + 2 * j)) begin
            status_byte = counter[j][7:0];
          end
        end
      end
    endcase
  end

  always_comb begin
    msb_next = {5'd0, col_ptr[10:8]};
    for (int j = 0; j < 8; j++) begin
      if (send_index == 6'(5 + 2 * j)) begin
        msb_next = counter[j][15:8];
      end
    end
  end

  // Bank data bytes
  always_comb begin
    bank_byte = slot[0];
    case (send_index)
      6'd3: bank_byte = {5'd0, slot[1][2:0]};
      6'd4: bank_byte = {5'd0, slot[2][2:0]};
      default: begin
        for (int j = 0; j < 8; j++) begin
          if (send_index == 6'(5 + j)) begin
            bank_byte = slot[3 + j];
          end
        end
      end
    endcase
  end

  // Error bytes
  assign error_byte = (send_index == 6'd2) ? {5'd0, error_code} : rx_type;

  // Send one chip packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_kind <= '0;
    end else if (start_report) begin
      send_active <= 1'b1;
      send_kind <= KIND_REPORT;
    end else if (start_reply) begin
      send_active <= 1'b1;
      send_kind <= resp_kind;
    end else if (out_push & send_last) begin
      send_active <= 1'b0;
    end
  end

  // Count bytes; the sum returns to zero with the check byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_index <= '0;
      send_sum <= '0;
      msb_hold <= '0;
    end else if (out_push) begin
      send_index <= send_last ? 6'd0 : send_index + 6'd1;
      send_sum <= send_sum + send_byte;
      msb_hold <= msb_next;
    end
  end

  // Hand the report back to the decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_sending <= 1'b0;
    end else if (start_report) begin
      report_sending <= 1'b1;
    end else if (report_take) begin
      report_sending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_take <= 1'b0;
    end else begin
      report_take <= out_push & send_last & (send_kind == KIND_REPORT);
    end
  end

  // Drive the status pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
      sts_irq <= 1'b0;
    end else begin
      sts_busy <= search_busy;
      sts_irq <= report_valid;
    end
  end

endmodule
