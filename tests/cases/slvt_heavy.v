module ulse (clk_core, data, result);
  input clk_core;
  input data;
  output result;
  wire [7:0] chain;

  // three of ten logic cells are SLVT (30%); the tap and filler do not count
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_core), .D(data), .QN(chain[0]));
  INVx1_ASAP7_75t_L stage_1 (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_SL stage_2 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_L stage_3 (.A(chain[2]), .Y(chain[3]));
  INVx1_ASAP7_75t_SL stage_4 (.A(chain[3]), .Y(chain[4]));
  INVx1_ASAP7_75t_L stage_5 (.A(chain[4]), .Y(chain[5]));
  BUFx2_ASAP7_75t_SL stage_6 (.A(chain[5]), .Y(chain[6]));
  INVx1_ASAP7_75t_L stage_7 (.A(chain[6]), .Y(chain[7]));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_core), .D(chain[7]), .QN(result));
  TIELOx1_ASAP7_75t_L spare ();
  TAPCELL_ASAP7_75t_L tap ();
  FILLERxp5_ASAP7_75t_L filler ();
endmodule
