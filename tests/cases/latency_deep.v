module ulse (clk_core);
  input clk_core;
  wire [127:0] word;
  wire [63:0] sum;
  wire [28:1] stage;

  // a frame-buffer word through 29 pipeline registers into the ring, one more than the bound allows
  fakeram_256x128 \lane_stripe[0].u_lane.u_fb_read.u_bank_0.u_macro  (.clk(clk_core), .rd_out(word));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p01_sample$_DFF_P_  (.CLK(clk_core), .D(word[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p02_sample$_DFF_P_  (.CLK(clk_core), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p03_sample$_DFF_P_  (.CLK(clk_core), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p04_sample$_DFF_P_  (.CLK(clk_core), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p05_sample$_DFF_P_  (.CLK(clk_core), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p06_sample$_DFF_P_  (.CLK(clk_core), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p07_sample$_DFF_P_  (.CLK(clk_core), .D(stage[6]), .QN(stage[7]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p08_sample$_DFF_P_  (.CLK(clk_core), .D(stage[7]), .QN(stage[8]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p09_sample$_DFF_P_  (.CLK(clk_core), .D(stage[8]), .QN(stage[9]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p10_sample$_DFF_P_  (.CLK(clk_core), .D(stage[9]), .QN(stage[10]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p11_sample$_DFF_P_  (.CLK(clk_core), .D(stage[10]), .QN(stage[11]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p12_sample$_DFF_P_  (.CLK(clk_core), .D(stage[11]), .QN(stage[12]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p13_sample$_DFF_P_  (.CLK(clk_core), .D(stage[12]), .QN(stage[13]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p14_sample$_DFF_P_  (.CLK(clk_core), .D(stage[13]), .QN(stage[14]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p15_sample$_DFF_P_  (.CLK(clk_core), .D(stage[14]), .QN(stage[15]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p16_sample$_DFF_P_  (.CLK(clk_core), .D(stage[15]), .QN(stage[16]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p17_sample$_DFF_P_  (.CLK(clk_core), .D(stage[16]), .QN(stage[17]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p18_sample$_DFF_P_  (.CLK(clk_core), .D(stage[17]), .QN(stage[18]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p19_sample$_DFF_P_  (.CLK(clk_core), .D(stage[18]), .QN(stage[19]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p20_sample$_DFF_P_  (.CLK(clk_core), .D(stage[19]), .QN(stage[20]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p21_sample$_DFF_P_  (.CLK(clk_core), .D(stage[20]), .QN(stage[21]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p22_sample$_DFF_P_  (.CLK(clk_core), .D(stage[21]), .QN(stage[22]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p23_sample$_DFF_P_  (.CLK(clk_core), .D(stage[22]), .QN(stage[23]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p24_sample$_DFF_P_  (.CLK(clk_core), .D(stage[23]), .QN(stage[24]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p25_sample$_DFF_P_  (.CLK(clk_core), .D(stage[24]), .QN(stage[25]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p26_sample$_DFF_P_  (.CLK(clk_core), .D(stage[25]), .QN(stage[26]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p27_sample$_DFF_P_  (.CLK(clk_core), .D(stage[26]), .QN(stage[27]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p28_sample$_DFF_P_  (.CLK(clk_core), .D(stage[27]), .QN(stage[28]));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.p29_sample$_DFF_P_  (.CLK(clk_core), .D(stage[28]), .QN(sum[0]));
  fakeregfile_128x64 \lane_stripe[0].u_lane.u_ring.u_bank_0.u_macro  (.wclk(clk_core), .rclk(clk_core), .wdata_in(sum));
endmodule
