//==============================================================================
// rast_walk.sv
// Coarse tile walker with interval bound tests
//==============================================================================

module rast_walk
  import rast_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           setup_valid,
  output logic           setup_ready,
  input  setup_t         setup,
  input  logic [55:0]    cfg_scissor,

  output logic           record_valid,
  output logic [1:0]     record_kind,
  output logic [15:0]    record_tag,
  output logic [323:0]   record_edges,
  output logic [122:0]   record_summary,
  input  logic           record_done,

  output logic           tile_valid,
  output logic           tile_pair,
  output logic [34:0]    tile_first,
  output logic [34:0]    tile_second,
  input  logic           tile_ready,
  output logic           walk_busy,

  output logic           busy
);

  localparam int TILES      = TILES_PER_CYCLE;
  localparam int SLOPE_BITS = 38;
  localparam int SLOT_BITS  = TILES > 1 ? $clog2(TILES) : 1;

  // count * 16 * slope, for a constant count
  function automatic logic signed [55:0] column_offset(
    input logic signed [SLOPE_BITS-1:0] slope,
    input int                           count
  );
    logic signed [55:0] wide;
    wide          = 56'(slope);
    column_offset = '0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (count[bit_index]) begin
        column_offset = column_offset + (wide <<< (4 + bit_index));
      end
    end
  endfunction

  //----------------------------------------------------------------------------
  // Scissor box
  //----------------------------------------------------------------------------

  logic [13:0] scissor_x0;
  logic [13:0] scissor_y0;
  logic [13:0] scissor_x1;
  logic [13:0] scissor_y1;

  assign scissor_x0 = cfg_scissor[13:0];
  assign scissor_y0 = cfg_scissor[27:14];
  assign scissor_x1 = cfg_scissor[41:28];
  assign scissor_y1 = cfg_scissor[55:42];

  //----------------------------------------------------------------------------
  // Setup handshake
  //----------------------------------------------------------------------------

  logic triangle_valid;
  logic accept;
  logic region_open;

  assign setup_ready = !triangle_valid && !rst;
  assign accept      = setup_valid && setup_ready;

  assign region_open = setup.kind == KIND_WALK
                    && setup.tx0 <= setup.tx1
                    && setup.ty0 <= setup.ty1
                    && scissor_x0 <= scissor_x1
                    && scissor_y0 <= scissor_y1;

  // The triangle stays held until its last beat is sent, because the
  // emitter reads the plane record from these registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_valid <= 1'b0;
    end else if (accept) begin
      triangle_valid <= 1'b1;
    end else if (record_done) begin
      triangle_valid <= 1'b0;
    end
  end

  //----------------------------------------------------------------------------
  // Triangle registers
  //----------------------------------------------------------------------------

  logic                         triangle_clk;
  logic [1:0]                   kind;
  logic [15:0]                  tag;
  logic [7:0]                   exponent;
  logic                         external;
  logic                         flipped;
  logic [10:0]                  tx0;
  logic [10:0]                  ty0;
  logic [10:0]                  tx1;
  logic [10:0]                  ty1;
  logic [52:0]                  det;
  logic [2:0][35:0]             edge_a;
  logic [2:0][35:0]             edge_b;
  logic [2:0][35:0]             edge_c;
  logic signed [SLOPE_BITS-1:0] w_slope_x;
  logic signed [SLOPE_BITS-1:0] w_slope_y;

  rast_clock_gate u_triangle_gate (
    .clk     (clk),
    .enable  (accept || rst),
    .scan_en (scan_en),
    .gclk    (triangle_clk)
  );

  always_ff @(posedge triangle_clk) begin
    if (rst) begin
      kind      <= '0;
      tag       <= '0;
      exponent  <= '0;
      external  <= 1'b0;
      flipped   <= 1'b0;
      tx0       <= '0;
      ty0       <= '0;
      tx1       <= '0;
      ty1       <= '0;
      det       <= '0;
      edge_a    <= '0;
      edge_b    <= '0;
      edge_c    <= '0;
      w_slope_x <= '0;
      w_slope_y <= '0;
    end else begin
      kind      <= setup.kind;
      tag       <= setup.tag;
      exponent  <= setup.exponent;
      external  <= setup.external;
      flipped   <= setup.flipped;
      tx0       <= setup.tx0;
      ty0       <= setup.ty0;
      tx1       <= setup.tx1;
      ty1       <= setup.ty1;
      det       <= setup.det;
      edge_a    <= {setup.a2, setup.a1, setup.a0};
      edge_b    <= {setup.b2, setup.b1, setup.b0};
      edge_c    <= {setup.c2, setup.c1, setup.c0};
      w_slope_x <= SLOPE_BITS'(setup.a0) + SLOPE_BITS'(setup.a1) + SLOPE_BITS'(setup.a2);
      w_slope_y <= SLOPE_BITS'(setup.b0) + SLOPE_BITS'(setup.b1) + SLOPE_BITS'(setup.b2);
    end
  end

  //----------------------------------------------------------------------------
  // Record for the emitter
  //----------------------------------------------------------------------------

  assign record_valid   = triangle_valid;
  assign record_kind    = kind;
  assign record_tag     = tag;
  assign record_edges   = {edge_c[2], edge_b[2], edge_a[2],
                           edge_c[1], edge_b[1], edge_a[1],
                           edge_c[0], edge_b[0], edge_a[0]};
  assign record_summary = {det, ty1, tx1, ty0, tx0, flipped, external, exponent, tag};

  //----------------------------------------------------------------------------
  // Walk position
  //----------------------------------------------------------------------------

  logic        prepare;
  logic        group_valid;
  logic        row_first;
  logic [10:0] tile_x;
  logic [10:0] tile_y;
  logic        row_continues;
  logic        row_follows;
  logic        advance;
  logic        step;
  logic        row_change;
  logic        finish;
  logic        skip;
  logic [11:0] next_column;

  logic [TILES-1:0] remaining;
  logic             release_group;
  logic             result_skip;

  // A skip found on the previous group of this row arrives one cycle late,
  // so the group under test is one that the skipping edge fails as well.
  assign skip          = result_skip && !row_first;
  assign next_column   = {1'b0, tile_x} + 12'(TILES);
  assign row_continues = next_column <= {1'b0, tx1} && !skip;
  assign row_follows   = tile_y != ty1;

  assign advance    = group_valid && (remaining == '0 || release_group);
  assign step       = advance && row_continues;
  assign row_change = advance && !row_continues && row_follows;
  assign finish     = advance && !row_continues && !row_follows;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare     <= 1'b0;
      group_valid <= 1'b0;
      row_first   <= 1'b0;
    end else begin
      prepare <= accept && region_open;
      if (prepare) begin
        group_valid <= 1'b1;
        row_first   <= 1'b1;
      end else if (step) begin
        row_first   <= 1'b0;
      end else if (row_change) begin
        row_first   <= 1'b1;
      end else if (finish) begin
        group_valid <= 1'b0;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Evaluators
  //----------------------------------------------------------------------------

  logic                  bound_clk;
  logic                  base_clk;
  logic                  row_clk;
  logic [3:0][55:0]      origins;
  logic [3:0][TILES-1:0] touch_pass;
  logic [3:0][TILES-1:0] cover_pass;
  logic [3:0]            rises;

  rast_clock_gate u_bound_gate (
    .clk     (clk),
    .enable  (prepare || rst),
    .scan_en (scan_en),
    .gclk    (bound_clk)
  );

  rast_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (accept || step || row_change || rst),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  rast_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (accept || prepare || row_change || rst),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  assign origins = {setup.orgw, setup.org2, setup.org1, setup.org0};

  always_ff @(posedge base_clk) begin
    if (rst) begin
      tile_x <= '0;
      tile_y <= '0;
    end else if (accept) begin
      tile_x <= setup.tx0;
      tile_y <= setup.ty0;
    end else if (row_change) begin
      tile_x <= tx0;
      tile_y <= tile_y + 11'd1;
    end else begin
      tile_x <= next_column[10:0];
    end
  end

  // One evaluator per function: edges 0 to 2, then w. The tile extrema and
  // the fill rule fold into one constant each for the upper and the lower
  // bound, so every test is the sign of base + constant + column offset.
  // A pass on v > 0 is tested as v - 1 >= 0, and w never takes the tie.
  for (genvar f = 0; f < 4; f++) begin : g_function
    localparam int BOUND_BITS = (f < 3) ? 41 : 43;

    logic signed [SLOPE_BITS-1:0] slope_x;
    logic signed [SLOPE_BITS-1:0] slope_y;
    logic signed [55:0]           origin;

    if (f < 3) begin : g_edge
      assign slope_x = SLOPE_BITS'($signed(edge_a[f]));
      assign slope_y = SLOPE_BITS'($signed(edge_b[f]));
    end else begin : g_w
      assign slope_x = w_slope_x;
      assign slope_y = w_slope_y;
    end

    assign origin = origins[f];

    // bound constants
    logic                         x_positive;
    logic                         x_negative;
    logic                         y_negative;
    logic                         top_left;
    logic signed [BOUND_BITS-1:0] x_span;
    logic signed [BOUND_BITS-1:0] y_span;
    logic signed [BOUND_BITS-1:0] tie;
    logic signed [BOUND_BITS-1:0] high;
    logic signed [BOUND_BITS-1:0] low;
    logic signed [BOUND_BITS-1:0] bound_high;
    logic signed [BOUND_BITS-1:0] bound_low;

    assign x_negative = slope_x[SLOPE_BITS-1];
    assign y_negative = slope_y[SLOPE_BITS-1];
    assign x_positive = !x_negative && slope_x != '0;

    if (f < 3) begin : g_fill_rule
      assign top_left = x_positive || (slope_x == '0 && !y_negative && slope_y != '0);
    end else begin : g_no_tie
      assign top_left = 1'b0;
    end

    // 7A = 14a across a tile
    assign x_span = (BOUND_BITS'(slope_x) <<< 4) - (BOUND_BITS'(slope_x) <<< 1);
    assign y_span = (BOUND_BITS'(slope_y) <<< 4) - (BOUND_BITS'(slope_y) <<< 1);
    assign tie    = top_left ? '0 : '1;

    // A zero slope has a zero span, so the sign alone picks the operand.
    assign high = (x_negative ? '0 : x_span) + (y_negative ? '0 : y_span) + tie;
    assign low  = (x_negative ? x_span : '0) + (y_negative ? y_span : '0) + tie;

    always_ff @(posedge bound_clk) begin
      if (rst) begin
        bound_high <= '0;
        bound_low  <= '0;
        rises[f]   <= 1'b0;
      end else begin
        bound_high <= high;
        bound_low  <= low;
        rises[f]   <= x_positive;
      end
    end

    // next group by 8A per column, next row by 8B, with the origin of the
    // next row kept one row ahead
    logic signed [55:0] base;
    logic signed [55:0] next_row;
    logic signed [55:0] step_x;
    logic signed [55:0] step_y;

    assign step_x = column_offset(slope_x, TILES);
    assign step_y = 56'(slope_y) <<< 4;

    always_ff @(posedge base_clk) begin
      if (rst) begin
        base <= '0;
      end else if (accept) begin
        base <= origin;
      end else if (row_change) begin
        base <= next_row;
      end else begin
        base <= base + step_x;
      end
    end

    always_ff @(posedge row_clk) begin
      if (rst) begin
        next_row <= '0;
      end else if (accept) begin
        next_row <= origin;
      end else begin
        next_row <= next_row + step_y;
      end
    end

    // tile tests
    for (genvar j = 0; j < TILES; j++) begin : g_slot
      logic signed [55:0] offset;

      assign offset = column_offset(slope_x, j);

      assign touch_pass[f][j] = base + 56'(bound_high) + offset >= 56'sd0;
      assign cover_pass[f][j] = base + 56'(bound_low) + offset >= 56'sd0;
    end
  end

  logic [TILES-1:0] touched;
  logic [TILES-1:0] covered;
  logic             skip_found;

  for (genvar j = 0; j < TILES; j++) begin : g_slot_result
    logic [11:0] column;

    assign column     = {1'b0, tile_x} + 12'(j);
    assign touched[j] = column <= {1'b0, tx1}
                     && touch_pass[0][j]
                     && touch_pass[1][j]
                     && touch_pass[2][j]
                     && touch_pass[3][j];
    assign covered[j] = cover_pass[0][j]
                     && cover_pass[1][j]
                     && cover_pass[2][j]
                     && cover_pass[3][j];
  end

  // A function that cannot rise along the row and fails the last slot fails
  // every tile after it.
  assign skip_found = (!rises[0] && !touch_pass[0][TILES-1])
                   || (!rises[1] && !touch_pass[1][TILES-1])
                   || (!rises[2] && !touch_pass[2][TILES-1])
                   || (!rises[3] && !touch_pass[3][TILES-1]);

  //----------------------------------------------------------------------------
  // Test results
  //----------------------------------------------------------------------------

  logic             result_clk;
  logic [10:0]      result_x;
  logic [10:0]      result_y;
  logic [TILES-1:0] result_covered;
  logic [TILES-1:0] offered;

  rast_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (advance || rst),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_x       <= '0;
      result_y       <= '0;
      result_covered <= '0;
      result_skip    <= 1'b0;
    end else begin
      result_x       <= tile_x;
      result_y       <= tile_y;
      result_covered <= covered;
      result_skip    <= skip_found;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (advance) begin
      remaining <= touched;
    end else if (tile_ready) begin
      remaining <= remaining & ~offered;
    end
  end

  //----------------------------------------------------------------------------
  // Hand-off to the emitter
  //----------------------------------------------------------------------------

  // Up to two touched tiles per cycle, lowest slots first
  logic                 first_found;
  logic                 second_found;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] second_slot;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_slot   = '0;
    second_slot  = '0;
    offered      = '0;
    for (int j = 0; j < TILES; j++) begin
      if (remaining[j] && !first_found) begin
        first_found = 1'b1;
        first_slot  = SLOT_BITS'(j);
        offered[j]  = 1'b1;
      end else if (remaining[j] && !second_found) begin
        second_found = 1'b1;
        second_slot  = SLOT_BITS'(j);
        offered[j]   = 1'b1;
      end
    end
  end

  assign release_group = tile_ready && (remaining & ~offered) == '0;

  // scissor span of each slot
  logic [2:0]  y_low;
  logic [2:0]  y_high;
  logic [34:0] slot_entry [TILES];

  assign y_low  = result_y == scissor_y0[13:3] ? scissor_y0[2:0] : 3'd0;
  assign y_high = result_y == scissor_y1[13:3] ? scissor_y1[2:0] : 3'd7;

  for (genvar j = 0; j < TILES; j++) begin : g_entry
    logic [10:0] column;
    logic [2:0]  x_low;
    logic [2:0]  x_high;
    logic        cut;

    assign column = result_x + 11'(j);
    assign x_low  = column == scissor_x0[13:3] ? scissor_x0[2:0] : 3'd0;
    assign x_high = column == scissor_x1[13:3] ? scissor_x1[2:0] : 3'd7;
    assign cut    = x_low != 3'd0 || x_high != 3'd7 || y_low != 3'd0 || y_high != 3'd7;

    assign slot_entry[j] = {y_high, y_low, x_high, x_low, result_covered[j] && !cut, result_y, column};
  end

  assign tile_valid  = first_found;
  assign tile_pair   = second_found;
  assign tile_first  = slot_entry[first_slot];
  assign tile_second = slot_entry[second_slot];

  assign walk_busy = prepare || group_valid || remaining != '0;
  assign busy      = triangle_valid;

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  // Checks start once the reset has been held for four edges, because a
  // random start state means nothing before it. These are for the checks
  // alone and drive no logic.
  logic [2:0] check_reset_run = 3'd0;
  logic       check_armed     = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      check_reset_run <= 3'd0;
    end else if (check_reset_run != 3'd7) begin
      check_reset_run <= check_reset_run + 3'd1;
    end
    if (rst && check_reset_run >= 3'd3) begin
      check_armed <= 1'b1;
    end
  end

  walk_inside_region: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !check_armed)
    !group_valid || (tile_x >= tx0 && tile_x <= tx1 && tile_y >= ty0 && tile_y <= ty1));

  tiles_inside_record: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !check_armed)
    !tile_valid || triangle_valid);

endmodule
