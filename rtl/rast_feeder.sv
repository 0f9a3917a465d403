//==============================================================================
// rast_feeder.sv
// Lane rotation, broadcast and configuration switch
//==============================================================================

module rast_feeder (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset,

  // Input FIFO
  input  logic              fifo_not_empty,
  input  logic [303:0]      fifo_data,
  output logic              fifo_read,

  // Lane ports, with the broadcast once per lane column
  output logic [7:0]        lane_wake,
  output logic [7:0]        lane_valid,
  output logic [3:0][303:0] column_data,
  input  logic [7:0]        lane_credit,
  output logic [55:0]       lane_scissor,
  output logic [1:0]        lane_cull,

  // Configuration commit
  input  logic              commit_request,
  input  logic [55:0]       commit_scissor,
  input  logic [1:0]        commit_cull,
  input  logic [7:0]        commit_enables,
  output logic              commit_pending,
  output logic [7:0]        active_enables,

  // Drain
  input  logic              record_done,
  output logic              restart,
  output logic [7:0]        restart_lane,

  // Rotation state, for checks
  output logic [7:0]        pointer,
  output logic              dispatch_ready
);

  logic [7:0]  credit;
  logic [7:0]  credit_return;
  logic [55:0] staged_scissor;
  logic [1:0]  staged_cull;
  logic [7:0]  staged_enables;
  logic [10:0] in_flight;
  logic        in_flight_zero;
  logic [3:0]  column_load;
  logic        staged_clock;
  logic        active_clock;
  logic        pointer_clock;
  logic        credit_clock;
  logic        in_flight_clock;

  function automatic logic [7:0] lowest(input logic [7:0] lanes);
    return lanes & (~lanes + 8'd1);
  endfunction

  // Next enabled lane above the current one, wrapping to the lowest
  function automatic logic [7:0] rotate(input logic [7:0] current, input logic [7:0] enables);
    logic [7:0] above;
    above = enables & ~(current | (current - 8'd1));
    return (above != 8'd0) ? lowest(above) : lowest(enables);
  endfunction

  //----------------------------------------------------------------------------
  // Dispatch
  //----------------------------------------------------------------------------

  assign dispatch_ready = !commit_pending && (pointer & credit) != 8'd0;
  assign fifo_read      = dispatch_ready && fifo_not_empty;

  rast_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (fifo_read || restart || reset),
    .scan_en (scan_en),
    .gclk    (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (reset)
      pointer <= 8'h01;
    else if (restart)
      pointer <= restart_lane;
    else
      pointer <= rotate(pointer, active_enables);
  end

  //----------------------------------------------------------------------------
  // Input credits
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      credit_return <= 8'd0;
    else
      credit_return <= lane_credit;
  end

  rast_clock_gate u_credit_gate (
    .clk     (clk),
    .enable  (fifo_read || credit_return != 8'd0 || reset),
    .scan_en (scan_en),
    .gclk    (credit_clock)
  );

  always_ff @(posedge credit_clock) begin
    if (reset)
      credit <= 8'hff;
    else
      credit <= (credit | credit_return) & ~(pointer & {8{fifo_read}});
  end

  //----------------------------------------------------------------------------
  // Wake and broadcast
  //----------------------------------------------------------------------------

  // Wake leaves one cycle ahead of the broadcast, from one register per lane
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_wake   <= 8'd0;
      lane_valid  <= 8'd0;
      column_load <= 4'd0;
    end
    else begin
      lane_wake   <= pointer & {8{fifo_read}};
      lane_valid  <= lane_wake;
      column_load <= (pointer[3:0] | pointer[7:4]) & {4{fifo_read}};
    end
  end

  // Lanes c and c+4 face each other across the strip in column c. The
  // broadcast register has one copy per column, next to both lanes, with its
  // own gate enable register, and only the copy of the chosen lane loads.
  for (genvar column = 0; column < 4; column++) begin : g_column

    logic [303:0] broadcast;
    logic         data_clock;

    rast_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (column_load[column]),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      broadcast <= fifo_data;
    end

    assign column_data[column] = broadcast;

  end

  //----------------------------------------------------------------------------
  // Triangles between feeder and drain
  //----------------------------------------------------------------------------

  rast_clock_gate u_in_flight_gate (
    .clk     (clk),
    .enable  ((fifo_read != record_done) || reset),
    .scan_en (scan_en),
    .gclk    (in_flight_clock)
  );

  // in_flight_zero keeps in_flight == 0 in a register, so that restart,
  // which crosses the die to the drain, leaves from two registers.
  always_ff @(posedge in_flight_clock) begin
    if (reset) begin
      in_flight      <= 11'd0;
      in_flight_zero <= 1'b1;
    end
    else if (fifo_read) begin
      in_flight      <= in_flight + 11'd1;
      in_flight_zero <= 1'b0;
    end
    else begin
      in_flight      <= in_flight - 11'd1;
      in_flight_zero <= in_flight == 11'd1;
    end
  end

  //----------------------------------------------------------------------------
  // Configuration switch
  //----------------------------------------------------------------------------

  // A newer commit overwrites the staged values while one is still pending
  rast_clock_gate u_staged_gate (
    .clk     (clk),
    .enable  (commit_request),
    .scan_en (scan_en),
    .gclk    (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_scissor <= commit_scissor;
    staged_cull    <= commit_cull;
    staged_enables <= commit_enables;
  end

  always_ff @(posedge clk) begin
    if (reset)
      commit_pending <= 1'b0;
    else
      commit_pending <= commit_request || (commit_pending && !restart);
  end

  assign restart      = commit_pending && in_flight_zero;
  assign restart_lane = lowest(staged_enables);

  rast_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (restart || reset),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset) begin
      lane_scissor   <= {14'd16383, 14'd16383, 14'd0, 14'd0};
      lane_cull      <= 2'd0;
      active_enables <= 8'hff;
    end
    else begin
      lane_scissor   <= staged_scissor;
      lane_cull      <= staged_cull;
      active_enables <= staged_enables;
    end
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

  credit_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    (credit & credit_return) == 8'd0);

  credit_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(fifo_read && (pointer & credit) == 8'd0));

  in_flight_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(fifo_read && !record_done && in_flight == 11'h7ff));

  in_flight_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(record_done && !fifo_read && in_flight == 11'd0));

  in_flight_zero_flag : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    in_flight_zero == (in_flight == 11'd0));

  pointer_enabled : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    (pointer & ~active_enables) == 8'd0);

  column_load_copy : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    column_load == (lane_wake[3:0] | lane_wake[7:4]));

endmodule
