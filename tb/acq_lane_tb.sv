`timescale 1ns / 1ps

// Lane partition testbench. It plays the top at the lane's ports and checks
// every report and score map word against the lane model's cases.
module acq_lane_tb;

  // Case files
  localparam int WINDOW_COUNT = 40;
  localparam int ENTRY_COUNT = 48;
  localparam int ENTRY_WORDS = 16;
  localparam int WINDOW_LENGTH = 1024;
  localparam int MAP_WORDS = 512;
  localparam logic [31:0] ENTRY_MAGIC = 32'hACE10000;
  localparam logic [31:0] NO_TRUTH = 32'hFFFFFFFF;

  // Windows in tests/cases/lane_windows.hex
  localparam int W_QUARTER_BELOW = 0;
  localparam int W_HALF_UP = 1;
  localparam int W_QUARTER_ABOVE = 2;
  localparam int W_HALF_DOWN = 3;
  localparam int W_CENTRE = 4;
  localparam int W_STRONG = 5;
  localparam int W_NOISE = 6;
  localparam int W_NOISE_FULL = 7;
  localparam int W_HEADER_FULL = 8;
  localparam int W_ZERO = 9;
  localparam int W_CLEAN = 10;
  localparam int W_MINUS_EIGHT = 11;
  localparam int W_POLARITY_A = 12;
  localparam int W_POLARITY_B = 13;
  localparam int W_POLARITY_C = 14;
  localparam int W_POLARITY_D = 15;
  localparam int W_SINGLE = 16;
  localparam int W_EDGE_PIECE = 17;
  localparam int W_ROUNDING_PIECE = 18;
  localparam int W_CANCELLED = 19;
  localparam int W_QUARTER_TURN_A = 20;
  localparam int W_QUARTER_TURN_B = 21;
  localparam int W_BIT5_ALIAS = 22;
  localparam int W_SIDELOBE_A = 23;
  localparam int W_SIDELOBE_B = 24;
  localparam int W_OUTER_LOW = 25;
  localparam int W_OUTER_HIGH = 26;
  localparam int W_OUTER_HIGH_ALIAS = 27;
  localparam int W_BETWEEN_STEPS = 28;
  localparam int W_NOISE_FINE_TOP = 29;
  localparam int W_NOISE_FINE_BOTTOM = 30;
  localparam int W_FLAT_REFINEMENT = 31;
  localparam int W_WIDE_LEVELS = 32;
  localparam int W_BEYOND_LOW = 33;
  localparam int W_BEYOND_HIGH = 34;
  localparam int W_OUTER_CENTRE = 35;
  localparam int W_OUTER_INWARD_32 = 36;
  localparam int W_NOISE_OUTWARD = 37;
  localparam int W_PAIR_TIE = 38;
  localparam int W_LAST_PAIR = 39;

  // Entry fields in tests/cases/lane_expect.hex
  localparam int F_WINDOW = 0;
  localparam int F_THRESHOLD = 1;
  localparam int F_EST = 2;
  localparam int F_BEAT0 = 3;
  localparam int F_BEAT2 = 4;
  localparam int F_BEAT3 = 5;
  localparam int F_BEAT4 = 6;
  localparam int F_BEAT5 = 7;
  localparam int F_TRUTH_MODCOD = 8;
  localparam int F_TRUTH_FREQ = 9;
  localparam int F_TRUTH_PHASE = 10;
  localparam int F_TRUTH_ESN0 = 11;
  localparam int F_FLAGS = 14;
  localparam int F_MAGIC = 15;

  // Entries that the tests name directly
  localparam int E_HALF_UP_EDGE = 12;
  localparam int E_HALF_UP_ABOVE_EDGE = 13;
  localparam int E_PIECE_EDGE = 25;
  localparam int E_PIECE_ABOVE_EDGE = 26;

  // Lane registers
  localparam logic [7:0] R_CTRL = 8'h00;
  localparam logic [7:0] R_STATUS = 8'h01;
  localparam logic [7:0] R_LOCK_THRESHOLD = 8'h02;
  localparam logic [7:0] R_DROPPED = 8'h03;
  localparam logic [7:0] R_REFUSED = 8'h04;
  localparam logic [7:0] R_WINDOWS = 8'h05;
  localparam logic [7:0] R_LOCKS = 8'h06;
  localparam logic [7:0] R_MAP_ADDR = 8'h07;
  localparam logic [7:0] R_MAP_DATA = 8'h08;
  localparam logic [7:0] R_SWEEP_CYCLES = 8'h09;
  localparam logic [7:0] R_DATAPATHS = 8'h0A;

  // Buffer states as STATUS codes them
  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int FULL = 2;
  localparam int IN_PROCESS = 3;

  // Timing limits
  localparam int SETTLE_CYCLES = 16;
  localparam int REQUEST_LIMIT = 64;
  localparam int CFG_LIMIT = 5;
  localparam int DATAPATHS_EXPECTED = 8;
  localparam int SWEEP_LIMIT = 480000 / DATAPATHS_EXPECTED;
  localparam int EST_LIMIT = 22000;
  localparam int PEAK_SLACK = 256;
  localparam int REPORT_LIMIT = SWEEP_LIMIT + EST_LIMIT + 2 * PEAK_SLACK;
  localparam int SWEEP_WORK_LIMIT = 480000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int ERROR_LIMIT = 25;
  localparam int LAST_BEAT_STALL = 40;

  // Reset points of the reset run, in cycles after a grant and its sweep.
  // The fine stage starts about 14,320 cycles into an estimation, after the
  // chip pass, the coarse stage's 41 steps of 328 cycles and the retune, and
  // its 11 steps take 3,608 more, so 17,000 falls in its eighth step.
  localparam int COARSE_RESET_CYCLES = 3000;
  localparam int FINE_RESET_CYCLES = 17000;

  // Error budget against the true carrier, for windows whose MODCOD decodes
  // correctly. Phase is compared at the header centre, where the estimate
  // refers once the residual frequency is taken into account.
  localparam int FREQ_TOLERANCE = 24;
  localparam int PHASE_TOLERANCE = 3000;
  localparam int MER_TOLERANCE = 40;

  // Clock and reset
  real period_ns;
  real drive_delay;
  logic clk;
  logic rst_n;
  longint release_cycle;

  // Lane ports
  logic        time_sync;
  logic        sym_valid;
  logic        sym_ready;
  logic [15:0] sym_data;
  logic [6:0]  sym_tag;
  logic        sym_start;
  logic        ctx_req_valid;
  logic        ctx_req_ready;
  logic [6:0]  ctx_req_tag;
  logic        ctx_rsp_valid;
  logic [31:0] ctx_rsp_data;
  logic        rpt_valid;
  logic        rpt_ready;
  logic        rpt_last;
  logic [31:0] rpt_data;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  acq_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .time_sync     (time_sync),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_tag       (sym_tag),
    .sym_start     (sym_start),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_tag   (ctx_req_tag),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_data  (ctx_rsp_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case data
  logic [15:0] window_data [WINDOW_COUNT * WINDOW_LENGTH];
  logic [31:0] entry_data [ENTRY_COUNT * ENTRY_WORDS];
  logic [31:0] map_data [ENTRY_COUNT * MAP_WORDS];

  // Scoreboard counts
  int errors;
  int reports_checked;
  int map_words_checked;
  int registers_checked;
  int truth_checked;

  // Figures
  int sweep_figure;
  int est_figure;
  int datapaths_figure;
  int sweep_register;

  // Time base T and the model of the lane's copy L
  logic [47:0] bench_time;
  logic [47:0] lane_time;
  logic        sync_registered;
  logic        extra_sync_armed;
  logic [47:0] extra_sync_time;
  logic [47:0] last_release_time;
  longint      cycles;

  // Stream driver
  typedef struct {
    int window;
    int tag;
    int first;
    int count;
    bit start;
    bit at_release;
  } stream_item_t;

  stream_item_t stream_queue[$];
  bit          stream_busy;
  int          gap_level;
  logic [31:0] stream_random;
  int          sym_window;
  int          sym_position;

  // Context responder
  typedef struct {
    bit grant;
    int reason;
    int threshold;
  } response_t;

  response_t   response_queue[$];
  bit          ctx_hold;
  bit          ctx_early_ready;
  int          ctx_delay_limit;
  logic [31:0] ctx_random;
  int          ctx_phase;
  int          ctx_wait;
  response_t   ctx_answer;

  // Report sink
  int          rpt_mode;
  int          last_beat_wait;
  logic [31:0] rpt_random;

  // Lane model: buffers, windows, counters and register copies
  typedef struct {
    int buffer;
    int window;
    int tag;
    logic [47:0] stamp;
    bit clean;
  } window_t;

  int          buffer_state [2];
  int          filling;
  window_t     fill;
  int          fill_count;
  window_t     full_queue[$];
  window_t     current;
  bit          in_process;
  bit          ctx_outstanding;
  int          request_idle;
  int          expected_entry;
  logic [31:0] expected_beats [6];
  logic [31:0] actual_beats [6];
  int          report_beat;
  logic [47:0] grant_time;
  logic [47:0] report_start;
  int          last_interval;
  bit          last_est_done;
  bit          last_locked;
  int          report_count;
  int          grant_count;
  int          capture_count;
  int          request_count;
  int          exp_dropped;
  int          exp_refused;
  int          exp_windows;
  int          exp_locks;
  logic [31:0] ctrl_copy;
  logic [31:0] threshold_copy;
  logic [8:0]  map_addr_copy;
  bit          map_known;
  int          map_entry;

  // Port history for the holding checks
  bit          reset_seen;
  int          reset_cycles;
  int          running_cycles;
  logic        prev_ctx_valid;
  logic        prev_ctx_ready;
  logic [6:0]  prev_ctx_tag;
  logic        prev_rpt_valid;
  logic        prev_rpt_ready;
  logic        prev_rpt_last;
  logic [31:0] prev_rpt_data;
  logic [31:0] cfg_random;

  // Context protocol monitor
  bit          window_open;
  logic [6:0]  requested_tag;
  logic [6:0]  open_tag;
  int          open_beats;
  int          grants_seen;
  int          records_seen;
  int          grants_cut;
  logic        protocol_valid;
  logic        protocol_ready;

  // Bench tasks

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("MISMATCH at cycle %0d (T %0d): %s", cycles, bench_time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("Too many mismatches, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] entry_word(input int entry, input int field);
    return entry_data[entry * ENTRY_WORDS + field];
  endfunction

  function automatic bit entry_locks(input int entry);
    logic [31:0] flags;
    flags = entry_word(entry, F_FLAGS);
    return flags[0];
  endfunction

  function automatic bit entry_estimates(input int entry);
    logic [31:0] flags;
    flags = entry_word(entry, F_FLAGS);
    return flags[1];
  endfunction

  // The entry for a window processed with a threshold and est setting. When
  // the window does not lock, est makes no difference.
  function automatic int find_entry(input int window, input int threshold, input bit est);
    int fallback;
    fallback = -1;
    for (int entry = 0; entry < ENTRY_COUNT; entry++) begin
      if (entry_word(entry, F_WINDOW) == window && entry_word(entry, F_THRESHOLD) == threshold) begin
        if (entry_word(entry, F_EST) == 32'(est)) begin
          return entry;
        end
        if (!entry_locks(entry)) begin
          fallback = entry;
        end
      end
    end
    return fallback;
  endfunction

  function automatic logic [31:0] expected_status();
    return {27'd0, in_process, 2'(buffer_state[1]), 2'(buffer_state[0])};
  endfunction

  function automatic int wrap_phase(input real value);
    real wrapped;
    wrapped = value - 65536.0 * $floor((value + 32768.0) / 65536.0);
    return int'(wrapped);
  endfunction

  function automatic int abs_int(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Clock
  initial begin
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("Clock period %0.3f ns", period_ns);
    end
    drive_delay = period_ns / 4.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > CYCLE_LIMIT) begin
      $display("Watchdog: %0d cycles without finishing", cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Time base and time_sync
  always @(posedge clk) begin : time_base
    logic [47:0] next_time;
    if (!rst_n) begin
      bench_time <= 48'd0;
      lane_time <= 48'd0;
      sync_registered <= 1'b0;
      next_time = 48'd0;
    end else begin
      bench_time <= bench_time + 48'd1;
      if (sync_registered) begin
        lane_time <= {lane_time[47:16] + 32'(lane_time[15]), 16'd4};
      end else begin
        lane_time <= lane_time + 48'd1;
      end
      sync_registered <= time_sync;
      next_time = bench_time + 48'd1;
    end
    time_sync <= (next_time[15:0] == 16'd2) || (extra_sync_armed && next_time == extra_sync_time);
  end

  // Symbol stream

  // Procedural code drives the lane's inputs a quarter period after the
  // rising edge and samples its outputs at the edge, so that no input
  // changes at the edge that samples it.
  task automatic next_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic drive_idle_symbol();
    stream_random = next_random(stream_random);
    sym_valid = 1'b0;
    sym_start = stream_random[0];
    sym_data = stream_random[23:8];
    sym_tag = stream_random[30:24];
    sym_window = -1;
    sym_position = -1;
  endtask

  // Each symbol is held until the lane takes it. A reset drops the rest of
  // the item, as the top's register stages would.
  task automatic send_item(input stream_item_t item);
    int gap;
    bit taken;
    for (int n = 0; n < item.count; n++) begin
      if (n == 0 && item.at_release) begin
        while (cycles != release_cycle) begin
          drive_idle_symbol();
          next_cycle();
        end
      end else begin
        if (n == 0 && item.start) begin
          while (bench_time - last_release_time < 48'(SETTLE_CYCLES)) begin
            drive_idle_symbol();
            next_cycle();
          end
        end
        stream_random = next_random(stream_random);
        gap = 0;
        if (gap_level == 1 && stream_random[2:0] == 3'd0) begin
          gap = 1 + int'(stream_random[5:4]);
        end else if (gap_level == 2 && stream_random[0]) begin
          gap = 1 + int'(stream_random[7:5]);
        end
        repeat (gap) begin
          drive_idle_symbol();
          next_cycle();
        end
      end
      if (!rst_n && !(n == 0 && item.at_release)) begin
        return;
      end
      sym_valid = 1'b1;
      sym_start = item.start && n == 0;
      sym_data = window_data[item.window * WINDOW_LENGTH + item.first + n];
      sym_tag = 7'(item.tag);
      sym_window = item.window;
      sym_position = item.first + n;
      taken = 1'b0;
      while (!taken) begin
        @(posedge clk);
        taken = sym_ready === 1'b1;
        #(drive_delay);
        if (!rst_n) begin
          return;
        end
      end
    end
  endtask

  initial begin : stream_driver
    stream_item_t item;
    bit flushed;
    flushed = 1'b0;
    next_cycle();
    forever begin
      if (!rst_n && !flushed) begin
        stream_queue.delete();
        flushed = 1'b1;
      end else if (rst_n) begin
        flushed = 1'b0;
      end
      if (stream_queue.size() == 0) begin
        stream_busy = 1'b0;
        drive_idle_symbol();
        next_cycle();
      end else begin
        stream_busy = 1'b1;
        item = stream_queue.pop_front();
        send_item(item);
        drive_idle_symbol();
        stream_busy = 1'b0;
      end
    end
  end

  // Context responder. The answer of a request is the next scripted
  // response, or a grant with no carrier threshold.
  always @(posedge clk) begin : context_responder
    response_t answer;
    ctx_random = next_random(ctx_random);
    ctx_rsp_valid <= 1'b0;
    ctx_rsp_data <= ctx_random;
    if (!rst_n) begin
      ctx_phase <= 0;
      ctx_req_ready <= 1'b0;
      ctx_wait <= 0;
    end else begin
      case (ctx_phase)
        0: begin
          if (ctx_req_valid && ctx_req_ready) begin
            ctx_req_ready <= 1'b0;
            if (response_queue.size() > 0) begin
              answer = response_queue.pop_front();
            end else begin
              answer = '{grant: 1'b1, reason: 0, threshold: 0};
            end
            // Some answers come in the cycle right after the request
            if (ctx_random[26:25] == 2'd0 && !ctx_hold) begin
              ctx_rsp_valid <= 1'b1;
              ctx_rsp_data <= {answer.grant, 2'(answer.reason), 21'd0, 8'(answer.threshold)};
              ctx_wait <= int'(ctx_random[23:16]) % (ctx_delay_limit + 1);
            end else begin
              ctx_phase <= 1;
              ctx_answer <= answer;
              ctx_wait <= int'(ctx_random[15:8]) % (ctx_delay_limit + 1);
            end
          end else if (ctx_hold) begin
            ctx_req_ready <= 1'b0;
          end else if (ctx_early_ready) begin
            ctx_req_ready <= 1'b1;
          end else if (ctx_req_valid) begin
            if (ctx_wait == 0) begin
              ctx_req_ready <= 1'b1;
            end else begin
              ctx_wait <= ctx_wait - 1;
            end
          end else begin
            ctx_wait <= int'(ctx_random[7:0]) % (ctx_delay_limit + 1);
          end
        end
        default: begin
          if (ctx_wait == 0 && !ctx_hold) begin
            ctx_rsp_valid <= 1'b1;
            ctx_rsp_data <= {ctx_answer.grant, 2'(ctx_answer.reason), 21'd0, 8'(ctx_answer.threshold)};
            ctx_phase <= 0;
            ctx_wait <= int'(ctx_random[23:16]) % (ctx_delay_limit + 1);
          end else if (ctx_wait > 0) begin
            ctx_wait <= ctx_wait - 1;
          end
        end
      endcase
    end
  end

  // Report sink: 0 always ready, 1 random back-pressure, 2 stalled, 3
  // random back-pressure with the last beat held off for LAST_BEAT_STALL cycles
  always @(posedge clk) begin : report_sink
    rpt_random = next_random(rpt_random);
    if (!(rpt_valid && rpt_last) || (rpt_ready && rpt_valid)) begin
      last_beat_wait <= 0;
    end else begin
      last_beat_wait <= last_beat_wait + 1;
    end
    case (rpt_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= rpt_random[1:0] != 2'd0;
      3: rpt_ready <= rpt_random[1:0] != 2'd0 && !(rpt_valid && rpt_last && last_beat_wait < LAST_BEAT_STALL);
      default: rpt_ready <= 1'b0;
    endcase
  end

  // Lane model

  task automatic reset_model();
    if (in_process) begin
      map_known = 1'b0;
    end
    buffer_state[0] = FREE;
    buffer_state[1] = FREE;
    filling = -1;
    fill_count = 0;
    full_queue.delete();
    response_queue.delete();
    in_process = 1'b0;
    ctx_outstanding = 1'b0;
    request_idle = 0;
    report_beat = 0;
    exp_dropped = 0;
    exp_refused = 0;
    exp_windows = 0;
    exp_locks = 0;
    ctrl_copy = 32'h3;
    threshold_copy = 32'h1C;
    map_addr_copy = 9'd0;
    prev_ctx_valid = 1'b0;
    prev_ctx_ready = 1'b0;
    prev_rpt_valid = 1'b0;
    prev_rpt_ready = 1'b0;
  endtask

  function automatic void observe_symbol();
    int free_buffer;
    if (!(sym_valid && sym_ready)) begin
      return;
    end
    if (sym_start) begin
      if (filling >= 0) begin
        exp_dropped++;
        fill_count = 0;
        fill = '{buffer: filling, window: sym_window, tag: int'(sym_tag), stamp: lane_time - 48'd2,
                 clean: sym_position == 0};
      end else if (ctrl_copy[0]) begin
        free_buffer = buffer_state[0] == FREE ? 0 : buffer_state[1] == FREE ? 1 : -1;
        if (free_buffer < 0) begin
          exp_dropped++;
        end else begin
          filling = free_buffer;
          buffer_state[free_buffer] = FILLING;
          fill_count = 0;
          fill = '{buffer: free_buffer, window: sym_window, tag: int'(sym_tag), stamp: lane_time - 48'd2,
                   clean: sym_position == 0};
        end
      end
    end
    if (filling >= 0) begin
      if (sym_window != fill.window || sym_position != fill_count) begin
        fill.clean = 1'b0;
      end
      fill_count++;
      if (fill_count == WINDOW_LENGTH) begin
        buffer_state[filling] = FULL;
        full_queue.push_back(fill);
        filling = -1;
        capture_count++;
        request_idle = 0;
      end
    end
  endfunction

  function automatic void start_report_check(input int threshold);
    int used_threshold;
    used_threshold = threshold != 0 ? threshold : int'(threshold_copy[15:0]);
    expected_entry = current.clean ? find_entry(current.window, used_threshold, ctrl_copy[1]) : -1;
    if (expected_entry < 0) begin
      fail($sformatf("no model entry for window %0d (clean %0d) at threshold %0d, est %0d",
                     current.window, current.clean, used_threshold, ctrl_copy[1]));
      return;
    end
    expected_beats[0] = entry_word(expected_entry, F_BEAT0) | {current.tag[6:0], 25'd0};
    expected_beats[1] = current.stamp[31:0];
    expected_beats[2] = entry_word(expected_entry, F_BEAT2) | {16'd0, current.stamp[47:32]};
    expected_beats[3] = entry_word(expected_entry, F_BEAT3);
    expected_beats[4] = entry_word(expected_entry, F_BEAT4);
    expected_beats[5] = entry_word(expected_entry, F_BEAT5);
  endfunction

  function automatic void observe_context();
    if (prev_ctx_valid && !prev_ctx_ready) begin
      if (!ctx_req_valid) begin
        fail("ctx_req_valid dropped before ctx_req_ready");
      end else if (ctx_req_tag != prev_ctx_tag) begin
        fail($sformatf("ctx_req_tag changed while waiting: expected %0d, actual %0d", prev_ctx_tag, ctx_req_tag));
      end
    end
    if (ctx_req_valid && !(prev_ctx_valid && !prev_ctx_ready)) begin
      if (in_process) begin
        fail("context request while a granted window is in process");
      end else if (ctx_outstanding) begin
        fail("second context request before the response");
      end else if (full_queue.size() == 0) begin
        fail("context request with no full window");
      end else if (ctrl_copy[2]) begin
        fail("context request under map hold");
      end else if (int'(ctx_req_tag) != full_queue[0].tag) begin
        fail($sformatf("ctx_req_tag: expected %0d (oldest full window), actual %0d", full_queue[0].tag, ctx_req_tag));
      end
    end
    if (ctx_req_valid && ctx_req_ready) begin
      ctx_outstanding = 1'b1;
      request_count++;
    end
    if (ctx_rsp_valid) begin
      if (!ctx_outstanding || full_queue.size() == 0) begin
        fail("bench answered a context request that it did not take");
      end else begin
        ctx_outstanding = 1'b0;
        current = full_queue.pop_front();
        request_idle = 0;
        if (ctx_rsp_data[31]) begin
          in_process = 1'b1;
          buffer_state[current.buffer] = IN_PROCESS;
          grant_time = bench_time;
          report_start = 48'd0;
          report_beat = 0;
          grant_count++;
          start_report_check(int'(ctx_rsp_data[7:0]));
        end else begin
          buffer_state[current.buffer] = FREE;
          exp_refused++;
          last_release_time = bench_time;
        end
      end
    end
    if (!ctx_req_valid && !ctx_outstanding && !in_process && full_queue.size() > 0 && !ctrl_copy[2]) begin
      request_idle++;
      if (request_idle == REQUEST_LIMIT) begin
        fail($sformatf("no context request %0d cycles after a window was full and the lane idle", REQUEST_LIMIT));
      end
    end else begin
      request_idle = 0;
    end
  endfunction

  function automatic void check_truth(input int entry);
    int modcod;
    int freq;
    int phase;
    int mer;
    int truth_freq;
    int error;
    real centre;
    modcod = int'(actual_beats[0][23:17]);
    if (entry_word(entry, F_TRUTH_MODCOD) == NO_TRUTH || !entry_estimates(entry)) begin
      return;
    end
    truth_checked++;
    if (modcod != int'(entry_word(entry, F_TRUTH_MODCOD))) begin
      fail($sformatf("window %0d MODCOD 0x%02x decoded, 0x%02x sent", current.window, modcod,
                     entry_word(entry, F_TRUTH_MODCOD)));
      return;
    end
    freq = int'($signed(actual_beats[3][31:16]));
    phase = int'(actual_beats[3][15:0]);
    mer = int'($signed(actual_beats[2][31:16]));
    truth_freq = int'($signed(entry_word(entry, F_TRUTH_FREQ)));
    if (abs_int(freq - truth_freq) > FREQ_TOLERANCE) begin
      fail($sformatf("window %0d frequency %0d, true %0d, budget %0d", current.window, freq, truth_freq,
                     FREQ_TOLERANCE));
    end
    centre = real'(entry_word(entry, F_TRUTH_PHASE)) + real'(truth_freq - freq) * 449.5;
    error = wrap_phase(real'(phase) - centre);
    if (abs_int(error) > PHASE_TOLERANCE) begin
      fail($sformatf("window %0d phase %0d, true %0d at the centre, budget %0d", current.window, phase,
                     wrap_phase(centre), PHASE_TOLERANCE));
    end
    error = mer - int'($signed(entry_word(entry, F_TRUTH_ESN0)));
    if (abs_int(error) > MER_TOLERANCE) begin
      fail($sformatf("window %0d MER %0d/16 dB against Es/N0 %0d/16 dB", current.window, mer,
                     int'($signed(entry_word(entry, F_TRUTH_ESN0)))));
    end
  endfunction

  function automatic void observe_report();
    if (prev_rpt_valid && !prev_rpt_ready) begin
      if (!rpt_valid) begin
        fail("rpt_valid dropped before rpt_ready");
      end else if (rpt_data != prev_rpt_data || rpt_last != prev_rpt_last) begin
        fail($sformatf("report beat changed while stalled: 0x%08x to 0x%08x", prev_rpt_data, rpt_data));
      end
    end
    if (report_beat > 0 && !rpt_valid) begin
      fail($sformatf("rpt_valid low between beats %0d and %0d of a record", report_beat - 1, report_beat));
    end
    if (in_process && !rpt_valid && report_beat == 0 && bench_time - grant_time > 48'(REPORT_LIMIT)) begin
      fail($sformatf("no report %0d cycles after the grant", REPORT_LIMIT));
      grant_time = bench_time;
    end
    if (!rpt_valid) begin
      return;
    end
    if (!in_process) begin
      if (!prev_rpt_valid) begin
        fail("report with no granted window in process");
      end
      return;
    end
    if (report_beat == 0 && !prev_rpt_valid) begin
      report_start = bench_time;
    end
    if (!rpt_ready) begin
      return;
    end
    if (rpt_last != (report_beat == 5)) begin
      fail($sformatf("rpt_last %0d on beat %0d", rpt_last, report_beat));
    end
    if (expected_entry >= 0 && rpt_data != expected_beats[report_beat]) begin
      fail($sformatf("report beat %0d of window %0d (entry %0d, tag %0d): expected 0x%08x, actual 0x%08x",
                     report_beat, current.window, expected_entry, current.tag, expected_beats[report_beat],
                     rpt_data));
    end
    actual_beats[report_beat] = rpt_data;
    report_beat++;
    if (report_beat == 6) begin
      report_beat = 0;
      in_process = 1'b0;
      buffer_state[current.buffer] = FREE;
      last_release_time = bench_time;
      exp_windows++;
      report_count++;
      last_interval = int'(report_start - grant_time);
      $display("Report of window %0d, tag %0d, stamp 0x%012x: lock %0d, MODCOD 0x%02x, %0d cycles from grant",
               current.window, current.tag, current.stamp, actual_beats[0][24], actual_beats[0][23:17],
               last_interval);
      if (expected_entry >= 0) begin
        reports_checked++;
        last_locked = entry_locks(expected_entry);
        last_est_done = entry_estimates(expected_entry);
        if (last_locked) begin
          exp_locks++;
        end
        map_known = 1'b1;
        map_entry = expected_entry;
        check_truth(expected_entry);
      end else begin
        map_known = 1'b0;
      end
    end
  endfunction

  // Port checks and model updates, once an edge
  always @(posedge clk) begin : monitor
    if (!rst_n) begin
      if (reset_seen && reset_cycles > 0) begin
        if (sym_ready !== 1'b0) fail("sym_ready high during reset");
        if (ctx_req_valid !== 1'b0) fail("ctx_req_valid high during reset");
        if (rpt_valid !== 1'b0) fail("rpt_valid high during reset");
        if (cfg_ready !== 1'b0) fail("cfg_ready high during reset");
      end
      reset_seen = 1'b1;
      reset_cycles++;
      running_cycles = 0;
      reset_model();
    end else if (reset_seen) begin
      reset_cycles = 0;
      running_cycles++;
      if (running_cycles == 1 && sym_ready !== 1'b0) fail("sym_ready high in the first cycle after reset");
      if (running_cycles > 1 && sym_ready !== 1'b1) fail("sym_ready low out of reset");
      if (cfg_ready === 1'b1 && !cfg_valid) fail("cfg_ready without cfg_valid");
      if ($isunknown({ctx_req_valid, rpt_valid, cfg_ready})) fail("unknown control output");
      observe_symbol();
      observe_context();
      observe_report();
      prev_ctx_valid = ctx_req_valid;
      prev_ctx_ready = ctx_req_ready;
      prev_ctx_tag = ctx_req_tag;
      prev_rpt_valid = rpt_valid;
      prev_rpt_ready = rpt_ready;
      prev_rpt_data = rpt_data;
      prev_rpt_last = rpt_last;
    end
  end

  // Protocol checks, kept apart from the lane model. A lane raises no new
  // context request from a grant until the top has accepted the last beat of
  // that window's report, and every granted window gets exactly one record.
  always @(posedge clk) begin : protocol_monitor
    if (!rst_n) begin
      if (window_open) begin
        grants_cut++;
      end
      window_open = 1'b0;
      open_beats = 0;
      protocol_valid = 1'b0;
      protocol_ready = 1'b0;
    end else if (reset_seen) begin
      if (ctx_req_valid && !(protocol_valid && !protocol_ready) && window_open) begin
        fail($sformatf("ctx_req_valid raised before the report of tag %0d was accepted (%0d of 6 beats taken)",
                       open_tag, open_beats));
      end
      if (ctx_req_valid && ctx_req_ready) begin
        requested_tag = ctx_req_tag;
      end
      if (ctx_rsp_valid && ctx_rsp_data[31]) begin
        if (window_open) begin
          fail($sformatf("grant while the window of tag %0d is still unreported", open_tag));
        end
        window_open = 1'b1;
        open_tag = requested_tag;
        open_beats = 0;
        grants_seen++;
      end
      if (rpt_valid && rpt_ready) begin
        if (!window_open) begin
          fail($sformatf("report beat 0x%08x while no granted window awaits its report", rpt_data));
        end else begin
          if (open_beats == 0 && rpt_data[31:25] != open_tag) begin
            fail($sformatf("report tag: expected %0d (granted), actual %0d", open_tag, rpt_data[31:25]));
          end
          open_beats++;
          if (rpt_last) begin
            if (open_beats != 6) begin
              fail($sformatf("report record of %0d beats", open_beats));
            end
            window_open = 1'b0;
            records_seen++;
          end
        end
      end
      protocol_valid = ctx_req_valid;
      protocol_ready = ctx_req_ready;
    end
  end

  // Configuration bus

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, input int limit, input bit keep = 1'b0);
    int waited;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    waited = 0;
    read_value = 32'd0;
    forever begin
      @(posedge clk);
      waited++;
      if (cfg_ready === 1'b1) begin
        read_value = cfg_rdata;
        break;
      end
      if (waited >= limit) begin
        fail($sformatf("no cfg_ready %0d cycles after a %s of 0x%02x", limit, write ? "write" : "read", address));
        break;
      end
    end
    #(drive_delay);
    if (!keep) begin
      cfg_random = next_random(cfg_random);
      cfg_valid = 1'b0;
      cfg_write = cfg_random[0];
      cfg_addr = cfg_random[15:8];
      cfg_wdata = next_random(cfg_random);
    end
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused, CFG_LIMIT);
    case (address)
      R_CTRL: ctrl_copy = value & 32'h7;
      R_LOCK_THRESHOLD: threshold_copy = value & 32'hFFFF;
      R_MAP_ADDR: map_addr_copy = value[8:0];
      default: ;
    endcase
  endtask

  task automatic cfg_read_register(input logic [7:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'd0, value, CFG_LIMIT);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_read_register(address, value);
    registers_checked++;
    if (value !== expected) begin
      fail($sformatf("%s (0x%02x): expected 0x%08x, actual 0x%08x", name, address, expected, value));
    end
  endtask

  task automatic check_counters();
    check_register(R_DROPPED, 32'(exp_dropped), "DROPPED");
    check_register(R_REFUSED, 32'(exp_refused), "REFUSED");
    check_register(R_WINDOWS, 32'(exp_windows), "WINDOWS");
    check_register(R_LOCKS, 32'(exp_locks), "LOCKS");
  endtask

  task automatic check_status();
    check_register(R_STATUS, expected_status(), "STATUS");
  endtask

  // Reads of MAP_DATA, back to back, compared with the model's map. A wrong
  // map is one mismatch, so that the error limit still lets the next reports
  // be seen.
  task automatic check_map(input int first, input int count, input int limit = CFG_LIMIT);
    logic [31:0] value;
    logic [31:0] expected;
    int differ;
    string first_difference;
    differ = 0;
    cfg_write_register(R_MAP_ADDR, 32'(first));
    for (int n = 0; n < count; n++) begin
      cfg_access(1'b0, R_MAP_DATA, 32'd0, value, limit, n < count - 1);
      if (map_known) begin
        expected = map_data[map_entry * MAP_WORDS + int'(map_addr_copy)];
        map_words_checked++;
        if (value !== expected) begin
          if (differ == 0) begin
            first_difference = $sformatf("at %0d expected 0x%08x, actual 0x%08x", map_addr_copy, expected, value);
          end
          differ++;
        end
      end
      map_addr_copy = map_addr_copy + 9'd1;
    end
    if (differ > 0) begin
      fail($sformatf("MAP_DATA after entry %0d: %0d of %0d words differ, first %s", map_entry, differ, count,
                     first_difference));
    end
    check_register(R_MAP_ADDR, {23'd0, map_addr_copy}, "MAP_ADDR after MAP_DATA reads");
  endtask

  // Sweep length from the ports against SWEEP_CYCLES, after a report
  task automatic check_sweep();
    logic [31:0] value;
    cfg_read_register(R_SWEEP_CYCLES, value);
    sweep_register = int'(value);
    registers_checked++;
    if (value == 32'd0 || value > 32'(SWEEP_LIMIT)) begin
      fail($sformatf("SWEEP_CYCLES %0d outside 1 to %0d", value, SWEEP_LIMIT));
    end
    if (int'(value) > last_interval) begin
      fail($sformatf("SWEEP_CYCLES %0d longer than the %0d cycles from grant to report", value, last_interval));
    end
    if (last_est_done) begin
      if (last_interval - int'(value) > EST_LIMIT + PEAK_SLACK) begin
        fail($sformatf("estimation took %0d cycles", last_interval - int'(value)));
      end
      if (last_interval - int'(value) > est_figure) begin
        est_figure = last_interval - int'(value);
      end
    end else begin
      if (last_interval - int'(value) > PEAK_SLACK) begin
        fail($sformatf("grant to report %0d cycles, SWEEP_CYCLES %0d", last_interval, value));
      end
      if (last_interval > sweep_figure) begin
        sweep_figure = last_interval;
      end
    end
  endtask

  task automatic read_datapaths();
    logic [31:0] value;
    cfg_read_register(R_DATAPATHS, value);
    registers_checked++;
    datapaths_figure = int'(value);
    if (value != 32'(DATAPATHS_EXPECTED)) begin
      fail($sformatf("DATAPATHS: expected %0d (the default), actual %0d", DATAPATHS_EXPECTED, value));
    end
  endtask

  // Sequencing

  task automatic wait_until_reports(input int count, input int limit = 2 * REPORT_LIMIT);
    int waited;
    waited = 0;
    while (report_count < count) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("waited %0d cycles for report %0d", limit, count));
        break;
      end
    end
  endtask

  task automatic wait_until_grants(input int count, input int limit = 2 * REPORT_LIMIT);
    int waited;
    waited = 0;
    while (grant_count < count) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("waited %0d cycles for grant %0d", limit, count));
        break;
      end
    end
  endtask

  task automatic wait_until_captures(input int count);
    int waited;
    waited = 0;
    while (capture_count < count) begin
      next_cycle();
      waited++;
      if (waited > 4 * REPORT_LIMIT) begin
        fail($sformatf("waited for capture %0d", count));
        break;
      end
    end
  endtask

  task automatic wait_stream_idle();
    while (stream_queue.size() > 0 || stream_busy) begin
      next_cycle();
    end
    next_cycle();
  endtask

  task automatic wait_free_buffer();
    int waited;
    waited = 0;
    while ((buffer_state[0] != FREE && buffer_state[1] != FREE) || filling >= 0 || stream_busy
           || stream_queue.size() > 0) begin
      next_cycle();
      waited++;
      if (waited > 2 * REPORT_LIMIT) begin
        fail("waited for a free buffer");
        break;
      end
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (in_process || ctx_outstanding || full_queue.size() > 0 || filling >= 0 || stream_busy
           || stream_queue.size() > 0) begin
      next_cycle();
      waited++;
      if (waited > 4 * REPORT_LIMIT) begin
        fail("waited for the lane to go idle");
        break;
      end
    end
    repeat (SETTLE_CYCLES) next_cycle();
  endtask

  task automatic send(input int window, input int tag, input int count = WINDOW_LENGTH, input bit start = 1'b1,
                      input int first = 0);
    stream_queue.push_back('{window: window, tag: tag, first: first, count: count, start: start, at_release: 1'b0});
  endtask

  task automatic respond(input bit grant, input int reason, input int threshold);
    response_queue.push_back('{grant: grant, reason: reason, threshold: threshold});
  endtask

  // Reset with an optional window and register read in the first cycle after it
  task automatic apply_reset(input int cycles_low, input int first_window = -1, input int first_tag = 0,
                             input int first_register = -1, input logic [31:0] first_value = 32'd0);
    logic [31:0] value;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    repeat (cycles_low) next_cycle();
    if (first_window >= 0) begin
      while (stream_queue.size() > 0 || stream_busy) begin
        next_cycle();
      end
      stream_queue.push_back('{window: first_window, tag: first_tag, first: 0, count: WINDOW_LENGTH, start: 1'b1,
                               at_release: 1'b1});
    end
    release_cycle = cycles + 1;
    next_cycle();
    rst_n = 1'b1;
    if (first_register >= 0) begin
      cfg_access(1'b0, 8'(first_register), 32'd0, value, CFG_LIMIT);
      registers_checked++;
      if (value !== first_value) begin
        fail($sformatf("register 0x%02x in the first cycle after reset: expected 0x%08x, actual 0x%08x",
                       first_register, first_value, value));
      end
    end

    // Send the window again if its start was not taken, so that the test goes on
    if (first_window >= 0) begin
      while (cycles <= release_cycle + 2) begin
        next_cycle();
      end
      if (filling < 0 || fill.tag != first_tag) begin
        fail($sformatf("start symbol held from the first cycle after reset not taken (window %0d, tag %0d)",
                       first_window, first_tag));
        while (stream_queue.size() > 0 || stream_busy) begin
          next_cycle();
        end
        send(first_window, first_tag);
      end
    end
  endtask

  task automatic finish_bench();
    @(negedge clk);
    if (window_open) begin
      fail($sformatf("granted window of tag %0d never reported", open_tag));
    end
    if (grants_seen != records_seen + grants_cut) begin
      fail($sformatf("%0d grants, %0d report records and %0d windows cut by a reset", grants_seen, records_seen,
                     grants_cut));
    end
    $display("Protocol: %0d grants, %0d report records, %0d windows cut by a reset", grants_seen, records_seen,
             grants_cut);
    $display("Checked %0d reports, %0d score map words, %0d register reads, %0d reports against the true carrier",
             reports_checked, map_words_checked, registers_checked, truth_checked);
    if (datapaths_figure > 0) begin
      $display("FIGURE datapaths %0d", datapaths_figure);
    end
    if (sweep_figure > 0) begin
      $display("FIGURE sweep_cycles %0d", sweep_figure);
      if (datapaths_figure > 0 && sweep_figure * datapaths_figure > SWEEP_WORK_LIMIT) begin
        fail($sformatf("sweep_cycles * datapaths = %0d, limit %0d", sweep_figure * datapaths_figure,
                       SWEEP_WORK_LIMIT));
      end
    end
    if (est_figure > 0) begin
      $display("FIGURE est_cycles %0d", est_figure);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Register reset values, masks, read-only and unmapped addresses
  task automatic check_registers();
    logic [31:0] value;
    check_register(R_CTRL, 32'h3, "CTRL reset");
    check_register(R_STATUS, 32'h0, "STATUS reset");
    check_register(R_LOCK_THRESHOLD, 32'h1C, "LOCK_THRESHOLD reset");
    check_counters();
    check_register(R_MAP_ADDR, 32'h0, "MAP_ADDR reset");
    check_register(R_SWEEP_CYCLES, 32'h0, "SWEEP_CYCLES reset");
    read_datapaths();

    cfg_write_register(R_LOCK_THRESHOLD, 32'hA5A5_C3E1);
    check_register(R_LOCK_THRESHOLD, 32'h0000_C3E1, "LOCK_THRESHOLD bits 15:0");
    cfg_write_register(R_LOCK_THRESHOLD, 32'h0000_3C1E);
    check_register(R_LOCK_THRESHOLD, 32'h0000_3C1E, "LOCK_THRESHOLD");
    cfg_write_register(R_MAP_ADDR, 32'hFFFF_FEAB);
    check_register(R_MAP_ADDR, 32'h0000_00AB, "MAP_ADDR bits 8:0");
    cfg_write_register(R_MAP_ADDR, 32'h0000_0154);
    check_register(R_MAP_ADDR, 32'h0000_0154, "MAP_ADDR");
    cfg_write_register(R_CTRL, 32'hFFFF_FFF8);
    check_register(R_CTRL, 32'h0, "CTRL bits 2:0 cleared");
    cfg_write_register(R_CTRL, 32'hFFFF_FFFF);
    check_register(R_CTRL, 32'h7, "CTRL bits 2:0 set");
    cfg_write_register(R_CTRL, 32'h5);
    check_register(R_CTRL, 32'h5, "CTRL");

    // Read-only and unmapped writes change nothing
    for (int address = 1; address < 11; address++) begin
      if (address != 2 && address != 7) begin
        cfg_access(1'b1, 8'(address), 32'hFFFF_FFFF, value, CFG_LIMIT);
      end
    end
    cfg_access(1'b1, 8'h10, 32'hFFFF_FFFF, value, CFG_LIMIT);
    cfg_access(1'b1, 8'h42, 32'hFFFF_FFFF, value, CFG_LIMIT);
    cfg_access(1'b1, 8'h7F, 32'hFFFF_FFFF, value, CFG_LIMIT);
    check_register(R_CTRL, 32'h5, "CTRL after writes elsewhere");
    check_register(R_STATUS, 32'h0, "STATUS after a write");
    check_register(R_LOCK_THRESHOLD, 32'h3C1E, "LOCK_THRESHOLD after writes elsewhere");
    check_counters();
    check_register(R_MAP_ADDR, 32'h0154, "MAP_ADDR after writes elsewhere");
    check_register(R_SWEEP_CYCLES, 32'h0, "SWEEP_CYCLES after a write");
    check_register(R_DATAPATHS, 32'(DATAPATHS_EXPECTED), "DATAPATHS after a write");
    check_register(8'h0B, 32'h0, "unmapped 0x0B");
    check_register(8'h0F, 32'h0, "unmapped 0x0F");
    check_register(8'h10, 32'h0, "unmapped 0x10");
    check_register(8'h42, 32'h0, "unmapped 0x42");
    check_register(8'h7F, 32'h0, "unmapped 0x7F");

    cfg_write_register(R_CTRL, 32'h3);
    cfg_write_register(R_LOCK_THRESHOLD, 32'h1C);
    cfg_write_register(R_MAP_ADDR, 32'h0);
  endtask

  // Tests

  // R1 and R2: -10 dB windows a quarter and a half bin off, both polarities,
  // bit for bit against the model and within the budget against the truth
  task automatic test_acquire();
    int windows [7];
    int thresholds [7];
    windows = '{W_QUARTER_BELOW, W_QUARTER_ABOVE, W_HALF_DOWN, W_CENTRE, W_HALF_UP, W_MINUS_EIGHT, W_STRONG};
    thresholds = '{0, 0, 0, 0, 0, 20, 0};
    thresholds[4] = int'(entry_word(E_HALF_UP_EDGE, F_THRESHOLD));
    apply_reset(4);
    gap_level = 1;
    rpt_mode = 3;
    ctx_delay_limit = 12;
    read_datapaths();
    for (int n = 0; n < 7; n++) begin
      wait_free_buffer();
      respond(1'b1, 0, thresholds[n]);
      send(windows[n], 10 + n * 13);
      if (n == 0) begin
        wait_until_grants(1);
        ctx_early_ready = 1'b1;
      end
      if (n >= 1) begin
        wait_until_reports(n);
        check_sweep();
      end
    end
    wait_until_reports(7);
    check_sweep();
    check_map(0, MAP_WORDS);
    check_counters();
    check_status();
  endtask

  // R2: both polarities of several codewords at -10 dB, with heavy gaps in
  // the stream and carrier thresholds that leave the lock unchanged
  task automatic test_polarity();
    int windows [5];
    windows = '{W_POLARITY_A, W_POLARITY_B, W_POLARITY_C, W_POLARITY_D, W_HALF_DOWN};
    apply_reset(2);
    gap_level = 2;
    rpt_mode = 1;
    ctx_delay_limit = 30;
    read_datapaths();
    for (int n = 0; n < 5; n++) begin
      wait_free_buffer();
      respond(1'b1, 0, n == 2 ? 28 : 0);
      send(windows[n], 100 + n);
      if (n >= 1) begin
        wait_until_reports(n);
        check_sweep();
        check_status();
      end
    end
    wait_until_reports(5);
    check_sweep();
    check_map(0, 64);
    check_map(128, 128);
    check_counters();
  endtask

  // R4 and R7: sweep length, DATAPATHS, and stored scores at full scale, with
  // noise alone and at the smallest scale
  task automatic test_scores();
    apply_reset(3);
    gap_level = 0;
    rpt_mode = 0;
    ctx_delay_limit = 3;
    read_datapaths();

    send(W_NOISE, 1);
    wait_until_reports(1);
    check_sweep();
    check_map(0, MAP_WORDS);

    send(W_NOISE_FULL, 2);
    wait_until_reports(2);
    check_sweep();
    check_map(0, MAP_WORDS);

    gap_level = 2;
    send(W_HEADER_FULL, 3);
    wait_until_reports(3);
    check_sweep();
    check_map(0, MAP_WORDS);

    // All zero, then a noise-free header: ties, zero curvature and the
    // largest MER
    gap_level = 0;
    send(W_ZERO, 4);
    send(W_CLEAN, 5);
    wait_until_reports(4);
    check_sweep();
    wait_until_reports(5);
    check_sweep();
    check_map(0, 64);
    check_map(128, 128);
    check_map(510, 4);
    check_counters();

    // Pieces of a header at amplitude 1, with small scores: an interpolation
    // that rounds on its last bit, then carrier thresholds at the lock's edge
    // and one above it
    send(W_ROUNDING_PIECE, 6);
    wait_until_reports(6);
    check_sweep();
    check_map(0, 64);
    respond(1'b1, 0, int'(entry_word(E_PIECE_EDGE, F_THRESHOLD)));
    send(W_EDGE_PIECE, 7);
    wait_until_reports(7);
    check_sweep();
    respond(1'b1, 0, int'(entry_word(E_PIECE_ABOVE_EDGE, F_THRESHOLD)));
    send(W_EDGE_PIECE, 8);
    wait_until_reports(8);
    check_sweep();
    check_map(0, MAP_WORDS);

    // Pilots that cancel: S1 is 0 with S2 above 0, the lowest MER
    send(W_CANCELLED, 9);
    wait_until_reports(9);
    check_sweep();
    check_map(0, 64);
    check_map(128, 128);
    check_counters();
  endtask

  // Search of release 1.1. The first nine windows are -10 dB headers that
  // release 1.0 decodes wrong: quarter-turn and sidelobe aliases, bit 5, the
  // outer hypotheses and a carrier exactly between two first-stage steps.
  // Then come its corners: the fine winner at either end of the second
  // stage, m-, m0 and m+ equal, and magnitudes up to bit 14. The last seven
  // hold the outer rule: two carriers beyond the outer centres that a zero
  // neighbour decodes wrong, inward deltas of 31 and 32 and a large outward
  // one, and then a tie of two pair figures and the best pair at s = 20.
  // Each map is read back whole before the next window is granted.
  task automatic test_modcod();
    int windows [20];
    int thresholds [20];
    windows = '{W_QUARTER_TURN_A, W_QUARTER_TURN_B, W_BIT5_ALIAS, W_SIDELOBE_A, W_SIDELOBE_B, W_OUTER_LOW,
                W_OUTER_HIGH, W_OUTER_HIGH_ALIAS, W_BETWEEN_STEPS, W_NOISE_FINE_TOP, W_NOISE_FINE_BOTTOM,
                W_FLAT_REFINEMENT, W_WIDE_LEVELS, W_BEYOND_LOW, W_BEYOND_HIGH, W_OUTER_CENTRE, W_OUTER_INWARD_32,
                W_NOISE_OUTWARD, W_PAIR_TIE, W_LAST_PAIR};
    thresholds = '{0, 0, 28, 0, 0, 0, 28, 0, 0, 16, 16, 0, 0, 0, 28, 0, 0, 16, 0, 0};
    apply_reset(3);
    gap_level = 1;
    rpt_mode = 1;
    ctx_delay_limit = 5;
    read_datapaths();
    for (int n = 0; n < 20; n++) begin
      respond(1'b1, 0, thresholds[n]);
      send(windows[n], 60 + n);
      wait_until_reports(n + 1);
      check_sweep();
      check_map(0, MAP_WORDS);
    end
    check_counters();
    check_status();
  endtask

  // Capture, context and register behaviour
  task automatic test_control();
    int requests;
    apply_reset(5, -1, 0, int'(R_CTRL), 32'h3);
    gap_level = 1;
    rpt_mode = 1;
    ctx_delay_limit = 6;
    check_registers();

    // Disabled lane: the window is discarded and not counted
    cfg_write_register(R_CTRL, 32'h2);
    send(W_NOISE, 3);
    wait_stream_idle();
    repeat (REQUEST_LIMIT) next_cycle();
    check_status();
    check_counters();
    cfg_write_register(R_CTRL, 32'h3);

    // Refusals of each reason release the window
    respond(1'b0, 1, 8'h40);
    respond(1'b0, 2, 0);
    respond(1'b0, 3, 8'hFF);
    send(W_NOISE, 4);
    send(W_ZERO, 5);
    send(W_CLEAN, 6);
    wait_idle();
    check_counters();
    check_status();

    // Both buffers occupied: a new window is dropped and its symbols ignored
    ctx_hold = 1'b1;
    send(W_STRONG, 7);
    send(W_QUARTER_ABOVE, 8);
    wait_until_captures(5);
    repeat (SETTLE_CYCLES) next_cycle();
    check_status();
    send(W_NOISE, 9);
    wait_stream_idle();
    check_status();
    check_counters();

    // Est disabled on a locked window, then a carrier threshold that blocks
    // the lock. MAP_DATA waits for the window in process.
    cfg_write_register(R_CTRL, 32'h1);
    respond(1'b1, 0, 0);
    respond(1'b1, 0, 200);
    ctx_hold = 1'b0;
    wait_until_grants(1);
    ctx_hold = 1'b1;
    repeat (2000) next_cycle();
    check_status();
    check_map(300, 1, REPORT_LIMIT);
    if (report_count != 1) begin
      fail("MAP_DATA answered while a granted window was in process");
    end
    check_sweep();
    check_map(0, 4);
    check_map(190, 4);
    cfg_write_register(R_CTRL, 32'h3);
    ctx_hold = 1'b0;
    wait_until_reports(2);
    check_sweep();
    check_counters();

    // A start in mid-capture restarts the buffer and counts the partial window
    send(W_ZERO, 20, 1023);
    send(W_NOISE, 21);
    wait_until_grants(3);
    repeat (1000) next_cycle();
    check_status();

    // Map hold: the next full window waits until the hold is cleared, and
    // the map keeps the last window's scores
    send(W_ZERO, 22);
    wait_until_captures(7);
    cfg_write_register(R_CTRL, 32'h7);
    wait_until_reports(3);
    requests = request_count;
    repeat (3 * REQUEST_LIMIT) next_cycle();
    if (request_count != requests || ctx_req_valid) begin
      fail("context request under map hold");
    end
    check_status();
    check_map(0, 16);
    check_map(448, 64);

    // Capture goes on under map hold. The window in buffer 1 is now the older
    // one and must be asked for first.
    respond(1'b1, 0, 0);
    respond(1'b0, 3, 0);
    send(W_CLEAN, 25);
    wait_until_captures(8);
    repeat (SETTLE_CYCLES) next_cycle();
    check_status();
    cfg_write_register(R_CTRL, 32'h3);
    wait_until_reports(4);
    check_sweep();
    wait_idle();
    check_counters();

    // The register threshold when the context gives none: one above the
    // window's edge, then the top of its range
    cfg_write_register(R_LOCK_THRESHOLD, entry_word(E_HALF_UP_ABOVE_EDGE, F_THRESHOLD));
    send(W_HALF_UP, 23);
    wait_until_reports(5);
    check_sweep();
    cfg_write_register(R_LOCK_THRESHOLD, 32'hFFFF);
    send(W_STRONG, 24);
    wait_until_reports(6);

    // Every score equal: best * 8,192 equals 16 * sum, which must not lock,
    // while a carrier threshold of 15 does
    cfg_write_register(R_LOCK_THRESHOLD, 32'd16);
    send(W_SINGLE, 26);
    wait_until_reports(7);
    respond(1'b1, 0, 15);
    send(W_SINGLE, 27);
    wait_until_reports(8);
    check_counters();
    check_status();
    if (grant_count != 8) begin
      fail($sformatf("%0d grants, expected 8", grant_count));
    end
  endtask

  // Resets alone in mid-traffic, first-cycle transfers and the time base
  task automatic test_reset();
    int sweep;
    int grants;
    int reports;
    apply_reset(4, W_NOISE, 40, int'(R_LOCK_THRESHOLD), 32'h1C);
    gap_level = 1;
    rpt_mode = 1;
    ctx_delay_limit = 8;
    read_datapaths();

    // An extra time_sync puts the lane's copy out of step until T mod 65,536
    // next reaches 2. The stamps follow the rule in both states.
    extra_sync_time = 48'd20000;
    extra_sync_armed = 1'b1;
    wait_until_grants(1);
    while (bench_time < 48'd25000) next_cycle();
    send(W_NOISE_FULL, 41);
    wait_until_reports(2);
    check_sweep();
    sweep = sweep_register;
    extra_sync_armed = 1'b0;
    while (bench_time < 48'd66000) next_cycle();
    send(W_CLEAN, 42);
    wait_until_reports(3);
    check_sweep();

    // Give every counter and register a value that the reset must clear
    respond(1'b0, 2, 0);
    send(W_ZERO, 49);
    send(W_ZERO, 50, 300);
    send(W_NOISE, 48);
    wait_until_grants(4);
    cfg_write_register(R_LOCK_THRESHOLD, 32'h1234);
    cfg_write_register(R_MAP_ADDR, 32'h155);
    cfg_write_register(R_CTRL, 32'h5);
    check_counters();
    repeat (sweep / 2) next_cycle();

    // Reset in mid-sweep, with a new window and a register read in the
    // first cycle after it
    apply_reset(3, W_CLEAN, 43, int'(R_CTRL), 32'h3);
    check_register(R_LOCK_THRESHOLD, 32'h1C, "LOCK_THRESHOLD after reset");
    check_register(R_MAP_ADDR, 32'h0, "MAP_ADDR after reset");
    check_register(R_SWEEP_CYCLES, 32'h0, "SWEEP_CYCLES after reset");
    check_counters();
    check_status();
    grants = grant_count;
    reports = report_count;
    wait_until_grants(grants + 1);
    repeat (sweep + COARSE_RESET_CYCLES) next_cycle();
    if (report_count != reports) begin
      fail("the estimation ended before the reset meant for it");
    end

    // Reset in the coarse stage. The window after it is estimated over the
    // registers that have no reset, and its report and map are compared.
    $display("Reset %0d cycles after the grant of tag 43", bench_time - grant_time);
    apply_reset(2, W_HEADER_FULL, 44, int'(R_WINDOWS), 32'h0);
    reports = report_count;
    wait_until_reports(reports + 1);
    check_sweep();
    check_map(0, MAP_WORDS);

    // Reset in the fine stage, and the same for the window after it
    grants = grant_count;
    reports = report_count;
    send(W_STRONG, 51);
    wait_until_grants(grants + 1);
    repeat (sweep + FINE_RESET_CYCLES) next_cycle();
    if (report_count != reports) begin
      fail("the estimation ended before the reset meant for its fine stage");
    end
    $display("Reset %0d cycles after the grant of tag 51", bench_time - grant_time);
    apply_reset(3, W_POLARITY_C, 52, int'(R_LOCKS), 32'h0);
    reports = report_count;
    wait_until_reports(reports + 1);
    check_sweep();
    check_map(0, MAP_WORDS);
    check_counters();

    // Reset while a report is stalled and a capture is under way
    rpt_mode = 2;
    send(W_ZERO, 53);
    wait_until_grants(grant_count + 1);
    while (!rpt_valid) next_cycle();
    repeat (50) next_cycle();
    send(W_NOISE, 45, 700);
    repeat (400) next_cycle();
    apply_reset(6, W_ZERO, 46, int'(R_DROPPED), 32'h0);
    rpt_mode = 1;
    reports = report_count;
    wait_stream_idle();
    send(W_NOISE, 47);
    wait_until_reports(reports + 1);
    check_sweep();
    wait_until_reports(reports + 2);
    check_sweep();
    check_counters();
    check_map(0, 32);
  endtask

  // Start-up
  initial begin : main
    string test_name;
    errors = 0;
    reports_checked = 0;
    map_words_checked = 0;
    registers_checked = 0;
    truth_checked = 0;
    sweep_figure = 0;
    est_figure = 0;
    datapaths_figure = 0;
    sweep_register = 0;
    cycles = 0;
    rst_n = 1'b0;
    release_cycle = -1;
    time_sync = 1'b0;
    sym_valid = 1'b0;
    sym_data = 16'd0;
    sym_tag = 7'd0;
    sym_start = 1'b0;
    sym_window = -1;
    sym_position = -1;
    ctx_req_ready = 1'b0;
    ctx_rsp_valid = 1'b0;
    ctx_rsp_data = 32'd0;
    rpt_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    bench_time = 48'd0;
    lane_time = 48'd0;
    sync_registered = 1'b0;
    extra_sync_armed = 1'b0;
    extra_sync_time = 48'd0;
    last_release_time = 48'd0;
    stream_busy = 1'b0;
    gap_level = 0;
    stream_random = 32'h1234_5679;
    ctx_random = 32'h0BAD_CAFE;
    rpt_random = 32'h5EED_0001;
    cfg_random = 32'h00C0_FFEE;
    ctx_hold = 1'b0;
    ctx_early_ready = 1'b0;
    ctx_delay_limit = 4;
    ctx_phase = 0;
    ctx_wait = 0;
    ctx_answer = '{grant: 1'b1, reason: 0, threshold: 0};
    rpt_mode = 0;
    last_beat_wait = 0;
    in_process = 1'b0;
    expected_entry = -1;
    report_count = 0;
    grant_count = 0;
    capture_count = 0;
    request_count = 0;
    last_interval = 0;
    last_est_done = 1'b0;
    last_locked = 1'b0;
    grant_time = 48'd0;
    report_start = 48'd0;
    map_known = 1'b0;
    map_entry = 0;
    reset_seen = 1'b0;
    reset_cycles = 0;
    running_cycles = 0;
    window_open = 1'b0;
    requested_tag = 7'd0;
    open_tag = 7'd0;
    open_beats = 0;
    grants_seen = 0;
    records_seen = 0;
    grants_cut = 0;
    protocol_valid = 1'b0;
    protocol_ready = 1'b0;
    reset_model();

    $readmemh("tests/cases/lane_windows.hex", window_data);
    $readmemh("tests/cases/lane_expect.hex", entry_data);
    $readmemh("tests/cases/lane_maps.hex", map_data);
    for (int entry = 0; entry < ENTRY_COUNT; entry++) begin
      if (entry_word(entry, F_MAGIC) !== (ENTRY_MAGIC | 32'(entry))) begin
        fail($sformatf("entry %0d of tests/cases/lane_expect.hex is out of step with the bench", entry));
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "acquire";
    end
    $display("Test %s", test_name);
    next_cycle();
    case (test_name)
      "acquire": test_acquire();
      "polarity": test_polarity();
      "scores": test_scores();
      "control": test_control();
      "reset": test_reset();
      "modcod": test_modcod();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (2 * REQUEST_LIMIT) next_cycle();
    finish_bench();
  end

endmodule
