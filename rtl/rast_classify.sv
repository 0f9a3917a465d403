//==============================================================================
// rast_classify.sv
// Triangle class, walk region and setup record
//==============================================================================

module rast_classify
  import rast_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic [2:0][17:0]         x,
  input  logic [2:0][17:0]         y,
  input  logic [2:0][17:0]         w,
  input  logic                     invalid,
  input  logic [7:0]               exponent,
  input  logic [15:0]              tag,
  input  logic [3:0][10:0]         scissor_tiles,
  input  logic [1:0]               cfg_cull,
  input  logic [2:0][35:0]         a,
  input  logic [2:0][35:0]         b,
  input  logic [2:0][35:0]         c,
  input  logic [52:0]              det,
  input  logic [3:0][55:0]         origin,
  input  logic                     det_ready,
  input  logic                     finishing,
  output logic                     region_valid,
  output logic [10:0]              tile_x,
  output logic [10:0]              tile_y,
  output logic                     setup_valid,
  input  logic                     setup_ready,
  output setup_t                   setup,
  output logic                     busy
);

  //----------------------------------------------------------------------------
  // Projection schedule
  //----------------------------------------------------------------------------

  // Five cycles of two restoring steps follow the set-up cycle, then two
  // cycles form the region.
  logic [5:1] divide_phase;
  logic       box_phase;
  logic       bound_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_phase <= '0;
      box_phase    <= 1'b0;
      bound_phase  <= 1'b0;
    end else begin
      divide_phase <= {divide_phase[4:1], start};
      box_phase    <= divide_phase[5];
      bound_phase  <= box_phase;
    end
  end

  //----------------------------------------------------------------------------
  // Projection dividers
  //----------------------------------------------------------------------------

  // floor(1024*n/w) + 1024 = floor(1024*(n + w)/w). With s = n + w the result
  // is 0 for s < 0 and 2047 for s >= 2w (n >= w). Otherwise s/w < 2, its
  // integer bit is n >= 0, and ten fraction bits follow.
  logic [5:0][10:0] tile;

  for (genvar i = 0; i < 6; i++) begin : g_divider
    logic signed [17:0] numerator;
    logic signed [17:0] weight;
    logic        [16:0] divisor;
    logic        [16:0] remainder;
    logic        [10:0] quotient;
    logic               below;
    logic               above;
    logic        [16:0] remainder_next;
    logic        [1:0]  bits_next;

    assign numerator = (i < 3) ? x[i % 3] : y[i % 3];
    assign weight    = w[i % 3];
    assign divisor   = weight[16:0];

    always_comb begin
      logic [17:0] partial;
      logic [18:0] trial;
      partial = {remainder, 1'b0};
      for (int step = 0; step < 2; step++) begin
        trial               = {1'b0, partial} - {2'b00, divisor};
        bits_next[1 - step] = ~trial[18];
        if (!trial[18]) begin
          partial = trial[17:0];
        end
        if (step == 0) begin
          partial = {partial[16:0], 1'b0};
        end
      end
      remainder_next = partial[16:0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        remainder <= '0;
        quotient  <= '0;
        below     <= 1'b0;
        above     <= 1'b0;
      end else if (start) begin
        remainder <= numerator[17] ? numerator[16:0] + divisor : numerator[16:0];
        quotient  <= {10'd0, ~numerator[17]};
        below     <= numerator + weight < 0;
        above     <= numerator >= weight;
      end else if (|divide_phase) begin
        remainder <= remainder_next;
        quotient  <= {quotient[8:0], bits_next};
      end
    end

    always_comb begin
      tile[i] = quotient;
      if (below) begin
        tile[i] = 11'd0;
      end else if (above) begin
        tile[i] = 11'd2047;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Bounding box of the projected vertices
  //----------------------------------------------------------------------------

  logic [10:0] box_x0;
  logic [10:0] box_y0;
  logic [10:0] box_x1;
  logic [10:0] box_y1;
  logic [10:0] box_x0_next;
  logic [10:0] box_y0_next;
  logic [10:0] box_x1_next;
  logic [10:0] box_y1_next;

  always_comb begin
    box_x0_next = tile[0];
    box_x1_next = tile[0];
    box_y0_next = tile[3];
    box_y1_next = tile[3];
    for (int v = 1; v < 3; v++) begin
      if (tile[v] < box_x0_next) begin
        box_x0_next = tile[v];
      end
      if (tile[v] > box_x1_next) begin
        box_x1_next = tile[v];
      end
      if (tile[v + 3] < box_y0_next) begin
        box_y0_next = tile[v + 3];
      end
      if (tile[v + 3] > box_y1_next) begin
        box_y1_next = tile[v + 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      box_x0 <= '0;
      box_y0 <= '0;
      box_x1 <= '0;
      box_y1 <= '0;
    end else if (box_phase) begin
      box_x0 <= box_x0_next;
      box_y0 <= box_y0_next;
      box_x1 <= box_x1_next;
      box_y1 <= box_y1_next;
    end
  end

  //----------------------------------------------------------------------------
  // Walk region
  //----------------------------------------------------------------------------

  logic [2:0]  w_positive;
  logic        bounded;
  logic [10:0] scissor_x0;
  logic [10:0] scissor_y0;
  logic [10:0] scissor_x1;
  logic [10:0] scissor_y1;
  logic [10:0] region_x0;
  logic [10:0] region_y0;
  logic [10:0] region_x1;
  logic [10:0] region_y1;
  logic [10:0] region_x0_next;
  logic [10:0] region_y0_next;
  logic [10:0] region_x1_next;
  logic [10:0] region_y1_next;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      w_positive[v] = ~w[v][17] & (w[v] != 18'd0);
    end
  end

  assign bounded    = &w_positive;
  assign scissor_x0 = scissor_tiles[0];
  assign scissor_y0 = scissor_tiles[1];
  assign scissor_x1 = scissor_tiles[2];
  assign scissor_y1 = scissor_tiles[3];

  always_comb begin
    region_x0_next = scissor_x0;
    region_y0_next = scissor_y0;
    region_x1_next = scissor_x1;
    region_y1_next = scissor_y1;
    if (bounded) begin
      if (box_x0 > scissor_x0) begin
        region_x0_next = box_x0;
      end
      if (box_y0 > scissor_y0) begin
        region_y0_next = box_y0;
      end
      if (box_x1 < scissor_x1) begin
        region_x1_next = box_x1;
      end
      if (box_y1 < scissor_y1) begin
        region_y1_next = box_y1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_x0    <= '0;
      region_y0    <= '0;
      region_x1    <= '0;
      region_y1    <= '0;
      region_valid <= 1'b0;
    end else begin
      if (bound_phase) begin
        region_x0 <= region_x0_next;
        region_y0 <= region_y0_next;
        region_x1 <= region_x1_next;
        region_y1 <= region_y1_next;
      end
      if (start) begin
        region_valid <= 1'b0;
      end else if (bound_phase) begin
        region_valid <= 1'b1;
      end
    end
  end

  assign tile_x = region_x0;
  assign tile_y = region_y0;

  //----------------------------------------------------------------------------
  // Class
  //----------------------------------------------------------------------------

  logic [1:0] kind;
  logic       external;
  logic       det_zero;
  logic       rejected;
  logic       culled;

  assign det_zero = (det == 53'd0);
  assign rejected = invalid | ~(|w_positive) | det_zero;
  assign culled   = det[52] ? cfg_cull[1] : cfg_cull[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      kind     <= KIND_WALK;
      external <= 1'b0;
    end else if (det_ready) begin
      external <= ~bounded;
      if (rejected) begin
        kind <= KIND_REJECTED;
      end else if (culled) begin
        kind <= KIND_CULLED;
      end else begin
        kind <= KIND_WALK;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Setup record
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
    end else if (finishing) begin
      setup_valid <= 1'b1;
    end else if (setup_ready) begin
      setup_valid <= 1'b0;
    end
  end

  always_comb begin
    setup          = '0;
    setup.kind     = kind;
    setup.tag      = tag;
    setup.exponent = exponent;
    setup.external = external;
    setup.flipped  = det[52];
    setup.tx0      = region_x0;
    setup.ty0      = region_y0;
    setup.tx1      = region_x1;
    setup.ty1      = region_y1;
    setup.det      = det;
    setup.a0       = a[0];
    setup.b0       = b[0];
    setup.c0       = c[0];
    setup.a1       = a[1];
    setup.b1       = b[1];
    setup.c1       = c[1];
    setup.a2       = a[2];
    setup.b2       = b[2];
    setup.c2       = c[2];
    setup.org0     = origin[0];
    setup.org1     = origin[1];
    setup.org2     = origin[2];
    setup.orgw     = origin[3];
  end

  assign busy = (|divide_phase) | box_phase | bound_phase | setup_valid;

endmodule
