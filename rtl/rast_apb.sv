//==============================================================================
// rast_apb.sv
// APB registers, core crossing and counters
//==============================================================================

module rast_apb (
  // APB side
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_port_clear,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        commit_request,
  output logic [55:0] commit_scissor,
  output logic [1:0]  commit_cull,
  output logic [7:0]  commit_enables,
  input  logic        commit_pending,
  input  logic [7:0]  active_enables,
  input  logic [1:0]  active_cull,
  input  logic        count_triangle_in,
  input  logic        count_triangle_out,
  input  logic        count_triangle_drop,
  input  logic        count_beat_out,
  input  logic        count_triangle_cull
);

  localparam logic [3:0]  WordId       = 4'h0;
  localparam logic [3:0]  WordStatus   = 4'h1;
  localparam logic [3:0]  WordScissorX = 4'h2;
  localparam logic [3:0]  WordScissorY = 4'h3;
  localparam logic [3:0]  WordControl  = 4'h4;
  localparam logic [3:0]  WordTriIn    = 4'h8;
  localparam logic [3:0]  WordTriOut   = 4'h9;
  localparam logic [3:0]  WordTriDrop  = 4'ha;
  localparam logic [3:0]  WordBeatOut  = 4'hb;
  localparam logic [3:0]  WordTriCull  = 4'hc;
  localparam logic [31:0] IdValue      = 32'h52415354;

  // APB side
  logic [3:0]  word;
  logic        address_ok;
  logic        needs_core;
  logic        access;
  logic        local_finish;
  logic        core_busy_error;
  logic        request_start;
  logic        core_finish;
  logic        finish;
  logic        error;
  logic [31:0] local_value;
  logic [31:0] read_value;
  logic        request;
  logic        ack_seen;
  logic        armed_seen;
  logic        drop_seen;
  logic        rearm;
  logic [13:0] scissor_x0;
  logic [13:0] scissor_x1;
  logic [13:0] scissor_y0;
  logic [13:0] scissor_y1;
  logic [7:0]  control_enables;
  logic [1:0]  control_cull;
  logic        write_scissor_x;
  logic        write_scissor_y;
  logic        write_control;
  logic [3:0]  holding_word;
  logic        holding_write;
  logic        scissor_x_clock;
  logic        scissor_y_clock;
  logic        control_clock;
  logic        response_clock;
  logic        holding_clock;

  // Core side
  logic        request_seen;
  logic        rearm_seen;
  logic        rearm_low_seen;
  logic        drop;
  logic        armed;
  logic        ack;
  logic        start;
  logic [31:0] core_value;
  logic [31:0] read_data;
  logic [31:0] triangles_in;
  logic [31:0] triangles_out;
  logic [31:0] triangles_dropped;
  logic [31:0] beats_out;
  logic [31:0] triangles_culled;
  logic        read_data_clock;

  // Counters, in the order TRI_IN, TRI_OUT, TRI_DROP, BEAT_OUT, TRI_CULL
  logic [4:0]       count_event;
  logic [4:0][31:0] count_value;

  //============================================================================
  // APB side
  //============================================================================

  //----------------------------------------------------------------------------
  // Decode
  //----------------------------------------------------------------------------

  assign word = paddr[5:2];

  always_comb begin
    case (word)
      WordId, WordStatus, WordScissorX, WordScissorY, WordControl,
      WordTriIn, WordTriOut, WordTriDrop, WordBeatOut, WordTriCull:
        address_ok = paddr[11:6] == 6'd0 && paddr[1:0] == 2'd0;
      default:
        address_ok = 1'b0;
    endcase
  end

  // Writes to read-only registers are ignored and never wait on the core
  always_comb begin
    case (word)
      WordStatus, WordTriIn, WordTriOut, WordTriDrop, WordBeatOut, WordTriCull:
        needs_core = address_ok && !pwrite;
      WordControl:
        needs_core = address_ok && pwrite;
      default:
        needs_core = 1'b0;
    endcase
  end

  always_comb begin
    case (word)
      WordId:       local_value = IdValue;
      WordScissorX: local_value = {2'd0, scissor_x1, 2'd0, scissor_x0};
      WordScissorY: local_value = {2'd0, scissor_y1, 2'd0, scissor_y0};
      WordControl:  local_value = {22'd0, control_cull, control_enables};
      default:      local_value = 32'd0;
    endcase
  end

  //----------------------------------------------------------------------------
  // Transfer control
  //----------------------------------------------------------------------------

  // The core counts as being in reset while its armed flag is low. After a
  // core reset the flag stays low until this side has granted a re-arm that
  // the core saw rise after the reset, so a request that straddles a core
  // reset is refused here and never served after it.
  assign access          = psel && penable && !pready && !request && !apb_port_clear;
  assign local_finish    = access && !needs_core;
  assign core_busy_error = access && needs_core && !armed_seen;
  assign request_start   = access && needs_core && armed_seen && !ack_seen;
  assign core_finish     = request && (ack_seen || !armed_seen);
  assign finish          = local_finish || core_busy_error || core_finish;
  assign error           = (local_finish && !address_ok) || core_busy_error || (core_finish && !ack_seen);

  always_comb begin
    if (error)
      read_value = 32'd0;
    else if (request)
      read_value = holding_write ? 32'd0 : read_data;
    else
      read_value = pwrite ? 32'd0 : local_value;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset)
      request <= 1'b0;
    else
      request <= request_start || (request && !core_finish);
  end

  always_ff @(posedge pclk) begin
    if (apb_port_clear)
      pready <= 1'b0;
    else
      pready <= finish;
  end

  rast_clock_gate u_response_gate (
    .clk     (pclk),
    .enable  (finish || apb_reset),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (apb_reset) begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end
    else begin
      prdata  <= read_value;
      pslverr <= error;
    end
  end

  //----------------------------------------------------------------------------
  // Staging registers
  //----------------------------------------------------------------------------

  assign write_scissor_x = local_finish && address_ok && pwrite && word == WordScissorX;
  assign write_scissor_y = local_finish && address_ok && pwrite && word == WordScissorY;
  assign write_control   = core_finish && ack_seen && holding_write;

  rast_clock_gate u_scissor_x_gate (
    .clk     (pclk),
    .enable  (write_scissor_x || apb_reset),
    .scan_en (scan_en),
    .gclk    (scissor_x_clock)
  );

  always_ff @(posedge scissor_x_clock) begin
    if (apb_reset) begin
      scissor_x0 <= 14'd0;
      scissor_x1 <= 14'd16383;
    end
    else begin
      scissor_x0 <= pwdata[13:0];
      scissor_x1 <= pwdata[29:16];
    end
  end

  rast_clock_gate u_scissor_y_gate (
    .clk     (pclk),
    .enable  (write_scissor_y || apb_reset),
    .scan_en (scan_en),
    .gclk    (scissor_y_clock)
  );

  always_ff @(posedge scissor_y_clock) begin
    if (apb_reset) begin
      scissor_y0 <= 14'd0;
      scissor_y1 <= 14'd16383;
    end
    else begin
      scissor_y0 <= pwdata[13:0];
      scissor_y1 <= pwdata[29:16];
    end
  end

  // CONTROL changes only once the core has taken the commit
  rast_clock_gate u_control_gate (
    .clk     (pclk),
    .enable  (write_control || apb_reset),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (apb_reset) begin
      control_enables <= 8'hff;
      control_cull    <= 2'd0;
    end
    else begin
      control_enables <= pwdata[7:0];
      control_cull    <= pwdata[9:8];
    end
  end

  //----------------------------------------------------------------------------
  // Crossing holding register
  //----------------------------------------------------------------------------

  // Loaded in the setup phase, a pclk edge ahead of the request, and held
  // while the request is high. It is not reset, so an APB reset cannot change
  // it under a request that the core is still taking.
  rast_clock_gate u_holding_gate (
    .clk     (pclk),
    .enable  (psel && !penable),
    .scan_en (scan_en),
    .gclk    (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_word   <= word;
    holding_write  <= pwrite;
    commit_scissor <= {scissor_y1, scissor_x1, scissor_y0, scissor_x0};
    commit_enables <= pwdata[7:0];
    commit_cull    <= pwdata[9:8];
  end

  rast_sync #(
    .WIDTH (3)
  ) u_ack_sync (
    .clk       (pclk),
    .level_in  ({drop, armed, ack}),
    .level_out ({drop_seen, armed_seen, ack_seen})
  );

  // Re-arm grant: the core is seen unarmed, no request is raised and the
  // core does not ask for the grant to fall. A request raised on a stale
  // armed level has fallen at least one pclk cycle before the grant rises.
  always_ff @(posedge pclk) begin
    if (apb_reset)
      rearm <= 1'b0;
    else
      rearm <= !armed_seen && !request && !drop_seen;
  end

  //============================================================================
  // Core side
  //============================================================================

  //----------------------------------------------------------------------------
  // Request and acknowledge
  //----------------------------------------------------------------------------

  rast_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk       (clk),
    .level_in  (request),
    .level_out (request_seen)
  );

  rast_sync #(
    .WIDTH (1)
  ) u_rearm_sync (
    .clk       (clk),
    .level_in  (rearm),
    .level_out (rearm_seen)
  );

  // A grant that is high when the core leaves reset may date from before
  // it, so the core asks for it to fall (drop) and re-arms only on a grant
  // that it has seen low since the reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rearm_low_seen <= 1'b0;
      drop           <= 1'b0;
      armed          <= 1'b0;
      ack            <= 1'b0;
    end
    else begin
      rearm_low_seen <= rearm_low_seen || !rearm_seen;
      drop           <= !armed && !rearm_low_seen && rearm_seen;
      armed          <= armed || (rearm_low_seen && rearm_seen && !request_seen);
      ack            <= request_seen && (ack || armed);
    end
  end

  assign start          = request_seen && armed && !ack;
  assign commit_request = start && holding_write;

  //----------------------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------------------

  always_comb begin
    case (holding_word)
      WordStatus:  core_value = {14'd0, active_cull, active_enables, 7'd0, commit_pending};
      WordTriIn:   core_value = triangles_in;
      WordTriOut:  core_value = triangles_out;
      WordTriDrop: core_value = triangles_dropped;
      WordTriCull: core_value = triangles_culled;
      default:     core_value = beats_out;
    endcase
  end

  rast_clock_gate u_read_data_gate (
    .clk     (clk),
    .enable  (start && !holding_write),
    .scan_en (scan_en),
    .gclk    (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= core_value;
  end

  //----------------------------------------------------------------------------
  // Counters
  //----------------------------------------------------------------------------

  // Each counter is two 16-bit halves. The low half registers its own
  // all-ones flag, so the high half steps at the same edge as the carry
  // without a 32-bit carry chain and a read never sees a torn value.
  assign count_event = {count_triangle_cull, count_beat_out, count_triangle_drop, count_triangle_out, count_triangle_in};

  for (genvar index = 0; index < 5; index++) begin : g_counter

    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic        low_clock;
    logic        high_clock;

    rast_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (count_event[index] || core_reset),
      .scan_en (scan_en),
      .gclk    (low_clock)
    );

    always_ff @(posedge low_clock) begin
      if (core_reset) begin
        low      <= 16'd0;
        low_full <= 1'b0;
      end
      else begin
        low      <= low + 16'd1;
        low_full <= low == 16'hfffe;
      end
    end

    rast_clock_gate u_high_gate (
      .clk     (clk),
      .enable  ((count_event[index] && low_full) || core_reset),
      .scan_en (scan_en),
      .gclk    (high_clock)
    );

    always_ff @(posedge high_clock) begin
      if (core_reset)
        high <= 16'd0;
      else
        high <= high + 16'd1;
    end

    assign count_value[index] = {high, low};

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

    low_full_flag : assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !check_armed)
      low_full == (low == 16'hffff));

  end

  assign triangles_in      = count_value[0];
  assign triangles_out     = count_value[1];
  assign triangles_dropped = count_value[2];
  assign beats_out         = count_value[3];
  assign triangles_culled  = count_value[4];

endmodule
