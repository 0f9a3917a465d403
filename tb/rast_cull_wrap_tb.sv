//==============================================================================
// rast_cull_wrap_tb.sv
// TRI_CULL carry and wrap testbench
//==============================================================================

// The counter is forced just below a carry with the engine idle, because
// 2^16 culled triangles take too long to simulate. It is released after
// one clk edge and then counts real culled triangles.

module rast_cull_wrap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_CONTROL   = 12'h010;
  localparam logic [11:0] ADDR_TRI_IN    = 12'h020;
  localparam logic [11:0] ADDR_TRI_OUT   = 12'h024;
  localparam logic [11:0] ADDR_TRI_DROP  = 12'h028;
  localparam logic [11:0] ADDR_TRI_CULL  = 12'h030;

  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_OFFSET = 1.3;
  localparam real APB_SKEW    = 1.0;
  localparam int  APB_TIMEOUT = 4000;

  // FP32 words
  localparam logic [31:0] F0   = 32'h0000_0000;
  localparam logic [31:0] F1   = 32'h3F80_0000;
  localparam logic [31:0] FNAN = 32'h7FC0_0000;

  // ===========================================================================
  //  Design under test
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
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

  // ===========================================================================
  //  Clocks, failures, watchdog
  // ===========================================================================

  real core_period = 0.8889;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    forever begin
      #(core_period / 2.0) clk = 1'b1;
      #(core_period - core_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int error_count = 0;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  always @(posedge clk) begin
    if (cycle >= 60000) begin
      fail("watchdog: still running after 60000 cycles");
      finish_run();
    end
  end

  // no records expected
  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycle > 200 && out_valid === 1'b1)
      fail($sformatf("beat %032h at the output, every triangle is culled or rejected", out_data));
  end

  // ===========================================================================
  //  APB master
  // ===========================================================================

  int          apb_completions = 0;
  logic [31:0] apb_rdata;
  logic        apb_error;
  realtime     pclk_rise_time = 0.0;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
    if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1) begin
      apb_completions++;
      apb_rdata = prdata;
      apb_error = pslverr;
    end
  end

  task automatic apb_align();
    realtime since;
    since = $realtime - pclk_rise_time;
    if (since < APB_SKEW - 0.001 || since > PCLK_PERIOD - 0.5) begin
      @(posedge pclk);
      #(APB_SKEW);
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;
    int done_before;
    apb_align();
    rdata = 'x;
    error = 'x;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    #(APB_SKEW);
    penable = 1'b1;
    done_before = apb_completions;
    waited = 0;
    forever begin
      @(posedge pclk);
      #(APB_SKEW);
      if (apb_completions != done_before) begin
        rdata = apb_rdata;
        error = apb_error;
        break;
      end
      waited++;
      if (waited >= APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h: no pready after %0d pclk cycles", write ? "write" : "read", address, waited));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of 0x%03h: pslverr %b", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("APB write of 0x%03h with %08h: pslverr %b", address, data, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%03h gave %08h, expected %08h", what, address, data, expected));
    else
      note($sformatf("%s: 0x%03h reads %08h", what, address, data));
  endtask

  // ===========================================================================
  //  Triangles
  // ===========================================================================

  int sent = 0;
  int sent_culled = 0;

  // Kind 0 is front (det 1), kind 1 back (det -1), kind 2 rejected by a NaN.
  function automatic logic [319:0] triangle(input int kind, input logic [15:0] tag);
    logic [319:0] word;
    case (kind)
      0:       word[287:0] = {F1, F1, F0, F1, F0, F1, F1, F0, F0};   // front
      1:       word[287:0] = {F1, F0, F1, F1, F1, F0, F1, F0, F0};   // back
      default: word[287:0] = {F1, F1, F0, F1, F0, F1, F1, F0, FNAN}; // rejected
    endcase
    word[303:288] = tag;
    word[319:304] = 16'h0;
    return word;
  endfunction

  task automatic send(input int kind, input int gap);
    @(negedge clk);
    tri_valid = 1'b1;
    tri_data = triangle(kind, 16'(sent));
    while (tri_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    tri_valid = 1'b0;
    sent++;
    if (kind < 2)
      sent_culled++;
    repeat (gap) @(negedge clk);
  endtask

  task automatic send_culled(input int count);
    repeat (count)
      send(sent % 2, 0);
  endtask

  task automatic settle();
    repeat (200) @(negedge clk);
  endtask

  // ===========================================================================
  //  Counter force
  // ===========================================================================

  // The registers keep the forced value after the release.
  task automatic force_tri_cull(input logic [31:0] value);
    @(negedge clk);
    force dut.u_apb.g_counter[4].low      = value[15:0];
    force dut.u_apb.g_counter[4].high     = value[31:16];
    force dut.u_apb.g_counter[4].low_full = value[15:0] == 16'hffff;
    @(posedge clk);
    @(negedge clk);
    release dut.u_apb.g_counter[4].low;
    release dut.u_apb.g_counter[4].high;
    release dut.u_apb.g_counter[4].low_full;
    repeat (4) @(negedge clk);
    note($sformatf("TRI_CULL counter forced to %08h", value));
  endtask

  // A read during the stream that is torn between the halves falls outside
  // start to start + count (modulo 2^32) or goes back.
  int stream_left = 0;

  initial begin : streamer
    int index;
    index = 0;
    forever begin
      wait (stream_left > 0);
      send(index % 2, index % 7);
      index++;
      stream_left--;
    end
  end

  task automatic stream_over(input logic [31:0] start, input int count);
    logic [31:0] data;
    logic [31:0] offset;
    logic [31:0] previous;
    int          reads;
    force_tri_cull(start);
    previous = 0;
    reads = 0;
    stream_left = count;
    while (stream_left > 0) begin
      apb_read(ADDR_TRI_CULL, data);
      offset = data - start;
      reads++;
      if (offset > count || offset < previous)
        fail($sformatf("TRI_CULL read %08h while counting %0d from %08h, after an offset of %0d: torn or wrong",
                       data, count, start, previous));
      previous = offset;
    end
    settle();
    expect_register(ADDR_TRI_CULL, start + count, $sformatf("TRI_CULL after %0d culled from %08h (%0d reads on the way)",
                                                             count, start, reads));
  endtask

  // ===========================================================================
  //  Main
  // ===========================================================================

  initial begin : main
    logic [31:0] status;
    logic        error;
    int          tries;
    $timeformat(-9, 3, " ns", 12);
    note($sformatf("clk period %0.4f ns", core_period));

    // resets
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    tries = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
      if (error === 1'b0)
        break;
      if (++tries >= 100) begin
        fail("STATUS still refused 100 reads after the reset");
        break;
      end
    end
    expect_register(ADDR_TRI_CULL, 32'h0, "TRI_CULL after reset");

    // cull both facings
    apb_write(ADDR_CONTROL, 32'h0000_03FF);
    tries = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === 1'b0 && status[17:16] === 2'b11)
        break;
      if (++tries >= 100) begin
        fail($sformatf("cull mode 3 not active: STATUS %08h", status));
        break;
      end
    end
    send_culled(2);
    settle();
    expect_register(ADDR_TRI_CULL, 32'd2, "TRI_CULL after 2 culled");

    // low-half carry with the flag from the counter
    force_tri_cull(32'h0000_FFFE);
    expect_register(ADDR_TRI_CULL, 32'h0000_FFFE, "TRI_CULL forced");
    send_culled(1);
    settle();
    expect_register(ADDR_TRI_CULL, 32'h0000_FFFF, "TRI_CULL one below the low-half carry");
    send_culled(1);
    settle();
    expect_register(ADDR_TRI_CULL, 32'h0001_0000, "TRI_CULL after the low-half carry");
    send_culled(5);
    settle();
    expect_register(ADDR_TRI_CULL, 32'h0001_0005, "TRI_CULL counting on after the low-half carry");

    // wrap with the flag forced
    force_tri_cull(32'hFFFF_FFFF);
    expect_register(ADDR_TRI_CULL, 32'hFFFF_FFFF, "TRI_CULL forced");
    send_culled(1);
    settle();
    expect_register(ADDR_TRI_CULL, 32'h0000_0000, "TRI_CULL after the wrap");
    send_culled(3);
    settle();
    expect_register(ADDR_TRI_CULL, 32'h0000_0003, "TRI_CULL counting on after the wrap");
    send(2, 0);
    send(2, 0);
    settle();
    expect_register(ADDR_TRI_CULL, 32'h0000_0003, "TRI_CULL after 2 rejected");

    // reads during carries
    stream_over(32'h0000_FFF0, 96);
    stream_over(32'hFFFF_FFF0, 96);

    // counters not forced
    expect_register(ADDR_TRI_IN, sent, "TRI_IN at the end");
    expect_register(ADDR_TRI_DROP, sent, "TRI_DROP at the end");
    expect_register(ADDR_TRI_OUT, 32'h0, "TRI_OUT at the end");
    note($sformatf("%0d triangles sent, %0d of them culled", sent, sent_culled));
    finish_run();
  end

endmodule
