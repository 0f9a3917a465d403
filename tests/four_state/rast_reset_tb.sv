//==============================================================================
// rast_reset_tb.sv
// Control outputs known after each reset
//==============================================================================

module rast_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  //----------------------------------------------------------------------------
  // Settings
  //----------------------------------------------------------------------------

  localparam real CORE_PERIOD = 0.8889;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_OFFSET = 1.3;

  // Edges from the first low sample until every register of the domain has
  // been reset (Crewkerne-RAST Specification, section 6.3), plus one
  localparam int CORE_ACT_EDGES = 7;
  localparam int APB_ACT_EDGES  = 4;

  localparam int SETTLE_CYCLES = 200;

  string which       = "both";
  int    core_low    = 4;
  int    apb_low     = 2;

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

  wire [7:0] link_valid = dut.link_valid;

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) clk = !clk;

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  // Each domain counts the edges since its reset pin was first sampled low.
  // Its outputs are checked from CORE_ACT_EDGES or APB_ACT_EDGES on, at the
  // falling edge, and stay checked to the end of the run.
  int  core_edges = -1;
  int  apb_edges = -1;
  bit  core_checked = 1'b0;
  bit  apb_checked = 1'b0;
  int  samples = 0;
  int  unknowns = 0;

  always @(posedge clk) begin
    if (core_edges < 0 && rst_n === 1'b0)
      core_edges = 1;
    else if (core_edges > 0 && core_edges < CORE_ACT_EDGES)
      core_edges++;
    if (core_edges >= CORE_ACT_EDGES)
      core_checked = 1'b1;
  end

  always @(posedge pclk) begin
    if (apb_edges < 0 && presetn === 1'b0)
      apb_edges = 1;
    else if (apb_edges > 0 && apb_edges < APB_ACT_EDGES)
      apb_edges++;
    if (apb_edges >= APB_ACT_EDGES)
      apb_checked = 1'b1;
  end

  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown({tri_ready, out_valid, link_valid})) begin
        unknowns++;
        $error("%t: core outputs unknown after reset: tri_ready %b out_valid %b link_valid %b",
               $realtime, tri_ready, out_valid, link_valid);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      samples++;
      if ($isunknown({pready, pslverr})) begin
        unknowns++;
        $error("%t: APB outputs unknown after reset: pready %b pslverr %b",
               $realtime, pready, pslverr);
      end
    end
  end

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  task automatic pulse_core(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // The run starts with every register unknown. Only the named reset is
  // pulsed, so a domain left out of it is never checked.
  initial begin
    void'($value$plusargs("reset=%s", which));
    void'($value$plusargs("core_low=%d", core_low));
    void'($value$plusargs("apb_low=%d", apb_low));
    $display("reset %s from unknown, rst_n low %0d cycles, presetn low %0d cycles", which, core_low, apb_low);

    case (which)
      "core": begin
        pulse_core(core_low);
        settle();
      end
      "apb": begin
        pulse_apb(apb_low);
        settle();
      end
      "both": begin
        fork
          pulse_core(core_low);
          pulse_apb(apb_low);
        join
        settle();

        // Then each reset alone, with the other domain running
        pulse_core(core_low);
        settle();
        pulse_apb(apb_low);
        settle();
      end
      default:
        $fatal(1, "unknown reset %s", which);
    endcase

    $display("FIGURE checked_core %0d", core_checked);
    $display("FIGURE checked_apb %0d", apb_checked);
    $display("FIGURE samples %0d", samples);
    $display("FIGURE unknown_samples %0d", unknowns);
    if (unknowns == 0 && samples > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
