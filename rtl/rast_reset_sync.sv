//==============================================================================
// rast_reset_sync.sv
// Three-flop synchronous reset synchronizer
//==============================================================================

module rast_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic port_clear,
  output logic reset
);

  // Stages hold the active-low level
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Port handshake registers clear one cycle ahead of the logic
  assign port_clear = !stage2 || !stage3;
  assign reset      = !stage3;

endmodule
