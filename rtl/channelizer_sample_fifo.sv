// Channelizer sample FIFO

module channelizer_sample_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        push,
  input  logic [11:0] push_i,
  input  logic [11:0] push_q,
  input  logic        pop,
  output logic        not_empty,
  output logic [11:0] head_i,
  output logic [11:0] head_q
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        full;
  logic        write;
  logic [23:0] head;

  assign full = count[2];
  assign not_empty = |count;
  assign write = push & ~full;

  // Track pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (write & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~write) begin
        count <= count - 3'd1;
      end
    end
  end

  // Store each entry on its own gated clock
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [23:0] entry;

    assign entry_load = write & (write_pointer == 2'(index));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_q, push_i};
    end
  end

  // Present the oldest entry
  assign head = read_pointer[1] ? (read_pointer[0] ? g_entry[3].entry : g_entry[2].entry) : (read_pointer[0] ? g_entry[1].entry : g_entry[0].entry);

  assign head_i = head[11:0];
  assign head_q = head[23:12];

endmodule
