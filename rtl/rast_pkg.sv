//==============================================================================
// rast_pkg.sv
// Lane sizing and setup record
//==============================================================================

package rast_pkg;

  // Coarse tiles tested per lane per cycle, set from trial synthesis (1 to 4)
  localparam int TILES_PER_CYCLE = 3;

  // Setup record kinds
  localparam logic [1:0] KIND_WALK     = 2'd0;
  localparam logic [1:0] KIND_REJECTED = 2'd1;
  localparam logic [1:0] KIND_CULLED   = 2'd2;

  // Setup record, handed from setup to the walker
  typedef struct packed {
    logic [1:0]         kind;
    logic [15:0]        tag;
    logic [7:0]         exponent;
    logic               external;
    logic               flipped;
    logic [10:0]        tx0;
    logic [10:0]        ty0;
    logic [10:0]        tx1;
    logic [10:0]        ty1;
    logic signed [52:0] det;
    logic signed [35:0] a0;
    logic signed [35:0] b0;
    logic signed [35:0] c0;
    logic signed [35:0] a1;
    logic signed [35:0] b1;
    logic signed [35:0] c1;
    logic signed [35:0] a2;
    logic signed [35:0] b2;
    logic signed [35:0] c2;
    logic signed [55:0] org0;
    logic signed [55:0] org1;
    logic signed [55:0] org2;
    logic signed [55:0] orgw;
  } setup_t;

endpackage
