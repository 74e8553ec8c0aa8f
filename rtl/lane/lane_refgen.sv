// Reference sequencer for one pass. After start it steps through stream
// index i = n - 3 from 0 to DATAPATHS + 896, one a cycle, and gives the sign
// of p(n) and the segment boundaries of datapath 0, which the datapaths pass
// down their chain. It also tells the two drains, four cycles later, whether
// the sum they square is a valid, first or last segment energy.
module lane_refgen #(
  parameter int DATAPATHS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic negate,
  output logic boundary,
  output logic low_valid,
  output logic low_first,
  output logic low_last,
  output logic high_valid,
  output logic high_first
);

  // Datapaths 0 to 12 share the low drain, the rest the high drain
  localparam int LOW  = (DATAPATHS < 13) ? DATAPATHS : 13;
  localparam int HIGH = DATAPATHS - LOW;

  localparam int LAST_INDEX = DATAPATHS + 896;
  localparam logic [6:0] LAST_SEGMENT  = 7'(LAST_INDEX / 13);
  localparam logic [3:0] LAST_POSITION = 4'(LAST_INDEX % 13);

  // Scrambling register after three steps from 15'h4A95, since indices 0 to
  // 2 belong to no segment and are never generated.
  localparam logic [14:0] SCRAMBLE_AT_3 = 15'h7952;

  logic        active;
  logic [14:0] scramble;
  logic [6:0]  segment;
  logic [3:0]  position;

  logic        low_event;
  logic        high_event;
  logic [2:0]  low_valid_delay;
  logic [2:0]  low_first_delay;
  logic [2:0]  low_last_delay;
  logic [2:0]  high_valid_delay;
  logic [2:0]  high_first_delay;

  // i = 13 * segment + position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (segment == LAST_SEGMENT && position == LAST_POSITION) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scramble <= SCRAMBLE_AT_3;
      segment  <= '0;
      position <= '0;
    end else if (active) begin
      scramble <= {scramble[0] ^ scramble[1], scramble[14:1]};
      if (position == 4'd12) begin
        position <= '0;
        segment  <= segment + 7'd1;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // root of the reference chain
  always_ff @(posedge clk) begin
    negate <= scramble[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
    end else begin
      boundary <= active && position == 4'd0 && segment <= 7'd69;
    end
  end

  // Drain flags. The low drain squares datapath `position` at boundary
  // `segment`, and the high drain datapath 13 + `position` at boundary
  // `segment` - 1. Boundary 0 (n = 3) ends no segment.
  assign low_event  = active && position < 4'(LOW) && segment != 7'd0 && segment <= 7'd69;
  if (HIGH > 0) begin : g_high
    assign high_event = active && position < 4'(HIGH) && segment >= 7'd2 && segment <= 7'd70;
  end else begin : g_no_high
    assign high_event = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid_delay  <= '0;
      low_first_delay  <= '0;
      low_last_delay   <= '0;
      high_valid_delay <= '0;
      high_first_delay <= '0;
      low_valid        <= 1'b0;
      low_first        <= 1'b0;
      low_last         <= 1'b0;
      high_valid       <= 1'b0;
      high_first       <= 1'b0;
    end else begin
      low_valid_delay  <= {low_valid_delay[1:0], low_event};
      low_first_delay  <= {low_first_delay[1:0], low_event && segment == 7'd1};
      low_last_delay   <= {low_last_delay[1:0], low_event && segment == 7'd69 && position == 4'(LOW - 1)};
      high_valid_delay <= {high_valid_delay[1:0], high_event};
      high_first_delay <= {high_first_delay[1:0], high_event && segment == 7'd2};
      low_valid        <= low_valid_delay[2];
      low_first        <= low_first_delay[2];
      low_last         <= low_last_delay[2];
      high_valid       <= high_valid_delay[2];
      high_first       <= high_first_delay[2];
    end
  end

endmodule
