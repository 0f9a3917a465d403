//==============================================================================
// probe_lane.v
// Three-cell stand-in for the lane
//==============================================================================

module rast_lane (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire data_in_n;
  wire state_n;

  INVx1_ASAP7_75t_L u_in (.A(data_in), .Y(data_in_n));
  DFFHQNx1_ASAP7_75t_L state_reg (.CLK(clk), .D(data_in_n), .QN(state_n));
  BUFx2_ASAP7_75t_L u_out (.A(state_n), .Y(data_out));
endmodule
