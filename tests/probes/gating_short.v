//==============================================================================
// gating_short.v
// Eleven of twelve flops behind a clock gate
//==============================================================================

module probe_gating (clk, enable, d, q);
  input clk;
  input enable;
  input [11:0] d;
  output [11:0] q;

  wire gclk;
  wire gclk_buffered;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gclk));
  BUFx2_ASAP7_75t_L u_gclk_buffer (.A(gclk), .Y(gclk_buffered));

  DFFHQNx1_ASAP7_75t_L q_0_reg (.CLK(gclk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L q_1_reg (.CLK(gclk_buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L q_2_reg (.CLK(gclk_buffered), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L q_3_reg (.CLK(gclk_buffered), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L q_4_reg (.CLK(gclk_buffered), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L q_5_reg (.CLK(gclk_buffered), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L q_6_reg (.CLK(gclk_buffered), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L q_7_reg (.CLK(gclk_buffered), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L q_8_reg (.CLK(gclk_buffered), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L q_9_reg (.CLK(gclk_buffered), .D(d[9]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_L q_10_reg (.CLK(gclk_buffered), .D(d[10]), .QN(q[10]));

  // Clocked straight from the port
  DFFHQNx1_ASAP7_75t_L q_11_reg (.CLK(clk), .D(d[11]), .QN(q[11]));
endmodule
