// Review bench of top_regs: the RTL and its gated netlist side by side
`timescale 1ns / 10ps

module top_regs_gates_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         core_req;
  logic         core_write;
  logic [11:0]  core_addr;
  logic [31:0]  core_wdata;
  logic [9:0]   log_fill;
  logic [31:0]  log_drops;
  logic [3:0]   owned_valid;
  logic [47:0]  time_base;
  logic         ctx_sw_ack;
  logic [63:0]  ctx_sw_rdata;
  logic         stats_sw_ack;
  logic [63:0]  stats_sw_rdata;
  logic         log_sw_ack;
  logic [63:0]  log_sw_rdata;
  logic [3:0]   cfg_ready;
  logic [127:0] cfg_rdata;

  // outputs of both copies, packed in port order
  localparam int OUTPUTS = 1 + 32 + 3 + 32 + 1 + 3 * (1 + 1 + 9 + 64) + 4 + 4 + 32 + 128;
  logic [OUTPUTS-1:0] rtl_out;
  logic [OUTPUTS-1:0] gated_out;

  top_regs u_rtl (
    .clk, .rst_n, .core_req, .core_write, .core_addr, .core_wdata,
    .core_rsp(rtl_out[0]), .core_rdata(rtl_out[32:1]),
    .sched_enable(rtl_out[33]), .log_enable(rtl_out[34]), .stats_enable(rtl_out[35]),
    .interval(rtl_out[67:36]), .drops_clear(rtl_out[68]),
    .log_fill, .log_drops, .owned_valid, .time_base,
    .ctx_sw_req(rtl_out[69]), .ctx_sw_write(rtl_out[70]), .ctx_sw_addr(rtl_out[79:71]), .ctx_sw_wdata(rtl_out[143:80]),
    .ctx_sw_ack, .ctx_sw_rdata,
    .stats_sw_req(rtl_out[144]), .stats_sw_write(rtl_out[145]), .stats_sw_addr(rtl_out[154:146]), .stats_sw_wdata(rtl_out[218:155]),
    .stats_sw_ack, .stats_sw_rdata,
    .log_sw_req(rtl_out[219]), .log_sw_write(rtl_out[220]), .log_sw_addr(rtl_out[229:221]), .log_sw_wdata(rtl_out[293:230]),
    .log_sw_ack, .log_sw_rdata,
    .cfg_valid(rtl_out[297:294]), .cfg_write(rtl_out[301:298]), .cfg_addr(rtl_out[333:302]), .cfg_wdata(rtl_out[461:334]),
    .cfg_ready, .cfg_rdata
  );

  top_regs_gated u_gated (
    .clk, .rst_n, .core_req, .core_write, .core_addr, .core_wdata,
    .core_rsp(gated_out[0]), .core_rdata(gated_out[32:1]),
    .sched_enable(gated_out[33]), .log_enable(gated_out[34]), .stats_enable(gated_out[35]),
    .interval(gated_out[67:36]), .drops_clear(gated_out[68]),
    .log_fill, .log_drops, .owned_valid, .time_base,
    .ctx_sw_req(gated_out[69]), .ctx_sw_write(gated_out[70]), .ctx_sw_addr(gated_out[79:71]), .ctx_sw_wdata(gated_out[143:80]),
    .ctx_sw_ack, .ctx_sw_rdata,
    .stats_sw_req(gated_out[144]), .stats_sw_write(gated_out[145]), .stats_sw_addr(gated_out[154:146]), .stats_sw_wdata(gated_out[218:155]),
    .stats_sw_ack, .stats_sw_rdata,
    .log_sw_req(gated_out[219]), .log_sw_write(gated_out[220]), .log_sw_addr(gated_out[229:221]), .log_sw_wdata(gated_out[293:230]),
    .log_sw_ack, .log_sw_rdata,
    .cfg_valid(gated_out[297:294]), .cfg_write(gated_out[301:298]), .cfg_addr(gated_out[333:302]), .cfg_wdata(gated_out[461:334]),
    .cfg_ready, .cfg_rdata
  );

  int cycles = 0;
  int errors = 0;
  int compared = 0;
  int accesses = 0;
  int resets = 0;
  int first_accesses = 0;
  int state = 1;
  int unsigned pick;
  logic checking = 1'b0;
  logic released;

  always #4 clk = ~clk;
  always @(posedge clk) cycles++;

  always @(negedge clk) begin
    if (checking) begin
      compared++;
      if (rtl_out !== gated_out) begin
        errors++;
        if (errors <= 10) $display("FAIL cycle %0d: outputs differ in bits %h", cycles, rtl_out ^ gated_out);
      end
    end
  end

  function automatic int unsigned random_below(int unsigned limit);
    int unsigned draw;
    draw = $random(state);
    return draw % limit;
  endfunction

  function automatic logic [11:0] random_address();
    pick = random_below(10);
    if (pick < 6) return {7'd0, 3'(random_below(14)), 2'b00};
    if (pick < 9) return {1'b1, 2'(random_below(4)), 7'(random_below(12)), 2'b00};
    return 12'(random_below(4096));
  endfunction

  // Side inputs change every cycle. The SRAM owners and the lanes answer
  // with a one-cycle pulse, at random.
  task automatic tick(input logic next_rst_n);
    @(posedge clk);
    #1;
    if (rst_n === 1'b0 && next_rst_n) begin
      resets++;
    end
    rst_n = next_rst_n;
    core_req = 1'b0;
    log_fill = 10'(random_below(1024));
    log_drops = $random(state);
    owned_valid = 4'(random_below(16));
    time_base = {16'(random_below(65536)), 32'($random(state))};
    ctx_sw_ack = random_below(4) == 0;
    stats_sw_ack = random_below(4) == 0;
    log_sw_ack = random_below(4) == 0;
    ctx_sw_rdata = {$random(state), $random(state)};
    stats_sw_rdata = {$random(state), $random(state)};
    log_sw_rdata = {$random(state), $random(state)};
    cfg_ready = 4'(random_below(16)) & 4'(random_below(16));
    cfg_rdata = {$random(state), $random(state), $random(state), $random(state)};
  endtask

  task automatic trace(input string label);
    $display("trace cycle %0d %s: rst_n %b core_req %b core_addr %h core_wdata %h | start %b address %h write_data %h interval %h core_rsp %b",
             cycles, label, rst_n, core_req, core_addr, core_wdata, u_rtl.start, {u_rtl.address, 2'b00}, u_rtl.write_data,
             u_rtl.interval, u_rtl.core_rsp);
  endtask

  // One access from the APB crossing: core_req for a cycle, address and
  // data held until core_rsp, or until a reset cuts the access.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int limit;
    accesses++;
    core_write = write;
    core_addr = address;
    core_wdata = data;
    core_req = 1'b1;
    limit = 0;
    do begin
      tick(random_below(400) != 0);
      limit++;
    end while (u_rtl.core_rsp !== 1'b1 && rst_n === 1'b1 && limit < 64);
    if (rst_n !== 1'b1) begin
      repeat (1 + random_below(4)) tick(1'b0);
      tick(1'b1);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", state)) state = 1;
    rst_n = 1'b0;
    core_req = 1'b0;
    core_write = 1'b0;
    core_addr = '0;
    core_wdata = '0;
    repeat (3) tick(1'b0);
    checking = 1'b1;

    // first cycle after a reset: writes of INTERVAL, CTRL and MEM_ADDR
    tick(1'b1);
    first_accesses++;
    core_write = 1'b1;
    core_addr = 12'h00C;
    core_wdata = 32'h0000_4321;
    core_req = 1'b1;
    trace("first after reset, write INTERVAL");
    repeat (3) begin
      tick(1'b1);
      trace("");
    end
    access(1'b1, 12'h004, 32'h0000_0005);
    access(1'b1, 12'h020, 32'h0000_0123);
    access(1'b0, 12'h00C, '0);

    repeat (15000) begin
      released = 1'b0;
      tick(random_below(100) != 0);
      if (rst_n === 1'b0) begin
        repeat (random_below(4)) tick(1'b0);
        tick(1'b1);
        released = random_below(2) == 0;
        if (!released) tick(1'b1);
      end
      if (released) first_accesses++;
      if (released || random_below(3) != 0)
        access(random_below(2) == 0, random_address(), random_below(3) == 0 ? 32'(random_below(3)) : $random(state));
    end

    $display("top_regs gates bench: %0d cycles compared, %0d accesses, %0d resets, %0d accesses in the first cycle after a reset, %0d errors",
             compared, accesses, resets, first_accesses, errors);
    if (errors == 0) $display("top_regs gates bench: PASS");
    else $display("top_regs gates bench: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
