// Host link

module host_link (
  input  logic          hst_clk,
  input  logic          hst_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    hst_in_data,
  input  logic          hst_in_valid,
  output logic          hst_in_ready,
  output logic [7:0]    hst_out_data,
  output logic          hst_out_valid,
  input  logic          hst_out_ready,
  output logic          in_valid,
  output logic [8:0]    in_data,
  input  logic          in_pop,
  input  logic          out_push,
  input  logic [7:0]    out_data,
  output logic          out_full
);

  // Framing states along the packet, one bit change per step
  typedef enum logic [1:0] {
    FRAME_TYPE = 2'b00,
    FRAME_LENGTH = 2'b01,
    FRAME_PAYLOAD = 2'b11,
    FRAME_CHECK = 2'b10
  } frame_state_t;

  // Tell the host side that the core is out of reset
  logic core_up;
  logic core_up_hst;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  sync_2ff u_core_up_sync (
    .clk(hst_clk),
    .rst_n(hst_rst_n),
    .d(core_up),
    .q(core_up_hst)
  );

  // Register the input pins
  logic [7:0] pad_data;
  logic       pad_valid;
  logic       pad_ready;
  logic       byte_taken;
  logic       idle_cycle;

  always_ff @(posedge hst_clk or negedge hst_rst_n) begin
    if (!hst_rst_n) begin
      pad_data <= '0;
      pad_valid <= 1'b0;
      pad_ready <= 1'b0;
    end else begin
      pad_data <= hst_in_data;
      pad_valid <= hst_in_valid;
      pad_ready <= hst_in_ready;
    end
  end

  assign byte_taken = pad_valid & pad_ready;
  assign idle_cycle = pad_ready & ~pad_valid;

  // Follow the packet framing
  frame_state_t frame_state;
  logic [7:0]   frame_remaining;
  logic [7:0]   gap_count;
  logic         in_packet;
  logic         gap_expired;

  assign in_packet = frame_state != FRAME_TYPE;
  assign gap_expired = idle_cycle & in_packet & (gap_count == 8'hFF);

  always_ff @(posedge hst_clk or negedge hst_rst_n) begin
    if (!hst_rst_n) begin
      frame_state <= FRAME_TYPE;
      frame_remaining <= '0;
    end else if (gap_expired) begin
      frame_state <= FRAME_TYPE;
    end else if (byte_taken) begin
      case (frame_state)
        FRAME_TYPE: begin
          frame_state <= FRAME_LENGTH;
        end
        FRAME_LENGTH: begin
          frame_remaining <= pad_data;
          if (pad_data == 8'd0) begin
            frame_state <= FRAME_CHECK;
          end else begin
            frame_state <= FRAME_PAYLOAD;
          end
        end
        FRAME_PAYLOAD: begin
          frame_remaining <= frame_remaining - 8'd1;
          if (frame_remaining == 8'd1) begin
            frame_state <= FRAME_CHECK;
          end
        end
        default: begin
          frame_state <= FRAME_TYPE;
        end
      endcase
    end
  end

  // Count idle cycles inside a packet; the 256th wraps the count to zero
  always_ff @(posedge hst_clk or negedge hst_rst_n) begin
    if (!hst_rst_n) begin
      gap_count <= '0;
    end else if (byte_taken) begin
      gap_count <= '0;
    end else if (idle_cycle & in_packet) begin
      gap_count <= gap_count + 8'd1;
    end
  end

  // Queue bytes and abort marks (bit 8) for the core
  logic       in_write;
  logic [3:0] in_level;
  logic [3:0] in_committed;

  assign in_write = byte_taken | gap_expired;

  async_fifo #(
    .WIDTH(9)
  ) u_in_fifo (
    .wr_clk(hst_clk),
    .wr_rst_n(hst_rst_n),
    .scan_en(scan_en),
    .wr_en(in_write),
    .wr_data({gap_expired, pad_data}),
    .wr_level(in_level),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_en(in_pop),
    .rd_valid(in_valid),
    .rd_data(in_data)
  );

  // Raise ready only when the FIFO has room for the write now at the pads, for
  // a byte that the present ready may still bring, and for one more. A write
  // is always a byte or a mark from a cycle in which ready was high.
  assign in_committed = in_level + {3'd0, in_write} + {3'd0, hst_in_ready};

  always_ff @(posedge hst_clk or negedge hst_rst_n) begin
    if (!hst_rst_n) begin
      hst_in_ready <= 1'b0;
    end else begin
      hst_in_ready <= core_up_hst & (in_committed <= 4'd7);
    end
  end

  // Queue chip packet bytes for the host
  logic       out_available;
  logic [7:0] out_head;
  logic [3:0] out_level;
  logic       out_load;
  logic       out_pop;

  async_fifo #(
    .WIDTH(8)
  ) u_out_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_en(out_push),
    .wr_data(out_data),
    .wr_level(out_level),
    .rd_clk(hst_clk),
    .rd_rst_n(hst_rst_n),
    .rd_en(out_pop),
    .rd_valid(out_available),
    .rd_data(out_head)
  );

  assign out_full = out_level == 4'd8;

  // Output pad registers. hst_out_ready acts at the edge it arrives for, with
  // no pad register of its own, so that a byte taken at an edge is replaced
  // at that same edge and never offered twice.
  assign out_load = ~hst_out_valid | hst_out_ready;
  assign out_pop = out_load & out_available;

  always_ff @(posedge hst_clk or negedge hst_rst_n) begin
    if (!hst_rst_n) begin
      hst_out_valid <= 1'b0;
    end else if (out_load) begin
      hst_out_valid <= out_available;
    end
  end

  always_ff @(posedge hst_clk or negedge hst_rst_n) begin
    if (!hst_rst_n) begin
      hst_out_data <= '0;
    end else if (out_pop) begin
      hst_out_data <= out_head;
    end
  end

endmodule
