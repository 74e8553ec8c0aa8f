// Estimator for a locked window. A first pass forms the 64 chip sums of the
// header, and a two-stage frequency search then derotates them at 41 coarse
// and 11 fine frequencies, running a three-stage Walsh-Hadamard transform
// through the score map at each. The coarse stage scores every index by its
// energy at two adjacent steps and centres the fine stage on the best pair,
// and a parabola through the fine winner's neighbours refines its frequency.
// A pilot pass at that frequency gives the known-part and codeword sums that
// decide the polarity, and the phase and MER are finished on a shift-add
// accumulator and a CORDIC.
module lane_est (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic [5:0]         offset,
  input  logic signed [15:0] coarse_freq,
  output logic               done,
  output logic [6:0]         modcod,
  output logic signed [15:0] freq,
  output logic [15:0]        phase,
  output logic signed [15:0] mer,
  output logic               cap_rd_req,
  output logic [8:0]         cap_rd_addr,
  input  logic [31:0]        cap_rd_data,
  output logic               rot_load,
  output logic [15:0]        rot_start_phase,
  output logic [15:0]        rot_increment,
  output logic               rot_in_valid,
  output logic signed [12:0] rot_in_i,
  output logic signed [12:0] rot_in_q,
  input  logic               rot_out_valid,
  input  logic signed [12:0] rot_out_i,
  input  logic signed [12:0] rot_out_q,
  output logic               score_req,
  output logic               score_write,
  output logic [8:0]         score_addr,
  output logic [31:0]        score_wdata,
  input  logic [31:0]        score_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    CHIP_SETUP,
    CHIPS,
    SEARCH,
    SEARCH_END,
    RETUNE,
    PILOT_SETUP,
    PILOTS,
    POLARITY,
    COMBINE,
    NUM,
    NUM_NORM,
    DEN,
    DEN_NORM,
    TURN,
    CORDIC
  } state_t;

  // read in flight, from request to data
  typedef struct packed {
    logic rotate;
    logic transform;
    logic stage_c;
    logic first;
  } token_t;

  localparam logic [9:0]  CHIP_SYMBOLS = 10'd832;
  localparam logic [9:0]  HEADER_SYMBOLS = 10'd900;
  localparam logic [9:0]  LAST_STEP_CYCLE = 10'd327;
  localparam logic [9:0]  LAST_DRAIN_CYCLE = 10'd14;
  localparam logic [9:0]  LAST_REFINE_CYCLE = 10'd19;
  localparam logic [5:0]  LAST_COARSE_STEP = 6'd40;
  localparam logic [5:0]  LAST_FINE_STEP = 6'd10;
  localparam logic [18:0] PILOT_COUNT = 19'd900;
  localparam logic [14:0] SCRAMBLER_SEED = 15'h4A95;

  // PILOT_COUNT bit of the step after the one in count
  localparam logic [19:0] PILOT_NEXT = {PILOT_COUNT, 1'b0};

  // scrambler state at the first chip symbol, k = 68
  localparam logic [14:0] SCRAMBLER_CHIPS = 15'h1136;

  // Frequencies are counted in steps t of 16 units. The search starts at
  // t = -80, and the first pair of coarse steps has its midpoint at t = -78.
  // The fine stage starts at t = F1 - 5, and as every pair midpoint F1 is
  // 2 mod 4, it is reached from t = -83 in coarse steps. Each step of t
  // lowers the start phase by 640 (5 x 128) and the increment by 208.
  localparam logic signed [7:0] COARSE_FIRST = -8'sd80;
  localparam logic signed [7:0] PAIR_FIRST = -8'sd78;
  localparam logic signed [7:0] RETUNE_FIRST = -8'sd83;
  localparam logic [8:0]  COARSE_FIRST_PHASE = 9'd400;
  localparam logic [8:0]  RETUNE_FIRST_PHASE = 9'd415;
  localparam logic [15:0] COARSE_FIRST_INCREMENT = 16'd16640;
  localparam logic [15:0] RETUNE_FIRST_INCREMENT = 16'd17264;
  localparam logic [8:0]  COARSE_PHASE_STEP = 9'd20;
  localparam logic [8:0]  FINE_PHASE_STEP = 9'd5;
  localparam logic [15:0] COARSE_INCREMENT_STEP = 16'hFCC0;
  localparam logic [15:0] FINE_INCREMENT_STEP = 16'hFF30;

  // Registered decode of the states that steer the pass sums and the
  // shift-add accumulator, so that their wide adders start from flip-flops.
  typedef struct packed {
    logic chips;
    logic pilots;
    logic combine;
    logic multiply;
    logic den;
    logic num_norm;
    logic den_norm;
    logic turn;
    logic cordic;
  } mode_t;

  state_t      state;
  state_t      state_next;
  mode_t       mode;
  logic        gated_clk;
  logic [9:0]  count;
  logic [5:0]  step;
  logic        fine;
  logic [1:0]  mac_phase;
  logic        pace;
  logic        pass_done;
  logic        symbol_pass;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (start | (state != IDLE) | done),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  assign symbol_pass = mode.chips | mode.pilots;

  // read requests
  logic       symbol_issue;
  logic [9:0] position;
  logic [8:0] cycle;
  logic       read_ab;
  logic       read_c;
  logic       write_ab;
  logic [4:0] write_group;
  logic [5:0] c_element;
  logic [2:0] upper;
  logic [5:0] chip;
  logic       chip_write;
  logic       write_chip;
  token_t     next_token;
  token_t [3:0] token;
  logic       next_score_req;
  logic       next_score_write;
  logic [8:0] next_score_addr;

  assign symbol_issue = (mode.chips & (count != CHIP_SYMBOLS)) | (mode.pilots & pace & (count != HEADER_SYMBOLS));

  // A search step takes 328 cycles. Stage A and then stage B read a group of
  // four in cycles 8j to 8j+3 and write the group read 12 cycles earlier in
  // cycles 8j+4 to 8j+7. The lag covers the longer path of stage A through
  // the rotator, so both stages share one pattern. Stage C reads one value a
  // cycle from cycle 264.
  assign cycle = count[8:0];
  assign read_ab = (state == SEARCH) & ~cycle[8] & ~cycle[2];
  assign write_ab = (state == SEARCH) & cycle[2] & (cycle >= 9'd12) & (cycle < 9'd264);
  assign read_c = (state == SEARCH) & (cycle >= 9'd264);
  assign write_group = cycle[7:3] - 5'd1;
  assign c_element = cycle[5:0] - 6'd8;

  always_comb begin
    next_token = '0;
    next_score_req = 1'b0;
    next_score_write = 1'b0;
    next_score_addr = '0;
    if (symbol_issue) begin
      next_token.rotate = 1'b1;
      next_token.first = (count == 10'd0);
    end
    if (chip_write) begin
      next_score_req = 1'b1;
      next_score_write = 1'b1;
      next_score_addr = {3'b000, chip};
    end
    if (read_ab) begin
      next_score_req = 1'b1;
      next_token.rotate = ~cycle[7];
      next_token.transform = cycle[7];
      next_token.first = (cycle == 9'd0);
      if (cycle[7]) begin
        next_score_addr = {3'b010, cycle[6:5], cycle[1:0], cycle[4:3]};
      end else begin
        next_score_addr = {3'b000, cycle[6:3], cycle[1:0]};
      end
    end
    if (write_ab) begin
      next_score_req = 1'b1;
      next_score_write = 1'b1;
      if (write_group[4]) begin
        next_score_addr = {3'b011, write_group[3:2], cycle[1:0], write_group[1:0]};
      end else begin
        next_score_addr = {3'b010, write_group[3:0], cycle[1:0]};
      end
    end
    if (read_c) begin
      next_score_req = 1'b1;
      next_token.transform = 1'b1;
      next_token.stage_c = 1'b1;
      next_score_addr = {3'b011, c_element[1:0], c_element[5:2]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_req <= 1'b0;
      score_req <= 1'b0;
      score_write <= 1'b0;
      write_chip <= 1'b0;
      token <= '0;
    end else begin
      cap_rd_req <= symbol_issue;
      score_req <= next_score_req;
      score_write <= next_score_write;
      write_chip <= chip_write;
      token <= {token[2:0], next_token};
    end
  end

  // half-word select follows the read
  always_ff @(posedge gated_clk) begin
    score_addr <= next_score_addr;
    upper <= {upper[1:0], position[0]};
  end

  assign cap_rd_addr = position[9:1];

  // read data to the rotator or the transform
  logic [15:0]        symbol_half;
  logic signed [15:0] read_i;
  logic signed [15:0] read_q;
  logic               transform_valid;
  logic               transform_c;

  assign symbol_half = upper[2] ? cap_rd_data[31:16] : cap_rd_data[15:0];

  always_ff @(posedge gated_clk) begin
    if (symbol_pass) begin
      read_i <= 16'(signed'(symbol_half[15:8]));
      read_q <= 16'(signed'(symbol_half[7:0]));
    end else begin
      read_i <= score_rdata[31:16];
      read_q <= score_rdata[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_in_valid <= 1'b0;
      rot_load <= 1'b0;
      transform_valid <= 1'b0;
      transform_c <= 1'b0;
    end else begin
      rot_in_valid <= token[3].rotate;
      rot_load <= token[3].rotate & token[3].first;
      transform_valid <= token[3].transform;
      transform_c <= token[3].stage_c;
    end
  end

  assign rot_in_i = read_i[12:0];
  assign rot_in_q = read_q[12:0];

  // rotator set-up, on one adder
  logic [15:0] setup_operand;
  logic [15:0] setup_addend;
  logic [15:0] setup_sum;

  always_comb begin
    case (state)
      IDLE: begin
        setup_operand = ~coarse_freq;
        setup_addend = 16'd1;
      end
      // start phase 68 times the increment, for k = 68
      CHIP_SETUP: begin
        setup_operand = {rot_increment[9:0], 6'd0};
        setup_addend = {rot_increment[13:0], 2'd0};
      end
      PILOT_SETUP: begin
        setup_operand = ~freq;
        setup_addend = 16'd1;
      end
      default: begin
        setup_operand = rot_increment;
        setup_addend = fine ? FINE_INCREMENT_STEP : COARSE_INCREMENT_STEP;
      end
    endcase
  end

  assign setup_sum = setup_operand + setup_addend;

  // header position
  logic              arrive;
  logic signed [8:0] z_i;
  logic signed [8:0] z_q;
  logic              odd;
  logic              known;
  logic [6:0]        segment;
  logic [14:0]       scrambler;
  logic              chip_negative;
  logic              flip;
  logic              pass_last;
  logic              clear_sum;
  logic              take_known;

  assign arrive = rot_out_valid & symbol_pass;
  assign z_i = rot_out_i[8:0];
  assign z_q = rot_out_q[8:0];
  assign chip_negative = mode.pilots & ~known & (^(modcod[6:1] & chip));
  assign flip = scrambler[0] ^ chip_negative;
  assign pass_last = arrive & ~known & (segment == 7'd12) & (chip == 6'd63);
  assign chip_write = mode.chips & arrive & ~known & (segment == 7'd12);
  assign clear_sum = (segment == 7'd0) & (known | mode.chips | (chip == 6'd0));
  assign take_known = mode.pilots & arrive & ~known & (segment == 7'd0) & (chip == 6'd0);

  always_ff @(posedge gated_clk) begin
    if (state == IDLE || state == PILOT_SETUP) begin
      odd <= 1'b0;
      known <= (state == PILOT_SETUP);
      segment <= '0;
      chip <= '0;
      scrambler <= (state == PILOT_SETUP) ? SCRAMBLER_SEED : SCRAMBLER_CHIPS;
    end else if (arrive) begin
      odd <= ~odd;
      scrambler <= {scrambler[0] ^ scrambler[1], scrambler[14:1]};
      if (known ? (segment == 7'd67) : (segment == 7'd12)) begin
        segment <= '0;
      end else begin
        segment <= segment + 7'd1;
      end
      if (known && segment == 7'd67) begin
        known <= 1'b0;
      end
      if (!known && segment == 7'd12) begin
        chip <= chip + 6'd1;
      end
    end
  end

  // Pass sums, then S1 and the CORDIC vector. S1 fits 19 bits and the
  // CORDIC gain of 1.65 needs one more.
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [14:0] known_i;
  logic signed [14:0] known_q;
  logic signed [19:0] operand_i;
  logic signed [19:0] operand_q;
  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic               subtract_i;
  logic               subtract_q;
  logic               turn;
  logic               rotate_vector;
  logic               cordic_up;
  logic [3:0]         shift;
  logic               polarity;

  // A vector with a negative I is turned by two quarter turns, (x, y) to
  // (-y, x) twice, which negates it on the CORDIC adders.
  assign turn = mode.turn & ((count[0] == 1'b0) | sum_i[19]);
  assign rotate_vector = turn | mode.cordic;
  assign cordic_up = mode.cordic & ~sum_q[19];

  // The CORDIC shift follows count in a register of its own, which keeps
  // the barrel shifters off count's fanout. It is zero for the quarter turns.
  always_ff @(posedge gated_clk) begin
    if (mode.cordic) begin
      shift <= shift + 4'd1;
    end else begin
      shift <= '0;
    end
  end

  always_comb begin
    if (rotate_vector) begin
      operand_i = sum_q >>> shift;
      operand_q = sum_i >>> shift;
      subtract_i = ~cordic_up;
      subtract_q = cordic_up;
      base_i = turn ? 20'sd0 : sum_i;
      base_q = turn ? 20'sd0 : sum_q;
    end else if (mode.combine) begin
      operand_i = sum_i;
      operand_q = sum_q;
      subtract_i = polarity;
      subtract_q = polarity;
      base_i = 20'(known_i);
      base_q = 20'(known_q);
    end else begin
      operand_i = 20'(odd ? z_q : z_i);
      operand_q = 20'(odd ? z_i : z_q);
      subtract_i = flip;
      subtract_q = flip ^ odd;
      base_i = clear_sum ? 20'sd0 : sum_i;
      base_q = clear_sum ? 20'sd0 : sum_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrive || rotate_vector || mode.combine) begin
      sum_i <= base_i + (operand_i ^ {20{subtract_i}}) + 20'(subtract_i);
      sum_q <= base_q + (operand_q ^ {20{subtract_q}}) + 20'(subtract_q);
    end
    if (take_known) begin
      known_i <= sum_i[14:0];
      known_q <= sum_q[14:0];
    end
  end

  // Power sum. The pilot pass runs at one symbol every second cycle, so one
  // squarer takes the I rail in the arrival cycle and the Q rail after it.
  logic signed [8:0] held_q;
  logic              square_second;
  logic              square_pending;
  logic signed [8:0] square_in;
  logic [7:0]        rail_magnitude;
  logic [14:0]       square_value;
  logic [24:0]       power;

  assign square_in = square_second ? held_q : z_i;
  assign rail_magnitude = 8'(square_in[8] ? -square_in : square_in);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_second <= 1'b0;
      square_pending <= 1'b0;
    end else begin
      square_second <= arrive & mode.pilots;
      square_pending <= (arrive & mode.pilots) | square_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    held_q <= z_q;
    square_value <= 15'(rail_magnitude * rail_magnitude);
    if (state == PILOT_SETUP) begin
      power <= '0;
    end else if (square_pending) begin
      power <= power + 25'(square_value);
    end
  end

  // transform
  logic               transform_in_valid;
  logic signed [15:0] transform_in_i;
  logic signed [15:0] transform_in_q;
  logic               transform_shift;
  logic               out_ready;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic               group_c;
  logic [2:0]         drain_tail;
  logic               drain;

  assign transform_in_valid = transform_valid | (rot_out_valid & (state == SEARCH));
  assign transform_in_i = transform_valid ? read_i : 16'(rot_out_i);
  assign transform_in_q = transform_valid ? read_q : 16'(rot_out_q);
  assign drain = (out_ready & group_c) | (|drain_tail);
  assign transform_shift = (score_write & ~write_chip) | drain;

  lane_fwht u_fwht (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (transform_in_valid),
    .in_i      (transform_in_i),
    .in_q      (transform_in_q),
    .shift     (transform_shift),
    .out_ready (out_ready),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  assign score_wdata = write_chip ? {sum_i[15:0], sum_q[15:0]} : {out_i, out_q};

  // stage C groups drain one coefficient a cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_c <= 1'b0;
      drain_tail <= '0;
    end else begin
      if (transform_in_valid) begin
        group_c <= transform_valid & transform_c;
      end
      drain_tail <= {drain_tail[1:0], out_ready & group_c};
    end
  end

  // magnitude of each stage C output
  logic              y_valid;
  logic [14:0]       y_abs_i;
  logic [14:0]       y_abs_q;
  logic              y_i_larger;
  logic [14:0]       abs_i;
  logic [14:0]       abs_q;
  logic [14:0]       larger;
  logic [12:0]       quarter;
  logic [15:0]       mag;

  assign abs_i = 15'(out_i[15] ? -out_i : out_i);
  assign abs_q = 15'(out_q[15] ? -out_q : out_q);
  assign larger = y_i_larger ? y_abs_i : y_abs_q;
  assign quarter = y_i_larger ? y_abs_q[14:2] : y_abs_i[14:2];
  assign mag = 16'(larger) + 16'(quarter) + 16'(quarter[12:1]);

  always_ff @(posedge gated_clk) begin
    y_abs_i <= abs_i;
    y_abs_q <= abs_q;
    y_i_larger <= (abs_i >= abs_q);
  end

  // level store and paired figure
  logic              level_valid;
  logic              square_valid;
  logic              figure_valid;
  logic [15:0]       level_mag;
  logic [11:0]       level;
  logic [11:0]       earlier_level;
  logic              store_clk;
  logic [63:0][11:0] store;
  logic [22:0]       square_now;
  logic [22:0]       square_earlier;
  logic [1:0][11:0]  paired_level;
  logic [23:0]       figure;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      level_valid <= 1'b0;
      square_valid <= 1'b0;
      figure_valid <= 1'b0;
    end else begin
      y_valid <= drain;
      level_valid <= y_valid;
      square_valid <= level_valid;
      figure_valid <= square_valid;
    end
  end

  assign earlier_level = store[63];

  // The last step's 64 levels are kept in flip-flops, because the score map
  // is busy in 320 of the 328 cycles of a step. Their own clock gate opens
  // only for a shift, which saves the hold mux of 768 flip-flops.
  clock_gate u_store_cg (
    .clk         (clk),
    .enable      (level_valid),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store <= {store[62:0], level};
  end

  // A chip sum is at most 2,353 in magnitude, so a level stays below 2,525,
  // its square fits 23 bits and the figure 24. The fine stage passes its
  // magnitude through the squarers' registers, so that both stages compare
  // at the same point of the pipeline.
  always_ff @(posedge gated_clk) begin
    level_mag <= mag;
    level <= mag[14:3];
    paired_level <= {paired_level[0], earlier_level};
    if (fine) begin
      square_now <= 23'(level_mag);
      square_earlier <= '0;
    end else begin
      square_now <= 23'(level * level);
      square_earlier <= 23'(earlier_level * earlier_level);
    end
    figure <= 24'(square_now) + 24'(square_earlier);
  end

  // best figure of the stage
  logic [5:0]        result_count;
  logic [5:0]        result_index;
  logic signed [7:0] frequency_index;
  logic              later_step;
  logic              take_best;
  logic [23:0]       best_figure;
  logic [5:0]        best_index;
  logic signed [7:0] best_frequency;
  logic              best_inner;
  logic              plus_pending;
  logic [11:0]       level_minus;
  logic [11:0]       level_plus;
  logic              stage_start;

  assign result_index = {result_count[1:0], result_count[5:2]};
  assign take_best = figure_valid & (fine | later_step) & (figure > best_figure);
  assign stage_start = (mode.chips & pass_last) | ((state == RETUNE) & (frequency_index + 8'sd5 == best_frequency));

  // The frequency index follows the figures: it advances when the last
  // figure of a step has been compared, and steps the fine stage's start
  // while the search is idle. A zero best at the first frequency or pair and
  // index 0 stands for the first figure until a larger one arrives.
  always_ff @(posedge gated_clk) begin
    if (mode.chips) begin
      result_count <= '0;
      frequency_index <= COARSE_FIRST;
    end else if (state == SEARCH_END && !fine && count == LAST_DRAIN_CYCLE) begin
      frequency_index <= RETUNE_FIRST;
    end else if (state == RETUNE && !stage_start) begin
      frequency_index <= frequency_index + 8'sd4;
    end else if (figure_valid) begin
      result_count <= result_count + 6'd1;
      if (result_count == 6'd63) begin
        frequency_index <= frequency_index + (fine ? 8'sd1 : 8'sd4);
      end
    end

    if (stage_start) begin
      later_step <= 1'b0;
    end else if (figure_valid && result_count == 6'd63) begin
      later_step <= 1'b1;
    end
  end

  // A coarse best records its pair's midpoint. A fine best takes m- from
  // the store and waits for m+, its index's level one step later, which
  // never arrives for the last step.
  always_ff @(posedge gated_clk) begin
    if (stage_start) begin
      best_figure <= '0;
      best_index <= '0;
      best_frequency <= mode.chips ? PAIR_FIRST : frequency_index;
      best_inner <= 1'b0;
      plus_pending <= 1'b0;
    end else if (take_best) begin
      best_figure <= figure;
      best_index <= result_index;
      best_frequency <= fine ? frequency_index : frequency_index - 8'sd2;
      best_inner <= later_step;
      plus_pending <= 1'b1;
      level_minus <= paired_level[1];
    end else if (figure_valid && plus_pending && result_index == best_index) begin
      plus_pending <= 1'b0;
      level_plus <= figure[14:3];
    end
  end

  // Refinement c = 8 (m+ - m-) / (2 m0 - m- - m+), divided as magnitudes on
  // a restoring divider, one quotient bit a cycle. As m0 is at least m- and
  // m+, the quotient is 0 to 8 and the remainder stays below twice the
  // divisor. A zero divisor comes only with m+ = m-, which gives c = 0
  // without the quotient.
  logic [11:0]        level_best;
  logic [12:0]        curvature;
  logic signed [12:0] slope;
  logic               refine_load;
  logic               refine_step;
  logic [13:0]        remainder;
  logic [12:0]        divisor;
  logic [14:0]        trial;
  logic [3:0]         quotient;
  logic               refine_negative;
  logic               refine_apply;
  logic signed [4:0]  correction;

  assign level_best = best_figure[14:3];
  assign curvature = {level_best, 1'b0} - 13'(level_minus) - 13'(level_plus);
  assign slope = $signed({1'b0, level_plus}) - $signed({1'b0, level_minus});
  assign refine_load = (state == SEARCH_END) & fine & (count == LAST_DRAIN_CYCLE);
  assign refine_step = (state == SEARCH_END) & fine & (count > LAST_DRAIN_CYCLE) & (count < LAST_REFINE_CYCLE);
  assign trial = {1'b0, remainder} - {2'b00, divisor};

  always_ff @(posedge gated_clk) begin
    if (refine_load) begin
      remainder <= 14'(slope[12] ? -slope : slope);
      divisor <= curvature;
      refine_negative <= slope[12];
      refine_apply <= best_inner & ~plus_pending & (slope != 13'sd0);
    end else if (refine_step) begin
      quotient <= {quotient[2:0], ~trial[14]};
      remainder <= 14'({trial[14] ? remainder : trial[13:0], 1'b0});
    end
  end

  always_comb begin
    if (!refine_apply) begin
      correction = 5'sd0;
    end else if (refine_negative) begin
      correction = -$signed({1'b0, quotient});
    end else begin
      correction = $signed({1'b0, quotient});
    end
  end

  // Shift-add products, most significant multiplier bit first. No rotated
  // symbol exceeds a power of 32,580, so num and den stay below 2^35. A
  // product step takes three cycles, doubling with the pilot count term
  // (zero for C.K and num) and then the I and Q rails. The bit and sign of
  // each term are decoded a cycle ahead, which keeps count off the adder.
  logic signed [35:0] acc;
  logic [35:0]        acc_next;
  logic [35:0]        mac_base;
  logic [35:0]        mac_term;
  logic [18:0]        low_sum;
  logic [17:0]        high_sum;
  logic [17:0]        high_sum_carry;
  logic signed [25:0] mac_operand;
  logic [18:0]        multiplier;
  logic               next_term_bit;
  logic               term_bit;
  logic               term_negate;
  logic               first_phase;
  logic               rail_q;
  logic               mac_bit;
  logic               mac_negate;
  logic               mac_double;
  logic               mac_last;
  logic               mac_end;
  logic               sign_weight;
  logic               acc_zero;
  logic               normalized;
  logic               num_found;
  logic               den_found;
  logic [9:0]         level_num;
  logic               num_zero;
  logic signed [10:0] level_diff;
  logic signed [15:0] level_wide;

  assign sign_weight = (count[4:0] == 5'd18);
  assign first_phase = (mac_phase == 2'd0);
  assign rail_q = (mac_phase == 2'd2);
  assign mac_last = rail_q;
  assign acc_zero = (acc == 36'sd0);
  assign polarity = acc[35];
  assign normalized = acc_zero | acc[34];
  assign num_found = mode.num_norm & normalized;
  assign den_found = mode.den_norm & (normalized | acc[35] | num_zero);

  // Bit of the next cycle's term. The multiplier is K for C.K and S1 for
  // num and den, and the first term of a step takes the pilot count bit.
  always_comb begin
    if (state == POLARITY) begin
      multiplier = (mac_phase == 2'd1) ? 19'(known_q) : 19'(known_i);
    end else begin
      multiplier = (mac_phase == 2'd1) ? sum_q[18:0] : sum_i[18:0];
    end
    if (rail_q) begin
      next_term_bit = mode.den & PILOT_NEXT[count[4:0]];
    end else begin
      next_term_bit = multiplier[count[4:0]];
    end
  end

  // Both are zero ahead of the first step, whose first term is zero.
  always_ff @(posedge gated_clk) begin
    term_bit <= mode.multiply & next_term_bit;
    term_negate <= mode.multiply & ~rail_q & (sign_weight ^ mode.den);
  end

  // terms of C.K, num, den and the CORDIC angle, one a cycle
  always_comb begin
    if (mode.cordic) begin
      mac_double = 1'b0;
      mac_bit = 1'b1;
      mac_operand = 26'(angle(shift));
      mac_negate = ~cordic_up;
    end else if (mode.turn) begin
      mac_double = 1'b0;
      mac_bit = count[0] & sum_i[19];
      mac_operand = 26'd32768;
      mac_negate = 1'b0;
    end else if (mode.multiply) begin
      mac_double = first_phase;
      mac_bit = term_bit;
      mac_operand = first_phase ? 26'({1'b0, power}) : rail_q ? 26'(sum_q) : 26'(sum_i);
      mac_negate = term_negate;
    end else begin
      mac_double = 1'b1;
      mac_bit = 1'b0;
      mac_operand = 26'(sum_i);
      mac_negate = 1'b0;
    end
  end

  // Split adder with a carry select on the upper half, which keeps the
  // 36-bit accumulate inside one cycle.
  assign mac_base = mac_double ? {acc[34:0], 1'b0} : acc;
  assign mac_term = (mac_bit ? 36'(mac_operand) : 36'd0) ^ {36{mac_negate}};
  assign low_sum = {1'b0, mac_base[17:0]} + {1'b0, mac_term[17:0]} + 19'(mac_negate);
  assign high_sum = mac_base[35:18] + mac_term[35:18];
  assign high_sum_carry = mac_base[35:18] + mac_term[35:18] + 18'd1;
  assign acc_next = {low_sum[18] ? high_sum_carry : high_sum, low_sum[17:0]};

  // log figures from the normalized value
  assign level_diff = $signed({1'b0, level_num}) - $signed({1'b0, count[5:0], acc[33:30]});
  assign level_wide = 16'(level_diff);

  // sequence
  assign mac_end = mac_last & (count == 10'd0);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = CHIP_SETUP;
        end
      end
      CHIP_SETUP: begin
        state_next = CHIPS;
      end
      CHIPS: begin
        if (pass_last) begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (count == LAST_STEP_CYCLE && step == (fine ? LAST_FINE_STEP : LAST_COARSE_STEP)) begin
          state_next = SEARCH_END;
        end
      end
      // wait for the last figures to be compared, then refine after the
      // fine stage
      SEARCH_END: begin
        if (!fine && count == LAST_DRAIN_CYCLE) begin
          state_next = RETUNE;
        end
        if (fine && count == LAST_REFINE_CYCLE) begin
          state_next = PILOT_SETUP;
        end
      end
      RETUNE: begin
        if (stage_start) begin
          state_next = SEARCH;
        end
      end
      PILOT_SETUP: begin
        state_next = PILOTS;
      end
      PILOTS: begin
        if (pass_done) begin
          state_next = POLARITY;
        end
      end
      POLARITY: begin
        if (mac_end) begin
          state_next = COMBINE;
        end
      end
      COMBINE: begin
        state_next = NUM;
      end
      NUM: begin
        if (mac_end) begin
          state_next = NUM_NORM;
        end
      end
      NUM_NORM: begin
        if (num_found) begin
          state_next = DEN;
        end
      end
      DEN: begin
        if (mac_end) begin
          state_next = DEN_NORM;
        end
      end
      DEN_NORM: begin
        if (den_found) begin
          state_next = TURN;
        end
      end
      TURN: begin
        if (!turn || !count[0]) begin
          state_next = CORDIC;
        end
      end
      CORDIC: begin
        if (count == 10'd13) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mode <= '0;
    end else begin
      state <= state_next;
      mode.chips <= (state_next == CHIPS);
      mode.pilots <= (state_next == PILOTS);
      mode.combine <= (state_next == COMBINE);
      mode.multiply <= (state_next == POLARITY) | (state_next == NUM) | (state_next == DEN);
      mode.den <= (state_next == DEN);
      mode.num_norm <= (state_next == NUM_NORM);
      mode.den_norm <= (state_next == DEN_NORM);
      mode.turn <= (state_next == TURN);
      mode.cordic <= (state_next == CORDIC);
    end
  end

  // counters and results of each state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      count <= '0;
      step <= '0;
      fine <= 1'b0;
      mac_phase <= '0;
      pace <= 1'b0;
      pass_done <= 1'b0;
      level_num <= '0;
      num_zero <= 1'b0;
      modcod <= '0;
      freq <= '0;
      mer <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            count <= '0;
            fine <= 1'b0;
          end
        end

        CHIP_SETUP: begin
          step <= '0;
        end

        CHIPS: begin
          if (symbol_issue) begin
            count <= count + 10'd1;
          end
          if (pass_last) begin
            count <= '0;
          end
        end

        SEARCH: begin
          count <= count + 10'd1;
          if (count == LAST_STEP_CYCLE) begin
            count <= '0;
            step <= step + 6'd1;
          end
        end

        SEARCH_END: begin
          count <= count + 10'd1;
          if (!fine && count == LAST_DRAIN_CYCLE) begin
            count <= '0;
          end
          if (fine && count == LAST_REFINE_CYCLE) begin
            count <= '0;
            freq <= {coarse_freq[15:4] + 12'(best_frequency), coarse_freq[3:0]} + 16'(correction);
            modcod[6:1] <= best_index;
          end
        end

        RETUNE: begin
          if (stage_start) begin
            fine <= 1'b1;
            step <= '0;
          end
        end

        PILOT_SETUP: begin
          pace <= 1'b1;
        end

        PILOTS: begin
          pace <= ~pace;
          if (symbol_issue) begin
            count <= count + 10'd1;
          end
          if (pass_last) begin
            pass_done <= 1'b1;
          end
          if (pass_done) begin
            pass_done <= 1'b0;
            count <= 10'd18;
          end
        end

        POLARITY, NUM, DEN: begin
          mac_phase <= mac_phase + 2'd1;
          if (mac_last) begin
            mac_phase <= '0;
            count <= count - 10'd1;
          end
          if (mac_end) begin
            count <= 10'd34;
          end
        end

        COMBINE: begin
          modcod[0] <= polarity;
          count <= 10'd18;
        end

        NUM_NORM: begin
          count <= count - 10'd1;
          if (num_found) begin
            level_num <= {count[5:0], acc[33:30]};
            num_zero <= acc_zero;
            count <= 10'd18;
          end
        end

        DEN_NORM: begin
          count <= count - 10'd1;
          if (acc[35] || acc_zero) begin
            mer <= 16'sh7FFF;
          end else if (num_zero) begin
            mer <= 16'sh8000;
          end else if (acc[34]) begin
            mer <= level_wide + (level_wide <<< 1);
          end
          if (den_found) begin
            count <= 10'd1;
          end
        end

        TURN: begin
          count <= '0;
        end

        CORDIC: begin
          count <= count + 10'd1;
          if (count == 10'd13) begin
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Window position of the next read. It advances with the request on the
  // port, so the capture address needs no register of its own.
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      position <= 10'(offset) + 10'd68;
    end else if (state == PILOT_SETUP) begin
      position <= 10'(offset);
    end else if (cap_rd_req) begin
      position <= position + 10'd1;
    end
  end

  // rotator phase and increment of the next pass or step
  always_ff @(posedge gated_clk) begin
    if (state == IDLE || state == PILOT_SETUP) begin
      rot_start_phase <= '0;
      rot_increment <= setup_sum;
    end else if (state == CHIP_SETUP) begin
      rot_start_phase <= setup_sum;
    end else if (state == CHIPS && pass_last) begin
      rot_start_phase <= {COARSE_FIRST_PHASE, 7'd0};
      rot_increment <= COARSE_FIRST_INCREMENT;
    end else if (state == SEARCH_END && !fine) begin
      rot_start_phase <= {RETUNE_FIRST_PHASE, 7'd0};
      rot_increment <= RETUNE_FIRST_INCREMENT;
    end else if ((state == SEARCH && count == LAST_STEP_CYCLE) || (state == RETUNE && !stage_start)) begin
      rot_start_phase[15:7] <= rot_start_phase[15:7] - ((fine && state == SEARCH) ? FINE_PHASE_STEP : COARSE_PHASE_STEP);
      rot_increment <= setup_sum;
    end
  end

  // The accumulator ends with the CORDIC angle, which is the phase output.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (mode.pilots || mode.combine || num_found || den_found) begin
      acc <= '0;
    end else if (mode.multiply || mode.num_norm || mode.den_norm || mode.turn || mode.cordic) begin
      acc <= acc_next;
    end
  end

  assign phase = acc[15:0];

  // arctangent table, 2^-16 cycle
  function automatic logic [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      // index 13, the last iteration
      default: angle = 16'd1;
    endcase
  endfunction

endmodule
