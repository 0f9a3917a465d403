//==============================================================================
// vt_heavy.v
// Three SLVT cells of ten
//==============================================================================

module probe_vt (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire [7:0] n;

  NAND2xp5_ASAP7_75t_L u_0 (.A(a), .B(b), .Y(n[0]));
  INVx2_ASAP7_75t_L u_1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_L u_2 (.A(n[1]), .Y(n[2]));
  INVx2_ASAP7_75t_R u_3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_4 (.A(n[3]), .Y(n[4]));
  INVx2_ASAP7_75t_SL u_5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_SL u_6 (.A(n[5]), .Y(n[6]));
  INVx2_ASAP7_75t_SL u_7 (.A(n[6]), .Y(n[7]));
  DFFHQNx1_ASAP7_75t_L y_reg (.CLK(clk), .D(n[7]), .QN(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  TIEHIx1_ASAP7_75t_L u_tie ();
endmodule
