//==============================================================================
// rast_sync.sv
// Two-flop level synchronizer
//==============================================================================

module rast_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] level_in,
  output logic [WIDTH-1:0] level_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Not reset, so each side always sees the true level of the other
  always_ff @(posedge clk) begin
    stage1 <= level_in;
    stage2 <= stage1;
  end

  assign level_out = stage2;

endmodule
