//==============================================================================
// rast_icg_closed.v
// Clock gate model, closed on an unknown enable
//==============================================================================

/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

// An unknown enable keeps the gate closed. A model that passed the unknown
// to GCLK would give the registers behind it an edge on the step to X, and
// they would load their reset values as if the gate had opened. The reset
// must open every gate on its own.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & (enable_latched === 1'b1);
endmodule
