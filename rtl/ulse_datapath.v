module ulse_datapath (
  input          clk,
  input  [127:0] p04_taps,
  input  [11:0]  p04_mu,
  input  [31:0]  p04_phase,
  input  [11:0]  p04_gain,
  output [37:0]  p17_contrib
);

  wire signed [17:0] p09_f_i;
  wire signed [17:0] p09_f_q;
  wire        [1:0]  p09_clockwise;
  wire        [1:0]  p10_clockwise;
  wire        [1:0]  p11_clockwise;
  wire        [1:0]  p12_clockwise;
  wire        [1:0]  p13_clockwise;
  wire        [1:0]  p14_clockwise;
  wire        [1:0]  p15_quadrant;
  wire signed [21:0] p15_x;
  wire signed [21:0] p15_y;

  ulse_interp u_interp (
    .clk      (clk),
    .p04_taps (p04_taps),
    .p04_mu   (p04_mu),
    .p09_f_i  (p09_f_i),
    .p09_f_q  (p09_f_q)
  );

  ulse_angle u_angle (
    .clk           (clk),
    .p04_phase     (p04_phase),
    .p09_clockwise (p09_clockwise),
    .p10_clockwise (p10_clockwise),
    .p11_clockwise (p11_clockwise),
    .p12_clockwise (p12_clockwise),
    .p13_clockwise (p13_clockwise),
    .p14_clockwise (p14_clockwise),
    .p15_quadrant  (p15_quadrant)
  );

  ulse_rotator u_rotator (
    .clk           (clk),
    .p09_f_i       (p09_f_i),
    .p09_f_q       (p09_f_q),
    .p09_clockwise (p09_clockwise),
    .p10_clockwise (p10_clockwise),
    .p11_clockwise (p11_clockwise),
    .p12_clockwise (p12_clockwise),
    .p13_clockwise (p13_clockwise),
    .p14_clockwise (p14_clockwise),
    .p15_x         (p15_x),
    .p15_y         (p15_y)
  );

  // gain waits for the rotated sample
  reg [11:0] p05_gain;
  reg [11:0] p06_gain;
  reg [11:0] p07_gain;
  reg [11:0] p08_gain;
  reg [11:0] p09_gain;
  reg [11:0] p10_gain;
  reg [11:0] p11_gain;
  reg [11:0] p12_gain;
  reg [11:0] p13_gain;
  reg [11:0] p14_gain;
  reg [11:0] p15_gain;

  always @(posedge clk) begin
    p05_gain <= p04_gain;
    p06_gain <= p05_gain;
    p07_gain <= p06_gain;
    p08_gain <= p07_gain;
    p09_gain <= p08_gain;
    p10_gain <= p09_gain;
    p11_gain <= p10_gain;
    p12_gain <= p11_gain;
    p13_gain <= p12_gain;
    p14_gain <= p13_gain;
    p15_gain <= p14_gain;
  end

  ulse_gain u_gain (
    .clk          (clk),
    .p15_x        (p15_x),
    .p15_y        (p15_y),
    .p15_quadrant (p15_quadrant),
    .p15_gain     (p15_gain),
    .p17_contrib  (p17_contrib)
  );

endmodule
