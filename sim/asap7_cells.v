//==============================================================================
// asap7_cells.v
// Behavioural ASAP7 cells for simulation
//==============================================================================

/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Latch is transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
