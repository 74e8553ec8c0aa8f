// Self-checking testbench of dacnis_acq, driven by the command lists of model/make_top_cases.py
`timescale 1ns/1ps

module dacnis_acq_tb;

  import dacnis_acq_tb_pkg::*;

  localparam int PROGRAM_LINES = 8192;
  localparam int WINDOWS = 16;
  localparam int ENTRIES = 12288;
  localparam int SLOTS = 32;
  localparam longint DEFAULT_WATCHDOG = 4000000;
  localparam int ERROR_LIMIT = 20;

  // core reset phases as seen at the ports
  localparam int CORE_BOOT = 0;
  localparam int CORE_RUN = 1;
  localparam int CORE_ENTERING = 2;
  localparam int CORE_RESET = 3;
  localparam int CORE_LEAVING = 4;

  // clocks
  real clk_period_ns = 8.695;
  real pclk_period_ns = 20.0;
  real pclk_phase_ns = 7.3;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ports
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [3:0]  sym_valid = '0;
  logic [3:0]  sym_ready;
  logic [15:0] sym_data [4];
  logic [6:0]  sym_tag [4];
  logic [3:0]  sym_start = '0;
  logic        log_tvalid;
  logic        log_tready = 1'b0;
  logic [63:0] log_tdata;
  logic        log_tlast;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  dacnis_acq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sym0_valid   (sym_valid[0]),
    .sym0_ready   (sym_ready[0]),
    .sym0_data    (sym_data[0]),
    .sym0_tag     (sym_tag[0]),
    .sym0_start   (sym_start[0]),
    .sym1_valid   (sym_valid[1]),
    .sym1_ready   (sym_ready[1]),
    .sym1_data    (sym_data[1]),
    .sym1_tag     (sym_tag[1]),
    .sym1_start   (sym_start[1]),
    .sym2_valid   (sym_valid[2]),
    .sym2_ready   (sym_ready[2]),
    .sym2_data    (sym_data[2]),
    .sym2_tag     (sym_tag[2]),
    .sym2_start   (sym_start[2]),
    .sym3_valid   (sym_valid[3]),
    .sym3_ready   (sym_ready[3]),
    .sym3_data    (sym_data[3]),
    .sym3_tag     (sym_tag[3]),
    .sym3_start   (sym_start[3]),
    .log_tvalid   (log_tvalid),
    .log_tready   (log_tready),
    .log_tdata    (log_tdata),
    .log_tlast    (log_tlast),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench state
  string       test_name = "registers";
  logic [191:0] program_memory [PROGRAM_LINES];
  logic [15:0] window_memory [WINDOWS * 1024];
  int          errors = 0;
  longint      cycle = 0;
  longint      epoch_base [64];
  int          epoch = 0;
  int          core_state = CORE_BOOT;
  int          core_edges = 0;
  longint      watchdog_cycles = DEFAULT_WATCHDOG;
  int          torn_records = 0;
  bit          finished = 1'b0;

  // scoreboard of windows
  int          entry_count = 0;
  int          entry_lane [ENTRIES];
  longint      entry_start [ENTRIES];
  longint      entry_stamp [ENTRIES];
  int          entry_expect [ENTRIES];
  int          entry_window [ENTRIES];
  int          entry_tag [ENTRIES];
  int          entry_length [ENTRIES];
  int          entry_gaps [ENTRIES];
  logic [63:0] entry_beat1 [ENTRIES];
  logic [63:0] entry_beat2 [ENTRIES];
  bit          entry_sent [ENTRIES];
  bit          entry_received [ENTRIES];
  int          lane_queue [4][ENTRIES];
  int          queue_head [4];
  int          queue_tail [4];
  int          driven [4];
  int          slot_window [SLOTS];
  logic [63:0] slot_beat1 [SLOTS];
  logic [63:0] slot_beat2 [SLOTS];

  // log sink state
  int          ready_mode = READY_LOW;
  int          ready_percent = 100;
  int          ready_beats = 0;
  int          beat_index = 0;
  logic [63:0] record_beats [3];
  bit          held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          records = 0;
  int          epoch_first_record = 0;
  int          beats_taken = 0;
  int          record_lane [ENTRIES];
  int          locked_records [4];
  int          lane_records [4];
  longint      last_stamp [4];
  logic [31:0] sink_random = 32'h1234_5678;

  // races on the shared SRAMs
  longint      beat0_cycle = 0;
  longint      record_cycle [4];
  int          record_epoch [4];
  longint      calibration [4];
  bit          calibrated = 1'b0;
  int          clears = 0;
  int          clears_waited = 0;
  int          clears_before = 0;
  int          clears_after = 0;
  int          aimed_resets = 0;
  int          resets_inside = 0;
  int          reset_lane = 0;
  int          reset_offset = 0;
  bit          reset_before_edge = 1'b0;
  bit          carrier_new = 1'b0;
  bit          bin_new = 1'b0;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t, cycle %0d: %s", $time, current_cycle(), message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d records received, %0d torn, %0d log beats, %0d cycles", records, torn_records, beats_taken, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: the run did not end within %0d cycles", watchdog_cycles);
      errors++;
      finish_run();
    end
  end

  // Index of the present cycle, counted from the first cycle of sym_ready
  // after the last core reset
  function automatic longint current_cycle();
    if (core_state == CORE_RUN || core_state == CORE_ENTERING)
      return cycle - epoch_base[epoch];
    return -1;
  endfunction

  // The bench drives and samples every port on the falling edges, half a
  // cycle away from the edges at which the design samples and updates them.

  // Core reset as seen at the ports. The synchronizer delays entry and
  // release by a few edges, so every sym_ready falls together within four
  // cycles of rst_n falling and rises together within five of its release.
  always @(negedge clk) begin
    case (core_state)
      CORE_BOOT: begin
        if (rst_n) begin
          core_state = CORE_LEAVING;
          core_edges = 0;
        end else begin
          core_edges++;
          if (core_edges > 4 && (sym_ready != 4'h0 || log_tvalid))
            fail($sformatf("sym_ready %b, log_tvalid %b in the power-on reset", sym_ready, log_tvalid));
        end
      end
      CORE_RUN: begin
        if (!rst_n) begin
          core_state = CORE_ENTERING;
          core_edges = 0;
        end else if (sym_ready != 4'hF)
          fail($sformatf("sym_ready is %b out of reset", sym_ready));
      end
      CORE_ENTERING: begin
        core_edges++;
        if (sym_ready == 4'h0) begin
          core_state = CORE_RESET;
          if (log_tvalid)
            fail("log_tvalid high in core reset");
        end else if (sym_ready != 4'hF)
          fail($sformatf("sym_ready is %b while the reset enters", sym_ready));
        else if (core_edges > 4)
          fail("sym_ready still high four cycles after rst_n fell");
      end
      CORE_RESET: begin
        if (sym_ready != 4'h0)
          fail($sformatf("sym_ready is %b in core reset", sym_ready));
        if (log_tvalid)
          fail("log_tvalid high in core reset");
        if (rst_n) begin
          core_state = CORE_LEAVING;
          core_edges = 0;
        end
      end
      CORE_LEAVING: begin
        core_edges++;
        if (sym_ready == 4'hF) begin
          core_state = CORE_RUN;
          epoch++;
          epoch_base[epoch] = cycle;
          epoch_first_record = records;
          for (int lane = 0; lane < 4; lane++)
            last_stamp[lane] = -1;
        end else if (sym_ready != 4'h0)
          fail($sformatf("sym_ready is %b while the reset is released", sym_ready));
        else if (core_edges > 5)
          fail("sym_ready still low five cycles after rst_n rose");
        else if (log_tvalid)
          fail("log_tvalid high in core reset");
      end
      default: ;
    endcase
  end

  // symbol streams

  function automatic logic [15:0] window_symbol(input int window, input int position);
    return window_memory[window * 1024 + position];
  endfunction

  function automatic bit window_due(input int lane);
    int entry;
    if (queue_head[lane] == queue_tail[lane])
      return 1'b0;
    entry = lane_queue[lane][queue_head[lane]];
    if (entry_start[entry] < 0)
      return core_state == CORE_RESET || core_state == CORE_LEAVING;
    return core_state == CORE_RUN && current_cycle() >= entry_start[entry];
  endfunction

  task automatic drive_stream(input int lane);
    int entry = -1;
    int position = 0;
    int gap = 0;
    bit transfer = 1'b0;
    longint transfer_cycle = 0;
    logic [31:0] noise = 32'h9E37_79B9 + 32'(lane * 7919);
    forever begin
      @(negedge clk);
      noise = next_random(noise);

      // symbol taken at the last rising edge
      if (transfer) begin
        if (position == 0) begin
          entry_stamp[entry] = transfer_cycle;
          entry_sent[entry] = 1'b1;
          driven[lane]++;
        end
        gap = gap_after(entry_gaps[entry], position);
        position++;
        if (position == entry_length[entry])
          entry = -1;
      end else if (sym_valid[lane]) begin
        transfer = sym_ready[lane];
        transfer_cycle = cycle;
        continue;
      end

      // symbol of this cycle
      if (entry >= 0 && gap > 0) begin
        gap--;
        sym_valid[lane] = 1'b0;
        sym_start[lane] = noise[0];
        sym_data[lane] = noise[31:16];
        sym_tag[lane] = noise[14:8];
      end else if (entry >= 0) begin
        sym_valid[lane] = 1'b1;
        sym_start[lane] = 1'b0;
        sym_data[lane] = window_symbol(entry_window[entry], position);
        sym_tag[lane] = noise[14:8];
      end else if (window_due(lane)) begin
        entry = lane_queue[lane][queue_head[lane]];
        queue_head[lane]++;
        position = 0;
        gap = 0;
        if (entry_start[entry] >= 0 && current_cycle() != entry_start[entry])
          fail($sformatf("lane %0d window planned at cycle %0d starts at %0d", lane, entry_start[entry],
                         current_cycle()));
        sym_valid[lane] = 1'b1;
        sym_start[lane] = 1'b1;
        sym_data[lane] = window_symbol(entry_window[entry], 0);
        sym_tag[lane] = 7'(entry_tag[entry]);
      end else begin
        sym_valid[lane] = 1'b0;
        sym_start[lane] = noise[0];
        sym_data[lane] = noise[31:16];
        sym_tag[lane] = noise[14:8];
      end
      transfer = sym_valid[lane] && sym_ready[lane];
      transfer_cycle = cycle;
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      sym_data[lane] = '0;
      sym_tag[lane] = '0;
      queue_head[lane] = 0;
      queue_tail[lane] = 0;
      driven[lane] = 0;
      locked_records[lane] = 0;
      lane_records[lane] = 0;
      last_stamp[lane] = -1;
      record_cycle[lane] = -1;
      record_epoch[lane] = -1;
      calibration[lane] = 0;
    end
    fork
      drive_stream(0);
      drive_stream(1);
      drive_stream(2);
      drive_stream(3);
    join_none
  end

  function automatic int add_entry(input int lane, input int window, input int tag, input longint start,
                                   input int length, input int gaps, input int expectation,
                                   input logic [63:0] beat1, input logic [63:0] beat2);
    int entry;
    entry = entry_count;
    entry_count++;
    entry_lane[entry] = lane;
    entry_window[entry] = window;
    entry_tag[entry] = tag;
    entry_start[entry] = start;
    entry_length[entry] = length;
    entry_gaps[entry] = gaps;
    entry_expect[entry] = expectation;
    entry_beat1[entry] = beat1;
    entry_beat2[entry] = beat2;
    entry_sent[entry] = 1'b0;
    entry_received[entry] = 1'b0;
    entry_stamp[entry] = -1;
    lane_queue[lane][queue_tail[lane]] = entry;
    queue_tail[lane]++;
    return entry;
  endfunction

  // log sink and record scoreboard

  task automatic score_record();
    int lane;
    longint stamp;
    int found;
    lane = int'(record_beats[1][39:38]);
    stamp = longint'(record_beats[0][47:0]);
    found = -1;
    for (int entry = 0; entry < entry_count; entry++) begin
      if (entry_lane[entry] != lane || !entry_sent[entry] || entry_received[entry] ||
          entry_stamp[entry] < epoch_base[epoch])
        continue;
      if (stamp == entry_stamp[entry] - epoch_base[epoch] + STAMP_OFFSET) begin
        found = entry;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record from lane %0d with time stamp %0d matches no window: %016h %016h %016h",
                     lane, stamp, record_beats[0], record_beats[1], record_beats[2]));
      return;
    end
    entry_received[found] = 1'b1;
    record_cycle[lane] = beat0_cycle;
    record_epoch[lane] = epoch;
    record_lane[records] = lane;
    records++;
    lane_records[lane]++;
    if (record_beats[1][56])
      locked_records[lane]++;
    if (stamp <= last_stamp[lane])
      fail($sformatf("lane %0d records out of order (%0d after %0d)", lane, stamp, last_stamp[lane]));
    last_stamp[lane] = stamp;
    if (entry_expect[found] == EXPECT_NEVER)
      fail($sformatf("lane %0d window at cycle %0d (tag %0d) was logged but must not be", lane,
                     stamp - STAMP_OFFSET, entry_tag[found]));
    if (record_beats[1] !== entry_beat1[found])
      fail($sformatf("lane %0d window at cycle %0d: beat 1 %016h, expected %016h", lane, stamp - STAMP_OFFSET,
                     record_beats[1], entry_beat1[found]));
    if (record_beats[2] !== entry_beat2[found])
      fail($sformatf("lane %0d window at cycle %0d: beat 2 %016h, expected %016h", lane, stamp - STAMP_OFFSET,
                     record_beats[2], entry_beat2[found]));
  endtask

  always @(negedge clk) begin
    sink_random = next_random(sink_random);
    case (ready_mode)
      READY_HIGH: log_tready = 1'b1;
      READY_RANDOM: log_tready = (sink_random % 100) < ready_percent;
      READY_BEATS: log_tready = ready_beats > 0;
      default: log_tready = 1'b0;
    endcase

    if (core_state != CORE_BOOT && sym_ready == 4'hF) begin
      if (held_valid && (!log_tvalid || log_tdata !== held_data || log_tlast !== held_last))
        fail($sformatf("log beat changed before its transfer (%b %016h %b, held %016h %b)",
                       log_tvalid, log_tdata, log_tlast, held_data, held_last));
      held_valid = log_tvalid && !log_tready;
      held_data = log_tdata;
      held_last = log_tlast;
      if (log_tvalid && log_tready) begin
        beats_taken++;
        if (ready_mode == READY_BEATS)
          ready_beats--;
        record_beats[beat_index] = log_tdata;
        if (beat_index == 0)
          beat0_cycle = current_cycle();
        if (beat_index == 0 && (log_tdata[63:56] != START_MARKER || log_tdata[55:52] != 4'd3 ||
                                log_tdata[51:48] != 4'd1))
          fail($sformatf("record starts with %016h", log_tdata));
        if (log_tlast != (beat_index == 2))
          fail($sformatf("log_tlast is %b on beat %0d", log_tlast, beat_index));
        if (beat_index == 2) begin
          beat_index = 0;
          score_record();
        end else
          beat_index++;
      end
    end else begin
      held_valid = 1'b0;
      if (beat_index != 0 && sym_ready == 4'h0) begin
        torn_records++;
        beat_index = 0;
      end
    end
  end

  // APB master

  // A response is sampled 1 ns before the rising edge that ends its cycle,
  // so a pready that follows psel and penable combinationally is seen.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] read_data, output bit error,
                            output int cycles);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      #(pclk_period_ns / 2.0 - 1.0);
      cycles++;
      if (apb_pready)
        break;
      if (cycles >= limit) begin
        fail($sformatf("APB %s of 0x%03h did not complete in %0d cycles", write ? "write" : "read", address, limit));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic int access_limit(input logic [11:0] address);
    if (address >= 12'h800 || address == REG_MEM_CMD)
      return 40;
    return 12;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    int cycles;
    apb_access(1'b1, address, data, access_limit(address), unused, error, cycles);
    check_response(address, error, cycles, expect_error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input int limit = 0);
    bit error;
    int cycles;
    apb_access(1'b0, address, 32'h0, limit > 0 ? limit : access_limit(address), data, error, cycles);
    check_response(address, error, cycles, expect_error);
  endtask

  task automatic check_response(input logic [11:0] address, input bit error, input int cycles,
                                input bit expect_error);
    if (expect_error) begin
      if (!error)
        fail($sformatf("access to 0x%03h in core reset without apb_pslverr", address));
      if (cycles != 1)
        fail($sformatf("access to 0x%03h in core reset took %0d cycles, expected 1", address, cycles));
    end else if (error)
      fail($sformatf("apb_pslverr on an access to 0x%03h out of reset", address));
  endtask

  // commands

  task automatic wait_epoch(input longint target);
    if (core_state == CORE_RUN && current_cycle() > target)
      fail($sformatf("command list late: cycle %0d reached at %0d", target, current_cycle()));
    while (core_state != CORE_RUN || current_cycle() < target)
      @(negedge clk);
  endtask

  task automatic check_read(input logic [191:0] command);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int limit;
    address = command[171:160];
    expected = command[159:128];
    mask = command[95:64];
    limit = command[175] ? 200000 : 0;
    apb_read(address, data, command[172], limit);
    if (command[172])
      return;
    if (command[174]) begin
      if (data < expected || data > mask)
        fail($sformatf("read 0x%03h: %0d outside %0d to %0d", address, data, expected, mask));
      return;
    end
    // The model counts every entry not yet sent, and up to two of them may
    // already have left u_log for the skid buffer.
    if (command[173]) begin
      if (!fill_allowed(int'(data[9:0]), int'(expected[9:0])))
        fail($sformatf("log fill %0d with %0d entries not yet sent", data[9:0], expected[9:0]));
      data[9:0] = expected[9:0];
    end
    if ((data & mask) !== expected)
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data & mask, expected, mask));
  endtask

  function automatic bit fill_allowed(input int fill, input int unsent);
    return fill <= unsent && fill >= unsent - (unsent < 2 ? unsent : 2);
  endfunction

  task automatic check_map(input logic [191:0] command);
    int lane;
    logic [31:0] data;
    logic [127:0] expected;
    logic [31:0] address;
    lane = int'(command[161:160]);
    expected = command[127:0];
    for (int word = 0; word < 4; word++) begin
      apb_read(lane_register(lane, LANE_MAP_DATA), data);
      if (data !== expected[127 - 32 * word -: 32]) begin
        apb_read(lane_register(lane, LANE_MAP_ADDR), address);
        fail($sformatf("lane %0d score map word %0d: 0x%08h, expected 0x%08h", lane, (address - 32'd1) & 32'h1FF,
                       data, expected[127 - 32 * word -: 32]));
      end
    end
  endtask

  task automatic memory_command(input logic [31:0] value, output int cycles);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, REG_MEM_CMD, value, access_limit(REG_MEM_CMD), unused, error, cycles);
    check_response(REG_MEM_CMD, error, cycles, 1'b0);
  endtask

  task automatic memory_write(input logic [10:0] address, input logic [63:0] data);
    apb_write(REG_MEM_ADDR, 32'(address));
    apb_write(REG_MEM_WDATA_LO, data[31:0]);
    apb_write(REG_MEM_WDATA_HI, data[63:32]);
    apb_write(REG_MEM_CMD, 32'd2);
  endtask

  task automatic memory_read(input logic [10:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_MEM_ADDR, 32'(address));
    apb_write(REG_MEM_CMD, 32'd1);
    apb_read(REG_MEM_RDATA_LO, low);
    apb_read(REG_MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  task automatic check_memory(input logic [191:0] command);
    logic [10:0] address;
    logic [63:0] data;
    logic [63:0] expected;
    logic [63:0] mask;
    address = command[170:160];
    expected = command[127:64];
    mask = command[63:0];
    if (command[172])
      expected[47:0] = expected[47:0] + 48'(STAMP_OFFSET);
    memory_read(address, data);
    if ((data & mask) !== expected)
      fail($sformatf("SRAM %0d word %0d: %016h, expected %016h (mask %016h)", address[10:9], address[8:0],
                     data & mask, expected, mask));
  endtask

  // races on the shared SRAMs

  // The reports of the calibration round give, for each lane, the cycle in
  // which the first beat of its record was offered. Later rounds repeat the
  // same windows at the same cycles after a core reset, so their reports
  // are logged in the same cycles, and clears and resets are aimed from there.
  task automatic calibrate();
    for (int lane = 0; lane < 4; lane++) begin
      if (record_epoch[lane] != epoch) begin
        fail($sformatf("no record from lane %0d to calibrate on", lane));
        continue;
      end
      calibration[lane] = record_cycle[lane];
      $display("calibration: lane %0d report logged in cycle %0d", lane, calibration[lane]);
    end
    calibrated = 1'b1;
  endtask

  function automatic longint aimed_cycle(input int lane, input logic [31:0] offset);
    return calibration[lane] + longint'($signed(offset));
  endfunction

  // A clear that takes longer than its twin, an idle write of a spare word
  // with its own value, waited for an update, so it arrived while the update
  // was in flight. Ten pclk cycles are 23 clk cycles less 15 ps, so the twin
  // starts a multiple of ten pclk cycles later to meet clk in the same phase.
  task automatic aimed_clear(input logic [191:0] command);
    logic [10:0] address;
    int lane;
    longint target;
    longint start;
    int cycles;
    int twin_cycles;
    address = command[170:160];
    lane = int'(command[173:172]);
    target = aimed_cycle(lane, command[159:128]);
    if (!calibrated)
      fail("clear aimed before the calibration round");
    apb_write(REG_MEM_ADDR, 32'(address));
    apb_write(REG_MEM_WDATA_LO, 32'h0);
    apb_write(REG_MEM_WDATA_HI, 32'h0);
    wait_epoch(target);
    @(negedge pclk);
    start = pclk_count;
    memory_command(32'd2, cycles);

    apb_write(REG_MEM_ADDR, 32'(command[74:64]));
    apb_write(REG_MEM_WDATA_LO, command[31:0]);
    apb_write(REG_MEM_WDATA_HI, command[63:32]);
    while (pclk_count <= start || (pclk_count - start) % 10 != 0)
      @(negedge pclk);
    memory_command(32'd2, twin_cycles);
    clears++;
    if (cycles > twin_cycles)
      clears_waited++;
    $display("clear of u_stats word %0d, %0d cycles from the report of lane %0d: %0d pclk cycles, idle twin %0d",
             address[8:0], $signed(command[159:128]), lane, cycles, twin_cycles);
  endtask

  // The reset pin falls inside one cycle, either 0.3 ns after its rising
  // edge or 0.2 ns before the next one, away from every edge.
  task automatic aimed_reset(input logic [191:0] command);
    int lane;
    longint target;
    lane = int'(command[161:160]);
    reset_lane = lane;
    reset_before_edge = command[164];
    reset_offset = int'($signed(command[159:128]));
    target = aimed_cycle(lane, command[159:128]);
    if (!calibrated)
      fail("reset aimed before the calibration round");
    wait_epoch(target - 1);
    @(posedge clk);
    if (reset_before_edge)
      #(clk_period_ns - 0.2);
    else
      #0.3;
    rst_n = 1'b0;
    aimed_resets++;
  endtask

  // A window moved by the difference between two calibrated reports, so
  // that its report is offered in the same cycle as the reference lane's.
  task automatic aligned_window(input logic [191:0] command);
    int lane;
    int reference;
    longint start;
    lane = int'(command[177:176]);
    reference = int'(command[183:182]);
    if (!calibrated)
      fail("window aligned before the calibration round");
    start = longint'(command[159:128]) + calibration[reference] - calibration[lane];
    void'(add_entry(lane, int'(command[167:160]), int'(command[174:168]), start, 1024, 0, int'(command[181:180]),
                    command[127:64], command[63:0]));
  endtask

  // A word that is left at one of two values: the old or new one of a write
  // in flight at an aimed reset, or a cleared word with or without the
  // update that raced the clear. An update writes the carrier's word before
  // its bin.
  task automatic check_either(input logic [191:0] command);
    logic [10:0] address;
    logic [63:0] data;
    logic [63:0] first;
    logic [63:0] second;
    bit is_second;
    string side;
    address = command[170:160];
    first = command[127:64];
    second = command[63:0];
    memory_read(address, data);
    if (data !== first && data !== second) begin
      fail($sformatf("SRAM %0d word %0d: %016h, expected %016h or %016h", address[10:9], address[8:0], data,
                     first, second));
      return;
    end
    is_second = data === second && data !== first;
    case (int'(command[175:172]))
      EITHER_CARRIER: carrier_new = is_second;
      EITHER_BIN: begin
        bin_new = is_second;
        if (bin_new && !carrier_new)
          fail($sformatf("bin word %0d was updated after the core reset but its carrier's word was not",
                         address[8:0]));
      end
      EITHER_CONTEXT: begin
        if (!(is_second == carrier_new && carrier_new == bin_new))
          resets_inside++;
        if (reset_before_edge)
          side = "before";
        else
          side = "after";
        $display("reset %0d cycles from the report of lane %0d, %s the edge: context %s, carrier word %s, bin %s",
                 reset_offset, reset_lane, side, is_second ? "new" : "old",
                 carrier_new ? "new" : "old", bin_new ? "new" : "old");
      end
      EITHER_CLEARED: begin
        if (is_second)
          clears_before++;
        else
          clears_after++;
      end
      default: ;
    endcase
  endtask

  task automatic race_figures();
    if (clears == 0 && aimed_resets == 0)
      return;
    $display("FIGURE aimed_clears %0d", clears);
    $display("FIGURE clears_inside_update %0d", clears_waited);
    $display("FIGURE clears_before_update %0d", clears_before);
    $display("FIGURE clears_after_update %0d", clears_after);
    $display("FIGURE aimed_resets %0d", aimed_resets);
    $display("FIGURE resets_inside_report %0d", resets_inside);
  endtask

  task automatic wait_records(input longint timeout);
    longint limit;
    bit missing;
    limit = cycle + timeout;
    forever begin
      missing = 1'b0;
      for (int entry = 0; entry < entry_count; entry++)
        if (entry_expect[entry] == EXPECT_MUST && !entry_received[entry])
          missing = 1'b1;
      if (!missing)
        return;
      if (cycle > limit) begin
        for (int entry = 0; entry < entry_count; entry++)
          if (entry_expect[entry] == EXPECT_MUST && !entry_received[entry])
            fail($sformatf("no record for lane %0d window at cycle %0d (tag %0d)", entry_lane[entry],
                           entry_start[entry], entry_tag[entry]));
        return;
      end
      repeat (16) @(negedge clk);
    end
  endtask

  // The reset pins change 1 ns after a rising edge, away from the falling
  // edges at which the monitor reads them.
  task automatic core_reset(input bit assert_reset);
    @(posedge clk);
    #1;
    rst_n = !assert_reset;
    if (!assert_reset) begin
      @(negedge clk);
      while (core_state != CORE_RUN)
        @(negedge clk);
    end
  endtask

  // An access still crossing when the core reset arrives must end with
  // apb_pslverr. Whether it was performed is left open, so the command lists
  // aim it at a register that the reset clears anyway.
  bit crossing_done = 1'b0;
  bit crossing_error = 1'b0;
  longint pclk_count = 0;

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  task automatic crossing_access(input logic [11:0] address, input int limit);
    logic [31:0] data;
    int cycles;
    apb_access(1'b0, address, 32'h0, limit, data, crossing_error, cycles);
    crossing_done = 1'b1;
  endtask

  task automatic core_reset_crossing(input logic [191:0] command);
    logic [11:0] address;
    int lead;
    longint reset_edge;
    address = command[183:172];
    lead = int'(command[159:128]);
    crossing_done = 1'b0;
    fork
      crossing_access(address, lead + CROSSING_LIMIT + 2);
    join_none
    repeat (lead) @(negedge pclk);
    if (crossing_done)
      fail($sformatf("access to 0x%03h ended before the core reset", address));
    core_reset(1'b1);
    reset_edge = pclk_count;
    wait (crossing_done);
    if (!crossing_error)
      fail($sformatf("access to 0x%03h cut by the core reset ended without apb_pslverr", address));
    if (pclk_count - reset_edge > CROSSING_LIMIT)
      fail($sformatf("access to 0x%03h cut by the core reset took %0d pclk cycles to end", address,
                     pclk_count - reset_edge));
  endtask

  // The first access after the core reset may still see the core in reset.
  // It then ends at once with apb_pslverr and no effect, which a later
  // access checks.
  task automatic early_access(input logic [191:0] command);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] original;
    logic [31:0] data;
    bit read;
    bit error;
    int cycles;
    string outcome;
    address = command[171:160];
    value = command[159:128];
    original = command[95:64];
    read = command[172];
    apb_access(!read, address, value, access_limit(address), data, error, cycles);
    if (error)
      outcome = "refused";
    else
      outcome = "performed";
    $display("first access after the core reset %s", outcome);
    if (error && cycles != 1)
      fail($sformatf("refused access to 0x%03h took %0d cycles, expected 1", address, cycles));
    if (!error && read && data !== value)
      fail($sformatf("first read of 0x%03h after the core reset: 0x%08h, expected 0x%08h", address, data, value));
    repeat (6) @(negedge pclk);
    if (!read) begin
      apb_read(address, data);
      if (data !== (error ? original : value))
        fail($sformatf("0x%03h reads 0x%08h after a first write that was %s, expected 0x%08h", address, data,
                       outcome, error ? original : value));
      if (error)
        apb_write(address, value);
    end
  endtask

  // The pclk domain leaves reset two rising edges after presetn rises, and
  // the next access starts its setup phase in the cycle after that.
  task automatic apb_reset(input logic [191:0] command);
    logic [11:0] address;
    address = command[183:172];
    if (command[160]) begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge pclk);
      apb_penable = 1'b1;
      for (int cycles = 0; cycles < int'(command[159:128]); cycles++) begin
        #(pclk_period_ns / 2.0 - 1.0);
        if (apb_pready)
          fail($sformatf("access to 0x%03h completed before the APB reset", address));
        @(negedge pclk);
      end
    end else
      @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (int'(command[127:64])) @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
  endtask

  task automatic check_time();
    longint first_cycle;
    longint last_cycle;
    logic [31:0] low;
    logic [31:0] high;
    longint value;
    first_cycle = current_cycle();
    apb_read(REG_TIME_LO, low);
    last_cycle = current_cycle();
    apb_read(REG_TIME_HI, high);
    value = longint'({high[15:0], low});
    if (value < first_cycle + STAMP_OFFSET || value > last_cycle + STAMP_OFFSET)
      fail($sformatf("TIME_LO read %0d outside %0d to %0d", value, first_cycle + STAMP_OFFSET,
                     last_cycle + STAMP_OFFSET));
    if (high[31:16] != 0)
      fail($sformatf("TIME_HI reads 0x%08h", high));
  endtask

  task automatic poll(input logic [191:0] command);
    logic [11:0] address;
    logic [31:0] data;
    longint limit;
    bit done;
    address = command[171:160];
    limit = cycle + longint'(command[63:0]);
    forever begin
      apb_read(address, data);
      done = (data & command[95:64]) == command[159:128];
      if (command[173])
        done = !done;
      if (done)
        return;
      if (cycle > limit) begin
        fail($sformatf("poll of 0x%03h timed out, last read 0x%08h", address, data));
        return;
      end
      repeat (1000) @(negedge clk);
    end
  endtask

  task automatic check_rotation(input int first);
    for (int index = first + 1; index < first + 4; index++)
      if (record_lane[index] != (record_lane[index - 1] + 1) % 4)
        fail($sformatf("records %0d to %0d came from lanes %0d %0d %0d %0d, not in round-robin order", first,
                       first + 3, record_lane[first], record_lane[first + 1], record_lane[first + 2],
                       record_lane[first + 3]));
  endtask

  // lanes of the first records since the core reset
  task automatic check_order(input logic [191:0] command);
    int count;
    int expected;
    count = int'(command[159:128]);
    for (int index = 0; index < count; index++) begin
      expected = int'(command[64 + 2 * index +: 2]);
      if (epoch_first_record + index >= records)
        fail($sformatf("only %0d records since the core reset, expected %0d", records - epoch_first_record, count));
      else if (record_lane[epoch_first_record + index] != expected)
        fail($sformatf("record %0d after the core reset came from lane %0d, expected lane %0d", index,
                       record_lane[epoch_first_record + index], expected));
    end
  endtask

  // A register that must hold between two reads. The first read keeps its
  // value in a slot, and a later read with the same-flag set compares.
  logic [31:0] kept_value [8];

  task automatic steady(input logic [191:0] command);
    logic [11:0] address;
    logic [31:0] data;
    int slot;
    address = command[171:160];
    slot = int'(command[130:128]);
    apb_read(address, data);
    if (!command[172])
      kept_value[slot] = data;
    else if (data !== kept_value[slot])
      fail($sformatf("read 0x%03h: 0x%08h, changed from 0x%08h", address, data, kept_value[slot]));
  endtask

  longint measure_cycle;
  longint measure_windows;
  bit measured = 1'b0;

  task automatic measure(input bit stop);
    logic [31:0] data;
    longint total;
    real rate;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      apb_read(lane_register(lane, LANE_WINDOWS), data);
      total += longint'(data);
    end
    if (!stop) begin
      measure_cycle = current_cycle();
      measure_windows = total;
      return;
    end
    rate = real'(total - measure_windows) / 4.0 / real'(current_cycle() - measure_cycle) * 1.0e6;
    $display("FIGURE windows_per_lane_per_mcycle %0.2f", rate);
    $display("FIGURE cycles_per_window %0.0f", 1.0e6 / rate);
    measured = 1'b1;
  endtask

  // With the log full, every record appended so far (reports less drops)
  // is in u_log or the skid buffer, except the beats already taken, and
  // fewer than three entries are free. The reads are repeated when a report
  // lands between them.
  function automatic longint reported_windows(input logic [31:0] counts [4]);
    longint total;
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += longint'(counts[lane]);
    return total;
  endfunction

  task automatic check_log_full();
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] counts [4];
    logic [31:0] again [4];
    longint unsent;
    for (int attempt = 0; attempt < 4; attempt++) begin
      for (int lane = 0; lane < 4; lane++)
        apb_read(lane_register(lane, LANE_WINDOWS), counts[lane]);
      apb_read(REG_STATUS, status);
      apb_read(REG_LOG_DROPS, drops);
      for (int lane = 0; lane < 4; lane++)
        apb_read(lane_register(lane, LANE_WINDOWS), again[lane]);
      if (reported_windows(counts) == reported_windows(again))
        break;
    end
    unsent = 3 * (reported_windows(again) - longint'(drops)) - longint'(beats_taken);
    if (drops == 0)
      fail("LOG_DROPS is 0 with the log full");
    if (records != 0)
      fail($sformatf("%0d records left the log while log_tready was low", records));
    if (!fill_allowed(int'(status[9:0]), int'(unsent)))
      fail($sformatf("log fill %0d with %0d entries appended and not sent", status[9:0], unsent));
    if (LOG_ENTRIES - int'(status[9:0]) >= 3)
      fail($sformatf("log fill %0d leaves room for a record, yet %0d were dropped", status[9:0], drops));
    $display("log full: fill %0d entries, %0d records dropped so far", status[9:0], drops);
  endtask

  task automatic check_balance();
    logic [31:0] dropped;
    logic [31:0] refused;
    logic [31:0] windows;
    logic [31:0] locks;
    logic [31:0] drops;
    longint total;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      apb_read(lane_register(lane, LANE_DROPPED), dropped);
      apb_read(lane_register(lane, LANE_REFUSED), refused);
      apb_read(lane_register(lane, LANE_WINDOWS), windows);
      apb_read(lane_register(lane, LANE_LOCKS), locks);
      if (longint'(dropped) + longint'(refused) + longint'(windows) != longint'(driven[lane]))
        fail($sformatf("lane %0d: %0d dropped, %0d refused and %0d reported of %0d windows", lane, dropped,
                       refused, windows, driven[lane]));
      // a dropped record may have been locked
      if (int'(locks) < locked_records[lane] ||
          int'(locks) - locked_records[lane] > int'(windows) - lane_records[lane])
        fail($sformatf("lane %0d: LOCKS %0d with %0d locked records of %0d, %0d windows reported", lane, locks,
                       locked_records[lane], lane_records[lane], windows));
      total += longint'(windows);
    end
    apb_read(REG_LOG_DROPS, drops);
    if (total != longint'(records) + longint'(drops))
      fail($sformatf("%0d windows reported, %0d records received and %0d dropped", total, records, drops));
    $display("workload: %0d windows reported, %0d records received, %0d dropped by the full log", total,
             records, drops);
  endtask

  task automatic stream(input logic [191:0] command);
    int lane;
    int tag;
    int tags;
    int first_slot;
    int slots;
    int slot;
    longint start;
    longint period;
    int count;
    lane = int'(command[177:176]);
    tag = int'(command[174:168]);
    tags = int'(command[167:160]);
    start = longint'(command[159:128]);
    period = longint'(command[127:96]);
    count = int'(command[95:64]);
    first_slot = int'(command[15:8]);
    slots = int'(command[7:0]);
    for (int index = 0; index < count; index++) begin
      slot = first_slot + index % slots;
      void'(add_entry(lane, slot_window[slot], tag + index % tags, start + index * period, 1024, 0, EXPECT_MAY,
                      slot_beat1[slot] | (64'(tag + index % tags) << 57) | (64'(lane) << 38), slot_beat2[slot]));
    end
  endtask

  task automatic run_program();
    logic [191:0] command;
    logic [7:0] op;
    for (int pc = 0; pc < PROGRAM_LINES; pc++) begin
      command = program_memory[pc];
      op = command[191:184];
      case (op)
        OP_END: begin
          if (measured)
            $display("FIGURE cycles %0d", current_cycle());
          race_figures();
          return;
        end
        OP_WAIT: repeat (int'(command[159:128])) @(negedge clk);
        OP_UNTIL: wait_epoch(longint'(command[159:128]));
        OP_WRITE: apb_write(command[171:160], command[159:128], command[172]);
        OP_READ: check_read(command);
        OP_MEM_WRITE: memory_write(command[170:160], command[127:64]);
        OP_MEM_READ: check_memory(command);
        OP_WINDOW, OP_CUT: begin
          void'(add_entry(int'(command[177:176]), int'(command[167:160]), int'(command[174:168]),
                          (core_state == CORE_RUN) ? longint'(command[159:128]) : -1,
                          op == OP_CUT ? int'(command[127:64]) : 1024, int'(command[179:178]),
                          op == OP_CUT ? EXPECT_NEVER : int'(command[181:180]), command[127:64], command[63:0]));
        end
        OP_RECORDS: wait_records(longint'(command[159:128]));
        OP_LOG_READY: begin
          ready_mode = int'(command[161:160]);
          ready_percent = int'(command[159:128]);
          ready_beats = int'(command[159:128]);
        end
        OP_CORE_RESET: begin
          if (command[161])
            core_reset_crossing(command);
          else
            core_reset(command[160]);
        end
        OP_EARLY: early_access(command);
        OP_LIMIT: begin
          if (command[159:128] != 0)
            watchdog_cycles = longint'(command[159:128]);
        end
        OP_APB_RESET: apb_reset(command);
        OP_TIME: check_time();
        OP_POLL: poll(command);
        OP_ROTATION: check_rotation(int'(command[159:128]));
        OP_MEASURE: measure(command[160]);
        OP_LOG_FULL: check_log_full();
        OP_TORN: begin
          if (torn_records != int'(command[159:128]))
            fail($sformatf("%0d torn records, expected %0d", torn_records, command[159:128]));
        end
        OP_BALANCE: check_balance();
        OP_DEFINE: begin
          slot_window[command[164:160]] = int'(command[159:128]);
          slot_beat1[command[164:160]] = command[127:64];
          slot_beat2[command[164:160]] = command[63:0];
        end
        OP_STREAM: stream(command);
        OP_MAP: check_map(command);
        OP_CALIBRATE: calibrate();
        OP_CLEAR: aimed_clear(command);
        OP_EITHER: check_either(command);
        OP_AIMED_RESET: aimed_reset(command);
        OP_ALIGNED: aligned_window(command);
        OP_ORDER: check_order(command);
        OP_STEADY: steady(command);
        OP_HALT: begin
          for (int lane = 0; lane < 4; lane++)
            queue_head[lane] = queue_tail[lane];
        end
        default: begin
          fail($sformatf("unknown command %02h at line %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  // main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int line = 0; line < PROGRAM_LINES; line++)
      program_memory[line] = '0;
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/top_windows.hex", window_memory);
    $readmemh({"tests/cases/top_", test_name, ".hex"}, program_memory);
    if (program_memory[0] == '0) begin
      $display("ERROR no command list for test %s", test_name);
      errors++;
      finish_run();
    end

    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    core_reset(1'b0);
    repeat (2) @(negedge pclk);
    run_program();
    finish_run();
  end

endmodule
