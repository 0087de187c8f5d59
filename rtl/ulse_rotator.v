module ulse_rotator (
  input                    clk,
  input      signed [17:0] p09_f_i,
  input      signed [17:0] p09_f_q,
  input             [1:0]  p09_clockwise,
  input             [1:0]  p10_clockwise,
  input             [1:0]  p11_clockwise,
  input             [1:0]  p12_clockwise,
  input             [1:0]  p13_clockwise,
  input             [1:0]  p14_clockwise,
  output reg signed [21:0] p15_x,
  output reg signed [21:0] p15_y
);

  // subtract by inverting the term and carrying in one
  function [21:0] add_or_subtract;
    input [21:0] base;
    input [21:0] term;
    input        subtract;
    begin
      add_or_subtract = base + (term ^ {22{subtract}}) + {21'd0, subtract};
    end
  endfunction

  // |x| and |y| stay below full scale x 1.5 x sqrt(2) x 1.647 x 8 = 1.84e6, inside 22 bits

  // iterations 0 and 1, three guard bits below the sample
  wire signed [21:0] x0 = {p09_f_i[17], p09_f_i, 3'b000};
  wire signed [21:0] y0 = {p09_f_q[17], p09_f_q, 3'b000};
  wire signed [21:0] x1 = add_or_subtract(x0, y0, ~p09_clockwise[0]);
  wire signed [21:0] y1 = add_or_subtract(y0, x0, p09_clockwise[0]);
  wire signed [21:0] x2 = add_or_subtract(x1, (y1 >>> 1), ~p09_clockwise[1]);
  wire signed [21:0] y2 = add_or_subtract(y1, (x1 >>> 1), p09_clockwise[1]);

  // x2 and y2 are multiples of 4
  reg signed [21:2] p10_x;
  reg signed [21:2] p10_y;

  always @(posedge clk) begin
    p10_x <= x2[21:2];
    p10_y <= y2[21:2];
  end

  // iterations 2 and 3
  wire signed [21:0] x2_held = {p10_x, 2'b00};
  wire signed [21:0] y2_held = {p10_y, 2'b00};
  wire signed [21:0] x3 = add_or_subtract(x2_held, (y2_held >>> 2), ~p10_clockwise[0]);
  wire signed [21:0] y3 = add_or_subtract(y2_held, (x2_held >>> 2), p10_clockwise[0]);
  wire signed [21:0] x4 = add_or_subtract(x3, (y3 >>> 3), ~p10_clockwise[1]);
  wire signed [21:0] y4 = add_or_subtract(y3, (x3 >>> 3), p10_clockwise[1]);

  reg signed [21:0] p11_x;
  reg signed [21:0] p11_y;

  always @(posedge clk) begin
    p11_x <= x4;
    p11_y <= y4;
  end

  // iterations 4 and 5
  wire signed [21:0] x5 = add_or_subtract(p11_x, (p11_y >>> 4), ~p11_clockwise[0]);
  wire signed [21:0] y5 = add_or_subtract(p11_y, (p11_x >>> 4), p11_clockwise[0]);
  wire signed [21:0] x6 = add_or_subtract(x5, (y5 >>> 5), ~p11_clockwise[1]);
  wire signed [21:0] y6 = add_or_subtract(y5, (x5 >>> 5), p11_clockwise[1]);

  reg signed [21:0] p12_x;
  reg signed [21:0] p12_y;

  always @(posedge clk) begin
    p12_x <= x6;
    p12_y <= y6;
  end

  // iterations 6 and 7
  wire signed [21:0] x7 = add_or_subtract(p12_x, (p12_y >>> 6), ~p12_clockwise[0]);
  wire signed [21:0] y7 = add_or_subtract(p12_y, (p12_x >>> 6), p12_clockwise[0]);
  wire signed [21:0] x8 = add_or_subtract(x7, (y7 >>> 7), ~p12_clockwise[1]);
  wire signed [21:0] y8 = add_or_subtract(y7, (x7 >>> 7), p12_clockwise[1]);

  reg signed [21:0] p13_x;
  reg signed [21:0] p13_y;

  always @(posedge clk) begin
    p13_x <= x8;
    p13_y <= y8;
  end

  // iterations 8 and 9
  wire signed [21:0] x9 = add_or_subtract(p13_x, (p13_y >>> 8), ~p13_clockwise[0]);
  wire signed [21:0] y9 = add_or_subtract(p13_y, (p13_x >>> 8), p13_clockwise[0]);
  wire signed [21:0] x10 = add_or_subtract(x9, (y9 >>> 9), ~p13_clockwise[1]);
  wire signed [21:0] y10 = add_or_subtract(y9, (x9 >>> 9), p13_clockwise[1]);

  reg signed [21:0] p14_x;
  reg signed [21:0] p14_y;

  always @(posedge clk) begin
    p14_x <= x10;
    p14_y <= y10;
  end

  // iterations 10 and 11
  wire signed [21:0] x11 = add_or_subtract(p14_x, (p14_y >>> 10), ~p14_clockwise[0]);
  wire signed [21:0] y11 = add_or_subtract(p14_y, (p14_x >>> 10), p14_clockwise[0]);
  wire signed [21:0] x12 = add_or_subtract(x11, (y11 >>> 11), ~p14_clockwise[1]);
  wire signed [21:0] y12 = add_or_subtract(y11, (x11 >>> 11), p14_clockwise[1]);

  always @(posedge clk) begin
    p15_x <= x12;
    p15_y <= y12;
  end

endmodule
