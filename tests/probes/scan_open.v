//==============================================================================
// scan_open.v
// Four-flop chain with an undriven link
//==============================================================================

module probe_chain (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input [3:0] d;

  wire [2:0] link;
  wire link_open;
  wire scan_out_n;

  SDFHx1_ASAP7_75t_L chain_0_reg (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in), .QN(link[0]));
  SDFHx1_ASAP7_75t_L chain_1_reg (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(link[0]), .QN(link[1]));
  SDFHx1_ASAP7_75t_L chain_2_reg (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(link_open), .QN(link[2]));
  SDFHx1_ASAP7_75t_L chain_3_reg (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(link[2]), .QN(scan_out_n));
  INVx1_ASAP7_75t_L u_scan_out (.A(scan_out_n), .Y(scan_out));
endmodule
