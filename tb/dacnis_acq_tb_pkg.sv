// Constants shared by the dacnis_acq testbench and its command lists
`timescale 1ns/1ps
package dacnis_acq_tb_pkg;

  // command codes, as written by model/top_program.py
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WAIT       = 8'h01;
  localparam logic [7:0] OP_UNTIL      = 8'h02;
  localparam logic [7:0] OP_WRITE      = 8'h03;
  localparam logic [7:0] OP_READ       = 8'h04;
  localparam logic [7:0] OP_MEM_WRITE  = 8'h05;
  localparam logic [7:0] OP_MEM_READ   = 8'h06;
  localparam logic [7:0] OP_WINDOW     = 8'h07;
  localparam logic [7:0] OP_CUT        = 8'h08;
  localparam logic [7:0] OP_RECORDS    = 8'h09;
  localparam logic [7:0] OP_LOG_READY  = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_APB_RESET  = 8'h0C;
  localparam logic [7:0] OP_TIME       = 8'h0D;
  localparam logic [7:0] OP_POLL       = 8'h0E;
  localparam logic [7:0] OP_ROTATION   = 8'h0F;
  localparam logic [7:0] OP_MEASURE    = 8'h10;
  localparam logic [7:0] OP_LOG_FULL   = 8'h11;
  localparam logic [7:0] OP_TORN       = 8'h12;
  localparam logic [7:0] OP_BALANCE    = 8'h13;
  localparam logic [7:0] OP_DEFINE     = 8'h14;
  localparam logic [7:0] OP_STREAM     = 8'h15;
  localparam logic [7:0] OP_EARLY      = 8'h16;
  localparam logic [7:0] OP_LIMIT      = 8'h17;
  localparam logic [7:0] OP_HALT       = 8'h18;
  localparam logic [7:0] OP_MAP        = 8'h19;
  localparam logic [7:0] OP_CALIBRATE  = 8'h1A;
  localparam logic [7:0] OP_CLEAR      = 8'h1B;
  localparam logic [7:0] OP_EITHER     = 8'h1C;
  localparam logic [7:0] OP_AIMED_RESET = 8'h1D;
  localparam logic [7:0] OP_ALIGNED    = 8'h1E;
  localparam logic [7:0] OP_ORDER      = 8'h1F;
  localparam logic [7:0] OP_STEADY     = 8'h20;

  localparam int EXPECT_NEVER = 0;
  localparam int EXPECT_MUST  = 1;
  localparam int EXPECT_MAY   = 2;

  // what an OP_EITHER word stands for
  localparam int EITHER_PLAIN   = 0;
  localparam int EITHER_CONTEXT = 1;
  localparam int EITHER_CARRIER = 2;
  localparam int EITHER_BIN     = 3;
  localparam int EITHER_CLEARED = 4;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BEATS  = 3;

  // top registers
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_LOG_DROPS    = 12'h010;
  localparam logic [11:0] REG_TIME_LO      = 12'h014;
  localparam logic [11:0] REG_TIME_HI      = 12'h018;
  localparam logic [11:0] REG_MEM_ADDR     = 12'h020;
  localparam logic [11:0] REG_MEM_WDATA_LO = 12'h024;
  localparam logic [11:0] REG_MEM_WDATA_HI = 12'h028;
  localparam logic [11:0] REG_MEM_CMD      = 12'h02C;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h030;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h034;

  // lane registers, word addresses inside the 0x800 window
  localparam int LANE_MAP_ADDR = 7;
  localparam int LANE_MAP_DATA = 8;
  localparam int LANE_DROPPED = 3;
  localparam int LANE_REFUSED = 4;
  localparam int LANE_WINDOWS = 5;
  localparam int LANE_LOCKS   = 6;

  // T is 0 in the first cycle after the core reset, when sym_ready is still
  // low, so a start symbol in the first cycle of sym_ready is stamped 1.
  localparam longint STAMP_OFFSET = 1;

  // pclk cycles from the core reset to the end of an access it cut
  localparam int CROSSING_LIMIT = 40;

  localparam logic [7:0] START_MARKER = 8'hA5;
  localparam int LOG_ENTRIES = 512;

  function automatic logic [11:0] lane_register(input int lane, input int register);
    return 12'h800 | 12'(lane << 9) | 12'(register << 2);
  endfunction

  // idle cycles after symbol `position` of a window with gap mode `mode`
  function automatic int gap_after(input int mode, input int position);
    int gap;
    if (mode == 0)
      return 0;
    gap = (position % 5 == 2) ? 1 : 0;
    if (position % 97 == 50)
      gap += 4;
    return gap;
  endfunction

endpackage
