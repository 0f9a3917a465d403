//==============================================================================
// rast_top.sv
// Coarse rasterizer top level
//==============================================================================

module rast_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Triangle input
  input  logic         tri_valid,
  input  logic [319:0] tri_data,
  output logic         tri_ready,

  // Fine-raster output
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  logic              core_port_clear;
  logic              core_reset;
  logic              apb_port_clear;
  logic              apb_reset;
  logic [7:0]        lane_reset_n;
  logic              input_valid;
  logic [319:0]      input_data;
  logic [7:0]        fifo_count;
  logic              fifo_not_empty;
  logic              fifo_read;
  logic [303:0]      fifo_data;
  logic [7:0]        lane_wake;
  logic [7:0]        lane_valid;
  logic [3:0][303:0] column_data;
  logic [7:0]        lane_credit;
  logic [55:0]       lane_scissor;
  logic [1:0]        lane_cull;
  logic [7:0]        link_valid;
  logic [7:0][127:0] link_data;
  logic [7:0]        link_credit;
  logic [7:0]        head_valid;
  logic [7:0][127:0] head_data;
  logic [7:0]        pop;
  logic              commit_request;
  logic [55:0]       commit_scissor;
  logic [1:0]        commit_cull;
  logic [7:0]        commit_enables;
  logic              commit_pending;
  logic [7:0]        active_enables;
  logic              restart;
  logic [7:0]        restart_lane;
  logic              record_done;
  logic              beat_event;
  logic              record_event;
  logic              drop_event;
  logic              cull_event;
  logic [7:0]        pointer;
  logic              dispatch_ready;

  // Chains are stitched in layout
  assign scan_out = 10'd0;

  //----------------------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------------------

  rast_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .port_clear (core_port_clear),
    .reset      (core_reset)
  );

  rast_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n    (presetn),
    .port_clear (apb_port_clear),
    .reset      (apb_reset)
  );

  // One register stage to the lanes, timed like data, with one register per
  // lane so that each can be placed next to its lane
  always_ff @(posedge clk) begin
    lane_reset_n <= {8{!core_reset}};
  end

  //----------------------------------------------------------------------------
  // Input path
  //----------------------------------------------------------------------------

  rast_input u_input (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .port_clear  (core_port_clear),
    .tri_valid   (tri_valid),
    .tri_data    (tri_data),
    .tri_ready   (tri_ready),
    .fifo_count  (fifo_count),
    .input_valid (input_valid),
    .input_data  (input_data)
  );

  rast_in_fifo u_in_fifo (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (core_reset),
    .write_enable (input_valid),
    .write_data   (input_data),
    .read_enable  (fifo_read),
    .read_data    (fifo_data),
    .count        (fifo_count),
    .not_empty    (fifo_not_empty)
  );

  rast_feeder u_feeder (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .lane_wake      (lane_wake),
    .lane_valid     (lane_valid),
    .column_data    (column_data),
    .lane_credit    (lane_credit),
    .lane_scissor   (lane_scissor),
    .lane_cull      (lane_cull),
    .commit_request (commit_request),
    .commit_scissor (commit_scissor),
    .commit_cull    (commit_cull),
    .commit_enables (commit_enables),
    .commit_pending (commit_pending),
    .active_enables (active_enables),
    .record_done    (record_done),
    .restart        (restart),
    .restart_lane   (restart_lane),
    .pointer        (pointer),
    .dispatch_ready (dispatch_ready)
  );

  //----------------------------------------------------------------------------
  // Lanes
  //----------------------------------------------------------------------------

  // Column c holds lanes c and c+4, which share the column's broadcast
  // register. Lane scan outputs stay open until the chains are stitched.
  /* verilator lint_off PINCONNECTEMPTY */
  rast_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0]),
    .scan_out    (),
    .tri_wake    (lane_wake[0]),
    .tri_valid   (lane_valid[0]),
    .tri_data    (column_data[0]),
    .tri_credit  (lane_credit[0]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[0]),
    .link_data   (link_data[0]),
    .link_credit (link_credit[0])
  );

  rast_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1]),
    .scan_out    (),
    .tri_wake    (lane_wake[1]),
    .tri_valid   (lane_valid[1]),
    .tri_data    (column_data[1]),
    .tri_credit  (lane_credit[1]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[1]),
    .link_data   (link_data[1]),
    .link_credit (link_credit[1])
  );

  rast_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2]),
    .scan_out    (),
    .tri_wake    (lane_wake[2]),
    .tri_valid   (lane_valid[2]),
    .tri_data    (column_data[2]),
    .tri_credit  (lane_credit[2]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[2]),
    .link_data   (link_data[2]),
    .link_credit (link_credit[2])
  );

  rast_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3]),
    .scan_out    (),
    .tri_wake    (lane_wake[3]),
    .tri_valid   (lane_valid[3]),
    .tri_data    (column_data[3]),
    .tri_credit  (lane_credit[3]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[3]),
    .link_data   (link_data[3]),
    .link_credit (link_credit[3])
  );

  rast_lane u_lane4 (
    .clk         (clk),
    .rst_n       (lane_reset_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4]),
    .scan_out    (),
    .tri_wake    (lane_wake[4]),
    .tri_valid   (lane_valid[4]),
    .tri_data    (column_data[0]),
    .tri_credit  (lane_credit[4]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[4]),
    .link_data   (link_data[4]),
    .link_credit (link_credit[4])
  );

  rast_lane u_lane5 (
    .clk         (clk),
    .rst_n       (lane_reset_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5]),
    .scan_out    (),
    .tri_wake    (lane_wake[5]),
    .tri_valid   (lane_valid[5]),
    .tri_data    (column_data[1]),
    .tri_credit  (lane_credit[5]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[5]),
    .link_data   (link_data[5]),
    .link_credit (link_credit[5])
  );

  rast_lane u_lane6 (
    .clk         (clk),
    .rst_n       (lane_reset_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6]),
    .scan_out    (),
    .tri_wake    (lane_wake[6]),
    .tri_valid   (lane_valid[6]),
    .tri_data    (column_data[2]),
    .tri_credit  (lane_credit[6]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[6]),
    .link_data   (link_data[6]),
    .link_credit (link_credit[6])
  );

  rast_lane u_lane7 (
    .clk         (clk),
    .rst_n       (lane_reset_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7]),
    .scan_out    (),
    .tri_wake    (lane_wake[7]),
    .tri_valid   (lane_valid[7]),
    .tri_data    (column_data[3]),
    .tri_credit  (lane_credit[7]),
    .cfg_scissor (lane_scissor),
    .cfg_cull    (lane_cull),
    .link_valid  (link_valid[7]),
    .link_data   (link_data[7]),
    .link_credit (link_credit[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  //----------------------------------------------------------------------------
  // Output path
  //----------------------------------------------------------------------------

  rast_out_fifo u_out_fifo0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[0]),
    .link_data   (link_data[0]),
    .link_credit (link_credit[0]),
    .pop         (pop[0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_data[0])
  );

  rast_out_fifo u_out_fifo1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[1]),
    .link_data   (link_data[1]),
    .link_credit (link_credit[1]),
    .pop         (pop[1]),
    .head_valid  (head_valid[1]),
    .head_data   (head_data[1])
  );

  rast_out_fifo u_out_fifo2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[2]),
    .link_data   (link_data[2]),
    .link_credit (link_credit[2]),
    .pop         (pop[2]),
    .head_valid  (head_valid[2]),
    .head_data   (head_data[2])
  );

  rast_out_fifo u_out_fifo3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[3]),
    .link_data   (link_data[3]),
    .link_credit (link_credit[3]),
    .pop         (pop[3]),
    .head_valid  (head_valid[3]),
    .head_data   (head_data[3])
  );

  rast_out_fifo u_out_fifo4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[4]),
    .link_data   (link_data[4]),
    .link_credit (link_credit[4]),
    .pop         (pop[4]),
    .head_valid  (head_valid[4]),
    .head_data   (head_data[4])
  );

  rast_out_fifo u_out_fifo5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[5]),
    .link_data   (link_data[5]),
    .link_credit (link_credit[5]),
    .pop         (pop[5]),
    .head_valid  (head_valid[5]),
    .head_data   (head_data[5])
  );

  rast_out_fifo u_out_fifo6 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[6]),
    .link_data   (link_data[6]),
    .link_credit (link_credit[6]),
    .pop         (pop[6]),
    .head_valid  (head_valid[6]),
    .head_data   (head_data[6])
  );

  rast_out_fifo u_out_fifo7 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .link_valid  (link_valid[7]),
    .link_data   (link_data[7]),
    .link_credit (link_credit[7]),
    .pop         (pop[7]),
    .head_valid  (head_valid[7]),
    .head_data   (head_data[7])
  );

  rast_drain u_drain (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .port_clear     (core_port_clear),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop),
    .active_enables (active_enables),
    .restart        (restart),
    .restart_lane   (restart_lane),
    .record_done    (record_done),
    .beat_event     (beat_event),
    .record_event   (record_event),
    .drop_event     (drop_event),
    .cull_event     (cull_event),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  //----------------------------------------------------------------------------
  // Registers
  //----------------------------------------------------------------------------

  rast_apb u_apb (
    .pclk                (pclk),
    .apb_reset           (apb_reset),
    .apb_port_clear      (apb_port_clear),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .commit_request      (commit_request),
    .commit_scissor      (commit_scissor),
    .commit_cull         (commit_cull),
    .commit_enables      (commit_enables),
    .commit_pending      (commit_pending),
    .active_enables      (active_enables),
    .active_cull         (lane_cull),
    .count_triangle_in   (input_valid),
    .count_triangle_out  (record_event),
    .count_triangle_drop (drop_event),
    .count_beat_out      (beat_event),
    .count_triangle_cull (cull_event)
  );

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  // Tag in the broadcast copy of the column that holds the lanes given
  function automatic logic [15:0] column_tag(input logic [7:0] lanes, input logic [3:0][303:0] data);
    logic [15:0] tag;
    tag = 16'd0;
    for (int column = 0; column < 4; column++) begin
      if (lanes[column] || lanes[column + 4])
        tag = tag | data[column][303:288];
    end
    return tag;
  endfunction

  // Checks start once the reset has been held for four edges, because a
  // random start state means nothing before it. These are for the checks
  // alone and drive no logic.
  logic [2:0] check_reset_run = 3'd0;
  logic       check_armed     = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      check_reset_run <= 3'd0;
    end else if (check_reset_run != 3'd7) begin
      check_reset_run <= check_reset_run + 3'd1;
    end
    if (core_reset && check_reset_run >= 3'd3) begin
      check_armed <= 1'b1;
    end
  end

  // A triangle taken with the input register and FIFO empty and its lane free
  // is at that lane's tri_valid for the fourth edge.
  accept_to_lane : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !check_armed)
    !($past(tri_valid && tri_ready && !input_valid && fifo_count == 8'd0 && dispatch_ready, 4)
      && $past(dispatch_ready, 3) && $past(dispatch_ready, 2)
      && !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3))
    || (lane_valid == $past(pointer, 4) && column_tag(lane_valid, column_data) == $past(tri_data[303:288], 4)));

  // No handshake completes at an edge where the logic behind the port is in reset
  no_triangle_in_reset : assert property (@(posedge clk)
    !(check_armed && core_reset === 1'b1 && tri_valid && tri_ready));

  no_beat_in_reset : assert property (@(posedge clk)
    !(check_armed && core_reset === 1'b1 && out_valid && out_ready));

  no_transfer_in_reset : assert property (@(posedge pclk)
    !(check_armed && apb_reset === 1'b1 && psel && penable && pready));

endmodule
