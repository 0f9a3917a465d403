//==============================================================================
// rast_emit.sv
// Plane, tile and drop beats onto the lane link
//==============================================================================

module rast_emit
  import rast_pkg::*;
(
  input  logic           clk,
  input  logic           clk_free,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           link_credit_q,
  output logic           link_valid,
  output logic [127:0]   link_data,

  input  logic           record_valid,
  input  logic [1:0]     record_kind,
  input  logic [15:0]    record_tag,
  input  logic [323:0]   record_edges,
  input  logic [122:0]   record_summary,
  output logic           record_done,

  input  logic           tile_valid,
  input  logic           tile_pair,
  input  logic [34:0]    tile_first,
  input  logic [34:0]    tile_second,
  output logic           tile_ready,
  input  logic           walk_busy,

  output logic           busy
);

  localparam logic [1:0] BEAT_PLANE = 2'd0;
  localparam logic [1:0] BEAT_TILE  = 2'd1;
  localparam logic [1:0] BEAT_DROP  = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    PLANE,
    HOLD
  } phase_t;

  //----------------------------------------------------------------------------
  // Link credits
  //----------------------------------------------------------------------------

  // The count runs on the free clock, so credits that return while the lane
  // sleeps are never lost.
  logic [7:0] credit_count;
  logic       credit_ok;
  logic       send;

  assign credit_ok = credit_count != 8'd0;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      credit_count <= 8'd128;
    end else begin
      credit_count <= credit_count - 8'(send) + 8'(link_credit_q);
    end
  end

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  phase_t     phase;
  logic [1:0] plane_index;
  logic       held_plane;
  logic       held_pair;
  logic       start;
  logic       send_drop;
  logic       send_plane;
  logic       tile_take;
  logic       send_held;
  logic       finish;

  assign start      = phase == IDLE && record_valid;
  assign send_drop  = start && record_kind != KIND_WALK && credit_ok;
  assign send_plane = (phase == PLANE || (start && record_kind == KIND_WALK)) && credit_ok;

  // The newest beat is held until a later one exists or the walk is over,
  // since only then is its last flag known.
  assign tile_ready = phase == HOLD && credit_ok;
  assign tile_take  = tile_ready && tile_valid;
  assign send_held  = tile_take && (held_plane || held_pair || tile_pair);
  assign finish     = phase == HOLD && !walk_busy && credit_ok;

  assign send        = send_drop || send_plane || send_held || finish;
  assign record_done = send_drop || finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      plane_index <= 2'd0;
      held_plane  <= 1'b0;
      held_pair   <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (send_plane) begin
            phase       <= PLANE;
            plane_index <= 2'd1;
          end
        end
        PLANE: begin
          if (send_plane && plane_index == 2'd2) begin
            phase      <= HOLD;
            held_plane <= 1'b1;
            held_pair  <= 1'b0;
          end else if (send_plane) begin
            plane_index <= plane_index + 2'd1;
          end
        end
        default: begin
          if (finish) begin
            phase <= IDLE;
          end else if (tile_take) begin
            held_plane <= 1'b0;
            held_pair  <= (held_plane || held_pair) ? tile_pair : !tile_pair;
          end
        end
      endcase
    end
  end

  //----------------------------------------------------------------------------
  // Held tiles
  //----------------------------------------------------------------------------

  logic        held_clk;
  logic [34:0] held_first;
  logic [34:0] held_second;
  logic        beat_open;

  // A beat is open when the held beat is a tile beat with one tile.
  assign beat_open = !held_plane && !held_pair;

  rast_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (tile_take || rst),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (rst) begin
      held_first  <= '0;
      held_second <= '0;
    end else if (!beat_open) begin
      held_first  <= tile_first;
      held_second <= tile_second;
    end else if (tile_pair) begin
      held_first  <= tile_second;
    end else begin
      held_second <= tile_first;
    end
  end

  //----------------------------------------------------------------------------
  // Beat
  //----------------------------------------------------------------------------

  logic [1:0]   plane_select;
  logic [107:0] plane_payload;
  logic         second_present;
  logic [34:0]  second_entry;
  logic [127:0] beat;

  assign plane_select = start ? 2'd0 : plane_index;

  always_comb begin
    case (plane_select)
      2'd0:    plane_payload = record_edges[107:0];
      2'd1:    plane_payload = record_edges[215:108];
      default: plane_payload = record_edges[323:216];
    endcase
  end

  // The second tile of a sent beat is the held one, or the first arriving
  // tile when one tile was held and two arrive.
  assign second_present = held_pair || tile_take;
  assign second_entry   = held_pair ? held_second : (tile_take ? tile_first : '0);

  always_comb begin
    if (send_drop) begin
      beat = {BEAT_DROP, 1'b1, 2'd0, 106'd0, record_kind == KIND_CULLED, record_tag};
    end else if (send_plane) begin
      beat = {BEAT_PLANE, 1'b0, plane_select, 15'd0, plane_payload};
    end else if (held_plane) begin
      beat = {BEAT_PLANE, finish, 2'd3, record_summary};
    end else begin
      beat = {BEAT_TILE, finish, 2'd0, 35'd0, second_present, second_entry, 1'b1, held_first, record_tag};
    end
  end

  //----------------------------------------------------------------------------
  // Link registers
  //----------------------------------------------------------------------------

  logic link_clk;

  rast_clock_gate u_link_gate (
    .clk     (clk),
    .enable  (send || rst),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  always_ff @(posedge link_clk) begin
    if (rst) begin
      link_data <= '0;
    end else begin
      link_data <= beat;
    end
  end

  assign busy = phase != IDLE || record_valid || link_valid;

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  // Record position as seen on the link, kept for the checks only
  logic       check_open;
  logic [2:0] check_planes;
  logic [1:0] link_type;
  logic       link_last;
  logic [1:0] link_index;
  logic       link_opens;

  assign link_type  = link_data[127:126];
  assign link_last  = link_data[125];
  assign link_index = link_data[124:123];
  assign link_opens = link_type == BEAT_DROP || (link_type == BEAT_PLANE && link_index == 2'd0);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      check_open   <= 1'b0;
      check_planes <= 3'd0;
    end else if (link_valid && link_last) begin
      check_open   <= 1'b0;
      check_planes <= 3'd0;
    end else if (link_valid) begin
      check_open   <= 1'b1;
      check_planes <= check_planes + 3'(link_type == BEAT_PLANE);
    end
  end

  // Checks start once the reset has been held for four edges, because a
  // random start state means nothing before it. These are for the checks
  // alone and drive no logic.
  logic [2:0] check_reset_run = 3'd0;
  logic       check_armed     = 1'b0;

  always_ff @(posedge clk_free) begin
    if (!rst) begin
      check_reset_run <= 3'd0;
    end else if (check_reset_run != 3'd7) begin
      check_reset_run <= check_reset_run + 3'd1;
    end
    if (rst && check_reset_run >= 3'd3) begin
      check_armed <= 1'b1;
    end
  end

  record_opens_once: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !(link_valid && link_opens) || !check_open);

  record_continues: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !(link_valid && !link_opens) || check_open);

  drop_is_last: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !(link_valid && link_type == BEAT_DROP) || link_last);

  plane_in_order: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !(link_valid && link_type == BEAT_PLANE) || (link_index == check_planes[1:0] && !check_planes[2]));

  plane_last_only_at_end: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !(link_valid && link_type == BEAT_PLANE && link_index != 2'd3) || !link_last);

  tiles_after_planes: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !(link_valid && link_type == BEAT_TILE) || check_planes == 3'd4);

  beat_type_known: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !link_valid || link_type != 2'd3);

  send_with_credit: assert property (@(posedge clk_free) disable iff (rst !== 1'b0 || !check_armed)
    !send || credit_ok);

endmodule
