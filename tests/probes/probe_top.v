//==============================================================================
// probe_top.v
// Top with the ports of rast_top and eight lane stand-ins
//==============================================================================

module rast_top (clk, rst_n, pclk, presetn, tri_valid, tri_data, tri_ready, out_valid, out_data, out_ready, psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input tri_valid;
  input [319:0] tri_data;
  output tri_ready;
  output out_valid;
  output [127:0] out_data;
  input out_ready;
  input psel;
  input penable;
  input pwrite;
  input [11:0] paddr;
  input [31:0] pwdata;
  output [31:0] prdata;
  output pready;
  output pslverr;
  input scan_en;
  input [9:0] scan_in;
  output [9:0] scan_out;

  wire [1:0] tri_valid_held;
  wire [1:0] psel_held;
  wire launch_n;
  wire [7:0] lane_out;

  // Inputs arrive with no minimum delay, so each takes two buffers of hold
  BUFx2_ASAP7_75t_L u_tri_valid_hold_0 (.A(tri_valid), .Y(tri_valid_held[0]));
  BUFx2_ASAP7_75t_L u_tri_valid_hold_1 (.A(tri_valid_held[0]), .Y(tri_valid_held[1]));
  BUFx2_ASAP7_75t_L u_psel_hold_0 (.A(psel), .Y(psel_held[0]));
  BUFx2_ASAP7_75t_L u_psel_hold_1 (.A(psel_held[0]), .Y(psel_held[1]));

  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(tri_valid_held[1]), .QN(launch_n));
  DFFHQNx1_ASAP7_75t_L apb_reg (.CLK(pclk), .D(psel_held[1]), .QN(pready));

  rast_lane u_lane_0 (.clk(clk), .data_in(launch_n), .data_out(lane_out[0]));
  rast_lane u_lane_1 (.clk(clk), .data_in(launch_n), .data_out(lane_out[1]));
  rast_lane u_lane_2 (.clk(clk), .data_in(launch_n), .data_out(lane_out[2]));
  rast_lane u_lane_3 (.clk(clk), .data_in(launch_n), .data_out(lane_out[3]));
  rast_lane u_lane_4 (.clk(clk), .data_in(launch_n), .data_out(lane_out[4]));
  rast_lane u_lane_5 (.clk(clk), .data_in(launch_n), .data_out(lane_out[5]));
  rast_lane u_lane_6 (.clk(clk), .data_in(launch_n), .data_out(lane_out[6]));
  rast_lane u_lane_7 (.clk(clk), .data_in(launch_n), .data_out(lane_out[7]));

  DFFHQNx1_ASAP7_75t_L capture_0_reg (.CLK(clk), .D(lane_out[0]), .QN(out_data[0]));
  DFFHQNx1_ASAP7_75t_L capture_1_reg (.CLK(clk), .D(lane_out[1]), .QN(out_data[1]));
  DFFHQNx1_ASAP7_75t_L capture_2_reg (.CLK(clk), .D(lane_out[2]), .QN(out_data[2]));
  DFFHQNx1_ASAP7_75t_L capture_3_reg (.CLK(clk), .D(lane_out[3]), .QN(out_data[3]));
  DFFHQNx1_ASAP7_75t_L capture_4_reg (.CLK(clk), .D(lane_out[4]), .QN(out_data[4]));
  DFFHQNx1_ASAP7_75t_L capture_5_reg (.CLK(clk), .D(lane_out[5]), .QN(out_data[5]));
  DFFHQNx1_ASAP7_75t_L capture_6_reg (.CLK(clk), .D(lane_out[6]), .QN(out_data[6]));
  DFFHQNx1_ASAP7_75t_L capture_7_reg (.CLK(clk), .D(lane_out[7]), .QN(out_data[7]));
endmodule
