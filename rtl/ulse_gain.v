module ulse_gain (
  input                    clk,
  input      signed [21:0] p15_x,
  input      signed [21:0] p15_y,
  input             [1:0]  p15_quadrant,
  input             [11:0] p15_gain,
  output     [37:0]        p17_contrib
);

  // quadrant: 0 (x, y), 1 (-y, x), 2 (-x, -y), 3 (y, -x)
  wire               negate_i = p15_quadrant[1] ^ p15_quadrant[0];
  wire               negate_q = p15_quadrant[1];
  wire signed [21:0] source_i = p15_quadrant[0] ? p15_y : p15_x;
  wire signed [21:0] source_q = p15_quadrant[0] ? p15_x : p15_y;

  // rounding a negated value adds 5 to its inverse instead of 4
  // the carry out of the low three bits enters the multiply as one more row of the gain
  wire signed [21:0] value_i = negate_i ? ~source_i : source_i;
  wire signed [21:0] value_q = negate_q ? ~source_q : source_q;
  wire        [3:0]  low_i = {1'b0, value_i[2:0]} + (negate_i ? 4'd5 : 4'd4);
  wire        [3:0]  low_q = {1'b0, value_q[2:0]} + (negate_q ? 4'd5 : 4'd4);
  wire signed [18:0] high_i = value_i[21:3];
  wire signed [18:0] high_q = value_q[21:3];
  wire signed [12:0] carry_i = low_i[3] ? {1'b0, p15_gain} : 13'sd0;
  wire signed [12:0] carry_q = low_q[3] ? {1'b0, p15_gain} : 13'sd0;

  // multiply, low half of the gain with the round constant
  // the low six bits cannot carry into bit 12 and are not kept
  wire signed [6:0]  gain_low = {1'b0, p15_gain[5:0]};
  wire signed [24:0] sum16_i = high_i * gain_low + carry_i + 25'sd2048;
  wire signed [24:0] sum16_q = high_q * gain_low + carry_q + 25'sd2048;

  reg signed [18:0] p16_high_i;
  reg signed [18:0] p16_high_q;
  reg signed [18:0] p16_part_i;
  reg signed [18:0] p16_part_q;
  reg        [5:0]  p16_gain_high;

  always @(posedge clk) begin
    p16_high_i <= high_i;
    p16_high_q <= high_q;
    p16_part_i <= sum16_i[24:6];
    p16_part_q <= sum16_q[24:6];
    p16_gain_high <= p15_gain[11:6];
  end

  // multiply, high half of the gain
  wire signed [6:0]  gain_high = {1'b0, p16_gain_high};
  wire signed [24:0] sum17_i = p16_high_i * gain_high + p16_part_i;
  wire signed [24:0] sum17_q = p16_high_q * gain_high + p16_part_q;

  reg signed [18:0] p17_contrib_i;
  reg signed [18:0] p17_contrib_q;

  always @(posedge clk) begin
    p17_contrib_i <= sum17_i[24:6];
    p17_contrib_q <= sum17_q[24:6];
  end

  assign p17_contrib = {p17_contrib_q, p17_contrib_i};

endmodule
