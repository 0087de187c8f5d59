module ulse (clk_core, clk_cfg, rst_core_n, rst_cfg_n, mod_valid, mod_data, mod_user, mod_ready, tx_valid,
    tx_data, tx_ready, tx_slot, cfg_awvalid, cfg_awready, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input [0:0] mod_valid;
  input [0:0] mod_data;
  input [0:0] mod_user;
  output [0:0] mod_ready;
  output [0:0] tx_valid;
  output [0:0] tx_data;
  input [0:0] tx_ready;
  input tx_slot;
  input cfg_awvalid;
  output cfg_awready;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire port_q;
  wire taps_q;
  wire taps_d;
  wire first_q;

  // one lane whose stages 04 and 05 hold a single inverter or nothing, so both keep far more than 150 ps
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_write_side.mod_data_q[0]$_DFF_P_  (.CLK(clk_core), .D(mod_data[0]), .QN(port_q));
  INVx1_ASAP7_75t_L taps_inverter (.A(port_q), .Y(taps_d));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_fb_read.p04_taps[0]$_DFF_P_  (.CLK(clk_core), .D(taps_d), .QN(taps_q));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.u_interp.p05_first[0]$_DFF_P_  (.CLK(clk_core), .D(taps_q), .QN(first_q));
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_east.tx_data_q[0]$_DFF_P_  (.CLK(clk_core), .D(first_q), .QN(tx_data[0]));
  TIELOx1_ASAP7_75t_L tie_ready (.L(mod_ready[0]));
  TIELOx1_ASAP7_75t_L tie_valid (.L(tx_valid[0]));
  TIELOx1_ASAP7_75t_L tie_awready (.L(cfg_awready));
  TIELOx1_ASAP7_75t_L tie_scan (.L(scan_out[0]));
endmodule
