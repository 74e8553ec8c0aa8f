// Lane ingress. The symbol stream is registered at the lane's pins, and every
// valid symbol of a window goes from that register straight into its
// half-word of the capture buffer, so the wrapper's pin register is the only
// stage before the macro. The unit also keeps the lane's copy of the time
// base and the tag and time stamp of the window held in each buffer.
module lane_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        time_sync,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [15:0] sym_data,
  input  logic [6:0]  sym_tag,
  input  logic        sym_start,
  input  logic        enable,
  input  logic [1:0]  buffer_held,
  input  logic        select_buffer,
  output logic [1:0]  cap_wr_req,
  output logic [8:0]  cap_wr_addr,
  output logic [31:0] cap_wr_data,
  output logic [31:0] cap_wr_mask,
  output logic [1:0]  filling,
  output logic        window_full,
  output logic        full_buffer,
  output logic [6:0]  select_tag,
  output logic [47:0] select_stamp,
  output logic        dropped
);

  logic        valid_q;
  logic        start_q;
  logic [15:0] data_q;
  logic [6:0]  tag_q;
  logic        sync_q;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
      valid_q   <= 1'b0;
      start_q   <= 1'b0;
      data_q    <= '0;
      tag_q     <= '0;
      sync_q    <= 1'b0;
    end else begin
      sym_ready <= 1'b1;
      valid_q   <= sym_valid & sym_ready;
      start_q   <= sym_start;
      data_q    <= sym_data;
      tag_q     <= sym_tag;
      sync_q    <= time_sync;
    end
  end

  // Time base copy. After a registered time_sync the low half is reloaded
  // with 4 and bit 15 is added into the high half, which undoes a slip of
  // the copy in either direction.
  logic [47:0] time_base;
  logic        low_carry;
  logic [15:0] time_low_next;
  logic [31:0] time_high_next;

  assign low_carry = sync_q ? time_base[15] : &time_base[15:0];
  assign time_low_next = sync_q ? 16'd4 : time_base[15:0] + 16'd1;
  assign time_high_next = time_base[47:16] + {31'd0, low_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      time_base <= '0;
    else
      time_base <= {time_high_next, time_low_next};
  end

  // capture decisions
  logic       capturing;
  logic       buffer;
  logic [9:0] position;
  logic       any_free;
  logic       first_free;
  logic       target;
  logic       begin_window;
  logic       writing;
  logic [9:0] write_position;

  assign any_free = ~&buffer_held;
  assign first_free = buffer_held[0];
  assign target = capturing ? buffer : first_free;
  assign begin_window = valid_q & start_q & enable & (capturing | any_free);
  assign writing = begin_window | (valid_q & ~start_q & capturing);
  assign write_position = begin_window ? 10'd0 : position;

  assign dropped = valid_q & start_q & (capturing | (enable & ~any_free));
  assign window_full = valid_q & ~start_q & capturing & (&position);
  assign full_buffer = buffer;
  assign filling[0] = capturing & ~buffer;
  assign filling[1] = capturing & buffer;

  // capture write request
  assign cap_wr_req[0] = writing & ~target;
  assign cap_wr_req[1] = writing & target;
  assign cap_wr_addr = write_position[9:1];
  assign cap_wr_data = {data_q, data_q};
  assign cap_wr_mask = write_position[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // A start during a capture cuts the partial window. With capture enabled
  // the window restarts in the same buffer, otherwise the buffer is let go.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      buffer    <= 1'b0;
      position  <= '0;
    end else if (begin_window) begin
      capturing <= 1'b1;
      buffer    <= target;
      position  <= 10'd1;
    end else if (valid_q & start_q) begin
      capturing <= 1'b0;
    end else if (valid_q & capturing) begin
      capturing <= ~&position;
      position  <= position + 10'd1;
    end
  end

  // The stamp is the time base of the cycle in which the start symbol was on
  // the lane pins, minus two. The symbol is in the input register one cycle
  // later, so three is subtracted here.
  logic [47:0] start_stamp;
  logic        window_clk0;
  logic        window_clk1;
  logic [6:0]  window_tag0;
  logic [6:0]  window_tag1;
  logic [47:0] window_stamp0;
  logic [47:0] window_stamp1;

  assign start_stamp = time_base - 48'd3;

  // tag and stamp of each buffer
  clock_gate u_cg0 (
    .clk         (clk),
    .enable      (begin_window & ~target),
    .test_enable (test_mode),
    .gated_clk   (window_clk0)
  );

  clock_gate u_cg1 (
    .clk         (clk),
    .enable      (begin_window & target),
    .test_enable (test_mode),
    .gated_clk   (window_clk1)
  );

  always_ff @(posedge window_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      window_tag0   <= '0;
      window_stamp0 <= '0;
    end else begin
      window_tag0   <= tag_q;
      window_stamp0 <= start_stamp;
    end
  end

  always_ff @(posedge window_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      window_tag1   <= '0;
      window_stamp1 <= '0;
    end else begin
      window_tag1   <= tag_q;
      window_stamp1 <= start_stamp;
    end
  end

  assign select_tag = select_buffer ? window_tag1 : window_tag0;
  assign select_stamp = select_buffer ? window_stamp1 : window_stamp0;

endmodule
