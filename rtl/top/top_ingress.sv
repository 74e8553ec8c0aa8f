// Symbol pipelines to the lanes and the time base
module top_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  sym_valid,
  input  logic [63:0] sym_data,
  input  logic [27:0] sym_tag,
  input  logic [3:0]  sym_start,
  output logic [3:0]  sym_ready,
  output logic [3:0]  lane_sym_valid,
  output logic [63:0] lane_sym_data,
  output logic [27:0] lane_sym_tag,
  output logic [3:0]  lane_sym_start,
  output logic [3:0]  lane_time_sync,
  output logic [47:0] time_base
);

  logic [3:0]  pin_valid;
  logic [3:0]  pin_start;
  logic [63:0] pin_data;
  logic [27:0] pin_tag;
  logic        pin_time_sync;
  logic        time_carry;

  // ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= '0;
    end else begin
      sym_ready <= '1;
    end
  end

  // time base
  // The upper 32 bits step on a carry registered one cycle ahead, which keeps
  // the 48-bit increment off a single long carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_base  <= '0;
      time_carry <= 1'b0;
    end else begin
      time_base[15:0]  <= time_base[15:0] + 16'd1;
      time_base[47:16] <= time_base[47:16] + {31'd0, time_carry};
      time_carry       <= time_base[15:0] == 16'hFFFE;
    end
  end

  // pin registers
  // The sync pulse leaves here two cycles early (T mod 65536 == 0), so that
  // after both stages it is at the lane pins when T mod 65536 == 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid     <= '0;
      pin_start     <= '0;
      pin_time_sync <= 1'b0;
    end else begin
      pin_valid     <= sym_valid & sym_ready;
      pin_start     <= sym_start;
      pin_time_sync <= time_base[15:0] == 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= sym_data;
    pin_tag  <= sym_tag;
  end

  // lane pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sym_valid <= '0;
      lane_sym_start <= '0;
    end else begin
      lane_sym_valid <= pin_valid;
      lane_sym_start <= pin_start;
    end
  end

  always_ff @(posedge clk) begin
    lane_sym_data <= pin_data;
    lane_sym_tag  <= pin_tag;
  end

  // Each lane gets its own sync register, placed at the lane like the
  // symbol registers. The keep attribute stops synthesis merging the four.
  for (genvar lane = 0; lane < 4; lane++) begin : g_sync
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_time_sync[lane] <= 1'b0;
      end else begin
        lane_time_sync[lane] <= pin_time_sync;
      end
    end
  end

endmodule
