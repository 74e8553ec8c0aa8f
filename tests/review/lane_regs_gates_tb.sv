// Review bench of lane_regs: the RTL and its gated netlist side by side
`timescale 1ns / 10ps

module lane_regs_gates_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [4:0]  status;
  logic        dropped;
  logic        refused;
  logic        reported;
  logic        lock;
  logic [15:0] sweep_cycles;
  logic        map_free;
  logic [31:0] score_rdata;

  // outputs of both copies, packed in port order
  localparam int OUTPUTS = 1 + 32 + 1 + 1 + 1 + 16 + 1 + 9;
  logic [OUTPUTS-1:0] rtl_out;
  logic [OUTPUTS-1:0] gated_out;

  lane_regs u_rtl (
    .clk, .rst_n, .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_ready(rtl_out[0]), .cfg_rdata(rtl_out[32:1]),
    .capture_enable(rtl_out[33]), .est_enable(rtl_out[34]), .map_hold(rtl_out[35]),
    .lock_threshold(rtl_out[51:36]), .status, .dropped, .refused, .reported, .lock,
    .sweep_cycles, .map_free, .score_req(rtl_out[52]), .score_addr(rtl_out[61:53]), .score_rdata
  );

  lane_regs_gated u_gated (
    .clk, .rst_n, .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata,
    .cfg_ready(gated_out[0]), .cfg_rdata(gated_out[32:1]),
    .capture_enable(gated_out[33]), .est_enable(gated_out[34]), .map_hold(gated_out[35]),
    .lock_threshold(gated_out[51:36]), .status, .dropped, .refused, .reported, .lock,
    .sweep_cycles, .map_free, .score_req(gated_out[52]), .score_addr(gated_out[61:53]), .score_rdata
  );

  int cycles = 0;
  int errors = 0;
  int resets = 0;
  int first_writes = 0;
  int compared = 0;
  logic checking = 1'b0;
  int state = 1;
  int unsigned pick;
  logic [7:0] address;

  always #4 clk = ~clk;
  always @(posedge clk) cycles++;

  always @(negedge clk) begin
    if (checking) begin
      compared++;
      if (rtl_out !== gated_out) begin
        errors++;
        if (errors <= 10) $display("FAIL cycle %0d: outputs differ, rtl %h, gated netlist %h", cycles, rtl_out, gated_out);
      end
    end
  end

  function automatic int unsigned random_below(int unsigned limit);
    int unsigned draw;
    draw = $random(state);
    return draw % limit;
  endfunction

  task automatic drive(input logic next_rst_n, input logic valid, input logic write, input logic [7:0] address,
                       input logic [31:0] data);
    @(posedge clk);
    #1;
    if (rst_n === 1'b0 && next_rst_n && valid && write) first_writes++;
    rst_n = next_rst_n;
    cfg_valid = valid;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    status = 5'(random_below(32));
    dropped = random_below(4) == 0;
    refused = random_below(4) == 0;
    reported = random_below(4) == 0;
    lock = random_below(2) == 0;
    sweep_cycles = 16'(random_below(65536));
    map_free = random_below(3) != 0;
    score_rdata = $random(state);
  endtask

  task automatic trace(input string label);
    $display("trace cycle %0d %s: rst_n %b cfg_valid %b cfg_write %b cfg_addr %h cfg_wdata %h | cfg_ready %b lock_threshold %h ctrl %b%b%b map_address %h",
             cycles, label, rst_n, cfg_valid, cfg_write, cfg_addr, cfg_wdata, u_rtl.cfg_ready, u_rtl.lock_threshold,
             u_rtl.map_hold, u_rtl.est_enable, u_rtl.capture_enable, u_rtl.map_address);
  endtask

  // A configuration access is held until cfg_ready, as the top does.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    drive(1'b1, 1'b1, write, address, data);
    while (u_rtl.cfg_ready !== 1'b1) drive(1'b1, 1'b1, write, address, data);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", state)) state = 1;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (2) drive(1'b0, 1'b0, 1'b0, '0, '0);
    checking = 1'b1;

    // writes in the first cycle after a reset, then a read of each register
    for (int index = 0; index < 3; index++) begin
      address = index == 0 ? 8'h02 : index == 1 ? 8'h00 : 8'h07;
      repeat (2) drive(1'b0, 1'b1, 1'b1, address, 32'h0000_0155 + index);
      drive(1'b1, 1'b1, 1'b1, address, 32'h0000_0155 + index);
      trace($sformatf("first after reset, write %h", address));
      repeat (3) begin
        drive(1'b1, 1'b0, 1'b0, '0, '0);
        trace("idle");
      end
      access(1'b0, address, '0);
      trace("read back");
    end

    // the same register written on consecutive accesses
    access(1'b1, 8'h02, 32'h0000_1234);
    trace("write 1234");
    access(1'b1, 8'h02, 32'h0000_00AB);
    trace("write 00ab");
    drive(1'b1, 1'b0, 1'b0, '0, '0);
    trace("idle");

    // random traffic, with resets while the counters' gates are closed
    repeat (60000) begin
      pick = random_below(100);
      if (pick < 2) begin
        resets++;
        repeat (1 + random_below(3)) drive(1'b0, random_below(2) == 0, 1'b1, 8'(random_below(12)), $random(state));
      end else if (pick < 50) begin
        access(random_below(2) == 0, 8'(random_below(12)), $random(state));
      end else begin
        drive(1'b1, random_below(2) == 0, random_below(2) == 0, 8'(random_below(12)), $random(state));
      end
    end

    $display("lane_regs gates bench: %0d cycles compared, %0d resets, %0d writes in the first cycle after a reset, %0d errors",
             compared, resets, first_writes, errors);
    if (errors == 0) $display("lane_regs gates bench: PASS");
    else $display("lane_regs gates bench: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
