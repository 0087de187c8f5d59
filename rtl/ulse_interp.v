module ulse_interp (
  input                    clk,
  input      [127:0]       p04_taps,
  input      [11:0]        p04_mu,
  output reg signed [17:0] p09_f_i,
  output reg signed [17:0] p09_f_q
);

  // taps
  wire signed [15:0] a_i = p04_taps[15:0];
  wire signed [15:0] a_q = p04_taps[31:16];
  wire signed [15:0] b_i = p04_taps[47:32];
  wire signed [15:0] b_q = p04_taps[63:48];
  wire signed [15:0] c_i = p04_taps[79:64];
  wire signed [15:0] c_q = p04_taps[95:80];
  wire signed [15:0] e_i = p04_taps[111:96];
  wire signed [15:0] e_q = p04_taps[127:112];

  // coefficients
  wire signed [18:0] v1_i = 19'sd3 * b_i - a_i - c_i - e_i;
  wire signed [18:0] v1_q = 19'sd3 * b_q - a_q - c_q - e_q;
  wire signed [17:0] v2_i = a_i - b_i - c_i + e_i;
  wire signed [17:0] v2_q = a_q - b_q - c_q + e_q;

  reg signed [18:0] p05_v1_i;
  reg signed [18:0] p05_v1_q;
  reg signed [17:0] p05_v2_i;
  reg signed [17:0] p05_v2_q;
  reg signed [15:0] p05_c_i;
  reg signed [15:0] p05_c_q;
  reg        [11:0] p05_mu;

  always @(posedge clk) begin
    p05_v1_i <= v1_i;
    p05_v1_q <= v1_q;
    p05_v2_i <= v2_i;
    p05_v2_q <= v2_q;
    p05_c_i <= c_i;
    p05_c_q <= c_q;
    p05_mu <= p04_mu;
  end

  // first multiply-add, low half of mu
  // the low six product bits cannot carry into bit 9 and are not kept
  wire signed [6:0] p05_mu_low = {1'b0, p05_mu[5:0]};
  wire signed [30:0] sum06_i = p05_v2_i * p05_mu_low + (p05_v1_i <<< 12);
  wire signed [30:0] sum06_q = p05_v2_q * p05_mu_low + (p05_v1_q <<< 12);

  reg signed [24:0] p06_part_i;
  reg signed [24:0] p06_part_q;
  reg signed [17:0] p06_v2_i;
  reg signed [17:0] p06_v2_q;
  reg signed [15:0] p06_c_i;
  reg signed [15:0] p06_c_q;
  reg        [11:0] p06_mu;

  always @(posedge clk) begin
    p06_part_i <= sum06_i[30:6];
    p06_part_q <= sum06_q[30:6];
    p06_v2_i <= p05_v2_i;
    p06_v2_q <= p05_v2_q;
    p06_c_i <= p05_c_i;
    p06_c_q <= p05_c_q;
    p06_mu <= p05_mu;
  end

  // first multiply-add, high half of mu
  // a1 fits 22 bits because |v1 + v2 * mu / 4096| never exceeds six full-scale taps
  wire signed [6:0] p06_mu_high = {1'b0, p06_mu[11:6]};
  wire signed [24:0] sum07_i = p06_v2_i * p06_mu_high + p06_part_i;
  wire signed [24:0] sum07_q = p06_v2_q * p06_mu_high + p06_part_q;

  reg signed [21:0] p07_a1_i;
  reg signed [21:0] p07_a1_q;
  reg signed [15:0] p07_c_i;
  reg signed [15:0] p07_c_q;
  reg        [11:0] p07_mu;

  always @(posedge clk) begin
    p07_a1_i <= sum07_i[24:3];
    p07_a1_q <= sum07_q[24:3];
    p07_c_i <= p06_c_i;
    p07_c_q <= p06_c_q;
    p07_mu <= p06_mu;
  end

  // second multiply-add with c and the rounding constant, low half of mu
  wire signed [6:0] p07_mu_low = {1'b0, p07_mu[5:0]};
  wire signed [32:0] sum08_i = p07_a1_i * p07_mu_low + (p07_c_i <<< 16) + 33'sd16384;
  wire signed [32:0] sum08_q = p07_a1_q * p07_mu_low + (p07_c_q <<< 16) + 33'sd16384;

  reg signed [26:0] p08_part_i;
  reg signed [26:0] p08_part_q;
  reg signed [21:0] p08_a1_i;
  reg signed [21:0] p08_a1_q;
  reg        [5:0]  p08_mu_high;

  always @(posedge clk) begin
    p08_part_i <= sum08_i[32:6];
    p08_part_q <= sum08_q[32:6];
    p08_a1_i <= p07_a1_i;
    p08_a1_q <= p07_a1_q;
    p08_mu_high <= p07_mu[11:6];
  end

  // second multiply-add, high half of mu, and round
  wire signed [6:0] p08_mu_signed = {1'b0, p08_mu_high};
  wire signed [26:0] sum09_i = p08_a1_i * p08_mu_signed + p08_part_i;
  wire signed [26:0] sum09_q = p08_a1_q * p08_mu_signed + p08_part_q;

  always @(posedge clk) begin
    p09_f_i <= sum09_i[26:9];
    p09_f_q <= sum09_q[26:9];
  end

endmodule
