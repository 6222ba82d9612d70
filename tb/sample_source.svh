// Sample bus driver

class sample_source;

  // Sources of the samples
  static const int SOURCE_ZERO = 0;
  static const int SOURCE_NOISE = 1;
  static const int SOURCE_FILE = 2;

  virtual malambo_pins pins;
  int source;
  int unsigned random_state;
  int noise_amplitude;
  real delay_min;
  real delay_max;

  // Samples from a case file, {I, Q} per word
  logic [23:0] recorded[$];
  int next_index;
  bit looping;
  longint unsigned samples_sent;

  logic [11:0] next_i;
  logic [11:0] next_q;

  function new(virtual malambo_pins pins, int unsigned seed);
    this.pins = pins;
    source = SOURCE_ZERO;
    random_state = seed | 1;
    noise_amplitude = 256;
    delay_min = 2.0;
    delay_max = 1500.0;
    next_index = 0;
    looping = 1'b1;
    samples_sent = 0;
    next_i = 12'h000;
    next_q = 12'h000;
    pins.smp_data = 12'h000;
  endfunction

  function logic [11:0] noise();
    int value;
    value = int'(next_random(random_state) % (2 * noise_amplitude + 1)) - noise_amplitude;
    return 12'(value);
  endfunction

  // Pick the next I/Q pair
  function void next_sample();
    case (source)
      SOURCE_NOISE: begin
        next_i = noise();
        next_q = noise();
      end
      SOURCE_FILE: begin
        if (next_index >= recorded.size() && looping) begin
          next_index = 0;
        end
        if (next_index < recorded.size()) begin
          next_i = recorded[next_index][23:12];
          next_q = recorded[next_index][11:0];
          next_index++;
        end else begin
          next_i = 12'h000;
          next_q = 12'h000;
        end
      end
      default: begin
        next_i = 12'h000;
        next_q = 12'h000;
      end
    endcase
    samples_sent++;
  endfunction

  // Time from a clock edge to the next data change, within the hold and input delay limits
  function real drive_delay();
    return delay_min + (delay_max - delay_min) * real'(next_random(random_state) % 1001) / 1000.0;
  endfunction

  function void load(input string path);
    word_queue_t words;
    bit found;
    words = read_hex(path, 1, found);
    if (!found) begin
      bench_fail($sformatf("cannot read %s", path));
    end
    recorded.delete();
    foreach (words[i]) begin
      recorded.push_back(words[i][23:0]);
    end
    next_index = 0;
    $display("  %0d samples from %s", recorded.size(), path);
  endfunction

endclass
