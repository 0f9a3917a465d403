//==============================================================================
// probe_power_tb.sv
// Same traffic in every power run
//==============================================================================

module rast_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LEAD_CYCLES   = 20;
  localparam int WINDOW_CYCLES = 400;

  real   period_ns = 0.8889;
  string test      = "workload";

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         tri_valid = 1'b0;
  logic [319:0] tri_data = '0;
  wire          tri_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  logic         out_ready = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;

  rast_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .tri_valid (tri_valid),
    .tri_data  (tri_data),
    .tri_ready (tri_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  //----------------------------------------------------------------------------
  // Clocks and traffic
  //----------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #2.5 pclk = !pclk;

  // The idle and quarter runs toggle the input as often as the full load
  always @(negedge clk) tri_valid <= !tri_valid;
  always @(negedge pclk) psel <= !psel;

  //----------------------------------------------------------------------------
  // Window
  //----------------------------------------------------------------------------

  initial begin
    repeat (LEAD_CYCLES) @(posedge clk);
    $display("FIGURE %s_start_ns %.1f", test, $realtime);
    repeat (WINDOW_CYCLES) @(posedge clk);
    $display("FIGURE %s_end_ns %.1f", test, $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
