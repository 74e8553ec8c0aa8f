// Sweep of the capture buffer over 64 timing offsets and 8 frequency
// hypotheses. Each pass rotates positions o_g + 3 onwards and broadcasts one
// symbol a cycle to all datapaths, while the reference walks down a register
// chain, so datapath d correlates offset o_g + d and ends its segments one
// cycle after datapath d - 1. Two drains square the completed coherent sums
// in turn and add the energies into rings of score accumulators, which are
// written to the score map while the next pass starts.
module lane_corr #(
  parameter int DATAPATHS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  output logic               done,
  output logic [15:0]        sweep_cycles,
  output logic               cap_rd_req,
  output logic [8:0]         cap_rd_addr,
  input  logic [31:0]        cap_rd_data,
  output logic               rot_load,
  output logic [15:0]        rot_start_phase,
  output logic [15:0]        rot_increment,
  output logic               rot_in_valid,
  output logic signed [12:0] rot_in_i,
  output logic signed [12:0] rot_in_q,
  // verilator lint_off UNUSEDSIGNAL
  // The stream timing is fixed, and a rotated symbol fits 9 bits.
  input  logic               rot_out_valid,
  input  logic signed [12:0] rot_out_i,
  input  logic signed [12:0] rot_out_q,
  // verilator lint_on UNUSEDSIGNAL
  output logic               score_wr,
  output logic [8:0]         score_wr_addr,
  output logic [31:0]        score_wr_data
);

  localparam int LOW        = (DATAPATHS < 13) ? DATAPATHS : 13;
  localparam int HIGH       = DATAPATHS - LOW;
  localparam int DRAINS     = (HIGH > 0) ? 2 : 1;
  localparam int GROUPS     = 64 / DATAPATHS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int WRITE_BITS = $clog2(DATAPATHS);

  // Read counter values. A pass reads positions o_g + 3 to
  // o_g + DATAPATHS + 899, one more than the last datapath needs, which
  // keeps the last boundary of a pass clear of the first of the next.
  localparam logic [9:0] FIRST_COUNT  = 10'd3;
  localparam logic [9:0] LAST_COUNT   = 10'(DATAPATHS + 899);
  localparam logic [9:0] REFGEN_COUNT = 10'd7;

  // Hypothesis 0 rotates by -f(0) = 35 * 256 per symbol
  localparam logic [7:0] FIRST_INCREMENT = 8'd35;
  localparam logic [7:0] FIRST_START     = 8'd105;

  logic                  busy;
  logic                  reading;
  logic [9:0]            count;
  logic [GROUP_BITS-1:0] group;
  logic [2:0]            hypothesis;
  logic [9:0]            position;
  logic                  pass_end;
  logic                  group_end;

  logic [7:0]            increment_byte;
  logic [7:0]            start_byte;
  logic [7:0]            hypothesis_byte;

  logic [2:0]            read_valid;
  logic [2:0]            read_first;
  logic [5:0]            read_odd;
  logic [15:0]           symbol;

  logic                  array_clk;
  logic                  refgen_start;
  logic                  low_valid;
  logic                  low_first;
  logic                  low_last;
  // verilator lint_off UNUSEDSIGNAL
  // Drain 1 exists only above 13 datapaths, and the last datapath's sign
  // leaves the chain unused.
  logic                  high_valid;
  logic                  high_first;
  logic [DATAPATHS:0]    negate;
  // verilator lint_on UNUSEDSIGNAL

  logic signed [8:0]     broadcast_i;
  logic signed [8:0]     broadcast_q;
  logic                  broadcast_even;

  logic [DATAPATHS:0]         boundary;
  logic [DATAPATHS-1:0][12:0] sum_i;
  logic [DATAPATHS-1:0][12:0] sum_q;

  logic                  writing;
  logic [WRITE_BITS-1:0] write_count;
  logic                  write_high;
  logic                  last_write;
  logic [8:0]            write_address;
  logic [15:0]           cycle_count;
  logic [29:0]           score_head;

  logic                  drain_first [DRAINS];
  logic                  drain_shift [DRAINS];
  logic [29:0]           drain_head [DRAINS];

  // sweep sequence
  assign position  = count + 10'(group) * 10'(DATAPATHS);
  assign pass_end  = count == LAST_COUNT;
  assign group_end = group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      count      <= '0;
      group      <= '0;
      hypothesis <= '0;
    end else if (start) begin
      reading    <= 1'b1;
      count      <= FIRST_COUNT;
      group      <= '0;
      hypothesis <= '0;
    end else if (reading) begin
      if (pass_end) begin
        count <= FIRST_COUNT;
        group <= group + GROUP_BITS'(1);
        if (group_end) begin
          hypothesis <= hypothesis + 3'd1;
          if (hypothesis == 3'd7) begin
            reading <= 1'b0;
          end
        end
      end else begin
        count <= count + 10'd1;
      end
    end
  end

  // rotator phase, in units of 256 since f(h) is a multiple of 1280
  always_ff @(posedge clk) begin
    if (start) begin
      increment_byte  <= FIRST_INCREMENT;
      start_byte      <= FIRST_START;
      hypothesis_byte <= FIRST_START;
    end else if (reading && pass_end) begin
      if (group_end) begin
        increment_byte  <= increment_byte - 8'd10;
        start_byte      <= hypothesis_byte - 8'd30;
        hypothesis_byte <= hypothesis_byte - 8'd30;
      end else begin
        start_byte <= start_byte + (increment_byte << WRITE_BITS);
      end
    end
  end

  assign rot_start_phase = rot_load ? {start_byte, 8'h00} : '0;
  assign rot_increment   = rot_load ? {increment_byte, 8'h00} : '0;

  // capture reads, one word for two positions
  // Idle outputs are held at zero, so that the lane can combine the users
  // of the capture, rotator and score map ports with an OR.
  assign cap_rd_req  = reading && (!position[0] || count == FIRST_COUNT);
  assign cap_rd_addr = cap_rd_req ? position[9:1] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_first <= '0;
    end else begin
      read_valid <= {read_valid[1:0], reading};
      read_first <= {read_first[1:0], reading && count == FIRST_COUNT};
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= {read_odd[4:0], position[0]};
  end

  assign symbol       = !read_valid[2] ? '0 : read_odd[2] ? cap_rd_data[31:16] : cap_rd_data[15:0];
  assign rot_load     = read_first[2];
  assign rot_in_valid = read_valid[2];
  assign rot_in_i     = 13'(signed'(symbol[15:8]));
  assign rot_in_q     = 13'(signed'(symbol[7:0]));

  // reference
  assign refgen_start = reading && count == REFGEN_COUNT;

  lane_refgen #(
    .DATAPATHS (DATAPATHS)
  ) u_refgen (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (refgen_start),
    .negate     (negate[0]),
    .boundary   (boundary[0]),
    .low_valid  (low_valid),
    .low_first  (low_first),
    .low_last   (low_last),
    .high_valid (high_valid),
    .high_first (high_first)
  );

  // datapath array
  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_mode),
    .gated_clk   (array_clk)
  );

  // Odd positions are broadcast turned by -j, which is exact here after
  // the rotator's rounding. An even datapath then applies p(n) alone and an
  // odd one p(n) * (-1)^n, where n is odd exactly when the broadcast
  // position is even. The odd datapaths' sums come out multiplied by j,
  // which the energy ignores.
  always_ff @(posedge array_clk) begin
    broadcast_i    <= read_odd[5] ? rot_out_q[8:0] : rot_out_i[8:0];
    broadcast_q    <= read_odd[5] ? -rot_out_i[8:0] : rot_out_q[8:0];
    broadcast_even <= !read_odd[5];
  end

  for (genvar d = 0; d < DATAPATHS; d++) begin : g_datapath
    localparam bit ODD = d % 2 == 1;

    lane_datapath u_datapath (
      .clk         (array_clk),
      .symbol_i    (broadcast_i),
      .symbol_q    (broadcast_q),
      .flip        (ODD && broadcast_even),
      .negate_in   (negate[d]),
      .boundary_in (boundary[d]),
      .negate      (negate[d+1]),
      .boundary    (boundary[d+1]),
      .sum_i       (sum_i[d]),
      .sum_q       (sum_q[d])
    );
  end

  // Square of a 13-bit coherent sum, modulo 2^24. Every cross product
  // x_i x_j of the low bits is formed once, and the sign bit contributes
  // -x_12 * x[11:0] * 2^13 as an inverted row, so no magnitude is needed
  // in front of the tree.
  function automatic logic [23:0] square(input logic signed [12:0] value);
    logic [11:0] low_bits;
    low_bits = value[11:0];
    square   = value[12] ? {~low_bits[10:0], 13'd0} + 24'h2000 : 24'd0;
    for (int row = 0; row < 12; row++) begin
      square = square + ((24'(low_bits >> (row + 1)) << (2 * row + 2)) & {24{low_bits[row]}})
                      + (24'(low_bits[row]) << (2 * row));
    end
  endfunction

  // write sequence, low ring first
  // Every pass writes DATAPATHS consecutive addresses from a multiple of
  // DATAPATHS, so the low address bits count the writes of a pass.
  assign write_count = write_address[WRITE_BITS-1:0];
  assign last_write  = writing && write_count == WRITE_BITS'(DATAPATHS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else if (low_last) begin
      writing <= 1'b1;
    end else if (last_write) begin
      writing <= 1'b0;
    end
  end

  // Drains. Drain 0 serves datapaths 0 to LOW - 1 and drain 1 the rest.
  // At most one datapath of a drain is at a boundary in any cycle, so a
  // drain selects with an OR of the masked sums.
  assign drain_first[0] = low_first;
  assign drain_shift[0] = low_valid || (writing && !write_high);

  if (DRAINS == 2) begin : g_two
    assign drain_first[1] = high_first;
    assign drain_shift[1] = high_valid || write_high;
    assign write_high     = writing && write_count >= WRITE_BITS'(LOW);
    assign score_head     = write_high ? drain_head[1] : drain_head[0];
  end else begin : g_one
    assign write_high = 1'b0;
    assign score_head = drain_head[0];
  end

  for (genvar k = 0; k < DRAINS; k++) begin : g_drain
    localparam int FIRST = 13 * k;
    localparam int SIZE  = (k == 0) ? LOW : HIGH;

    logic signed [12:0] select_i;
    logic signed [12:0] select_q;
    logic signed [12:0] drain_i;
    logic signed [12:0] drain_q;
    logic [24:0]        energy;
    logic               ring_clk;
    logic [SIZE-1:0][29:0] ring;
    logic [29:0]        ring_base;

    always_comb begin
      select_i = '0;
      select_q = '0;
      for (int member = FIRST; member < FIRST + SIZE; member++) begin
        select_i = select_i | (sum_i[member] & {13{boundary[member+1]}});
        select_q = select_q | (sum_q[member] & {13{boundary[member+1]}});
      end
    end

    always_ff @(posedge array_clk) begin
      drain_i <= select_i;
      drain_q <= select_q;
      energy  <= 25'(square(drain_i)) + 25'(square(drain_q));
    end

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (drain_shift[k]),
      .test_enable (test_mode),
      .gated_clk   (ring_clk)
    );

    // Rings have no reset because the first segment of every pass
    // replaces the accumulator instead of adding to it. While a ring is
    // written out its input takes stale energies, which the next pass
    // discards in the same way.
    assign ring_base = drain_first[k] ? 30'd0 : ring[0];

    always_ff @(posedge ring_clk) begin
      for (int j = 0; j < SIZE - 1; j++) begin
        ring[j] <= ring[j+1];
      end
      ring[SIZE-1] <= ring_base + 30'(energy);
    end

    assign drain_head[k] = ring[0];
  end

  // score map writes
  assign score_wr      = writing;
  assign score_wr_addr = writing ? write_address : '0;
  assign score_wr_data = writing ? {2'b00, score_head} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      write_address <= '0;
      cycle_count   <= '0;
      sweep_cycles  <= '0;
    end else begin
      done <= last_write && write_address == 9'd511;
      if (start) begin
        busy          <= 1'b1;
        write_address <= '0;
        cycle_count   <= '0;
      end else begin
        if (busy) begin
          cycle_count <= cycle_count + 16'd1;
        end
        if (writing) begin
          write_address <= write_address + 9'd1;
        end
        if (last_write && write_address == 9'd511) begin
          busy         <= 1'b0;
          sweep_cycles <= cycle_count + 16'd1;
        end
      end
    end
  end

endmodule
