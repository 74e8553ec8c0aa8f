// The lane's one complex multiplier. A phase accumulator steps once per
// sample, the rounded top byte of the phase selects a quarter-wave sine and
// cosine entry, and the quadrant is applied to the input as an exact swap and
// negation. The two dot products use radix-4 Booth digits of the table values
// and are rounded to 13 bits in the third stage.
module lane_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [15:0]        start_phase,
  input  logic [15:0]        increment,
  input  logic               in_valid,
  input  logic signed [12:0] in_i,
  input  logic signed [12:0] in_q,
  output logic               out_valid,
  output logic signed [12:0] out_i,
  output logic signed [12:0] out_q
);

  // Rounding constant 64 less 2^14 for each of the eight Booth rows
  localparam logic [19:0] ROUNDING = 20'(64 - 2 * 85 * 16384);

  logic [15:0]        phase;
  logic [15:0]        step;
  logic [15:0]        phase_now;
  logic [15:0]        step_now;

  logic               valid_1;
  logic [7:0]         index_1;
  logic signed [12:0] x_i_1;
  logic signed [12:0] x_q_1;

  logic               valid_2;
  logic signed [13:0] x_i_2;
  logic signed [13:0] x_q_2;
  logic [11:0]        sine_2;
  logic [11:0]        cosine_2;

  logic [13:0]        entry;
  logic signed [13:0] swap_i;
  logic signed [13:0] swap_q;
  logic [19:0]        sum_i;
  logic [19:0]        sum_q;

  // Phase accumulator. Every user raises load together with the first
  // sample of a pass, so a load is taken only with in_valid.
  assign phase_now = load ? start_phase : phase;
  assign step_now  = load ? increment : step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step  <= '0;
    end else if (in_valid) begin
      phase <= phase_now + step_now;
      step  <= step_now;
    end
  end

  // stage 1: table index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= phase_now[15:8] + {7'd0, phase_now[7]};
    x_i_1   <= in_i;
    x_q_1   <= in_q;
  end

  // quarter-wave table, {sin, cos} of 2 pi r / 256 scaled by 127
  always_comb begin
    case (index_1[5:0])
      6'd0 : entry = {7'd0  , 7'd127};
      6'd1 : entry = {7'd3  , 7'd127};
      6'd2 : entry = {7'd6  , 7'd127};
      6'd3 : entry = {7'd9  , 7'd127};
      6'd4 : entry = {7'd12 , 7'd126};
      6'd5 : entry = {7'd16 , 7'd126};
      6'd6 : entry = {7'd19 , 7'd126};
      6'd7 : entry = {7'd22 , 7'd125};
      6'd8 : entry = {7'd25 , 7'd125};
      6'd9 : entry = {7'd28 , 7'd124};
      6'd10: entry = {7'd31 , 7'd123};
      6'd11: entry = {7'd34 , 7'd122};
      6'd12: entry = {7'd37 , 7'd122};
      6'd13: entry = {7'd40 , 7'd121};
      6'd14: entry = {7'd43 , 7'd120};
      6'd15: entry = {7'd46 , 7'd118};
      6'd16: entry = {7'd49 , 7'd117};
      6'd17: entry = {7'd51 , 7'd116};
      6'd18: entry = {7'd54 , 7'd115};
      6'd19: entry = {7'd57 , 7'd113};
      6'd20: entry = {7'd60 , 7'd112};
      6'd21: entry = {7'd63 , 7'd111};
      6'd22: entry = {7'd65 , 7'd109};
      6'd23: entry = {7'd68 , 7'd107};
      6'd24: entry = {7'd71 , 7'd106};
      6'd25: entry = {7'd73 , 7'd104};
      6'd26: entry = {7'd76 , 7'd102};
      6'd27: entry = {7'd78 , 7'd100};
      6'd28: entry = {7'd81 , 7'd98 };
      6'd29: entry = {7'd83 , 7'd96 };
      6'd30: entry = {7'd85 , 7'd94 };
      6'd31: entry = {7'd88 , 7'd92 };
      6'd32: entry = {7'd90 , 7'd90 };
      6'd33: entry = {7'd92 , 7'd88 };
      6'd34: entry = {7'd94 , 7'd85 };
      6'd35: entry = {7'd96 , 7'd83 };
      6'd36: entry = {7'd98 , 7'd81 };
      6'd37: entry = {7'd100, 7'd78 };
      6'd38: entry = {7'd102, 7'd76 };
      6'd39: entry = {7'd104, 7'd73 };
      6'd40: entry = {7'd106, 7'd71 };
      6'd41: entry = {7'd107, 7'd68 };
      6'd42: entry = {7'd109, 7'd65 };
      6'd43: entry = {7'd111, 7'd63 };
      6'd44: entry = {7'd112, 7'd60 };
      6'd45: entry = {7'd113, 7'd57 };
      6'd46: entry = {7'd115, 7'd54 };
      6'd47: entry = {7'd116, 7'd51 };
      6'd48: entry = {7'd117, 7'd49 };
      6'd49: entry = {7'd118, 7'd46 };
      6'd50: entry = {7'd120, 7'd43 };
      6'd51: entry = {7'd121, 7'd40 };
      6'd52: entry = {7'd122, 7'd37 };
      6'd53: entry = {7'd122, 7'd34 };
      6'd54: entry = {7'd123, 7'd31 };
      6'd55: entry = {7'd124, 7'd28 };
      6'd56: entry = {7'd125, 7'd25 };
      6'd57: entry = {7'd125, 7'd22 };
      6'd58: entry = {7'd126, 7'd19 };
      6'd59: entry = {7'd126, 7'd16 };
      6'd60: entry = {7'd126, 7'd12 };
      6'd61: entry = {7'd127, 7'd9  };
      6'd62: entry = {7'd127, 7'd6  };
      6'd63: entry = {7'd127, 7'd3  };
    endcase
  end

  // radix-4 Booth digits of a table value, {negative, one, two} per digit
  function automatic logic [11:0] booth(input logic [6:0] value);
    logic [8:0] extended;
    logic [2:0] group;
    extended = {1'b0, value, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      group = extended[2*digit +: 3];
      booth[3*digit+2] = group[2] && !(group[1] && group[0]);
      booth[3*digit+1] = group[1] ^ group[0];
      booth[3*digit]   = group == 3'b011 || group == 3'b100;
    end
  endfunction

  // Each partial product is inverted when its digit is negative, with the
  // missing +1 added as a separate bit, and setting subtract negates the
  // whole product. Rows carry their sign bit inverted instead of a sign
  // extension, and the -2^14 that this leaves in every row is part of
  // ROUNDING, so that the dot product is one short adder tree.
  function automatic logic [19:0] product(input logic [11:0] digits, input logic signed [13:0] value,
                                          input logic subtract);
    logic [14:0] row;
    logic        invert;
    product = '0;
    for (int digit = 0; digit < 4; digit++) begin
      invert  = digits[3*digit+2] ^ subtract;
      row     = digits[3*digit+1] ? 15'(value) : digits[3*digit] ? {value, 1'b0} : 15'd0;
      row     = row ^ {15{invert}};
      product = product + (20'({~row[14], row[13:0]}) << (2 * digit)) + (20'(invert) << (2 * digit));
    end
  endfunction

  // The quadrant turns the input by a power of j before the multiply,
  // because the rounding of (v + 64) >>> 7 is not symmetric and a negation
  // after it would differ on ties.
  assign swap_i = index_1[6] ? 14'(x_q_1) : 14'(x_i_1);
  assign swap_q = index_1[6] ? 14'(x_i_1) : 14'(x_q_1);

  // stage 2: rotated input and table entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    x_i_2    <= (index_1[7] ^ index_1[6]) ? -swap_i : swap_i;
    x_q_2    <= index_1[7] ? -swap_q : swap_q;
    sine_2   <= booth(entry[13:7]);
    cosine_2 <= booth(entry[6:0]);
  end

  // stage 3: products and rounding
  assign sum_i = product(cosine_2, x_i_2, 1'b0) + product(sine_2, x_q_2, 1'b1) + ROUNDING;
  assign sum_q = product(sine_2, x_i_2, 1'b0) + product(cosine_2, x_q_2, 1'b0) + ROUNDING;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= 13'(sum_i >> 7);
    out_q <= 13'(sum_q >> 7);
  end

endmodule
