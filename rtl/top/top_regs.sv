// Top registers, indirect SRAM access and the lane configuration buses. An
// access from the APB crossing is captured in the core_req cycle and decoded
// in the next. Register accesses answer in that cycle. A MEM_CMD command
// sends one software-port request to the selected SRAM owner and answers on
// its acknowledge, and an access to 0x800-0xFFF holds cfg_valid to its lane
// until cfg_ready, then answers with the lane's read data.
module top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_req,
  input  logic         core_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  core_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  core_wdata,
  output logic         core_rsp,
  output logic [31:0]  core_rdata,
  output logic         sched_enable,
  output logic         log_enable,
  output logic         stats_enable,
  output logic [31:0]  interval,
  output logic         drops_clear,
  input  logic [9:0]   log_fill,
  input  logic [31:0]  log_drops,
  input  logic [3:0]   owned_valid,
  input  logic [47:0]  time_base,
  output logic         ctx_sw_req,
  output logic         ctx_sw_write,
  output logic [8:0]   ctx_sw_addr,
  output logic [63:0]  ctx_sw_wdata,
  input  logic         ctx_sw_ack,
  input  logic [63:0]  ctx_sw_rdata,
  output logic         stats_sw_req,
  output logic         stats_sw_write,
  output logic [8:0]   stats_sw_addr,
  output logic [63:0]  stats_sw_wdata,
  input  logic         stats_sw_ack,
  input  logic [63:0]  stats_sw_rdata,
  output logic         log_sw_req,
  output logic         log_sw_write,
  output logic [8:0]   log_sw_addr,
  output logic [63:0]  log_sw_wdata,
  input  logic         log_sw_ack,
  input  logic [63:0]  log_sw_rdata,
  output logic [3:0]   cfg_valid,
  output logic [3:0]   cfg_write,
  output logic [31:0]  cfg_addr,
  output logic [127:0] cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [127:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4443_4131;

  localparam logic [8:0] WORD_ID       = 9'h000;
  localparam logic [8:0] WORD_CTRL     = 9'h001;
  localparam logic [8:0] WORD_STATUS   = 9'h002;
  localparam logic [8:0] WORD_INTERVAL = 9'h003;
  localparam logic [8:0] WORD_DROPS    = 9'h004;
  localparam logic [8:0] WORD_TIME_LO  = 9'h005;
  localparam logic [8:0] WORD_TIME_HI  = 9'h006;
  localparam logic [8:0] WORD_MEM_ADDR = 9'h008;
  localparam logic [8:0] WORD_WDATA_LO = 9'h009;
  localparam logic [8:0] WORD_WDATA_HI = 9'h00A;
  localparam logic [8:0] WORD_MEM_CMD  = 9'h00B;
  localparam logic [8:0] WORD_RDATA_LO = 9'h00C;
  localparam logic [8:0] WORD_RDATA_HI = 9'h00D;

  logic [11:2] address;
  logic [31:0] write_data;
  logic        write;
  logic        start;
  logic [8:0]  word;
  logic        lane_space;
  logic [1:0]  lane;
  logic        register_write;
  logic        mem_command;
  logic [2:0]  ctrl;
  logic [15:0] time_high;
  logic [10:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic [1:0]  mem_select;
  logic        mem_wait;
  logic        mem_ack;
  logic [63:0] mem_ack_data;
  logic        cfg_done;
  logic [31:0] register_rdata;

  // capture
  // core_addr and core_wdata are held by the APB side for the whole access.
  // Bits 1:0 of the byte address are always zero and are not used.
  always_ff @(posedge clk) begin
    if (core_req) begin
      address    <= core_addr[11:2];
      write_data <= core_wdata;
      write      <= core_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= core_req;
    end
  end

  // decode
  assign word           = address[10:2];
  assign lane_space     = address[11];
  assign lane           = address[10:9];
  assign register_write = start & write & !lane_space;
  assign mem_select     = mem_addr[10:9];
  assign mem_command    = register_write & word == WORD_MEM_CMD & mem_select != 2'd3
                          & (write_data == 32'd1 || write_data == 32'd2);

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl      <= 3'b111;
      interval  <= 32'h0100_0000;
      mem_addr  <= '0;
      mem_wdata <= '0;
    end else if (register_write) begin
      if (word == WORD_CTRL) begin
        ctrl <= write_data[2:0];
      end
      if (word == WORD_INTERVAL) begin
        interval <= write_data;
      end
      if (word == WORD_MEM_ADDR) begin
        mem_addr <= write_data[10:0];
      end
      if (word == WORD_WDATA_LO) begin
        mem_wdata[31:0] <= write_data;
      end
      if (word == WORD_WDATA_HI) begin
        mem_wdata[63:32] <= write_data;
      end
    end
  end

  assign sched_enable = ctrl[0];
  assign log_enable   = ctrl[1];
  assign stats_enable = ctrl[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_clear <= 1'b0;
    end else begin
      drops_clear <= register_write & word == WORD_DROPS;
    end
  end

  // time latch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else if (start & !write & !lane_space & word == WORD_TIME_LO) begin
      time_high <= time_base[47:32];
    end
  end

  // SRAM commands
  // The request lines are registered because the owners sit across the
  // corner. Address and data come straight from MEM_ADDR and MEM_WDATA,
  // which cannot change until the command has been answered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_sw_req   <= 1'b0;
      stats_sw_req <= 1'b0;
      log_sw_req   <= 1'b0;
    end else begin
      ctx_sw_req   <= mem_command & mem_select == 2'd0;
      stats_sw_req <= mem_command & mem_select == 2'd1;
      log_sw_req   <= mem_command & mem_select == 2'd2;
    end
  end

  assign ctx_sw_write   = write_data[1];
  assign stats_sw_write = write_data[1];
  assign log_sw_write   = write_data[1];
  assign ctx_sw_addr    = mem_addr[8:0];
  assign stats_sw_addr  = mem_addr[8:0];
  assign log_sw_addr    = mem_addr[8:0];
  assign ctx_sw_wdata   = mem_wdata;
  assign stats_sw_wdata = mem_wdata;
  assign log_sw_wdata   = mem_wdata;

  always_comb begin
    case (mem_select)
      2'd0: begin
        mem_ack      = ctx_sw_ack;
        mem_ack_data = ctx_sw_rdata;
      end
      2'd1: begin
        mem_ack      = stats_sw_ack;
        mem_ack_data = stats_sw_rdata;
      end
      default: begin
        mem_ack      = log_sw_ack;
        mem_ack_data = log_sw_rdata;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wait <= 1'b0;
    end else begin
      mem_wait <= mem_command | (mem_wait & !mem_ack);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else if (mem_wait & mem_ack & !write_data[1]) begin
      mem_rdata <= mem_ack_data;
    end
  end

  // lane configuration
  for (genvar index = 0; index < 4; index++) begin : g_cfg
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_valid[index] <= 1'b0;
      end else if (start & lane_space & lane == index) begin
        cfg_valid[index] <= 1'b1;
      end else if (cfg_ready[index]) begin
        cfg_valid[index] <= 1'b0;
      end
    end

    assign cfg_write[index]          = write;
    assign cfg_addr[8*index +: 8]    = {1'b0, address[8:2]};
    assign cfg_wdata[32*index +: 32] = write_data;
  end

  assign cfg_done = |(cfg_valid & cfg_ready);

  // read data
  always_comb begin
    case (word)
      WORD_ID:       register_rdata = ID_VALUE;
      WORD_CTRL:     register_rdata = {29'd0, ctrl};
      WORD_STATUS:   register_rdata = {12'd0, owned_valid, 6'd0, log_fill};
      WORD_INTERVAL: register_rdata = interval;
      WORD_DROPS:    register_rdata = log_drops;
      WORD_TIME_LO:  register_rdata = time_base[31:0];
      WORD_TIME_HI:  register_rdata = {16'd0, time_high};
      WORD_MEM_ADDR: register_rdata = {21'd0, mem_addr};
      WORD_WDATA_LO: register_rdata = mem_wdata[31:0];
      WORD_WDATA_HI: register_rdata = mem_wdata[63:32];
      WORD_RDATA_LO: register_rdata = mem_rdata[31:0];
      WORD_RDATA_HI: register_rdata = mem_rdata[63:32];
      default:       register_rdata = 32'd0;
    endcase
  end

  assign core_rdata = lane_space ? cfg_rdata[32*lane +: 32] : register_rdata;
  assign core_rsp   = (start & !lane_space & !mem_command) | (mem_wait & mem_ack) | cfg_done;

endmodule
