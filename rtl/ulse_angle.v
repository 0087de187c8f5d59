module ulse_angle (
  input             clk,
  input      [31:0] p04_phase,
  output     [1:0]  p09_clockwise,
  output     [1:0]  p10_clockwise,
  output     [1:0]  p11_clockwise,
  output     [1:0]  p12_clockwise,
  output     [1:0]  p13_clockwise,
  output     [1:0]  p14_clockwise,
  output reg [1:0]  p15_quadrant
);

  // atan(2^-i) in turns x 2^24, rounded
  localparam [21:0] ATAN_0 = 22'd2097152;
  localparam [21:0] ATAN_1 = 22'd1238021;
  localparam [21:0] ATAN_2 = 22'd654136;
  localparam [21:0] ATAN_3 = 22'd332050;
  localparam [21:0] ATAN_4 = 22'd166669;
  localparam [21:0] ATAN_5 = 22'd83416;
  localparam [21:0] ATAN_6 = 22'd41718;
  localparam [21:0] ATAN_7 = 22'd20860;
  localparam [21:0] ATAN_8 = 22'd10430;
  localparam [21:0] ATAN_9 = 22'd5215;
  localparam [21:0] ATAN_10 = 22'd2608;

  // a negative residual turns clockwise and adds the step back
  function [21:0] turn;
    input [21:0] angle;
    input [21:0] step;
    begin
      turn = angle[21] ? angle + step : angle - step;
    end
  endfunction

  // quadrant and residual angle
  wire [1:0]  quadrant = p04_phase[31:30] + {1'b0, p04_phase[29]};
  wire [21:0] z0 = p04_phase[29:8];
  wire [21:0] z1 = turn(z0, ATAN_0);
  wire [21:0] z2 = turn(z1, ATAN_1);
  wire [21:0] z3 = turn(z2, ATAN_2);

  // ATAN_0 equals the largest residual, so the decision of iteration 1 is always
  // the inverse of that of iteration 0 and only the first is kept
  reg        p05_first;
  reg [2:2]  p05_clockwise;
  reg [20:0] p05_angle;
  reg [1:0]  p05_quadrant;

  always @(posedge clk) begin
    p05_first <= z0[21];
    p05_clockwise <= z2[21];
    p05_angle <= z3[20:0];
    p05_quadrant <= quadrant;
  end

  // residual widths follow the remaining atan sum
  wire [21:0] z3_held = {{1{p05_angle[20]}}, p05_angle};
  wire [21:0] z4 = turn(z3_held, ATAN_3);
  wire [21:0] z5 = turn(z4, ATAN_4);

  reg        p06_first;
  reg [4:2]  p06_clockwise;
  reg [18:0] p06_angle;
  reg [1:0]  p06_quadrant;

  always @(posedge clk) begin
    p06_first <= p05_first;
    p06_clockwise <= {z4[21], z3_held[21], p05_clockwise};
    p06_angle <= z5[18:0];
    p06_quadrant <= p05_quadrant;
  end

  wire [21:0] z5_held = {{3{p06_angle[18]}}, p06_angle};
  wire [21:0] z6 = turn(z5_held, ATAN_5);
  wire [21:0] z7 = turn(z6, ATAN_6);

  reg        p07_first;
  reg [6:2]  p07_clockwise;
  reg [16:0] p07_angle;
  reg [1:0]  p07_quadrant;

  always @(posedge clk) begin
    p07_first <= p06_first;
    p07_clockwise <= {z6[21], z5_held[21], p06_clockwise};
    p07_angle <= z7[16:0];
    p07_quadrant <= p06_quadrant;
  end

  wire [21:0] z7_held = {{5{p07_angle[16]}}, p07_angle};
  wire [21:0] z8 = turn(z7_held, ATAN_7);
  wire [21:0] z9 = turn(z8, ATAN_8);

  reg        p08_first;
  reg [8:2]  p08_clockwise;
  reg [14:0] p08_angle;
  reg [1:0]  p08_quadrant;

  always @(posedge clk) begin
    p08_first <= p07_first;
    p08_clockwise <= {z8[21], z7_held[21], p07_clockwise};
    p08_angle <= z9[14:0];
    p08_quadrant <= p07_quadrant;
  end

  wire [21:0] z9_held = {{7{p08_angle[14]}}, p08_angle};
  wire [21:0] z10 = turn(z9_held, ATAN_9);
  wire [21:0] z11 = turn(z10, ATAN_10);

  // the last decision is the sign of z11, so no residual is kept past p08
  reg        p09_first;
  reg [11:2] p09_clockwise_rest;
  reg [1:0]  p09_quadrant;

  always @(posedge clk) begin
    p09_first <= p08_first;
    p09_clockwise_rest <= {z11[21], z10[21], z9_held[21], p08_clockwise};
    p09_quadrant <= p08_quadrant;
  end

  // decisions wait for their iteration pair
  reg [11:2]  p10_clockwise_rest;
  reg [11:4]  p11_clockwise_rest;
  reg [11:6]  p12_clockwise_rest;
  reg [11:8]  p13_clockwise_rest;
  reg [11:10] p14_clockwise_rest;
  reg [1:0]   p10_quadrant;
  reg [1:0]   p11_quadrant;
  reg [1:0]   p12_quadrant;
  reg [1:0]   p13_quadrant;
  reg [1:0]   p14_quadrant;

  always @(posedge clk) begin
    p10_clockwise_rest <= p09_clockwise_rest;
    p11_clockwise_rest <= p10_clockwise_rest[11:4];
    p12_clockwise_rest <= p11_clockwise_rest[11:6];
    p13_clockwise_rest <= p12_clockwise_rest[11:8];
    p14_clockwise_rest <= p13_clockwise_rest[11:10];
    p10_quadrant <= p09_quadrant;
    p11_quadrant <= p10_quadrant;
    p12_quadrant <= p11_quadrant;
    p13_quadrant <= p12_quadrant;
    p14_quadrant <= p13_quadrant;
    p15_quadrant <= p14_quadrant;
  end

  assign p09_clockwise = {~p09_first, p09_first};
  assign p10_clockwise = p10_clockwise_rest[3:2];
  assign p11_clockwise = p11_clockwise_rest[5:4];
  assign p12_clockwise = p12_clockwise_rest[7:6];
  assign p13_clockwise = p13_clockwise_rest[9:8];
  assign p14_clockwise = p14_clockwise_rest[11:10];

endmodule
