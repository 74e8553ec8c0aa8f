// Peak picker. While the sweep writes the score map it keeps the best and
// second-best score, the best address and the sum of all scores. After start
// one sequential restoring divider first forms best * 8192 / sum and compares
// the quotient with the threshold bit by bit. It then reads the two
// neighbours of the best in frequency, a missing one beyond hypothesis 0 or
// 7 counting as the mean score, and divides 256 * max(X, Y) by X + Y, with
// X = s0 - s- and Y = s0 - s+, which is 128 more than the interpolation
// quotient 128 * |s+ - s-| / (2 s0 - s- - s+) and needs no magnitude.
module lane_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               score_wr,
  input  logic [8:0]         score_wr_addr,
  // verilator lint_off UNUSEDSIGNAL
  // Scores are below 2^30, so bits 31:30 are never set.
  input  logic [31:0]        score_wr_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               start,
  input  logic [15:0]        threshold,
  output logic               score_req,
  output logic [8:0]         score_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]        score_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic               done,
  output logic               lock,
  output logic [31:0]        best_score,
  output logic [31:0]        second_score,
  output logic [5:0]         best_offset,
  output logic [2:0]         best_hyp,
  output logic signed [15:0] coarse_freq
);

  // Sequence steps after start. A divider step takes two cycles, the low
  // half of the subtraction in the even one and the rest in the odd one.
  localparam logic [5:0] LOCK_LAST    = 6'd27;
  localparam logic [5:0] LOCK_DECIDE  = 6'd28;
  localparam logic [5:0] READ_PLUS    = 6'd29;
  localparam logic [5:0] GAP_MINUS    = 6'd31;
  localparam logic [5:0] GAP_PLUS     = 6'd32;
  localparam logic [5:0] ORDER_UPDATE = 6'd35;
  localparam logic [5:0] DELTA_FIRST  = 6'd36;
  localparam logic [5:0] DELTA_LAST   = 6'd53;
  localparam logic [5:0] FREQ_DECIDE  = 6'd54;

  logic        armed;
  logic        running;
  logic [5:0]  step;
  logic        lock_step;
  logic        delta_step;
  logic        load_x;
  logic        load_y;
  logic        order;
  logic        dividing;

  logic [29:0] best;
  logic [29:0] second;
  logic [29:0] score;

  logic [29:0] total_low;
  logic [8:0]  total_high;
  logic        total_carry;
  logic [38:0] total;
  logic [29:0] addend;

  logic [38:0] remainder;
  logic        carry_bit;
  logic [39:0] shifted;
  logic [19:0] low_difference;
  logic        low_borrow;
  logic [19:0] high_difference;
  logic [38:0] trial;
  logic        fits;
  logic        greater;
  logic        less;
  logic        threshold_bit;

  logic        edge_read;
  logic [29:0] neighbour;
  logic [29:0] gap;
  logic        negative;
  logic        flat;
  logic [7:0]  magnitude;
  logic        outward;
  logic        outer_small;
  logic [7:0]  delta;
  logic [10:0] delta_scaled;
  logic [15:0] bin_freq;

  assign score = score_wr_data[29:0];

  // best, second and sum while the scores are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (clear) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best        <= '0;
      second      <= '0;
      best_offset <= '0;
      best_hyp    <= '0;
    end else if (clear) begin
      best        <= '0;
      second      <= '0;
      best_offset <= '0;
      best_hyp    <= '0;
    end else if (armed && score_wr) begin
      if (score > best) begin
        best        <= score;
        second      <= best;
        best_offset <= score_wr_addr[5:0];
        best_hyp    <= score_wr_addr[8:6];
      end else if (score > second) begin
        second <= score;
      end
    end
  end

  assign best_score   = {2'b00, best};
  assign second_score = {2'b00, second};

  // Sum of the scores. The carry out of the low 30 bits is added to the
  // high bits in the next cycle, which keeps the adder at 30 bits, and
  // the sum is whole one cycle after the last write. After the lock
  // decision the register holds Y and then the divisor X + Y.
  assign total  = {total_high, total_low};
  assign gap    = best - neighbour;
  assign addend = running ? shifted[29:0] : score;

  always_ff @(posedge clk) begin
    if (clear) begin
      total_low   <= '0;
      total_high  <= '0;
      total_carry <= 1'b0;
    end else begin
      total_high  <= total_high + 9'(total_carry);
      total_carry <= 1'b0;
      if ((armed && score_wr) || order) begin
        {total_carry, total_low} <= {1'b0, total_low} + {1'b0, addend};
      end else if (load_y) begin
        total_low  <= gap;
        total_high <= '0;
      end
    end
  end

  // sequence
  // Strobes for the wide registers are decoded one step ahead and
  // registered, so that the step compare is off their paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      step       <= '0;
      done       <= 1'b0;
      lock_step  <= 1'b0;
      delta_step <= 1'b0;
      load_x     <= 1'b0;
      load_y     <= 1'b0;
      order      <= 1'b0;
    end else begin
      done       <= running && step == FREQ_DECIDE;
      lock_step  <= running && step < LOCK_LAST && !step[0];
      delta_step <= running && step >= DELTA_FIRST && step < DELTA_LAST && !step[0];
      load_x     <= running && step == GAP_MINUS - 6'd1;
      load_y     <= running && step == GAP_PLUS - 6'd1;
      order      <= running && step == ORDER_UPDATE - 6'd1;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        step <= step + 6'd1;
        if (step == FREQ_DECIDE) begin
          running <= 1'b0;
        end
      end
    end
  end

  // neighbour reads
  // The read beyond hypothesis 0 or 7 wraps to the other end of the map. Its
  // data is replaced by the mean score, the sum's bits 38:9, which the sum
  // register still holds at both loads.
  assign score_req  = running && (step == LOCK_DECIDE || step == READ_PLUS);
  assign score_addr = !score_req ? 9'd0 : step == LOCK_DECIDE ? {best_hyp - 3'd1, best_offset} : {best_hyp + 3'd1, best_offset};
  assign edge_read  = (load_x && best_hyp == 3'd0) || (load_y && best_hyp == 3'd7);
  assign neighbour  = edge_read ? total[38:9] : score_rdata[29:0];

  // restoring divider
  // The remainder stays below the divisor, so a non-negative trial is
  // below 2^39 and bit 39 is its borrow.
  assign shifted         = {remainder, carry_bit};
  assign high_difference = shifted[39:20] + ~{1'b0, total[38:20]} + 20'(!low_borrow);
  assign trial           = {high_difference[18:0], low_difference};
  assign fits            = !high_difference[19];
  assign dividing        = lock_step || delta_step;

  always_ff @(posedge clk) begin
    {low_borrow, low_difference} <= {1'b0, shifted[19:0]} - {1'b0, total[19:0]};
  end

  // The divider starts from {remainder, carry_bit} = dividend, so the
  // first step compares the dividend itself with the divisor.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 39'(best[29:1]);
      carry_bit <= best[0];
    end else if (load_x) begin
      remainder <= 39'(gap[29:1]);
      carry_bit <= gap[0];
    end else if (order) begin
      negative <= !fits;
      if (!fits) begin
        remainder <= 39'(total[29:1]);
        carry_bit <= total[0];
      end
    end else if (dividing) begin
      remainder <= fits ? trial : shifted[38:0];
      carry_bit <= 1'b0;
    end
  end

  // lock: compare the quotient of best * 8192 / sum with the threshold,
  // most significant bit first
  assign threshold_bit = threshold[4'd13 - step[4:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      greater <= 1'b0;
      less    <= 1'b0;
      lock    <= 1'b0;
    end else if (start) begin
      greater <= 1'b0;
      less    <= |threshold[15:14];
    end else if (lock_step) begin
      if (!greater && !less) begin
        greater <= fits && !threshold_bit;
        less    <= !fits && threshold_bit;
      end
    end else if (running && step == LOCK_DECIDE) begin
      lock <= (|best) && (greater || (!less && |remainder));
    end
  end

  // coarse frequency, quotient bits shifted in through the output register
  // The quotient q' of 256 * max / (X + Y) lies in 128 to 256, and the
  // interpolation is q' - 128, which is bit 8 over bits 6 to 0.
  // At hypothesis 0 or 7 a delta counts only inward and from 32 on.
  assign magnitude    = {coarse_freq[8], coarse_freq[6:0]};
  assign outward      = (best_hyp == 3'd0 && negative) || (best_hyp == 3'd7 && !negative);
  assign outer_small  = (best_hyp == 3'd0 || best_hyp == 3'd7) && (outward || magnitude < 8'd32);
  assign flat         = total == 39'd0;
  assign delta        = (flat || outer_small) ? 8'd0 : magnitude;
  assign delta_scaled = {delta, 3'b000} + {2'b00, delta, 1'b0};
  assign bin_freq     = 16'(best_hyp) * 16'd2560 - 16'd8960;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_freq <= '0;
    end else if (delta_step) begin
      coarse_freq <= {coarse_freq[14:0], fits};
    end else if (running && step == FREQ_DECIDE) begin
      coarse_freq <= bin_freq + (16'(delta_scaled) ^ {16{negative}}) + 16'(negative);
    end
  end

endmodule
