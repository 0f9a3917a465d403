//==============================================================================
// rast_lane.sv
// One rasterizer lane: setup, walk and link
//==============================================================================

module rast_lane
  import rast_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           scan_in,
  output logic           scan_out,

  input  logic           tri_wake,
  input  logic           tri_valid,
  input  logic [303:0]   tri_data,
  output logic           tri_credit,

  input  logic [55:0]    cfg_scissor,
  input  logic [1:0]     cfg_cull,

  output logic           link_valid,
  output logic [127:0]   link_data,
  input  logic           link_credit
);

  // Scan chains are stitched in the layout
  assign scan_out = 1'b0;

  //----------------------------------------------------------------------------
  // Free-running registers
  //----------------------------------------------------------------------------

  logic        rst;
  logic        tri_wake_q;
  logic        link_credit_q;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_wake_q    <= 1'b0;
      link_credit_q <= 1'b0;
    end else begin
      tri_wake_q    <= tri_wake;
      link_credit_q <= link_credit;
    end
  end

  //----------------------------------------------------------------------------
  // Configuration registers
  //----------------------------------------------------------------------------

  logic [55:0] cfg_scissor_q;
  logic [1:0]  cfg_cull_q;

  // The configuration changes only when the top commits a new set, so each
  // quarter of it is clocked only when its ports differ from its registers,
  // and then loads the same values as on the ungated clock. No change is
  // lost while the root gate is closed. Four small compares keep each gate
  // enable short.
  logic [3:0]  cfg_clk;
  logic [3:0]  cfg_change;
  logic [13:0] cfg_field0_q;
  logic [13:0] cfg_field1_q;
  logic [13:0] cfg_field2_q;
  logic [13:0] cfg_field3_q;

  assign cfg_scissor_q = {cfg_field3_q, cfg_field2_q, cfg_field1_q, cfg_field0_q};

  assign cfg_change[0] = (cfg_scissor[13:0] != cfg_field0_q) | (cfg_cull != cfg_cull_q);
  assign cfg_change[1] = cfg_scissor[27:14] != cfg_field1_q;
  assign cfg_change[2] = cfg_scissor[41:28] != cfg_field2_q;
  assign cfg_change[3] = cfg_scissor[55:42] != cfg_field3_q;

  rast_clock_gate u_cfg0_gate (
    .clk     (clk),
    .enable  (cfg_change[0] | rst),
    .scan_en (scan_en),
    .gclk    (cfg_clk[0])
  );

  always_ff @(posedge cfg_clk[0]) begin
    if (rst) begin
      cfg_field0_q <= '0;
    end else begin
      cfg_field0_q <= cfg_scissor[13:0];
    end
  end

  rast_clock_gate u_cfg1_gate (
    .clk     (clk),
    .enable  (cfg_change[1] | rst),
    .scan_en (scan_en),
    .gclk    (cfg_clk[1])
  );

  always_ff @(posedge cfg_clk[1]) begin
    if (rst) begin
      cfg_field1_q <= '0;
    end else begin
      cfg_field1_q <= cfg_scissor[27:14];
    end
  end

  rast_clock_gate u_cfg2_gate (
    .clk     (clk),
    .enable  (cfg_change[2] | rst),
    .scan_en (scan_en),
    .gclk    (cfg_clk[2])
  );

  always_ff @(posedge cfg_clk[2]) begin
    if (rst) begin
      cfg_field2_q <= '0;
    end else begin
      cfg_field2_q <= cfg_scissor[41:28];
    end
  end

  rast_clock_gate u_cfg3_gate (
    .clk     (clk),
    .enable  (cfg_change[3] | rst),
    .scan_en (scan_en),
    .gclk    (cfg_clk[3])
  );

  always_ff @(posedge cfg_clk[3]) begin
    if (rst) begin
      cfg_field3_q <= '0;
    end else begin
      cfg_field3_q <= cfg_scissor[55:42];
    end
  end

  always_ff @(posedge cfg_clk[0]) begin
    if (rst) begin
      cfg_cull_q <= '0;
    end else begin
      cfg_cull_q <= cfg_cull;
    end
  end

  //----------------------------------------------------------------------------
  // Root clock gate
  //----------------------------------------------------------------------------

  logic root_clk;
  logic input_full;
  logic setup_busy;
  logic tri_credit_q;
  logic walk_busy;
  logic emit_busy;
  logic lane_busy;

  assign lane_busy = input_full | setup_busy | walk_busy | emit_busy;

  rast_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (tri_wake_q | lane_busy | rst),
    .scan_en (scan_en),
    .gclk    (root_clk)
  );

  //----------------------------------------------------------------------------
  // Input register and credit
  //----------------------------------------------------------------------------

  // The input register is freed once conversion has read it, and the feeder
  // sends no triangle before the credit, so a load never meets a full one.
  logic         input_clk;
  logic [303:0] input_data;
  logic         start;
  logic         release_input;
  logic         setup_valid;
  logic         setup_ready;

  rast_clock_gate u_input_gate (
    .clk     (root_clk),
    .enable  (tri_valid | rst),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (rst) begin
      input_data <= '0;
    end else begin
      input_data <= tri_data;
    end
  end

  assign start = input_full & ~setup_busy;

  always_ff @(posedge root_clk) begin
    if (rst) begin
      input_full   <= 1'b0;
      setup_busy   <= 1'b0;
      tri_credit_q <= 1'b0;
    end else begin
      if (tri_valid) begin
        input_full <= 1'b1;
      end else if (release_input) begin
        input_full <= 1'b0;
      end
      if (start) begin
        setup_busy <= 1'b1;
      end else if (setup_valid & setup_ready) begin
        setup_busy <= 1'b0;
      end
      tri_credit_q <= release_input;
    end
  end

  assign tri_credit = tri_credit_q;

  //----------------------------------------------------------------------------
  // Conversion
  //----------------------------------------------------------------------------

  logic             convert_clk;
  logic             convert_done;
  logic             convert_busy;
  logic [2:0][17:0] vertex_x;
  logic [2:0][17:0] vertex_y;
  logic [2:0][17:0] vertex_w;
  logic [7:0]       exponent;
  logic             invalid;
  logic [15:0]      tag;

  rast_clock_gate u_convert_gate (
    .clk     (root_clk),
    .enable  (start | convert_busy | rst),
    .scan_en (scan_en),
    .gclk    (convert_clk)
  );

  rast_convert u_convert (
    .clk           (convert_clk),
    .rst           (rst),
    .start         (start),
    .values        (input_data[287:0]),
    .tag_in        (input_data[303:288]),
    .release_input (release_input),
    .done          (convert_done),
    .busy          (convert_busy),
    .x             (vertex_x),
    .y             (vertex_y),
    .w             (vertex_w),
    .exponent      (exponent),
    .invalid       (invalid),
    .tag           (tag)
  );

  //----------------------------------------------------------------------------
  // Adjoint
  //----------------------------------------------------------------------------

  logic              adjoint_clk;
  logic              adjoint_busy;
  logic              region_valid;
  logic [10:0]       tile_x;
  logic [10:0]       tile_y;
  logic [2:0][35:0]  edge_a;
  logic [2:0][35:0]  edge_b;
  logic [2:0][35:0]  edge_c;
  logic [52:0]       det;
  logic [3:0][55:0]  origin;
  logic              det_ready;
  logic              finishing;

  rast_clock_gate u_adjoint_gate (
    .clk     (root_clk),
    .enable  (convert_done | adjoint_busy | rst),
    .scan_en (scan_en),
    .gclk    (adjoint_clk)
  );

  rast_adjoint u_adjoint (
    .clk          (adjoint_clk),
    .rst          (rst),
    .start        (convert_done),
    .x            (vertex_x),
    .y            (vertex_y),
    .w            (vertex_w),
    .region_valid (region_valid),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .a            (edge_a),
    .b            (edge_b),
    .c            (edge_c),
    .det          (det),
    .origin       (origin),
    .det_ready    (det_ready),
    .finishing    (finishing),
    .busy         (adjoint_busy)
  );

  //----------------------------------------------------------------------------
  // Classification
  //----------------------------------------------------------------------------

  logic              classify_clk;
  logic              classify_busy;
  logic [3:0][10:0]  scissor_tiles;
  setup_t            setup;

  assign scissor_tiles = {cfg_scissor_q[55:45], cfg_scissor_q[41:31], cfg_scissor_q[27:17], cfg_scissor_q[13:3]};

  rast_clock_gate u_classify_gate (
    .clk     (root_clk),
    .enable  (convert_done | classify_busy | det_ready | finishing | rst),
    .scan_en (scan_en),
    .gclk    (classify_clk)
  );

  rast_classify u_classify (
    .clk           (classify_clk),
    .rst           (rst),
    .start         (convert_done),
    .x             (vertex_x),
    .y             (vertex_y),
    .w             (vertex_w),
    .invalid       (invalid),
    .exponent      (exponent),
    .tag           (tag),
    .scissor_tiles (scissor_tiles),
    .cfg_cull      (cfg_cull_q),
    .a             (edge_a),
    .b             (edge_b),
    .c             (edge_c),
    .det           (det),
    .origin        (origin),
    .det_ready     (det_ready),
    .finishing     (finishing),
    .region_valid  (region_valid),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .setup_valid   (setup_valid),
    .setup_ready   (setup_ready),
    .setup         (setup),
    .busy          (classify_busy)
  );

  //----------------------------------------------------------------------------
  // Walk
  //----------------------------------------------------------------------------

  logic          walk_clk;
  logic          record_valid;
  logic [1:0]    record_kind;
  logic [15:0]   record_tag;
  logic [323:0]  record_edges;
  logic [122:0]  record_summary;
  logic          record_done;
  logic          tile_valid;
  logic          tile_pair;
  logic [34:0]   tile_first;
  logic [34:0]   tile_second;
  logic          tile_ready;
  logic          tiles_pending;

  rast_clock_gate u_walk_gate (
    .clk     (root_clk),
    .enable  (setup_valid | walk_busy | rst),
    .scan_en (scan_en),
    .gclk    (walk_clk)
  );

  rast_walk u_walk (
    .clk            (walk_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .setup_valid    (setup_valid),
    .setup_ready    (setup_ready),
    .setup          (setup),
    .cfg_scissor    (cfg_scissor_q),
    .record_valid   (record_valid),
    .record_kind    (record_kind),
    .record_tag     (record_tag),
    .record_edges   (record_edges),
    .record_summary (record_summary),
    .record_done    (record_done),
    .tile_valid     (tile_valid),
    .tile_pair      (tile_pair),
    .tile_first     (tile_first),
    .tile_second    (tile_second),
    .tile_ready     (tile_ready),
    .walk_busy      (tiles_pending),
    .busy           (walk_busy)
  );

  //----------------------------------------------------------------------------
  // Link
  //----------------------------------------------------------------------------

  logic emit_clk;

  rast_clock_gate u_emit_gate (
    .clk     (root_clk),
    .enable  (emit_busy | rst),
    .scan_en (scan_en),
    .gclk    (emit_clk)
  );

  rast_emit u_emit (
    .clk            (emit_clk),
    .clk_free       (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .link_credit_q  (link_credit_q),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .record_valid   (record_valid),
    .record_kind    (record_kind),
    .record_tag     (record_tag),
    .record_edges   (record_edges),
    .record_summary (record_summary),
    .record_done    (record_done),
    .tile_valid     (tile_valid),
    .tile_pair      (tile_pair),
    .tile_first     (tile_first),
    .tile_second    (tile_second),
    .tile_ready     (tile_ready),
    .walk_busy      (tiles_pending),
    .busy           (emit_busy)
  );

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

  // Checks stay off until the reset has acted, also from an unknown start
  logic check_off;

  assign check_off = (rst !== 1'b0) || (rst_n !== 1'b1) || !check_armed;

  // Beats sent and not yet returned as credits, kept for the checks only
  logic [7:0] check_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_in_flight <= 8'd0;
    end else begin
      check_in_flight <= check_in_flight + 8'(link_valid) - 8'(link_credit_q);
    end
  end

  wake_before_triangle: assert property (@(posedge clk) disable iff (check_off)
    !tri_valid || tri_wake_q);

  triangle_into_free_register: assert property (@(posedge clk) disable iff (check_off)
    !tri_valid || !input_full);

  setup_starts_after_load: assert property (@(posedge clk) disable iff (check_off)
    !$past(tri_valid && !setup_busy) || start);

  setup_held_until_taken: assert property (@(posedge clk) disable iff (check_off)
    !$past(setup_valid && !setup_ready) || (setup_valid && setup == $past(setup)));

  credit_pulse_single: assert property (@(posedge clk) disable iff (check_off)
    !$past(tri_credit_q) || !tri_credit_q);

  link_credits_bounded: assert property (@(posedge clk) disable iff (check_off)
    u_emit.credit_count <= 8'd128);

  link_credit_returns_a_beat: assert property (@(posedge clk) disable iff (check_off)
    !link_credit_q || check_in_flight != 8'd0);

  link_credits_balance: assert property (@(posedge clk) disable iff (check_off)
    32'(u_emit.credit_count) + 32'(check_in_flight) + 32'(link_valid) == 32'd128);

  link_credits_full_when_idle: assert property (@(posedge clk) disable iff (check_off)
    lane_busy || link_valid || check_in_flight != 8'd0 || u_emit.credit_count == 8'd128);

endmodule
