// Testbench constants and packet builders

package malambo_tb_pkg;

  // Host packet types
  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_PATTERN_WRITE = 8'h02;
  localparam logic [7:0] TYPE_BANK_WRITE = 8'h03;
  localparam logic [7:0] TYPE_BANK_READ = 8'h04;
  localparam logic [7:0] TYPE_RING_CLEAR = 8'h05;
  localparam logic [7:0] TYPE_POINTER_LOAD = 8'h06;
  localparam logic [7:0] TYPE_ONE_SHOT = 8'h07;
  localparam logic [7:0] TYPE_STATUS_REQUEST = 8'h08;
  localparam logic [7:0] TYPE_RX_RESET = 8'h09;

  // Chip packet types
  localparam logic [7:0] TYPE_REPORT = 8'h81;
  localparam logic [7:0] TYPE_BANK_DATA = 8'h82;
  localparam logic [7:0] TYPE_STATUS = 8'h83;
  localparam logic [7:0] TYPE_ERROR = 8'h84;

  // Error codes
  localparam logic [7:0] ERROR_CHECK = 8'd1;
  localparam logic [7:0] ERROR_GAP = 8'd2;
  localparam logic [7:0] ERROR_LENGTH = 8'd3;
  localparam logic [7:0] ERROR_TYPE = 8'd4;
  localparam logic [7:0] ERROR_BUSY = 8'd5;

  // Status payload counters, by their first byte
  localparam int STATUS_POINTER = 1;
  localparam int STATUS_CHECK_ERRORS = 3;
  localparam int STATUS_GAP_TIMEOUTS = 5;
  localparam int STATUS_FORMAT_ERRORS = 7;
  localparam int STATUS_BUSY_REFUSALS = 9;
  localparam int STATUS_TAKEN = 11;
  localparam int STATUS_LIST_FULL = 13;
  localparam int STATUS_SKIPPED = 15;
  localparam int STATUS_BAD_CRC = 17;

  // Status byte 0 flags
  localparam logic [7:0] STATE_RX_ENABLE = 8'h01;
  localparam logic [7:0] STATE_SEARCH = 8'h02;
  localparam logic [7:0] STATE_IDLE = 8'h04;
  localparam logic [7:0] STATE_ENTRIES = 8'h70;

  // Threshold at reset: no score can be above it
  localparam int THRESHOLD_NEVER = 'h1FFFF;

  // A packet is at most 3 + 255 bytes on the host side, 3 + 41 from the chip
  localparam int PACKET_BYTES = 48;

  typedef logic [7:0] byte_queue_t[$];
  typedef logic [63:0] word_queue_t[$];

  // Chip packet with a mask of the bits that are compared
  typedef struct packed {
    logic [7:0] kind;
    logic [7:0] length;
    logic [PACKET_BYTES*8-1:0] payload;
    logic [PACKET_BYTES*8-1:0] mask;
  } chip_packet_t;

  // Stop the run on the first mismatch
  function automatic void bench_fail(input string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $finish;
  endfunction

  function automatic logic [7:0] check_byte(input byte_queue_t bytes);
    logic [7:0] sum;
    sum = 8'd0;
    foreach (bytes[i]) begin
      sum = sum + bytes[i];
    end
    return 8'd0 - sum;
  endfunction

  // Frame a payload as type, length, payload, check
  function automatic byte_queue_t frame(input logic [7:0] kind, input byte_queue_t payload);
    byte_queue_t bytes;
    bytes.push_back(kind);
    bytes.push_back(8'(payload.size()));
    foreach (payload[i]) begin
      bytes.push_back(payload[i]);
    end
    bytes.push_back(check_byte(bytes));
    return bytes;
  endfunction

  function automatic void put_field(ref byte_queue_t bytes, input longint unsigned value, input int count);
    for (int i = 0; i < count; i++) begin
      bytes.push_back(8'(value >> (8 * i)));
    end
  endfunction

  // Host packets
  function automatic byte_queue_t config_packet(input bit rx_enable, input int threshold, input int pilot_position,
                                                input int pilot_bits, input int search_lag, input int fft_shift,
                                                input int freq_shift);
    byte_queue_t payload;
    put_field(payload, rx_enable, 1);
    put_field(payload, threshold, 3);
    put_field(payload, pilot_position, 1);
    put_field(payload, pilot_bits, 1);
    put_field(payload, search_lag, 2);
    put_field(payload, (fft_shift & 15) | ((freq_shift & 7) << 4), 1);
    put_field(payload, 0, 1);
    return frame(TYPE_CONFIG, payload);
  endfunction

  function automatic byte_queue_t pattern_write_packet(input int address, input logic [31:0] data);
    byte_queue_t payload;
    put_field(payload, address, 2);
    put_field(payload, data, 4);
    return frame(TYPE_PATTERN_WRITE, payload);
  endfunction

  function automatic byte_queue_t bank_write_packet(input int column, input int bank, input logic [63:0] data);
    byte_queue_t payload;
    put_field(payload, column, 2);
    put_field(payload, bank, 1);
    put_field(payload, data, 8);
    return frame(TYPE_BANK_WRITE, payload);
  endfunction

  function automatic byte_queue_t bank_read_packet(input int column, input int bank);
    byte_queue_t payload;
    put_field(payload, column, 2);
    put_field(payload, bank, 1);
    return frame(TYPE_BANK_READ, payload);
  endfunction

  function automatic byte_queue_t empty_packet(input logic [7:0] kind);
    byte_queue_t payload;
    return frame(kind, payload);
  endfunction

  function automatic byte_queue_t pointer_load_packet(input int column);
    byte_queue_t payload;
    put_field(payload, column, 2);
    return frame(TYPE_POINTER_LOAD, payload);
  endfunction

  function automatic byte_queue_t one_shot_packet(input int anchor);
    byte_queue_t payload;
    put_field(payload, anchor, 2);
    return frame(TYPE_ONE_SHOT, payload);
  endfunction

  // Expected chip packets
  function automatic chip_packet_t chip_packet(input logic [7:0] kind, input byte_queue_t payload);
    chip_packet_t packet;
    packet.kind = kind;
    packet.length = 8'(payload.size());
    packet.payload = '0;
    packet.mask = '0;
    foreach (payload[i]) begin
      packet.payload[8*i +: 8] = payload[i];
      packet.mask[8*i +: 8] = 8'hFF;
    end
    return packet;
  endfunction

  function automatic chip_packet_t error_response(input logic [7:0] code, input logic [7:0] kind);
    byte_queue_t payload;
    payload.push_back(code);
    payload.push_back(kind);
    return chip_packet(TYPE_ERROR, payload);
  endfunction

  function automatic chip_packet_t bank_data_response(input int column, input int bank, input logic [63:0] data);
    byte_queue_t payload;
    put_field(payload, column, 2);
    put_field(payload, bank, 1);
    put_field(payload, data, 8);
    return chip_packet(TYPE_BANK_DATA, payload);
  endfunction

  function automatic bit packet_matches(input chip_packet_t expected, input chip_packet_t seen);
    return expected.kind == seen.kind && expected.length == seen.length
           && ((expected.payload ^ seen.payload) & expected.mask) == '0;
  endfunction

  function automatic string packet_text(input chip_packet_t packet);
    string text;
    text = $sformatf("%02x %02x :", packet.kind, packet.length);
    for (int i = 0; i < int'(packet.length) && i < PACKET_BYTES; i++) begin
      if (packet.mask[8*i +: 8] == 8'hFF) begin
        text = {text, $sformatf(" %02x", packet.payload[8*i +: 8])};
      end else if (packet.mask[8*i +: 8] == 8'h00) begin
        text = {text, " --"};
      end else begin
        text = {text, $sformatf(" %02x/%02x", packet.payload[8*i +: 8], packet.mask[8*i +: 8])};
      end
    end
    return text;
  endfunction

  // Read a hex file of one or two values a line, skipping blank and comment lines
  function automatic word_queue_t read_hex(input string path, input int per_line, output bit found);
    word_queue_t values;
    string line;
    logic [63:0] value;
    logic [63:0] second;
    int handle;
    int count;
    handle = $fopen(path, "r");
    found = handle != 0;
    if (!found) begin
      return values;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line[0] != "/") begin
        if (per_line == 2) begin
          count = $sscanf(line, "%h %h", value, second);
        end else begin
          count = $sscanf(line, "%h", value);
        end
        if (count == per_line) begin
          values.push_back(value);
        end
        if (count == 2) begin
          values.push_back(second);
        end
      end
    end
    $fclose(handle);
    return values;
  endfunction

  // Seeded xorshift generator, so that a run repeats on every simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  `include "host_agent.svh"
  `include "sample_source.svh"
  `include "chip_state.svh"
  `include "chip_tests.svh"

endpackage
