//==============================================================================
// rast_drain.sv
// Ordered drain of the lane FIFOs to the output port
//==============================================================================

module rast_drain (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset,
  input  logic              port_clear,

  // Lane FIFO heads
  input  logic [7:0]        head_valid,
  input  logic [7:0][127:0] head_data,
  output logic [7:0]        pop,

  // Rotation
  input  logic [7:0]        active_enables,
  input  logic              restart,
  input  logic [7:0]        restart_lane,
  output logic              record_done,

  // Counter events
  output logic              beat_event,
  output logic              record_event,
  output logic              drop_event,
  output logic              cull_event,

  // Output port
  input  logic              out_ready,
  output logic              out_valid,
  output logic [127:0]      out_data
);

  localparam logic [1:0] BeatDrop  = 2'd2;
  localparam int         Slices    = 4;
  localparam int         SliceBits = 128 / Slices;

  logic [7:0]             current;
  logic [7:0]             current_next;
  logic [Slices-1:0][7:0] slice_lane;
  logic [127:0]           head_selected;
  logic [2:0]             head_flags;
  logic                   head_present;
  logic                   head_last;
  logic                   head_drop;
  logic                   cull_next;
  logic                   cull_clock;
  logic                   take;
  logic                   advance;
  logic                   select_valid;
  logic                   select_valid_next;
  logic [127:0]           select_data;
  logic                   select_room;
  logic                   select_load;
  logic                   select_move;
  logic                   east_valid;
  logic                   east_valid_next;
  logic [127:0]           east_data;
  logic                   east_room;
  logic                   east_move;
  logic                   skid_valid;
  logic                   skid_valid_next;
  logic [127:0]           skid_data;
  logic                   skid_load;
  logic                   output_free;
  logic                   output_load;
  logic                   current_clock;
  logic                   select_clock;
  logic                   east_clock;
  logic                   skid_clock;
  logic                   output_clock;

  function automatic logic [7:0] lowest(input logic [7:0] lanes);
    return lanes & (~lanes + 8'd1);
  endfunction

  // Next enabled lane above the current one, wrapping to the lowest
  function automatic logic [7:0] rotate(input logic [7:0] lane, input logic [7:0] enables);
    logic [7:0] above;
    above = enables & ~(lane | (lane - 8'd1));
    return (above != 8'd0) ? lowest(above) : lowest(enables);
  endfunction

  //----------------------------------------------------------------------------
  // Lane select
  //----------------------------------------------------------------------------

  // Each 32-bit slice of the beat has its own copy of the one-hot lane, which
  // moves with current, so that no register drives more than 32 mux inputs.
  // current itself drives only the flags, the FIFO pops and the rotation.
  always_comb begin
    head_selected = 128'd0;
    for (int slice = 0; slice < Slices; slice++) begin
      for (int lane = 0; lane < 8; lane++) begin
        head_selected[slice*SliceBits +: SliceBits] = head_selected[slice*SliceBits +: SliceBits]
          | (head_data[lane][slice*SliceBits +: SliceBits] & {SliceBits{slice_lane[slice][lane]}});
      end
    end
  end

  // Type and last bits of the head beat
  always_comb begin
    head_flags = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      head_flags = head_flags | (head_data[lane][127:125] & {3{current[lane]}});
    end
  end

  assign head_present = (head_valid & current) != 8'd0;
  assign head_last    = head_flags[0];
  assign head_drop    = head_flags[2:1] == BeatDrop;

  // Ready chain, from registers only
  assign east_room   = !east_valid || !skid_valid;
  assign east_move   = east_valid && !skid_valid;
  assign select_move = select_valid && east_room;

  // The FIFO ignores a pop while its head is empty, so pop leaves out
  // head_valid and does not wait for it to come back across the strip.
  assign take        = head_present && select_room;
  assign pop         = current & {8{select_room}};
  assign select_load = take && !head_drop;
  assign advance     = take && head_last;

  rast_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (advance || restart || reset),
    .scan_en (scan_en),
    .gclk    (current_clock)
  );

  assign current_next = restart ? restart_lane : rotate(current, active_enables);

  always_ff @(posedge current_clock) begin
    if (reset) begin
      current    <= 8'h01;
      slice_lane <= {Slices{8'h01}};
    end
    else begin
      current    <= current_next;
      slice_lane <= {Slices{current_next}};
    end
  end

  //----------------------------------------------------------------------------
  // Select and east registers
  //----------------------------------------------------------------------------

  rast_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_load),
    .scan_en (scan_en),
    .gclk    (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_data <= head_selected;
  end

  rast_clock_gate u_east_gate (
    .clk     (clk),
    .enable  (select_move),
    .scan_en (scan_en),
    .gclk    (east_clock)
  );

  always_ff @(posedge east_clock) begin
    east_data <= select_data;
  end

  assign select_valid_next = select_load || (select_valid && !select_move);
  assign east_valid_next   = select_move || (east_valid && !east_move);

  // select_room has a register of its own, equal to !select_valid ||
  // east_room, because it drives the pops of all eight FIFOs.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      east_valid   <= 1'b0;
      select_room  <= 1'b1;
    end
    else begin
      select_valid <= select_valid_next;
      east_valid   <= east_valid_next;
      select_room  <= !select_valid_next || !east_valid_next || !skid_valid_next;
    end
  end

  //----------------------------------------------------------------------------
  // Output register and skid
  //----------------------------------------------------------------------------

  // out_ready arrives late, so it only reaches the two gate enables and three
  // flags here. The skid register takes the beat that out_ready refused.
  assign output_free     = !out_valid || out_ready;
  assign output_load     = output_free && (skid_valid || east_move);
  assign skid_load       = east_move && !output_free;
  assign skid_valid_next = !output_free && (skid_valid || east_move);

  rast_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= east_data;
  end

  rast_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_valid)
      out_data <= skid_data;
    else
      out_data <= east_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (port_clear)
      out_valid <= 1'b0;
    else
      out_valid <= skid_valid || east_move || (out_valid && !out_ready);
  end

  //----------------------------------------------------------------------------
  // Counter events
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_event   <= 1'b0;
      record_event <= 1'b0;
      drop_event   <= 1'b0;
      record_done  <= 1'b0;
    end
    else begin
      beat_event   <= select_load;
      record_event <= select_load && head_last;
      drop_event   <= take && head_drop;
      record_done  <= take && (head_last || head_drop);
    end
  end

  // Bit 16 of a drop beat is its reason, set for a culled triangle
  assign cull_next = take && head_drop && head_selected[16];

  rast_clock_gate u_cull_gate (
    .clk     (clk),
    .enable  (cull_next || cull_event || reset),
    .scan_en (scan_en),
    .gclk    (cull_clock)
  );

  always_ff @(posedge cull_clock) begin
    if (reset)
      cull_event <= 1'b0;
    else
      cull_event <= cull_next;
  end

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  // Checks start once the reset has been held for four edges, because a
  // random start state means nothing before it. These are for the checks
  // alone and drive no logic.
  logic [2:0] check_reset_run = 3'd0;
  logic       check_armed     = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      check_reset_run <= 3'd0;
    end else if (check_reset_run != 3'd7) begin
      check_reset_run <= check_reset_run + 3'd1;
    end
    if (reset && check_reset_run >= 3'd3) begin
      check_armed <= 1'b1;
    end
  end

  // A head beat taken with the skid empty and out_ready high reaches the pins
  // at the third edge.
  head_to_pins : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !($past(select_load && !skid_valid && out_ready, 3) && $past(out_ready, 2) && $past(out_ready, 1)
      && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3))
    || (out_valid && out_data == $past(head_selected, 3)));

  no_take_at_restart : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(take && restart));

  current_enabled : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    (current & ~active_enables) == 8'd0);

  current_one_hot : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    (current & (current - 8'd1)) == 8'd0);

  slice_lane_copies : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    slice_lane == {Slices{current}});

  select_room_copy : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    select_room == (!select_valid || east_room));

  record_done_copy : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    record_done == (record_event || drop_event));

  cull_is_drop : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !cull_event || drop_event);

endmodule
