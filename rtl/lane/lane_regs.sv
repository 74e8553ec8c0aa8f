// Lane configuration registers, event counters and score map reads
module lane_regs #(
  parameter int DATAPATHS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,
  output logic        capture_enable,
  output logic        est_enable,
  output logic        map_hold,
  output logic [15:0] lock_threshold,
  input  logic [4:0]  status,
  input  logic        dropped,
  input  logic        refused,
  input  logic        reported,
  input  logic        lock,
  input  logic [15:0] sweep_cycles,
  input  logic        map_free,
  output logic        score_req,
  output logic [8:0]  score_addr,
  input  logic [31:0] score_rdata
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_LOCK_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_DROPPED = 8'h03;
  localparam logic [7:0] ADDR_REFUSED = 8'h04;
  localparam logic [7:0] ADDR_WINDOWS = 8'h05;
  localparam logic [7:0] ADDR_LOCKS = 8'h06;
  localparam logic [7:0] ADDR_MAP_ADDR = 8'h07;
  localparam logic [7:0] ADDR_MAP_DATA = 8'h08;
  localparam logic [7:0] ADDR_SWEEP_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_DATAPATHS = 8'h0A;

  logic [2:0]  map_pending;
  logic        accept;
  logic        map_read;
  logic        register_access;
  logic        register_write;
  logic [31:0] dropped_count;
  logic [31:0] refused_count;
  logic [31:0] window_count;
  logic [31:0] lock_count;
  logic [8:0]  map_address;
  logic [31:0] register_value;

  // access decode
  assign accept = cfg_valid & ~cfg_ready & ~|map_pending;
  assign map_read = accept & ~cfg_write & (cfg_addr == ADDR_MAP_DATA);
  assign register_access = accept & ~map_read;
  assign register_write = register_access & cfg_write;

  // A MAP_DATA read waits while a granted window owns the score map. Its
  // data is in the wrapper's output register three cycles after the request.
  assign score_req = map_read & map_free;
  assign score_addr = map_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= '0;
      cfg_ready   <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      map_pending <= {map_pending[1:0], score_req};
      cfg_ready   <= register_access | map_pending[2];
      cfg_rdata   <= map_pending[2] ? score_rdata : register_value;
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b1;
      est_enable     <= 1'b1;
      map_hold       <= 1'b0;
      lock_threshold <= 16'h001C;
      map_address    <= '0;
    end else begin
      if (register_write & (cfg_addr == ADDR_CTRL)) begin
        capture_enable <= cfg_wdata[0];
        est_enable     <= cfg_wdata[1];
        map_hold       <= cfg_wdata[2];
      end
      if (register_write & (cfg_addr == ADDR_LOCK_THRESHOLD))
        lock_threshold <= cfg_wdata[15:0];
      if (map_pending[2])
        map_address <= map_address + 9'd1;
      else if (register_write & (cfg_addr == ADDR_MAP_ADDR))
        map_address <= cfg_wdata[8:0];
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      refused_count <= '0;
      window_count  <= '0;
      lock_count    <= '0;
    end else begin
      if (dropped)
        dropped_count <= dropped_count + 32'd1;
      if (refused)
        refused_count <= refused_count + 32'd1;
      if (reported)
        window_count <= window_count + 32'd1;
      if (reported & lock)
        lock_count <= lock_count + 32'd1;
    end
  end

  // read select
  always_comb begin
    case (cfg_addr)
      ADDR_CTRL:           register_value = {29'd0, map_hold, est_enable, capture_enable};
      ADDR_STATUS:         register_value = {27'd0, status};
      ADDR_LOCK_THRESHOLD: register_value = {16'd0, lock_threshold};
      ADDR_DROPPED:        register_value = dropped_count;
      ADDR_REFUSED:        register_value = refused_count;
      ADDR_WINDOWS:        register_value = window_count;
      ADDR_LOCKS:          register_value = lock_count;
      ADDR_MAP_ADDR:       register_value = {23'd0, map_address};
      ADDR_SWEEP_CYCLES:   register_value = {16'd0, sweep_cycles};
      ADDR_DATAPATHS:      register_value = 32'(DATAPATHS);
      default:             register_value = '0;
    endcase
  end

endmodule
