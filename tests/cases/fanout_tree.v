module ulse (clk_core, data, result);
  input clk_core;
  input data;
  output [8:0] result;
  wire flop_q;
  wire buffered;
  wire inverted;

  // 36 sinks behind one buffer and one inverter
  DFFHQNx1_ASAP7_75t_L \lane_stripe[0].u_lane.u_datapath.u_angle.p05_clockwise[0]$_DFF_P_  (.CLK(clk_core), .D(data), .QN(flop_q));
  BUFx2_ASAP7_75t_L buffer (.A(flop_q), .Y(buffered));
  INVx1_ASAP7_75t_L inverter (.A(flop_q), .Y(inverted));
  AND4x1_ASAP7_75t_L sink_0 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .Y(result[0]));
  AND4x1_ASAP7_75t_L sink_1 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .Y(result[1]));
  AND4x1_ASAP7_75t_L sink_2 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .Y(result[2]));
  AND4x1_ASAP7_75t_L sink_3 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .Y(result[3]));
  AND4x1_ASAP7_75t_L sink_4 (.A(buffered), .B(buffered), .C(buffered), .D(buffered), .Y(result[4]));
  AND4x1_ASAP7_75t_L sink_5 (.A(inverted), .B(inverted), .C(inverted), .D(inverted), .Y(result[5]));
  AND4x1_ASAP7_75t_L sink_6 (.A(inverted), .B(inverted), .C(inverted), .D(inverted), .Y(result[6]));
  AND4x1_ASAP7_75t_L sink_7 (.A(inverted), .B(inverted), .C(inverted), .D(inverted), .Y(result[7]));
  AND4x1_ASAP7_75t_L sink_8 (.A(inverted), .B(inverted), .C(inverted), .D(inverted), .Y(result[8]));
endmodule
