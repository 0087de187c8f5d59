module ulse (clk_core, clk_cfg, rst_core_n, rst_cfg_n, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire chain_0_middle;
  wire chain_1_inverted;

  // 16 stitched chains of one or two flops; the flop of chain 5 has its scan enable tied low, so it never shifts
  SDFHx1_ASAP7_75t_L chain_0_first (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_middle));
  SDFHx1_ASAP7_75t_L chain_0_second (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(chain_0_middle), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_SL chain_1 (.CLK(clk_cfg), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_inverted));
  INVx1_ASAP7_75t_L chain_1_inverter (.A(chain_1_inverted), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L chain_3 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L chain_4 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain_5 (.CLK(clk_core), .D(1'b0), .SE(1'b0), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain_6 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain_7 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L chain_8 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L chain_9 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L chain_10 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L chain_11 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L chain_12 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L chain_13 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L chain_14 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L chain_15 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
