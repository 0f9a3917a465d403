//==============================================================================
// rast_in_fifo.sv
// Input triangle FIFO, 128 x 320
//==============================================================================

module rast_in_fifo (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         write_enable,
  input  logic [319:0] write_data,
  input  logic         read_enable,
  output logic [303:0] read_data,
  output logic [7:0]   count,
  output logic         not_empty
);

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0] ram_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         write_pointer_clock;
  logic         read_pointer_clock;
  logic         count_clock;

  //----------------------------------------------------------------------------
  // Pointers and count
  //----------------------------------------------------------------------------

  rast_clock_gate u_write_pointer_gate (
    .clk     (clk),
    .enable  (write_enable || reset),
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
    .enable  ((write_enable != read_enable) || reset),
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
    else if (write_enable)
      count <= count + 8'd1;
    else
      count <= count - 8'd1;
  end

  assign not_empty = count != 8'd0;

  //----------------------------------------------------------------------------
  // Storage
  //----------------------------------------------------------------------------

  rast_sram_128x64 u_sram0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (ram_data[63:0])
  );

  rast_sram_128x64 u_sram1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (ram_data[127:64])
  );

  rast_sram_128x64 u_sram2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (ram_data[191:128])
  );

  rast_sram_128x64 u_sram3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (ram_data[255:192])
  );

  rast_sram_128x64 u_sram4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_data[319:256]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (ram_data[319:256])
  );

  // Reserved bits 319:304 are stored but never forwarded
  assign read_data = ram_data[303:0];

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

  no_write_when_full : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(write_enable && count == 8'd128));

  no_read_when_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(read_enable && count == 8'd0));

  no_read_during_write : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
    !(write_enable && read_enable && write_pointer == read_pointer));

endmodule
