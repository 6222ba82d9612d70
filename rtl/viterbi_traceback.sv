// Viterbi traceback

module viterbi_traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         capture,
  input  logic         update,
  input  logic [63:0]  survivor_rdata,
  output logic         last,
  output logic [215:0] payload,
  output logic         crc_ok
);

  localparam logic [7:0] LAST_STEP = 8'd239;

  logic [63:0] survivor_word;
  logic [5:0]  state;
  logic [7:0]  step;
  logic [5:0]  decision_index;
  logic        decision;
  logic        tail;
  logic        word_clk;
  logic        walk_clk;
  logic        payload_clk;

  // Capture the survivor word straight from the memory
  clock_gate u_word_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    survivor_word <= survivor_rdata;
  end

  // Pick the decision of the current state
  // Survivor bit 8k+i holds the decision of ACS unit i in cycle k of the step.
  assign decision_index = {state[4:2], state[5], state[1:0]};
  assign decision = survivor_word[decision_index];

  // Walk back one step
  clock_gate u_walk_gate (
    .clk(clk),
    .enable(start | update),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      step <= '0;
    end else if (start) begin
      state <= '0;
      step <= LAST_STEP;
    end else begin
      state <= {state[4:0], decision};
      step <= step - 8'd1;
    end
  end

  assign last = update & (step == 8'd0);

  // Shift the decoded bit into the payload
  // Steps 239 down to 216 pass through and fall out, so payload bit 215
  // ends up holding the first decoded bit.
  clock_gate u_payload_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {state[5], payload[215:1]};
  end

  // Check the CRC over steps 231 down to 0, skipping the tail bits
  assign tail = (step[7:3] == 5'b11101);

  crc16_reverse u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(start),
    .shift(update & ~tail),
    .data_bit(state[5]),
    .match(crc_ok)
  );

endmodule
