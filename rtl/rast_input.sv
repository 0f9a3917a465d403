//==============================================================================
// rast_input.sv
// Triangle port registers and ready
//==============================================================================

module rast_input (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         port_clear,
  input  logic         tri_valid,
  input  logic [319:0] tri_data,
  output logic         tri_ready,
  input  logic [7:0]   fifo_count,
  output logic         input_valid,
  output logic [319:0] input_data
);

  logic       data_clock;
  logic [7:0] held;
  logic       room_if_idle;
  logic       room_if_offered;

  //----------------------------------------------------------------------------
  // Port registers
  //----------------------------------------------------------------------------

  // The data gate opens on tri_valid alone to keep the pin path short.
  // A triangle that is offered but not taken is loaded and then ignored.
  rast_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (tri_valid),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    input_data <= tri_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= tri_valid && tri_ready;
  end

  //----------------------------------------------------------------------------
  // Ready
  //----------------------------------------------------------------------------

  // Entries held: the FIFO and the input register, plus the acceptance at
  // this edge (tri_valid && tri_ready). Ready stays high while one more still
  // fits. Both compares are ready ahead of the edge and tri_valid only
  // selects between them, which keeps the pin's path short.
  assign held            = fifo_count + {7'd0, input_valid};
  assign room_if_idle    = held < 8'd128;
  assign room_if_offered = held + {7'd0, tri_ready} < 8'd128;

  always_ff @(posedge clk) begin
    if (port_clear)
      tri_ready <= 1'b0;
    else
      tri_ready <= tri_valid ? room_if_offered : room_if_idle;
  end

endmodule
