//==============================================================================
// rast_out_fifo.sv
// Lane output FIFO, 128 x 128, with head register
//==============================================================================

module rast_out_fifo (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,

  // Lane link
  input  logic         link_valid,
  input  logic [127:0] link_data,
  output logic         link_credit,

  // Head beat
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data
);

  logic         capture_valid;
  logic [127:0] capture_data;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   count;
  logic         read_enable;
  logic         read_valid;
  logic [127:0] read_data;
  logic         head_load;
  logic         capture_clock;
  logic         write_pointer_clock;
  logic         read_pointer_clock;
  logic         count_clock;
  logic         head_clock;

  //----------------------------------------------------------------------------
  // Link capture
  //----------------------------------------------------------------------------

  rast_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (link_valid),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= link_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      capture_valid <= 1'b0;
    else
      capture_valid <= link_valid;
  end

  //----------------------------------------------------------------------------
  // Pointers and count
  //----------------------------------------------------------------------------

  // The lane's 128 link credits bound the count, so a write never meets a full
  // array and never hits the address being read.
  rast_clock_gate u_write_pointer_gate (
    .clk     (clk),
    .enable  (capture_valid || reset),
    .scan_en (scan_en),
    .gclk    (write_pointer_clock)
  );

  rast_clock_gate u_read_pointer_gate (
    .clk     (clk),
    .enable  (read_enable || reset),
    .scan_en (scan_en),
    .gclk    (read_pointer_clock)
  );

  rast_clock_gate u_count_gate (
    .clk     (clk),
    .enable  ((capture_valid != read_enable) || reset),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (reset)
      write_pointer <= 7'd0;
    else
      write_pointer <= write_pointer + 7'd1;
  end

  always_ff @(posedge read_pointer_clock) begin
    if (reset)
      read_pointer <= 7'd0;
    else
      read_pointer <= read_pointer + 7'd1;
  end

  always_ff @(posedge count_clock) begin
    if (reset)
      count <= 8'd0;
    else if (capture_valid)
      count <= count + 8'd1;
    else
      count <= count - 8'd1;
  end

  //----------------------------------------------------------------------------
  // Storage
  //----------------------------------------------------------------------------

  rast_sram_128x64 u_sram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (capture_valid),
    .write_address (write_pointer),
    .write_data    (capture_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0])
  );

  rast_sram_128x64 u_sram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (capture_valid),
    .write_address (write_pointer),
    .write_data    (capture_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64])
  );

  //----------------------------------------------------------------------------
  // Read stage and head register
  //----------------------------------------------------------------------------

  // The macro output holds a read beat until the head register takes it. The
  // drain sends pop without head_valid, and a pop of an empty head changes
  // nothing here.
  assign head_load   = read_valid && (!head_valid || pop);
  assign read_enable = count != 8'd0 && (!read_valid || head_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      head_valid  <= 1'b0;
      link_credit <= 1'b0;
    end
    else begin
      read_valid  <= read_enable || (read_valid && !head_load);
      head_valid  <= head_load || (head_valid && !pop);
      link_credit <= read_enable;
    end
  end

  rast_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= read_data;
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

  link_credit_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(capture_valid && count == 8'd128));

  no_read_when_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(read_enable && count == 8'd0));

  no_read_during_write : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(capture_valid && read_enable && write_pointer == read_pointer));

endmodule
