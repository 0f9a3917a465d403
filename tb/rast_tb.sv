// =============================================================================
//  rast_tb.sv          Self-checking top-level testbench for rast_top
// =============================================================================

module rast_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  //  Constants
  // ===========================================================================

  // register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_SCISSOR_X = 12'h008;
  localparam logic [11:0] ADDR_SCISSOR_Y = 12'h00C;
  localparam logic [11:0] ADDR_CONTROL   = 12'h010;
  localparam logic [11:0] ADDR_TRI_IN    = 12'h020;
  localparam logic [11:0] ADDR_TRI_OUT   = 12'h024;
  localparam logic [11:0] ADDR_TRI_DROP  = 12'h028;
  localparam logic [11:0] ADDR_BEAT_OUT  = 12'h02C;
  localparam logic [11:0] ADDR_TRI_CULL  = 12'h030;

  // register values
  localparam logic [31:0] ID_VALUE       = 32'h5241_5354;
  localparam logic [31:0] SCISSOR_RESET  = 32'h3FFF_0000;
  localparam logic [31:0] SCISSOR_MASK   = 32'h3FFF_3FFF;
  localparam logic [31:0] CONTROL_RESET  = 32'h0000_00FF;
  localparam logic [31:0] CONTROL_MASK   = 32'h0000_03FF;
  localparam logic [31:0] STATUS_RESET   = 32'h0000_FF00;
  localparam logic [63:0] CONFIG_RESET   = 64'h3FFF_0000_3FFF_0000;

  // storage
  localparam int TRI_WORDS    = 8192;
  localparam int BEAT_WORDS   = 131072;

  // design figures and bench limits
  localparam int    INPUT_FIFO_DEPTH   = 128;
  localparam int    SYNC_STAGES        = 3;
  localparam int    HEAD_TO_PINS_BOUND = 5;
  localparam int    SETUP_START_BOUND  = 8;
  localparam int    SETUP_BUDGET       = 35;
  localparam int    LINK_TO_HEAD       = 8;     // link register and lane FIFO, bench allowance
  localparam int    TILES_PER_CYCLE    = rast_pkg::TILES_PER_CYCLE;
  localparam int    APB_TIMEOUT        = 4000;
  localparam int    COMMIT_BOUND       = 2000;
  localparam int    READY_BOUND_CLK    = 9;     // core out of reset to ready at the APB side, clk part
  localparam int    READY_BOUND_PCLK   = 11;    // and pclk part
  localparam int    ERROR_LIMIT        = 20;
  localparam real   PCLK_PERIOD        = 5.0;
  localparam real   PCLK_OFFSET        = 1.3;
  localparam real   APB_SKEW           = 1.0;
  localparam string CASE_FOLDER        = "tests/cases/";

  // out_ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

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
  logic         out_ready = 1'b0;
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
  //  Clocks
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

  // pclk starts at an offset and drifts against clk. A run may slow it down
  // through pclk_period, which takes effect at the next half cycle.
  real pclk_period = PCLK_PERIOD;

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // clk as simulated, whose half periods are rounded to the time precision
  realtime clk_rise_time = 0.0;
  realtime clk_fall_time = 0.0;
  realtime clk_period_seen = 0.0;

  always @(posedge clk) begin
    if (clk_rise_time > 0.0)
      clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(negedge clk) clk_fall_time = $realtime;

  // ===========================================================================
  //  Failure reporting
  // ===========================================================================

  int    error_count = 0;
  string test_name = "";

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // watchdog
  longint watchdog_limit = 200000;

  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // ===========================================================================
  //  Reset models
  // ===========================================================================

  // Each reset goes through a three-flop synchronizer, so the logic behind a
  // port samples reset at an edge exactly when the pin was low three edges
  // earlier. The histories below hold the pin as sampled at past edges.
  logic [3:0] core_history = '0;
  int         core_edges = 0;
  bit         core_seen_reset = 1'b0;
  bit         core_known = 1'b0;
  logic [3:0] apb_history = '0;
  int         apb_edges = 0;
  bit         apb_seen_reset = 1'b0;
  bit         apb_known = 1'b0;

  wire core_logic_reset = (core_edges >= SYNC_STAGES) && !core_history[SYNC_STAGES-1];
  wire core_settled     = (core_edges >= 4) && (core_history == 4'hF);
  wire apb_logic_reset  = (apb_edges >= SYNC_STAGES) && !apb_history[SYNC_STAGES-1];

  always @(posedge clk) begin
    if (core_logic_reset) begin
      core_seen_reset = 1'b1;
      if (tri_ready === 1'b1)
        fail("tri_ready high at an edge where the core logic is in reset");
      if (out_valid === 1'b1)
        fail("out_valid high at an edge where the core logic is in reset");
    end
    if (core_seen_reset && core_settled)
      core_known = 1'b1;
    if (core_known && ($isunknown(tri_ready) || $isunknown(out_valid)))
      fail($sformatf("unknown value on tri_ready (%b) or out_valid (%b)", tri_ready, out_valid));
    core_history <= {core_history[2:0], rst_n};
    if (core_edges < 4)
      core_edges <= core_edges + 1;
  end

  always @(posedge pclk) begin
    if (apb_logic_reset) begin
      apb_seen_reset = 1'b1;
      if (pready === 1'b1)
        fail("pready high at a pclk edge where the APB logic is in reset");
    end
    if (apb_seen_reset && apb_edges >= 4 && apb_history == 4'hF)
      apb_known = 1'b1;
    if (apb_known && ($isunknown(pready) || $isunknown(pslverr)))
      fail($sformatf("unknown value on pready (%b) or pslverr (%b)", pready, pslverr));
    apb_history <= {apb_history[2:0], presetn};
    if (apb_edges < 4)
      apb_edges <= apb_edges + 1;
  end

  // ===========================================================================
  //  Random numbers
  // ===========================================================================

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ===========================================================================
  //  Vectors
  // ===========================================================================

  logic [319:0] tri_mem    [TRI_WORDS];
  logic [127:0] beat_mem   [BEAT_WORDS];

  typedef struct {
    int           tri_base;
    int           tri_count;
    int           beat_base;
    int           beat_count;
    int           record_count;
    logic [63:0]  config_word;
    logic [159:0] counts;
  } vectors_t;

  // The first word of a vector file, after any comment lines.
  function automatic bit open_header(string path, output logic [319:0] header);
    int    fd;
    string line;
    header = 'x;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", header) == 1)
        break;
    end
    $fclose(fd);
    if ($isunknown(header)) begin
      fail($sformatf("%s has no readable first word", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Files are loaded at the given bases, so that two cases can be held at once.
  task automatic load_case(input string name, input int tri_base, input int beat_base, output vectors_t vectors);
    logic [319:0] header;
    string        prefix;
    prefix = {CASE_FOLDER, name};
    vectors.tri_base = tri_base;
    vectors.beat_base = beat_base;
    vectors.tri_count = 0;
    vectors.beat_count = 0;
    vectors.record_count = 0;
    vectors.config_word = CONFIG_RESET;
    vectors.counts = '0;

    if (!open_header({prefix, ".cfg.hex"}, header))
      return;
    vectors.config_word = header[63:0];

    if (!open_header({prefix, ".cnt.hex"}, header))
      return;
    vectors.counts = header[159:0];

    if (!open_header({prefix, ".tri.hex"}, header))
      return;
    if (header >= TRI_WORDS - 1 - tri_base) begin
      fail($sformatf("%s.tri.hex holds %0d triangles, more than the bench stores", name, header));
      return;
    end
    vectors.tri_count = int'(header);
    $readmemh({prefix, ".tri.hex"}, tri_mem, tri_base, tri_base + vectors.tri_count);

    if (!open_header({prefix, ".out.hex"}, header))
      return;
    if (header >= BEAT_WORDS - 1 - beat_base) begin
      fail($sformatf("%s.out.hex holds %0d beats, more than the bench stores", name, header));
      return;
    end
    vectors.beat_count = int'(header);
    $readmemh({prefix, ".out.hex"}, beat_mem, beat_base, beat_base + vectors.beat_count);

    for (int i = 1; i <= vectors.beat_count; i++)
      if (beat_mem[beat_base + i][125])
        vectors.record_count++;

    note($sformatf("case %s: %0d triangles, %0d beats in %0d records, scissor x %0d..%0d y %0d..%0d, cull %0d",
                   name, vectors.tri_count, vectors.beat_count, vectors.record_count,
                   vectors.config_word[13:0], vectors.config_word[29:16],
                   vectors.config_word[45:32], vectors.config_word[61:48], vectors.config_word[63:62]));
  endtask

  // ===========================================================================
  //  Triangle source
  // ===========================================================================

  // The main process changes these controls only at falling edges of clk.
  bit     tri_run = 1'b0;
  int     tri_base = 0;
  int     tri_total = 0;
  int     tri_period = 1;
  int     tri_next = 0;
  int     tri_accepted = 0;
  int     tri_gap = 0;
  int     tri_wait = 0;
  bit     tri_restart = 1'b0;
  longint last_accept_cycle = 0;
  longint accept_cycle [TRI_WORDS];
  realtime accept_time [TRI_WORDS];

  always @(posedge clk) begin : triangle_source
    bit taken;
    taken = (tri_valid === 1'b1) && (tri_ready === 1'b1);
    if (taken) begin
      if (core_logic_reset)
        fail("triangle handshake at an edge where the core logic is in reset");
      if (tri_accepted < TRI_WORDS) begin
        accept_cycle[tri_accepted] = cycle;
        accept_time[tri_accepted] = $realtime;
      end
      tri_accepted++;
      tri_next++;
      last_accept_cycle = cycle;
      tri_wait = tri_gap;
    end else if (tri_wait > 0) begin
      tri_wait--;
    end
    if (!tri_valid || taken || tri_restart) begin
      tri_restart = 1'b0;
      if (tri_run && tri_next < tri_total && tri_wait == 0) begin
        tri_valid <= 1'b1;
        tri_data <= tri_mem[tri_base + 1 + tri_next % tri_period];
      end else begin
        tri_valid <= 1'b0;
      end
    end
  end

  // tri_ready may fall only at an edge that accepts a triangle, because
  // nothing else adds to the input FIFO. Falls at other edges are counted
  // for the run to judge. Core resets are left to the reset models, so runs
  // with a core reset keep this watch off.
  bit     ready_watch = 1'b0;
  int     ready_falls = 0;
  int     ready_stray_falls = 0;
  int     ready_stray_total = 0;
  longint ready_stray_cycle = 0;
  logic   ready_before = 1'b0;
  bit     taken_before = 1'b0;

  always @(posedge clk) begin : ready_monitor
    if (ready_watch && ready_before === 1'b1 && tri_ready === 1'b0) begin
      ready_falls++;
      if (!taken_before) begin
        if (ready_stray_falls == 0)
          ready_stray_cycle = cycle;
        ready_stray_falls++;
        ready_stray_total++;
      end
    end
    ready_before = tri_ready;
    taken_before = (tri_valid === 1'b1) && (tri_ready === 1'b1);
  end

  // ===========================================================================
  //  Output checker and out_ready
  // ===========================================================================

  string  expect_name = "";
  bit     expect_active = 1'b0;
  int     expect_base = 0;
  int     expect_total = 0;
  int     expect_period = 1;
  int     expect_index = 0;
  int     expect_record = 0;
  int     record_beat = 0;
  longint beats_seen = 0;
  longint last_beat_cycle = 0;
  longint beat_cycle [BEAT_WORDS];

  int     ready_mode = READY_LOW;
  int     ready_percent = 100;
  bit     held = 1'b0;
  logic [127:0] held_data = '0;

  function automatic string beat_fields(logic [127:0] beat);
    return $sformatf("type %0d last %0d index %0d tag %04h", beat[127:126], beat[125], beat[124:123], beat[15:0]);
  endfunction

  always @(posedge clk) begin : output_check
    bit           taken;
    logic [127:0] expected;
    taken = (out_valid === 1'b1) && (out_ready === 1'b1);

    if (taken) begin
      if (core_logic_reset)
        fail("output handshake at an edge where the core logic is in reset");
      if (!expect_active) begin
        fail($sformatf("unexpected beat %032h with no stream expected", out_data));
      end else if (expect_index >= expect_total) begin
        fail($sformatf("%s: extra beat %0d after the %0d expected: got %032h (%s)",
                       expect_name, expect_index, expect_total, out_data, beat_fields(out_data)));
      end else begin
        expected = beat_mem[expect_base + 1 + expect_index % expect_period];
        if (out_data !== expected)
          fail($sformatf("%s: beat %0d (record %0d, beat %0d of it) expected %032h (%s) got %032h (%s)",
                         expect_name, expect_index, expect_record, record_beat,
                         expected, beat_fields(expected), out_data, beat_fields(out_data)));
        if (expected[125]) begin
          expect_record++;
          record_beat = 0;
        end else begin
          record_beat++;
        end
      end
      if (expect_index < BEAT_WORDS)
        beat_cycle[expect_index] = cycle;
      expect_index++;
      beats_seen++;
      last_beat_cycle = cycle;
    end

    // valid and data must hold until taken
    if (held && core_settled && !core_logic_reset) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before its beat was taken");
      else if (out_data !== held_data)
        fail($sformatf("out_data changed from %032h to %032h while out_valid waited for out_ready", held_data, out_data));
    end
    held = (out_valid === 1'b1) && (out_ready !== 1'b1) && core_settled;
    held_data = out_data;

    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW:  out_ready <= 1'b0;
      default:    out_ready <= (next_random() % 100) < ready_percent;
    endcase
  end

  // ===========================================================================
  //  APB master
  // ===========================================================================

  int core_accesses = 0;

  function automatic bit needs_core(bit write, logic [11:0] address);
    return address == ADDR_STATUS || (write && address == ADDR_CONTROL) ||
           address == ADDR_TRI_IN || address == ADDR_TRI_OUT ||
           address == ADDR_TRI_DROP || address == ADDR_BEAT_OUT ||
           (!write && address == ADDR_TRI_CULL);
  endfunction

  // APB inputs change APB_SKEW after a rising edge of pclk, and completions
  // are taken at the edge by the monitor below. Verilator runs a nonblocking
  // assignment in an initial process as a blocking one, so driving at the
  // edge itself would race with the design.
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
    if (since < APB_SKEW - 0.001 || since > pclk_period - 0.5) begin
      @(posedge pclk);
      #(APB_SKEW);
    end
  endtask

  // Starts the setup phase at once where that is clear of a pclk edge. A
  // transfer that presetn interrupts returns with completed clear, as the
  // master is reset with the slave.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit completed);
    int waited;
    int done_before;
    apb_align();
    completed = 1'b0;
    rdata = 'x;
    error = 'x;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    #(APB_SKEW);
    if (presetn !== 1'b1) begin
      psel = 1'b0;
      return;
    end
    penable = 1'b1;
    done_before = apb_completions;
    waited = 0;
    forever begin
      @(posedge pclk);
      #(APB_SKEW);
      if (apb_completions != done_before) begin
        rdata = apb_rdata;
        error = apb_error;
        completed = 1'b1;
        break;
      end
      if (presetn !== 1'b1)
        break;
      waited++;
      if (waited >= APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h: no pready after %0d pclk cycles", write ? "write" : "read", address, waited));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    if (completed && error === 1'b0 && needs_core(write, address))
      core_accesses++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   completed;
    apb_transfer(1'b0, address, 32'h0, data, error, completed);
    if (completed && error !== 1'b0)
      fail($sformatf("APB read of 0x%03h: pslverr %b", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    bit          completed;
    apb_transfer(1'b1, address, data, unused, error, completed);
    if (completed && error !== 1'b0)
      fail($sformatf("APB write of 0x%03h with %08h: pslverr %b", address, data, error));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%03h gave %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // An access at an address outside the map must end with pslverr.
  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] data;
    logic        error;
    bit          completed;
    apb_transfer(write, address, wdata, data, error, completed);
    if (!completed)
      fail($sformatf("APB %s of 0x%03h did not complete", write ? "write" : "read", address));
    else if (error !== 1'b1)
      fail($sformatf("APB %s of unmapped 0x%03h: pslverr %b, expected 1", write ? "write" : "read", address, error));
  endtask

  // An access that needs the core during a core reset must end with pslverr and zero data.
  task automatic apb_expect_core_reset_error(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] data;
    logic        error;
    bit          completed;
    apb_transfer(write, address, wdata, data, error, completed);
    if (!completed)
      fail($sformatf("APB %s of 0x%03h during the core reset did not complete", write ? "write" : "read", address));
    else if (error !== 1'b1)
      fail($sformatf("APB %s of 0x%03h during the core reset: pslverr %b, expected 1", write ? "write" : "read", address, error));
    else if (!write && data !== 32'h0)
      fail($sformatf("APB read of 0x%03h during the core reset: prdata %08h, expected 0", address, data));
  endtask

  // Reads STATUS until the core answers, as it may still be seen in reset.
  task automatic wait_core_visible(output logic [31:0] status);
    logic        error;
    bit          completed;
    int          tries;
    tries = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error, completed);
      if (completed && error === 1'b0)
        break;
      tries++;
      if (tries >= 100) begin
        fail("STATUS still answered with pslverr 100 reads after the core reset ended");
        break;
      end
    end
  endtask

  task automatic wait_commit(input logic [7:0] enables, input logic [1:0] cull, input longint bound, output longint took);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === 1'b0 && status[15:8] === enables && status[17:16] === cull)
        break;
      if (cycle - start > bound) begin
        fail($sformatf("configuration commit not active after %0d cycles: STATUS %08h, expected enables %02h cull %0d",
                       cycle - start, status, enables, cull));
        break;
      end
    end
    took = cycle - start;
  endtask

  // Writes the staging registers and commits them with the engine idle.
  task automatic configure(input logic [63:0] config_word, input logic [7:0] enables);
    logic [31:0] scissor_x;
    logic [31:0] scissor_y;
    logic [31:0] control;
    longint      took;
    scissor_x = config_word[31:0] & SCISSOR_MASK;
    scissor_y = config_word[63:32] & SCISSOR_MASK;
    control = {22'h0, config_word[63:62], enables};
    apb_write(ADDR_SCISSOR_X, scissor_x);
    apb_write(ADDR_SCISSOR_Y, scissor_y);
    apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, scissor_x, "SCISSOR_X staging");
    apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, scissor_y, "SCISSOR_Y staging");
    apb_write(ADDR_CONTROL, control);
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, control, "CONTROL staging");
    wait_commit(enables, config_word[63:62], COMMIT_BOUND, took);
  endtask

  // TRI_CULL sits in bits 159:128, as in the model's counter word. It is
  // read before TRI_DROP, so the pair keeps TRI_CULL <= TRI_DROP even while
  // drop beats still arrive.
  task automatic read_counters(output logic [159:0] counts);
    apb_read(ADDR_TRI_IN,   counts[31:0]);
    apb_read(ADDR_TRI_OUT,  counts[63:32]);
    apb_read(ADDR_TRI_CULL, counts[159:128]);
    apb_read(ADDR_TRI_DROP, counts[95:64]);
    apb_read(ADDR_BEAT_OUT, counts[127:96]);
  endtask

  // Counters are read until they match, which also shows that the engine has
  // drained (every accepted triangle forwarded or dropped).
  task automatic check_counters(input logic [159:0] expected, input string what);
    logic [159:0] counts;
    longint       start;
    start = cycle;
    forever begin
      read_counters(counts);
      if (counts === expected)
        break;
      if (cycle - start > 5000) begin
        fail($sformatf("%s counters: TRI_IN %0d/%0d TRI_OUT %0d/%0d TRI_DROP %0d/%0d BEAT_OUT %0d/%0d TRI_CULL %0d/%0d (got/expected)",
                       what, counts[31:0], expected[31:0], counts[63:32], expected[63:32],
                       counts[95:64], expected[95:64], counts[127:96], expected[127:96],
                       counts[159:128], expected[159:128]));
        break;
      end
    end
    // culled and rejected split
    if (counts[159:128] > counts[95:64])
      fail($sformatf("%s: TRI_CULL %0d above TRI_DROP %0d with the engine idle", what, counts[159:128], counts[95:64]));
    else if (counts[95:64] - counts[159:128] != expected[95:64] - expected[159:128])
      fail($sformatf("%s: TRI_DROP - TRI_CULL is %0d with the engine idle, the model rejects %0d",
                     what, counts[95:64] - counts[159:128], expected[95:64] - expected[159:128]));
  endtask

  function automatic logic [159:0] add_counts(logic [159:0] a, logic [159:0] b);
    return {a[159:128] + b[159:128], a[127:96] + b[127:96], a[95:64] + b[95:64], a[63:32] + b[63:32], a[31:0] + b[31:0]};
  endfunction

  // A write of TRI_CULL needs no core, so it must end without pslverr even
  // during a core reset.
  task automatic tri_cull_write(input logic [31:0] wdata, input string what);
    logic [31:0] data;
    logic        error;
    bit          completed;
    apb_transfer(1'b1, ADDR_TRI_CULL, wdata, data, error, completed);
    if (!completed)
      fail($sformatf("%s: write of TRI_CULL did not complete", what));
    else if (error !== 1'b0)
      fail($sformatf("%s: write of TRI_CULL with %08h ended with pslverr %b", what, wdata, error));
  endtask

  // ===========================================================================
  //  Stream control
  // ===========================================================================

  // A case streamed several times over expects its beats as often.
  task automatic expect_stream(input string name, input vectors_t vectors, input int repeats = 1);
    @(negedge clk);
    expect_name = name;
    expect_base = vectors.beat_base;
    expect_total = vectors.beat_count * repeats;
    expect_period = vectors.beat_count > 0 ? vectors.beat_count : 1;
    expect_index = 0;
    expect_record = 0;
    record_beat = 0;
    expect_active = 1'b1;
  endtask

  task automatic start_triangles(input vectors_t vectors, input int count, input int gap);
    @(negedge clk);
    tri_base = vectors.tri_base;
    tri_total = count;
    tri_period = vectors.tri_count > 0 ? vectors.tri_count : 1;
    tri_next = 0;
    tri_accepted = 0;
    tri_gap = gap;
    tri_wait = 0;
    last_accept_cycle = cycle;
    tri_run = 1'b1;
  endtask

  task automatic set_ready(input int mode, input int percent);
    @(negedge clk);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // A stall of 20,000 cycles fails, so that a dead lane ends the run early.
  task automatic wait_accepted(input int count);
    while (tri_accepted < count) begin
      @(negedge clk);
      if (cycle - last_accept_cycle > 20000) begin
        fail($sformatf("%0d of %0d triangles accepted, none in the last 20000 cycles", tri_accepted, count));
        break;
      end
    end
  endtask

  // Waits for every triangle and beat. Stalls longer than quiet_limit fail.
  task automatic wait_stream_done(input longint quiet_limit);
    longint last_progress;
    forever begin
      @(negedge clk);
      if (tri_accepted >= tri_total && expect_index >= expect_total)
        break;
      last_progress = last_accept_cycle > last_beat_cycle ? last_accept_cycle : last_beat_cycle;
      if (cycle - last_progress > quiet_limit) begin
        fail($sformatf("%s: no progress for %0d cycles: %0d of %0d triangles accepted, %0d of %0d beats received",
                       expect_name, quiet_limit, tri_accepted, tri_total, expect_index, expect_total));
        break;
      end
    end
    wait_cycles(64);
    @(negedge clk);
    tri_run = 1'b0;
  endtask

  // Streams one case with the engine idle before and after.
  task automatic run_case(input string name, input vectors_t vectors, input int gap, input longint quiet_limit,
                          inout logic [159:0] counts, input int repeats = 1);
    configure(vectors.config_word, 8'hFF);
    expect_stream(name, vectors, repeats);
    start_triangles(vectors, repeats * vectors.tri_count, gap);
    wait_stream_done(quiet_limit);
    repeat (repeats)
      counts = add_counts(counts, vectors.counts);
    check_counters(counts, name);
  endtask

  // ===========================================================================
  //  Resets
  // ===========================================================================

  task automatic initial_reset();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    ready_mode = READY_LOW;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    wait_core_visible(status);
    if (status[15:8] !== 8'hFF || status[17:16] !== 2'b00 || status[0] !== 1'b0)
      fail($sformatf("STATUS after reset is %08h, expected enables FF, cull 0, no commit pending", status));
    set_ready(READY_HIGH, 100);
  endtask

  // ===========================================================================
  //  Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  //  workload: sustained rate
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    vectors_t     vectors;
    logic [159:0] counts;
    int           repeats;
    int           first;
    int           middle;
    int           last;
    longint       window;
    longint       beats;
    real          interval;
    real          rate;

    // The case is streamed four times over and measured on the last pass.
    // Lanes that run ahead of the output fill the lane FIFOs for some
    // thousands of triangles, and acceptance is only steady once they are full.
    repeats = 4;
    load_case("workload", 0, 0, vectors);
    if (vectors.tri_count < 2 * INPUT_FIFO_DEPTH || repeats * vectors.tri_count > TRI_WORDS) begin
      fail($sformatf("workload holds %0d triangles, outside the %0d to %0d that the steady window needs",
                     vectors.tri_count, 2 * INPUT_FIFO_DEPTH, TRI_WORDS / repeats));
      return;
    end
    watchdog_limit = cycle + 100000 + repeats * (20 * vectors.tri_count + 4 * vectors.beat_count);
    configure(vectors.config_word, 8'hFF);
    set_ready(READY_HIGH, 100);
    expect_stream("workload", vectors, repeats);
    start_triangles(vectors, repeats * vectors.tri_count, 0);
    wait_stream_done(20000);
    counts = '0;
    repeat (repeats)
      counts = add_counts(counts, vectors.counts);
    check_counters(counts, "workload");

    // window from the start of the last pass to the last acceptance
    first = (repeats - 1) * vectors.tri_count;
    last = repeats * vectors.tri_count - 1;
    middle = (first + last) / 2;
    window = accept_cycle[last] - accept_cycle[first];
    beats = 0;
    for (int i = 0; i < expect_index && i < BEAT_WORDS; i++)
      if (beat_cycle[i] >= accept_cycle[first] && beat_cycle[i] < accept_cycle[last])
        beats++;
    interval = real'(window) / real'(last - first);
    rate = real'(beats) / real'(window);
    $display("FIGURE accept_interval_cycles %0.3f", interval);
    $display("FIGURE output_beats_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", accept_time[first]);
    $display("FIGURE workload_end_ns %0.1f", accept_time[last]);
    note($sformatf("steady window: triangles %0d to %0d, %0d cycles, %0d beats, interval %0.3f then %0.3f cycles",
                   first, last, window, beats,
                   real'(accept_cycle[middle] - accept_cycle[first]) / real'(middle - first),
                   real'(accept_cycle[last] - accept_cycle[middle]) / real'(last - middle)));
    note($sformatf("first pass: interval %0.3f cycles",
                   real'(accept_cycle[vectors.tri_count - 1] - accept_cycle[INPUT_FIFO_DEPTH]) /
                   real'(vectors.tri_count - 1 - INPUT_FIFO_DEPTH)));
    if (window > 5 * (last - first))
      fail($sformatf("accept interval %0.3f cycles, above the limit of 5.0", interval));
    if (beats < window)
      fail($sformatf("output rate %0.3f beats per cycle, below the limit of 1.0", rate));
  endtask

  // ---------------------------------------------------------------------------
  //  idle: clock running, no traffic
  // ---------------------------------------------------------------------------

  task automatic test_idle();
    realtime start;
    int      cycles;
    cycles = 5000;
    watchdog_limit = cycle + cycles + 20000;
    configure(CONFIG_RESET, 8'hFF);
    wait_cycles(16);
    start = $realtime;
    repeat (cycles) begin
      @(negedge clk);
      if (out_valid !== 1'b0)
        fail("out_valid high with no traffic");
      if (tri_ready !== 1'b1)
        fail("tri_ready low with an empty engine");
    end
    $display("FIGURE idle_start_ns %0.1f", start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_counters('0, "idle");
  endtask

  // ---------------------------------------------------------------------------
  //  quarter: one triangle every 20 cycles, two of eight lanes busy on average
  // ---------------------------------------------------------------------------

  task automatic test_quarter();
    vectors_t     vectors;
    logic [159:0] counts;
    int           first;
    int           last;
    int           spacing;
    counts = '0;
    spacing = 20;
    load_case("quarter", 0, 0, vectors);
    if (vectors.tri_count < 16) begin
      fail("quarter holds too few triangles");
      return;
    end
    watchdog_limit = cycle + 100000 + 2 * spacing * vectors.tri_count;
    note($sformatf("quarter load: one triangle offered every %0d cycles", spacing));
    run_case("quarter", vectors, spacing - 1, 20000, counts);
    first = vectors.tri_count / 8;
    last = vectors.tri_count - 1 - vectors.tri_count / 8;
    $display("FIGURE quarter_accept_interval_cycles %0.3f",
             real'(accept_cycle[last] - accept_cycle[first]) / real'(last - first));
    $display("FIGURE quarter_start_ns %0.1f", accept_time[first]);
    $display("FIGURE quarter_end_ns %0.1f", accept_time[last]);
  endtask

  // ---------------------------------------------------------------------------
  //  backpressure: random out_ready and one long stall
  // ---------------------------------------------------------------------------

  bit          stall_access_done = 1'b0;
  longint      stall_status_cycle = 0;
  logic [31:0] stall_status = '0;

  task automatic test_backpressure();
    vectors_t     vectors;
    logic [159:0] counts;
    logic [31:0]  control;
    int           accepted_before;
    longint       stall_start;
    longint       release_cycle;
    longint       took;
    counts = '0;
    load_case("backpressure", 0, 0, vectors);
    watchdog_limit = cycle + 100000 + 40 * vectors.tri_count + 8 * vectors.beat_count;
    control = {22'h0, vectors.config_word[63:62], 8'hFF};
    configure(vectors.config_word, 8'hFF);
    set_ready(READY_RANDOM, 60);
    expect_stream("backpressure", vectors);
    start_triangles(vectors, vectors.tri_count, 0);

    // out_ready low for 2,000 cycles in mid-stream
    wait_accepted(vectors.tri_count / 2);
    set_ready(READY_LOW, 0);
    stall_start = cycle;
    accepted_before = tri_accepted;
    wait_cycles(500);

    // A commit of unchanged values cannot switch while beats wait in the
    // lane FIFOs, so STATUS must show it pending until out_ready returns.
    stall_access_done = 1'b0;
    fork
      begin
        apb_write(ADDR_CONTROL, control);
        apb_read(ADDR_STATUS, stall_status);
        stall_status_cycle = cycle;
        stall_access_done = 1'b1;
      end
    join_none
    while (cycle - stall_start < 2000)
      @(negedge clk);
    note($sformatf("out_ready low for %0d cycles: %0d triangles accepted meanwhile, out_valid %b at the end",
                   cycle - stall_start, tri_accepted - accepted_before, out_valid));
    if (out_valid !== 1'b1 && expect_index < expect_total)
      fail("no beat waiting at the pins after 2,000 cycles of out_ready low");
    release_cycle = cycle;
    set_ready(READY_RANDOM, 60);
    wait (stall_access_done);
    if (stall_status_cycle < release_cycle && stall_status[0] !== 1'b1)
      fail($sformatf("STATUS %08h during the stall: a commit switched while beats waited in the lane FIFOs", stall_status));
    else if (stall_status_cycle >= release_cycle)
      note("the CONTROL write and STATUS read during the stall completed only after out_ready returned");
    wait_commit(8'hFF, vectors.config_word[63:62], 4 * COMMIT_BOUND, took);
    note($sformatf("commit active %0d cycles after out_ready returned", cycle - release_cycle));

    wait_stream_done(20000);
    counts = add_counts(counts, vectors.counts);
    check_counters(counts, "backpressure");
  endtask

  // ---------------------------------------------------------------------------
  //  sparse: triangles 100 cycles apart
  // ---------------------------------------------------------------------------

  task automatic test_sparse();
    vectors_t     vectors;
    logic [159:0] counts;
    counts = '0;
    load_case("sparse", 0, 0, vectors);
    watchdog_limit = cycle + 100000 + 120 * vectors.tri_count;
    run_case("sparse", vectors, 99, 20000, counts);
    if (vectors.tri_count > 1)
      note($sformatf("mean spacing %0.1f cycles",
                     real'(accept_cycle[vectors.tri_count - 1] - accept_cycle[0]) / real'(vectors.tri_count - 1)));
  endtask

  // ---------------------------------------------------------------------------
  //  edge: directed corner cases
  // ---------------------------------------------------------------------------

  // The arithmetic corners go round the rotation eight times. Their triangle
  // counts are odd, so every triangle meets every lane. The horizon
  // triangles follow.
  task automatic test_edge();
    string        corners [4];
    vectors_t     vectors;
    logic [159:0] counts;
    counts = '0;
    load_case("edge", 0, 0, vectors);
    watchdog_limit = cycle + 400000 + 20 * vectors.beat_count;
    run_case("edge", vectors, 0, 20000, counts);

    corners = '{"rounding", "clamp_x", "clamp_y", "fine"};
    foreach (corners[i]) begin
      if (error_count > 0)
        break;
      load_case(corners[i], 0, 0, vectors);
      if (vectors.tri_count % 2 == 0) begin
        fail($sformatf("%s holds %0d triangles, which leaves some lanes out", corners[i], vectors.tri_count));
        continue;
      end
      run_case(corners[i], vectors, 0, 20000, counts, 8);
    end

    if (error_count == 0)
      test_horizon(counts);
  endtask

  // ---------------------------------------------------------------------------
  //  cull: modes and scissor boxes committed between batches
  // ---------------------------------------------------------------------------

  // The case's triangles wait in the input FIFO with every lane disabled
  // under a configuration that culls everything, and the case's own
  // configuration is then committed, so every one of them must use it.
  task automatic run_held_case(input string name, input vectors_t vectors, inout logic [159:0] counts);
    logic [63:0] holding;
    longint      start;
    holding = {2'b11, 14'd7, 2'b00, 14'd0, 2'b00, 14'd7, 2'b00, 14'd0};
    configure(holding, 8'h00);
    expect_stream(name, vectors);
    start_triangles(vectors, vectors.tri_count, 0);
    start = cycle;
    while (tri_accepted < vectors.tri_count && cycle - start < 4000)
      @(negedge clk);
    wait_cycles(100);
    if (tri_accepted != vectors.tri_count)
      fail($sformatf("%s: %0d of %0d triangles accepted with every lane disabled", name, tri_accepted, vectors.tri_count));
    if (expect_index != 0)
      fail($sformatf("%s: %0d beats came out with every lane disabled", name, expect_index));
    apb_write(ADDR_SCISSOR_X, vectors.config_word[31:0] & SCISSOR_MASK);
    apb_write(ADDR_SCISSOR_Y, vectors.config_word[63:32] & SCISSOR_MASK);
    apb_write(ADDR_CONTROL, {22'h0, vectors.config_word[63:62], 8'hFF});
    wait_stream_done(20000);
    counts = add_counts(counts, vectors.counts);
    check_counters(counts, name);
  endtask

  // As run_case, with TRI_CULL and then TRI_DROP read during the traffic.
  // A culled drop beat steps both at one edge, so every pair must keep
  // TRI_CULL <= TRI_DROP.
  task automatic run_case_polled(input string name, input vectors_t vectors, input int gap,
                                 inout logic [159:0] counts);
    logic [159:0] after;
    logic [31:0]  culled;
    logic [31:0]  dropped;
    logic [31:0]  previous;
    int           pairs;
    after = add_counts(counts, vectors.counts);
    configure(vectors.config_word, 8'hFF);
    expect_stream(name, vectors);
    start_triangles(vectors, vectors.tri_count, gap);
    previous = counts[159:128];
    pairs = 0;
    while (tri_accepted < tri_total || expect_index < expect_total) begin
      apb_read(ADDR_TRI_CULL, culled);
      apb_read(ADDR_TRI_DROP, dropped);
      pairs++;
      if (culled < previous || culled > after[159:128] || dropped > after[95:64] || culled > dropped)
        fail($sformatf("%s: TRI_CULL %0d then TRI_DROP %0d in mid-traffic, after TRI_CULL %0d, TRI_CULL %0d to %0d and TRI_DROP at most %0d expected",
                       name, culled, dropped, previous, counts[159:128], after[159:128], after[95:64]));
      previous = culled;
    end
    note($sformatf("%s: %0d TRI_CULL and TRI_DROP pairs read in mid-traffic, TRI_CULL %0d at the last", name, pairs, previous));
    wait_stream_done(20000);
    counts = after;
    check_counters(counts, name);
  endtask

  task automatic test_cull();
    string        names [9];
    vectors_t     vectors;
    logic [159:0] counts;
    names = '{"cull_front", "cull_back", "cull_both", "cull_none", "scissor_a", "scissor_b",
              "cull_mix_both", "cull_mix_front", "cull_mix_back"};
    counts = '0;
    watchdog_limit = cycle + 400000;
    foreach (names[i]) begin
      load_case(names[i], 0, 0, vectors);
      if ((names[i] == "cull_back" || names[i] == "scissor_b") && vectors.tri_count <= INPUT_FIFO_DEPTH)
        run_held_case(names[i], vectors, counts);
      else if (i >= 6)
        run_case_polled(names[i], vectors, i % 3, counts);
      else
        run_case(names[i], vectors, i % 3, 20000, counts);
      // writes to a nonzero TRI_CULL
      if (i == 0) begin
        if (counts[159:128] == 0)
          fail("cull_front culls nothing, so the TRI_CULL write checks see zero");
        tri_cull_write(32'h0000_0000, "cull");
        tri_cull_write(~counts[159:128], "cull");
        check_counters(counts, "cull after TRI_CULL writes");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  //  apb: register access and lane enables
  // ---------------------------------------------------------------------------

  task automatic test_apb();
    vectors_t     vectors;
    logic [159:0] counts;
    logic [31:0]  patterns [4];
    logic [11:0]  unmapped [14];
    logic [31:0]  data;
    logic         error;
    bit           completed;
    logic [1:0]   cull;
    int           first_batch;
    int           stalled_at;
    logic [7:0]   late_enables [3];
    longint       took;
    longint       quiet;

    // identity and reset values
    apb_read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, SCISSOR_RESET, "SCISSOR_X after reset");
    apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, SCISSOR_RESET, "SCISSOR_Y after reset");
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, CONTROL_RESET, "CONTROL after reset");
    apb_read_expect(ADDR_STATUS, 32'h0003_FF01, 32'h0000_FF00, "STATUS after reset");
    check_counters('0, "apb after reset");

    // staging read-back
    patterns = '{32'h1234_0567, 32'hFFFF_FFFF, 32'h0000_0000, 32'h2AAA_1555};
    foreach (patterns[i]) begin
      apb_write(ADDR_SCISSOR_X, patterns[i]);
      apb_write(ADDR_SCISSOR_Y, ~patterns[i]);
      apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, patterns[i], "SCISSOR_X read-back");
      apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, ~patterns[i], "SCISSOR_Y read-back");
    end
    apb_write(ADDR_CONTROL, 32'h0000_02A5);
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, 32'h0000_02A5, "CONTROL read-back");
    wait_commit(8'hA5, 2'd2, COMMIT_BOUND, took);
    apb_write(ADDR_SCISSOR_X, 32'h0123_0045);
    apb_write(ADDR_SCISSOR_Y, 32'h0678_0089);
    apb_write(ADDR_CONTROL, 32'h0000_01FF);
    wait_commit(8'hFF, 2'd1, COMMIT_BOUND, took);

    // unmapped and unaligned addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h03C, 12'h100, 12'h800, 12'hFFC,
                 12'h001, 12'h00A, 12'h013, 12'h022, 12'h032, 12'h070};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'h5555_5555 ^ i);
    end
    apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, 32'h0123_0045, "SCISSOR_X after unmapped writes");
    apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, 32'h0678_0089, "SCISSOR_Y after unmapped writes");
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, 32'h0000_01FF, "CONTROL after unmapped writes");
    apb_read_expect(ADDR_STATUS, 32'h0003_FF01, 32'h0001_FF00, "STATUS after unmapped writes");

    // writes to read-only registers change nothing
    apb_transfer(1'b1, ADDR_ID, 32'h0, data, error, completed);
    apb_transfer(1'b1, ADDR_TRI_IN, 32'hFFFF_FFFF, data, error, completed);
    apb_transfer(1'b1, ADDR_STATUS, 32'h0000_0001, data, error, completed);
    tri_cull_write(32'hFFFF_FFFF, "apb");
    apb_read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    check_counters('0, "apb after a counter write");
    apb_read_expect(ADDR_STATUS, 32'h0003_FF01, 32'h0001_FF00, "STATUS after a write");

    // lane enables 0x00: the input FIFO fills and nothing comes out
    late_enables = '{8'h7F, 8'h81, 8'hA5};
    counts = '0;
    load_case("apb", 0, 0, vectors);
    watchdog_limit = cycle + 200000 + 30 * vectors.tri_count + 4 * vectors.beat_count;
    cull = vectors.config_word[63:62];
    configure(vectors.config_word, 8'h00);
    set_ready(READY_HIGH, 100);
    expect_stream("apb", vectors);
    first_batch = vectors.tri_count < 200 ? vectors.tri_count : 200;
    start_triangles(vectors, first_batch, 0);
    quiet = 0;
    stalled_at = 0;
    while (quiet < 400 && tri_accepted < first_batch) begin
      stalled_at = tri_accepted;
      @(negedge clk);
      quiet = (tri_accepted == stalled_at) ? quiet + 1 : 0;
    end
    note($sformatf("lane enables 0x00: %0d triangles accepted before tri_ready stayed low", tri_accepted));
    if (expect_index != 0)
      fail($sformatf("%0d beats came out with every lane disabled", expect_index));
    if (first_batch > INPUT_FIFO_DEPTH + 4 &&
        (tri_accepted > INPUT_FIFO_DEPTH || tri_accepted < INPUT_FIFO_DEPTH - 8))
      fail($sformatf("%0d triangles accepted with every lane disabled, expected the input FIFO's %0d (at least %0d)",
                     tri_accepted, INPUT_FIFO_DEPTH, INPUT_FIFO_DEPTH - 8));
    apb_read_expect(ADDR_TRI_IN, 32'hFFFF_FFFF, tri_accepted, "TRI_IN with every lane disabled");
    apb_read_expect(ADDR_STATUS, 32'h0003_FF01, {14'h0, cull, 8'h00, 8'h00}, "STATUS with every lane disabled");

    // lane enables 0xFF with the input FIFO full
    apb_write(ADDR_CONTROL, {22'h0, cull, 8'hFF});
    wait_commit(8'hFF, cull, COMMIT_BOUND, took);
    note($sformatf("lane enables 0xFF active %0d cycles after the write", took));
    wait_accepted(first_batch);

    // lane enables 0x7F in mid-run, then two sparse patterns
    @(negedge clk);
    tri_total = vectors.tri_count;
    if (vectors.tri_count - first_batch >= 16) begin
      foreach (late_enables[i]) begin
        wait_accepted(first_batch + (vectors.tri_count - first_batch) * (i + 1) / 4);
        apb_write(ADDR_CONTROL, {22'h0, cull, late_enables[i]});
        wait_commit(late_enables[i], cull, COMMIT_BOUND, took);
        note($sformatf("lane enables 0x%02h active %0d cycles after the write, %0d triangles accepted by then",
                       late_enables[i], took, tri_accepted));
      end
    end else begin
      fail("apb holds too few triangles for the enable writes in mid-run");
    end

    wait_stream_done(20000);
    counts = add_counts(counts, vectors.counts);
    check_counters(counts, "apb");
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, {22'h0, cull, 8'hA5}, "CONTROL at the end");
  endtask

  // ---------------------------------------------------------------------------
  //  reset_core: rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  typedef struct {
    int  accepted;      // triangles accepted before rst_n falls
    int  in_flight;     // 0 none, 1 CONTROL write, 2 TRI_IN read, 3 TRI_CULL read
    bit  parity;        // core accesses completed before the reset, odd or even
    real fall_phase;    // fraction of the clk period after a rising edge
    real rise_phase;
    int  hold;          // cycles rst_n stays low at least
  } core_episode_t;

  // The APB side sees the core ready up to 9 clk and 11 pclk cycles after the
  // core leaves reset, so this read normally still ends with pslverr. A read
  // that ends normally must give 0, because reset_after culls nothing.
  task automatic tri_cull_after_core_reset(input int number, input string when);
    logic [31:0] data;
    logic        error;
    bit          completed;
    apb_transfer(1'b0, ADDR_TRI_CULL, 32'h0, data, error, completed);
    if (!completed)
      fail($sformatf("reset %0d: TRI_CULL read %s after the core reset did not complete", number, when));
    else if (error === 1'b1 && data !== 32'h0)
      fail($sformatf("reset %0d: TRI_CULL read %s after the core reset refused with prdata %08h", number, when, data));
    else if (error === 1'b0 && data !== 32'h0)
      fail($sformatf("reset %0d: TRI_CULL %08h %s after the core reset, expected 0", number, data, when));
    else if (error !== 1'b0 && error !== 1'b1)
      fail($sformatf("reset %0d: TRI_CULL read %s after the core reset: pslverr %b", number, when, error));
    else if (error === 1'b1)
      note($sformatf("reset %0d: TRI_CULL read %s after the core reset: pslverr, prdata 0", number, when));
    else
      note($sformatf("reset %0d: TRI_CULL read %s after the core reset: 0", number, when));
  endtask

  task automatic core_reset_episode(input int number, input core_episode_t episode,
                                    input vectors_t reset_case, input vectors_t after_case,
                                    input logic [31:0] cull_before);
    logic [31:0] scissor_x;
    logic [31:0] scissor_y;
    logic [31:0] control;
    logic [31:0] control_now;
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    logic        flight_error;
    bit          completed;
    bit          flight_completed;
    longint      fall_cycle;
    realtime     fall_time;
    int          prefix;

    scissor_x = reset_case.config_word[31:0] & SCISSOR_MASK;
    scissor_y = reset_case.config_word[63:32] & SCISSOR_MASK;
    control = {22'h0, reset_case.config_word[63:62], 8'hFF};
    configure(reset_case.config_word, 8'hFF);
    while (core_accesses % 2 != episode.parity)
      apb_read(ADDR_STATUS, data);
    set_ready(READY_HIGH, 100);
    expect_stream("reset", reset_case);
    start_triangles(reset_case, reset_case.tri_count, 0);
    wait_accepted(episode.accepted < reset_case.tri_count ? episode.accepted : reset_case.tri_count);

    // rst_n falls, with or without an access crossing to the core
    flight_completed = 1'b1;
    flight_error = 1'b0;
    control_now = control;
    fork
      begin
        if (episode.in_flight == 1)
          apb_transfer(1'b1, ADDR_CONTROL, {22'h0, reset_case.config_word[63:62], 8'h00}, data, flight_error, flight_completed);
        else if (episode.in_flight == 2)
          apb_transfer(1'b0, ADDR_TRI_IN, 32'h0, data, flight_error, flight_completed);
        else if (episode.in_flight == 3)
          apb_transfer(1'b0, ADDR_TRI_CULL, 32'h0, data, flight_error, flight_completed);
      end
      begin
        if (episode.in_flight != 0) begin
          @(posedge pclk);
          @(posedge pclk);
        end
        @(posedge clk);
        #(episode.fall_phase * core_period);
        rst_n = 1'b0;
        fall_cycle = cycle;
        fall_time = $realtime;
      end
    join
    if (!flight_completed)
      fail($sformatf("reset %0d: the access in flight did not complete", number));
    else if (episode.in_flight == 1 && flight_error === 1'b0)
      control_now = {22'h0, reset_case.config_word[63:62], 8'h00};
    else if (episode.in_flight == 2 && flight_error === 1'b1 && data !== 32'h0)
      fail($sformatf("reset %0d: TRI_IN read ended with pslverr and prdata %08h", number, data));
    else if (episode.in_flight == 3 && flight_error === 1'b1 && data !== 32'h0)
      fail($sformatf("reset %0d: TRI_CULL read ended with pslverr and prdata %08h", number, data));
    else if (episode.in_flight == 3 && flight_error === 1'b0 &&
             (data < cull_before || data > cull_before + reset_case.counts[159:128]))
      fail($sformatf("reset %0d: TRI_CULL read as the core reset started gave %0d, outside %0d to %0d",
                     number, data, cull_before, cull_before + reset_case.counts[159:128]));
    if (episode.in_flight == 3 && flight_completed)
      note($sformatf("reset %0d: TRI_CULL read in flight as the core reset started: pslverr %b, prdata %0d, %0d before the episode",
                     number, flight_error, data, cull_before));
    prefix = expect_index;

    // APB keeps working while the core is in reset
    while ($realtime - fall_time < 50.0)
      @(negedge pclk);
    apb_expect_core_reset_error(1'b0, ADDR_STATUS, 32'h0);
    apb_expect_core_reset_error(1'b1, ADDR_CONTROL, {22'h0, ~reset_case.config_word[63:62], 8'h0F});
    apb_expect_core_reset_error(1'b0, ADDR_TRI_IN, 32'h0);
    apb_expect_core_reset_error(1'b0, ADDR_BEAT_OUT, 32'h0);
    apb_expect_core_reset_error(1'b0, ADDR_TRI_CULL, 32'h0);
    tri_cull_write(32'h0000_0001, "core reset");
    apb_read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the core reset");
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, control_now, "CONTROL staging after a write refused in the core reset");
    apb_write(ADDR_SCISSOR_X, scissor_x ^ 32'h0001_0001);
    apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, scissor_x ^ 32'h0001_0001, "SCISSOR_X written during the core reset");
    apb_write(ADDR_SCISSOR_X, scissor_x);
    while (cycle - fall_cycle < episode.hold)
      @(negedge clk);

    // rst_n rises, then a triangle and a STATUS read at once
    @(posedge clk);
    #(episode.rise_phase * core_period);
    rst_n = 1'b1;
    tri_base = after_case.tri_base;
    tri_total = after_case.tri_count;
    tri_period = after_case.tri_count;
    tri_next = 0;
    tri_accepted = 0;
    tri_gap = 0;
    tri_wait = 0;
    last_accept_cycle = cycle;
    tri_restart = 1'b1;
    expect_name = "reset_after";
    expect_base = after_case.beat_base;
    expect_total = after_case.beat_count;
    expect_period = after_case.beat_count > 0 ? after_case.beat_count : 1;
    expect_index = 0;
    expect_record = 0;
    record_beat = 0;
    note($sformatf("reset %0d: rst_n low for %0d cycles from %0d triangles accepted, %0d beats of reset matched",
                   number, cycle - fall_cycle, episode.accepted, prefix));
    if (number % 2 == 0)
      tri_cull_after_core_reset(number, "in the first cycle");
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error, completed);
    if (number % 2 == 1)
      tri_cull_after_core_reset(number, "after a STATUS read");
    if (!completed)
      fail($sformatf("reset %0d: STATUS read in the first cycle after the core reset did not complete", number));
    else if (error === 1'b1 && status !== 32'h0)
      fail($sformatf("reset %0d: STATUS read refused after the core reset with prdata %08h", number, status));
    else if (error === 1'b0 && (status & 32'h0003_FF01) !== 32'h0000_FF00)
      fail($sformatf("reset %0d: STATUS %08h right after the core reset, expected enables FF, cull 0, nothing pending", number, status));

    // active configuration back to reset values, staging kept
    wait_core_visible(status);
    if ((status & 32'h0003_FF01) !== 32'h0000_FF00)
      fail($sformatf("reset %0d: STATUS %08h after the core reset, expected enables FF, cull 0, nothing pending", number, status));
    apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, scissor_x, "SCISSOR_X staging after the core reset");
    apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, scissor_y, "SCISSOR_Y staging after the core reset");
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, control_now, "CONTROL staging after the core reset");
    apb_read_expect(ADDR_TRI_CULL, 32'hFFFF_FFFF, 32'h0, "TRI_CULL once the core is visible after the core reset");

    wait_stream_done(20000);
    check_counters(after_case.counts, "reset_after");
  endtask

  // The setup phase of a STATUS read or a CONTROL write starts 0 to 7 pclk
  // cycles after rst_n falls, so one of them meets the pclk edge at which the
  // APB side first sees the core in reset. Each must end while rst_n is
  // still low, with pslverr and zero data unless the core took it first, and
  // never wait for the core to come back.
  task automatic core_reset_sweep();
    logic [31:0] control;
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    bit          completed;
    bit          write;
    string       access;
    realtime     done_time;
    realtime     rise_time;
    int          hold;

    hold = 40;
    apb_read(ADDR_CONTROL, control);
    for (int step = 0; step < 16; step++) begin
      write = step % 2;
      access = write ? "CONTROL write" : "STATUS read";
      wait_cycles(20);
      apb_align();
      rst_n = 1'b0;
      done_time = 0.0;
      rise_time = 0.0;
      completed = 1'b0;
      fork
        begin
          repeat (step / 2) @(posedge pclk);
          #(APB_SKEW);
          apb_transfer(write, write ? ADDR_CONTROL : ADDR_STATUS, control, data, error, completed);
          done_time = $realtime;
        end
        begin
          repeat (hold) @(posedge pclk);
          #(APB_SKEW + 0.7);
          rst_n = 1'b1;
          rise_time = $realtime;
        end
      join
      if (!completed)
        fail($sformatf("reset sweep %0d: %s did not complete", step, access));
      else if (done_time > rise_time)
        fail($sformatf("reset sweep %0d: %s set up %0d pclk cycles into the core reset ended only after rst_n rose",
                       step, access, step / 2));
      else if (error === 1'b1 && !write && data !== 32'h0)
        fail($sformatf("reset sweep %0d: STATUS read ended with pslverr and prdata %08h", step, data));
      wait_core_visible(status);
      if ((status & 32'h0003_FF01) !== 32'h0000_FF00)
        fail($sformatf("reset sweep %0d: STATUS %08h after the core reset, expected enables FF, cull 0, nothing pending",
                       step, status));
    end
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, control, "CONTROL staging after the reset sweep");
  endtask

  // cull_mix_both runs before each episode, so TRI_CULL is well above 0
  // when rst_n falls. The last episode resets in the middle of that case.
  task automatic test_reset_core();
    vectors_t      reset_case;
    vectors_t      after_case;
    vectors_t      cull_case;
    core_episode_t episodes [7];
    logic [159:0]  counts;
    load_case("reset", 0, 0, reset_case);
    load_case("reset_after", reset_case.tri_count + 1, reset_case.beat_count + 1, after_case);
    load_case("cull_mix_both", after_case.tri_base + after_case.tri_count + 1,
              after_case.beat_base + after_case.beat_count + 1, cull_case);
    if (cull_case.counts[159:128] < 16 || cull_case.beat_count != 0) begin
      fail("cull_mix_both must cull every triangle that it does not reject");
      return;
    end
    if (after_case.config_word !== CONFIG_RESET) begin
      fail("reset_after is not set for the reset configuration, yet its first triangle meets the core straight after the reset");
      return;
    end
    watchdog_limit = cycle + 100000 + 7 * (20 * (reset_case.tri_count + after_case.tri_count + 2 * cull_case.tri_count)
                                           + 4 * after_case.beat_count);
    episodes[0] = '{accepted: 20,  in_flight: 0, parity: 1'b0, fall_phase: 0.25, rise_phase: 0.60, hold: 200};
    episodes[1] = '{accepted: 57,  in_flight: 1, parity: 1'b1, fall_phase: 0.50, rise_phase: 0.30, hold: 150};
    episodes[2] = '{accepted: 101, in_flight: 2, parity: 1'b0, fall_phase: 0.75, rise_phase: 0.90, hold: 300};
    episodes[3] = '{accepted: 3,   in_flight: 0, parity: 1'b1, fall_phase: 0.10, rise_phase: 0.45, hold: 120};
    episodes[4] = '{accepted: 250, in_flight: 0, parity: 1'b0, fall_phase: 0.60, rise_phase: 0.15, hold: 250};
    episodes[5] = '{accepted: 160, in_flight: 1, parity: 1'b1, fall_phase: 0.95, rise_phase: 0.75, hold: 180};
    episodes[6] = '{accepted: 90,  in_flight: 3, parity: 1'b0, fall_phase: 0.40, rise_phase: 0.55, hold: 160};
    counts = '0;
    foreach (episodes[i]) begin
      run_case("cull_mix_both", cull_case, 0, 20000, counts);
      core_reset_episode(i, episodes[i], i == 6 ? cull_case : reset_case, after_case, counts[159:128]);
      counts = after_case.counts;
    end
    core_reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  //  reset_apb: presetn alone in mid-traffic
  // ---------------------------------------------------------------------------

  typedef struct {
    int  fraction;      // episode starts once tri_count / fraction triangles are accepted
    int  in_flight;     // 0 none, 1 STATUS read, 2 CONTROL write
    bit  parity;
    real fall_phase;    // fraction of the pclk period after a rising edge
    int  hold;          // pclk cycles presetn stays low
  } apb_episode_t;

  // TRI_CULL keeps counting through the APB reset, so a read after it lies
  // between the value before presetn fell and the case's final count.
  task automatic apb_reset_episode(input int number, input apb_episode_t episode, input vectors_t vectors);
    logic [31:0] scissor_x;
    logic [31:0] scissor_y;
    logic [31:0] control;
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    bit          completed;
    longint      accepted_before;
    longint      beats_before;
    longint      took;
    logic [31:0] cull_before;

    scissor_x = vectors.config_word[31:0] & SCISSOR_MASK;
    scissor_y = vectors.config_word[63:32] & SCISSOR_MASK;
    control = {22'h0, vectors.config_word[63:62], 8'hFF};
    apb_read(ADDR_TRI_CULL, cull_before);
    while (core_accesses % 2 != episode.parity)
      apb_read(ADDR_STATUS, data);

    // presetn falls, with or without an access in flight
    fork
      begin
        if (episode.in_flight == 1)
          apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, completed);
        else if (episode.in_flight == 2)
          apb_transfer(1'b1, ADDR_CONTROL, control, data, error, completed);
      end
      begin
        if (episode.in_flight != 0) begin
          @(posedge pclk);
          @(posedge pclk);
        end
        @(posedge pclk);
        #(episode.fall_phase * pclk_period);
        presetn = 1'b0;
        accepted_before = tri_accepted;
        beats_before = beats_seen;
      end
    join
    repeat (episode.hold) @(posedge pclk);
    #(0.4 * pclk_period);
    if (tri_accepted == accepted_before && beats_seen == beats_before && tri_accepted < tri_total)
      fail($sformatf("APB reset %0d: core traffic stopped while presetn was low", number));

    // presetn rises with an access in the same cycle
    presetn = 1'b1;
    note($sformatf("APB reset %0d: presetn low for %0d pclk cycles, %0d triangles and %0d beats passed meanwhile",
                   number, episode.hold, tri_accepted - accepted_before, beats_seen - beats_before));
    if (number != 1)
      tri_cull_after_apb_reset(number, "in the first cycle", cull_before, vectors.counts[159:128]);
    apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, SCISSOR_RESET, "SCISSOR_X after the APB reset");
    if (number == 1)
      tri_cull_after_apb_reset(number, "after a SCISSOR_X read", cull_before, vectors.counts[159:128]);
    apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, SCISSOR_RESET, "SCISSOR_Y after the APB reset");
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, CONTROL_RESET, "CONTROL after the APB reset");
    apb_read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the APB reset");

    // the core keeps its configuration
    wait_commit(8'hFF, vectors.config_word[63:62], COMMIT_BOUND, took);

    // staging restored, then one commit of unchanged values in mid-traffic
    apb_write(ADDR_SCISSOR_X, scissor_x);
    apb_write(ADDR_SCISSOR_Y, scissor_y);
    if (number == 2) begin
      apb_write(ADDR_CONTROL, control);
      wait_commit(8'hFF, vectors.config_word[63:62], COMMIT_BOUND, took);
    end
  endtask

  task automatic tri_cull_after_apb_reset(input int number, input string when,
                                          input logic [31:0] low, input logic [31:0] high);
    logic [31:0] data;
    logic        error;
    bit          completed;
    apb_transfer(1'b0, ADDR_TRI_CULL, 32'h0, data, error, completed);
    if (!completed)
      fail($sformatf("APB reset %0d: TRI_CULL read %s after the APB reset did not complete", number, when));
    else if (error !== 1'b0)
      fail($sformatf("APB reset %0d: TRI_CULL read %s after the APB reset: pslverr %b", number, when, error));
    else if (data < low || data > high)
      fail($sformatf("APB reset %0d: TRI_CULL %0d %s after the APB reset, %0d before it and %0d at the end",
                     number, data, when, low, high));
    else
      note($sformatf("APB reset %0d: TRI_CULL %0d before presetn fell, %0d %s after it rose",
                     number, low, data, when));
  endtask

  task automatic test_reset_apb();
    vectors_t     vectors;
    apb_episode_t episodes [3];
    int           gap;
    // The case runs with a scissor box and cull mode away from the reset
    // values, so a commit made up by the APB reset shows in the output.
    load_case("scissor_b", 0, 0, vectors);
    if (vectors.tri_count < 12 || vectors.config_word === CONFIG_RESET) begin
      fail("scissor_b needs a dozen triangles and a configuration other than the reset one");
      return;
    end
    gap = 4000 / vectors.tri_count;
    watchdog_limit = cycle + 100000 + (gap + 20) * vectors.tri_count + 8 * vectors.beat_count;
    configure(vectors.config_word, 8'hFF);
    set_ready(READY_RANDOM, 75);
    expect_stream("scissor_b", vectors);
    start_triangles(vectors, vectors.tri_count, gap);
    note($sformatf("reset_apb: triangles offered every %0d cycles", gap + 1));

    episodes[0] = '{fraction: 6, in_flight: 1, parity: 1'b0, fall_phase: 0.3, hold: 8};
    episodes[1] = '{fraction: 3, in_flight: 2, parity: 1'b1, fall_phase: 0.7, hold: 12};
    episodes[2] = '{fraction: 2, in_flight: 0, parity: 1'b1, fall_phase: 0.5, hold: 6};
    foreach (episodes[i]) begin
      wait_accepted(vectors.tri_count / episodes[i].fraction);
      apb_reset_episode(i, episodes[i], vectors);
    end

    wait_stream_done(20000);
    check_counters(vectors.counts, "scissor_b");
  endtask

  // ---------------------------------------------------------------------------
  //  edge, horizon part: external triangles whose W test decides tiles
  // ---------------------------------------------------------------------------

  // FP32 word of an integer below 2^24 in magnitude, which it holds exactly
  function automatic logic [31:0] integer_word(int value);
    int unsigned magnitude;
    int          top;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0)
      return 32'h0;
    top = $clog2(magnitude + 1) - 1;
    return {value < 0, 8'(127 + top), 23'((magnitude << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  // Builds one external triangle and its record at base 0. Every value is an
  // integer and the largest lies in 2^15 to 2^16, so E is 142 and each
  // value converts to itself. The record then follows from the adjoint,
  // the scissor tiles and the walk rules alone.
  task automatic build_external(input int vertex [9], input logic [15:0] tag, input logic [63:0] config_word,
                                output vectors_t vectors);
    longint       x [3];
    longint       y [3];
    longint       w [3];
    longint       a [3];
    longint       b [3];
    longint       c [3];
    longint       slope_x [4];
    longint       slope_y [4];
    longint       constant [4];
    longint       det;
    longint       origin;
    longint       high;
    longint       low;
    int           largest;
    int           tx0;
    int           ty0;
    int           tx1;
    int           ty1;
    int           scissor_x0;
    int           scissor_y0;
    int           scissor_x1;
    int           scissor_y1;
    int           span [4];
    int           decided;
    bit           flipped;
    bit           top_left;
    bit           touched;
    bit           full;
    bit           edges_pass;
    logic [35:0]  entries [$];
    logic [319:0] word;
    logic [127:0] beat;

    vectors.tri_base = 0;
    vectors.beat_base = 0;
    vectors.config_word = config_word;
    largest = 0;
    word = '0;
    foreach (vertex[i]) begin
      word[32 * i +: 32] = integer_word(vertex[i]);
      if ((vertex[i] < 0 ? -vertex[i] : vertex[i]) > largest)
        largest = vertex[i] < 0 ? -vertex[i] : vertex[i];
    end
    word[303:288] = tag;
    tri_mem[1] = word;
    vectors.tri_count = 1;
    if (largest < 32768 || largest > 65535)
      fail($sformatf("horizon: triangle %04h has largest value %0d, outside 2^15 to 2^16", tag, largest));

    // adjoint and polarity
    for (int i = 0; i < 3; i++) begin
      x[i] = vertex[3 * i];
      y[i] = vertex[3 * i + 1];
      w[i] = vertex[3 * i + 2];
    end
    for (int k = 0; k < 3; k++) begin
      int p;
      int q;
      p = (k + 1) % 3;
      q = (k + 2) % 3;
      a[k] = y[p] * w[q] - y[q] * w[p];
      b[k] = w[p] * x[q] - w[q] * x[p];
      c[k] = x[p] * y[q] - x[q] * y[p];
    end
    det = x[0] * a[0] + y[0] * b[0] + w[0] * c[0];
    flipped = det < 0;
    if (flipped)
      for (int k = 0; k < 3; k++) begin
        a[k] = -a[k];
        b[k] = -b[k];
        c[k] = -c[k];
      end
    if (det == 0 || (w[0] > 0 && w[1] > 0 && w[2] > 0) || (w[0] <= 0 && w[1] <= 0 && w[2] <= 0)
        || config_word[63:62] != 2'b00)
      fail($sformatf("horizon: triangle %04h is not an external triangle that walks", tag));

    // region from the scissor tiles
    scissor_x0 = config_word[13:0];
    scissor_x1 = config_word[29:16];
    scissor_y0 = config_word[45:32];
    scissor_y1 = config_word[61:48];
    tx0 = scissor_x0 >> 3;
    tx1 = scissor_x1 >> 3;
    ty0 = scissor_y0 >> 3;
    ty1 = scissor_y1 >> 3;

    // plane beats
    for (int k = 0; k < 3; k++)
      beat_mem[1 + k] = {2'd0, 1'b0, 2'(k), 15'd0, 36'(c[k]), 36'(b[k]), 36'(a[k])};
    beat_mem[4] = {2'd0, 1'b0, 2'd3, 53'(det), 11'(ty1), 11'(tx1), 11'(ty0), 11'(tx0),
                   flipped, 1'b1, 8'd142, tag};

    // pixel functions, then W as their sum
    slope_x[3] = 0;
    slope_y[3] = 0;
    constant[3] = 0;
    for (int k = 0; k < 3; k++) begin
      slope_x[k] = 2 * a[k];
      slope_y[k] = 2 * b[k];
      constant[k] = 16384 * c[k] - 16383 * (a[k] + b[k]);
      slope_x[3] += slope_x[k];
      slope_y[3] += slope_y[k];
      constant[3] += constant[k];
    end

    // walk
    decided = 0;
    for (int ty = ty0; ty <= ty1; ty++) begin
      for (int tx = tx0; tx <= tx1; tx++) begin
        touched = 1'b1;
        full = 1'b1;
        edges_pass = 1'b1;
        for (int k = 0; k < 4; k++) begin
          origin = 8 * slope_x[k] * tx + 8 * slope_y[k] * ty + constant[k];
          high = origin + (slope_x[k] > 0 ? 7 * slope_x[k] : 0) + (slope_y[k] > 0 ? 7 * slope_y[k] : 0);
          low = origin + (slope_x[k] < 0 ? 7 * slope_x[k] : 0) + (slope_y[k] < 0 ? 7 * slope_y[k] : 0);
          if (k < 3) begin
            top_left = slope_x[k] > 0 || (slope_x[k] == 0 && slope_y[k] > 0);
            edges_pass &= high > 0 || (high == 0 && top_left);
            full &= low > 0 || (low == 0 && top_left);
          end else begin
            touched = edges_pass && high > 0;
            full &= low > 0;
          end
        end
        if (edges_pass && !touched)
          decided++;
        if (!touched)
          continue;
        span[0] = (scissor_x0 > 8 * tx ? scissor_x0 : 8 * tx) - 8 * tx;
        span[1] = (scissor_x1 < 8 * tx + 7 ? scissor_x1 : 8 * tx + 7) - 8 * tx;
        span[2] = (scissor_y0 > 8 * ty ? scissor_y0 : 8 * ty) - 8 * ty;
        span[3] = (scissor_y1 < 8 * ty + 7 ? scissor_y1 : 8 * ty + 7) - 8 * ty;
        full &= span[0] == 0 && span[1] == 7 && span[2] == 0 && span[3] == 7;
        entries.push_back({1'b1, 3'(span[3]), 3'(span[2]), 3'(span[1]), 3'(span[0]), full, 11'(ty), 11'(tx)});
      end
    end
    if (decided == 0)
      fail($sformatf("horizon: no tile of triangle %04h passes every edge and fails W", tag));

    // tile beats, two tiles each, and the last flag
    vectors.beat_count = 4;
    for (int i = 0; i < entries.size(); i += 2) begin
      beat = {2'd1, 1'b0, 2'd0, 35'd0, 36'd0, entries[i], tag};
      if (i + 1 < entries.size())
        beat[87:52] = entries[i + 1];
      vectors.beat_count++;
      beat_mem[vectors.beat_count] = beat;
    end
    beat_mem[vectors.beat_count][125] = 1'b1;
    vectors.record_count = 1;
    vectors.counts = {32'd0, 32'(vectors.beat_count), 32'd0, 32'd1, 32'd1};
    note($sformatf("horizon: triangle %04h touches %0d of the %0d tiles of its box, W decides %0d",
                   tag, entries.size(), (tx1 - tx0 + 1) * (ty1 - ty0 + 1), decided));
  endtask

  // Each triangle has the vertex behind the eye projected past the vanishing
  // point of the opposite edge, so the tiles round that projection pass every
  // edge test and only W rejects them. W's slope along y is small against
  // its value there. Each is committed with its own scissor box and sent
  // eight times, so every lane walks it once.
  task automatic test_horizon(inout logic [159:0] counts);
    int           vertices [3][9];
    logic [63:0]  boxes [3];
    vectors_t     vectors;
    watchdog_limit = cycle + 100000;
    vertices[0] = '{-1275, 176, 20886, 14518, 1092, 52141, -30257, -1478, -34092};
    vertices[1] = '{7566, 10862, 22773, 6187, 9228, 47313, 9422, 12742, -36334};
    vertices[2] = '{2188, 11826, 29822, 4825, -404, 52781, -2761, 18372, -21403};
    boxes[0] = {2'b00, 14'd8575, 2'b00, 14'd8480, 2'b00, 14'd15511, 2'b00, 14'd15408};
    boxes[1] = {2'b00, 14'd5343, 2'b00, 14'd5232, 2'b00, 14'd6119, 2'b00, 14'd6016};
    boxes[2] = {2'b00, 14'd1191, 2'b00, 14'd1080, 2'b00, 14'd9303, 2'b00, 14'd9200};
    foreach (boxes[i]) begin
      build_external(vertices[i], 16'h4800 + 16'(i), boxes[i], vectors);
      run_case("horizon", vectors, 0, 20000, counts, 8);
    end
  endtask

  // ---------------------------------------------------------------------------
  //  walk: time of single walks
  // ---------------------------------------------------------------------------

  // Bound on the cycles from acceptance to the last beat of the record held
  // at beat_mem[first] to beat_mem[last]. A row is tested in groups of
  // TILES_PER_CYCLE tiles from tx0, and a group costs one cycle, or one for
  // every two touched tiles handed on. Each row then takes two groups more
  // for the test that proves the rest of the row fails, and a row with no
  // touched tile is walked to its end. The tiles of a record come in walk
  // order. The fixed part is the start of setup, the setup budget, the link
  // and lane FIFO, and the FIFO head to the pins.
  function automatic longint walk_bound(int first, int last);
    logic [127:0] plane;
    logic [35:0]  entry;
    int           tx0;
    int           ty0;
    int           tx1;
    int           ty1;
    int           whole_row;
    int           row;
    int           group;
    int           count;
    int           tile_row;
    int           tile_group;
    longint       bound;
    plane = beat_mem[first + 3];
    tx0 = plane[36:26];
    ty0 = plane[47:37];
    tx1 = plane[58:48];
    ty1 = plane[69:59];
    bound = SETUP_START_BOUND + SETUP_BUDGET + LINK_TO_HEAD + HEAD_TO_PINS_BOUND;
    if (tx0 > tx1 || ty0 > ty1)
      return bound;

    whole_row = (tx1 - tx0 + TILES_PER_CYCLE) / TILES_PER_CYCLE + 2;
    row = 0;
    group = -1;
    count = 0;
    for (int index = first + 4; index <= last; index++) begin
      for (int slot = 0; slot < 2; slot++) begin
        entry = beat_mem[index][16 + 36 * slot +: 36];
        if (!entry[35])
          continue;
        tile_row = int'(entry[21:11]) - ty0;
        tile_group = (int'(entry[10:0]) - tx0) / TILES_PER_CYCLE;
        if (tile_row == row && tile_group == group) begin
          count++;
          continue;
        end

        // close the open group, then the row if the tile starts another
        if (group >= 0)
          bound += count > 2 ? (count + 1) / 2 : 1;
        if (tile_row != row) begin
          bound += group >= 0 ? 2 : whole_row;
          bound += longint'(tile_row - row - 1) * whole_row;
          row = tile_row;
          group = -1;
        end
        bound += tile_group - group - 1;
        group = tile_group;
        count = 1;
      end
    end
    if (group >= 0)
      bound += (count > 2 ? (count + 1) / 2 : 1) + 2;
    else
      bound += whole_row;
    bound += longint'(ty1 - ty0 - row) * whole_row;
    return bound;
  endfunction

  // Each triangle is sent alone to an idle engine. The strips of the case are
  // wide external triangles whose rows end a few tiles in, so only a walker
  // that leaves each row once an edge proves the rest empty meets the bound.
  task automatic test_walk();
    vectors_t     vectors;
    logic [159:0] counts;
    logic [15:0]  tag;
    int           first;
    int           last;
    longint       bound;
    longint       latency;
    longint       slack;
    longint       least_slack;
    longint       limit;
    int           measured;

    counts = '0;
    load_case("walk", 0, 0, vectors);
    watchdog_limit = cycle + 200000 + 4 * vectors.beat_count + 1000 * vectors.tri_count;
    configure(vectors.config_word, 8'hFF);
    set_ready(READY_HIGH, 100);
    expect_stream("walk", vectors);

    first = 0;
    measured = 0;
    least_slack = 1000000;
    for (int i = 0; i < vectors.tri_count; i++) begin
      last = first;
      while (last < vectors.beat_count - 1 && !beat_mem[vectors.beat_base + 1 + last][125])
        last++;
      tag = tri_mem[vectors.tri_base + 1 + i][303:288];
      if (last - first < 3 || beat_mem[vectors.beat_base + 1 + first + 3][15:0] !== tag) begin
        fail($sformatf("walk: triangle %0d (tag %04h) has no record of its own in the case", i, tag));
        break;
      end
      bound = walk_bound(vectors.beat_base + 1 + first, vectors.beat_base + 1 + last);

      @(negedge clk);
      tri_base = vectors.tri_base;
      tri_total = i + 1;
      tri_period = vectors.tri_count;
      tri_next = i;
      tri_accepted = i;
      tri_gap = 0;
      tri_wait = 0;
      last_accept_cycle = cycle;
      tri_run = 1'b1;
      wait_accepted(i + 1);

      limit = 20 * bound + 4000;
      while (expect_index <= last && cycle - accept_cycle[i] < limit)
        @(negedge clk);
      if (expect_index <= last) begin
        fail($sformatf("walk: record of tag %04h not complete %0d cycles after acceptance, bound %0d",
                       tag, limit, bound));
        break;
      end
      latency = beat_cycle[last] - accept_cycle[i];
      slack = bound - latency;
      measured++;
      if (slack < least_slack)
        least_slack = slack;
      if (latency > bound)
        fail($sformatf("walk: tag %04h took %0d cycles from acceptance to its last beat, bound %0d",
                       tag, latency, bound));
      first = last + 1;
    end
    note($sformatf("walk: %0d records timed, least slack %0d cycles", measured, least_slack));

    wait_stream_done(20000);
    counts = add_counts(counts, vectors.counts);
    check_counters(counts, "walk");
  endtask

  // ---------------------------------------------------------------------------
  //  latency: idle engine
  // ---------------------------------------------------------------------------

  task automatic test_latency();
    vectors_t     vectors;
    logic [159:0] counts;
    int           singles;
    int           burst;
    int           samples;
    longint       worst;
    longint       total;
    longint       latency;
    longint       rise;
    longint       first_gap;
    longint       widest;
    longint       previous;
    longint       quiet;
    longint       seen;

    counts = '0;
    load_case("latency", 0, 0, vectors);
    watchdog_limit = cycle + 200000 + 3000 * vectors.tri_count;
    configure(vectors.config_word, 8'hFF);
    set_ready(READY_HIGH, 100);
    expect_stream("latency", vectors);

    // single triangles, acceptance to first beat
    singles = vectors.tri_count < 12 ? vectors.tri_count : 12;
    samples = 0;
    worst = 0;
    total = 0;
    for (int i = 0; i < singles; i++) begin
      seen = beats_seen;
      @(negedge clk);
      tri_base = vectors.tri_base;
      tri_total = i + 1;
      tri_period = vectors.tri_count;
      tri_next = i;
      tri_accepted = i;
      tri_gap = 0;
      tri_wait = 0;
      tri_run = 1'b1;
      wait_accepted(i + 1);
      while (beats_seen == seen && cycle - accept_cycle[i] < 3000)
        @(negedge clk);
      if (beats_seen != seen) begin
        latency = last_beat_cycle - accept_cycle[i];
        samples++;
        total += latency;
        if (latency > worst)
          worst = latency;
      end
      quiet = 0;
      while (quiet < 200) begin
        @(negedge clk);
        quiet = (cycle - last_beat_cycle > 1 && out_valid !== 1'b1) ? quiet + 1 : 0;
      end
    end
    if (samples == 0) begin
      fail("latency: no single triangle gave a beat");
    end else begin
      $display("FIGURE latency_first_beat_cycles %0d", worst);
      note($sformatf("acceptance to first beat over %0d triangles: worst %0d, mean %0.1f cycles",
                     samples, worst, real'(total) / real'(samples)));
    end

    // a burst into the lane FIFOs with out_ready low, then released
    burst = vectors.tri_count - singles < 16 ? vectors.tri_count - singles : 16;
    if (burst < 8) begin
      fail("latency holds too few triangles for a burst over every lane");
    end else begin
      set_ready(READY_LOW, 0);
      @(negedge clk);
      tri_total = singles + burst;
      wait_accepted(singles + burst);
      wait_cycles(1500);
      if (out_valid !== 1'b1)
        fail("latency: no beat at the pins after the burst was held back");
      seen = beats_seen;
      set_ready(READY_HIGH, 100);
      rise = cycle + 1;
      while (beats_seen == seen && cycle - rise < 100)
        @(negedge clk);
      first_gap = last_beat_cycle - rise + 1;
      widest = first_gap;
      previous = last_beat_cycle;
      while (cycle - last_beat_cycle < 50) begin
        @(negedge clk);
        if (last_beat_cycle != previous) begin
          if (last_beat_cycle - previous > widest)
            widest = last_beat_cycle - previous;
          previous = last_beat_cycle;
        end
      end
      $display("FIGURE head_to_pins_cycles %0d", widest);
      note($sformatf("released burst: first beat %0d cycles after out_ready rose, widest spacing %0d cycles over %0d beats",
                     first_gap, widest, beats_seen - seen));
      if (widest > HEAD_TO_PINS_BOUND)
        fail($sformatf("%0d cycles from a lane FIFO's head to the pins, above the bound of %0d", widest, HEAD_TO_PINS_BOUND));
    end

    // the rest at full rate
    @(negedge clk);
    tri_total = vectors.tri_count;
    wait_stream_done(20000);
    counts = add_counts(counts, vectors.counts);
    check_counters(counts, "latency");
  endtask

  // ---------------------------------------------------------------------------
  //  reset_race: short core reset against a pending core access
  // ---------------------------------------------------------------------------

  localparam logic [31:0] RACE_CONTROL      = 32'h0000_030F;
  localparam logic [31:0] RACE_HOLD_CONTROL = 32'h0000_0200;
  localparam logic [31:0] RACE_HOLD_STATUS  = 32'h0002_0000;

  int  race_refused [3]     = '{0, 0, 0};
  int  race_normal [3]      = '{0, 0, 0};
  real race_latest_refusal  = 0.0;

  // A time within 3 ps of a clk edge moves 8 ps later, so that rst_n never
  // changes in the time step of a clk edge, where the order is a race.
  function automatic realtime clear_of_clk(realtime target);
    realtime rise_phase;
    realtime fall_phase;
    rise_phase = target - clk_rise_time;
    rise_phase -= clk_period_seen * $floor(rise_phase / clk_period_seen);
    fall_phase = target - clk_fall_time;
    fall_phase -= clk_period_seen * $floor(fall_phase / clk_period_seen);
    if (rise_phase < 0.003 || rise_phase > clk_period_seen - 0.003 ||
        fall_phase < 0.003 || fall_phase > clk_period_seen - 0.003)
      target += 0.008;
    return target;
  endfunction

  task automatic set_pclk_period(input real period);
    if (period < core_period) begin
      fail($sformatf("pclk period %0.3f ns asked for, faster than clk", period));
      return;
    end
    @(posedge pclk);
    pclk_period = period;
    repeat (2) @(posedge pclk);
    note($sformatf("pclk period now %0.1f ns", pclk_period));
  endtask

  // The access has its setup phase sampled at pclk edge P0, and rst_n is low
  // for exactly four clk periods from P0 + offset. A write starts from the
  // reset settings. A read starts from cull 2, lanes disabled and some
  // triangles held, so that its value before the reset differs from the
  // value after it.
  task automatic race_round(input int number, input int kind, input real offset, input vectors_t vectors);
    logic [11:0] address;
    logic [31:0] control;
    logic [31:0] value_before;
    logic [31:0] race_data;
    logic        race_error;
    bit          race_done;
    logic [31:0] status;
    logic        error;
    bit          completed;
    bit          late;
    realtime     setup_edge;
    realtime     fall_time;
    realtime     leave_time;
    realtime     bound_time;
    realtime     setup_start;
    longint      took;
    int          held;
    int          tries;
    string       round;

    // starting point
    if (kind == 0) begin
      control = CONTROL_RESET;
      address = ADDR_CONTROL;
      apb_write(ADDR_CONTROL, control);
      wait_commit(8'hFF, 2'd0, COMMIT_BOUND, took);
      value_before = 32'h0;
    end else begin
      control = RACE_HOLD_CONTROL;
      address = kind == 1 ? ADDR_STATUS : ADDR_TRI_IN;
      apb_write(ADDR_CONTROL, control);
      wait_commit(8'h00, 2'd2, COMMIT_BOUND, took);
      held = 1 + number % 40;
      start_triangles(vectors, held, 0);
      wait_accepted(held);
      @(negedge clk);
      tri_run = 1'b0;
      apb_read_expect(ADDR_TRI_IN, 32'hFFFF_FFFF, held, "TRI_IN before the race");
      value_before = kind == 1 ? RACE_HOLD_STATUS : held;
    end
    apb_read_expect(ADDR_STATUS, 32'hFFFF_FFFF, kind == 0 ? STATUS_RESET : RACE_HOLD_STATUS, "STATUS before the race");

    // access and reset pulse
    apb_align();
    fork
      apb_transfer(kind == 0, address, RACE_CONTROL, race_data, race_error, race_done);
      begin
        @(posedge pclk);
        setup_edge = $realtime;
        #(clear_of_clk(setup_edge + offset) - $realtime);
        rst_n = 1'b0;
        fall_time = $realtime;
        #(4 * clk_period_seen);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        leave_time = $realtime;
      end
    join
    round = $sformatf("race %0d, %s, rst_n falling %0.3f ns after the setup edge, pclk %0.1f ns",
                      number, kind == 0 ? "CONTROL write" : (kind == 1 ? "STATUS read" : "TRI_IN read"),
                      fall_time - setup_edge, pclk_period);
    if (!race_done)
      fail($sformatf("%s: the access did not complete", round));
    else if (race_error !== 1'b0 && race_error !== 1'b1)
      fail($sformatf("%s: pslverr %b", round, race_error));
    else if (race_error === 1'b1 && race_data !== 32'h0)
      fail($sformatf("%s: ended with pslverr and prdata %08h", round, race_data));
    else if (kind == 0 && race_data !== 32'h0)
      fail($sformatf("%s: ended with prdata %08h", round, race_data));
    else if (kind != 0 && race_error === 1'b0 && race_data !== value_before)
      fail($sformatf("%s: returned %08h without pslverr, not the value before the reset (%08h)",
                     round, race_data, value_before));
    if (race_done && race_error === 1'b1)
      race_refused[kind]++;
    else if (race_done && race_error === 1'b0)
      race_normal[kind]++;

    // STATUS until the core is seen ready
    bound_time = leave_time + READY_BOUND_CLK * clk_period_seen + READY_BOUND_PCLK * pclk_period;
    late = 1'b0;
    tries = 0;
    forever begin
      apb_align();
      setup_start = $realtime;
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error, completed);
      if (!completed) begin
        fail($sformatf("%s: STATUS read after the reset did not complete", round));
        break;
      end
      if (error === 1'b0)
        break;
      if (status !== 32'h0)
        fail($sformatf("%s: STATUS read after the reset ended with pslverr and prdata %08h", round, status));
      if (setup_start > leave_time && (setup_start - leave_time) / pclk_period > race_latest_refusal)
        race_latest_refusal = (setup_start - leave_time) / pclk_period;
      if (setup_start > bound_time && !late) begin
        late = 1'b1;
        fail($sformatf("%s: STATUS read set up %0.3f ns after the core left reset ended with pslverr, beyond %0d clk and %0d pclk cycles",
                       round, setup_start - leave_time, READY_BOUND_CLK, READY_BOUND_PCLK));
      end
      tries++;
      if (tries >= 100) begin
        fail($sformatf("%s: STATUS still refused 100 reads after the reset", round));
        break;
      end
    end

    // reset settings, whatever the ending
    if (status !== STATUS_RESET)
      fail($sformatf("%s: STATUS %08h once the core was ready, expected %08h (the access ended with pslverr %b)",
                     round, status, STATUS_RESET, race_error));
    apb_read_expect(ADDR_CONTROL, CONTROL_MASK, (kind == 0 && race_error === 1'b0) ? RACE_CONTROL : control,
                    $sformatf("%s, pslverr %b: CONTROL staging", round, race_error));
    apb_read_expect(ADDR_TRI_IN, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: TRI_IN after the reset", round));
  endtask

  // Falls are dense over the first ns after P0, where the core can leave
  // reset before the request crosses, then coarse up to 9.8 ns. A few rounds
  // follow at slow pclk periods, where a short reset fits between two pclk
  // edges.
  task automatic test_reset_race();
    vectors_t vectors;
    real      offsets [$];
    real      listed [6];
    real      read_offsets [16];
    real      slow_periods [2];
    real      slow_fractions [8];
    int       number;

    load_case("reset_after", 0, 0, vectors);
    watchdog_limit = cycle + 400000;
    set_ready(READY_HIGH, 100);
    number = 0;

    // CONTROL writes at the rated clocks
    listed = '{0.038, 0.071, 0.146, 0.225, 0.251, 0.501};
    for (int i = 0; i < 60; i++)
      offsets.push_back(0.001 + 0.017 * i);
    foreach (listed[i])
      offsets.push_back(listed[i]);
    for (int i = 0; i < 35; i++)
      offsets.push_back(1.25 + 0.25 * i);
    offsets.push_back(9.8);
    foreach (offsets[i]) begin
      race_round(number, 0, offsets[i], vectors);
      number++;
    end

    // STATUS and TRI_IN reads at the rated clocks
    read_offsets = '{0.001, 0.05, 0.12, 0.2, 0.3, 0.4, 0.55, 0.75, 1.0, 1.6, 2.4, 3.3, 4.5, 6.0, 7.7, 9.8};
    foreach (read_offsets[i]) begin
      race_round(number, 1, read_offsets[i], vectors);
      race_round(number + 1, 2, read_offsets[i], vectors);
      number += 2;
    end

    // slow pclk
    slow_periods = '{27.0, 40.0};
    slow_fractions = '{0.01, 0.05, 0.1, 0.2, 0.35, 0.5, 0.7, 0.9};
    foreach (slow_periods[i]) begin
      set_pclk_period(slow_periods[i]);
      race_round(number, 0, 2.5, vectors);
      number++;
      foreach (slow_fractions[j]) begin
        race_round(number, 0, slow_fractions[j] * slow_periods[i], vectors);
        number++;
      end
      for (int j = 0; j < 3; j++) begin
        race_round(number, 1, slow_fractions[1 + 3 * j] * slow_periods[i], vectors);
        race_round(number + 1, 2, slow_fractions[2 + 3 * j] * slow_periods[i], vectors);
        number += 2;
      end
    end
    set_pclk_period(PCLK_PERIOD);

    note($sformatf("reset_race: %0d rounds. Ended with pslverr / normally: CONTROL writes %0d / %0d, STATUS reads %0d / %0d, TRI_IN reads %0d / %0d",
                   number, race_refused[0], race_normal[0], race_refused[1], race_normal[1], race_refused[2], race_normal[2]));
    note($sformatf("reset_race: latest refused STATUS read set up %0.2f pclk cycles after the core left reset", race_latest_refusal));
    if (race_refused[0] == 0 || race_normal[0] == 0)
      note("reset_race: every CONTROL write ended the same way, so one of the two endings went untested");
  endtask

  // ---------------------------------------------------------------------------
  //  ready_full: tri_ready at the last entry of the input FIFO
  // ---------------------------------------------------------------------------

  // Beats of the first count records of a case
  function automatic int prefix_beats(input vectors_t vectors, input int count);
    int records;
    records = 0;
    for (int i = 1; i <= vectors.beat_count; i++) begin
      if (records == count)
        return i - 1;
      if (beat_mem[vectors.beat_base + i][125])
        records++;
    end
    return vectors.beat_count;
  endfunction

  task automatic check_ready_falls(input string what);
    if (ready_stray_falls > 0)
      fail($sformatf("%s: tri_ready fell %0d times at edges that accepted no triangle, first at cycle %0d",
                     what, ready_stray_falls, ready_stray_cycle));
    ready_stray_falls = 0;
  endtask

  // Stops offering. A triangle taken at the next edge still counts.
  task automatic withdraw_triangles();
    @(negedge clk);
    tri_total = tri_accepted;
    tri_restart = 1'b1;
    @(negedge clk);
    tri_total = tri_accepted;
  endtask

  // With dispatch stopped and held triangles in the input FIFO, fills it to
  // 127 back to back and checks tri_ready there and at 128.
  task automatic fill_to_last_entry(input int held, input string what);
    int    first;
    int    offered;
    int    wrong;
    string pattern;

    // back to back up to 127
    first = tri_accepted;
    @(negedge clk);
    tri_total = first + INPUT_FIFO_DEPTH - 1 - held;
    tri_run = 1'b1;
    wait_accepted(tri_total);
    for (int i = first + 1; i < tri_total; i++)
      if (accept_cycle[i] != accept_cycle[i - 1] + 1) begin
        fail($sformatf("%s: with %0d held, triangle %0d of the burst accepted %0d cycles after the one before",
                       what, held + i - first, i - first, accept_cycle[i] - accept_cycle[i - 1]));
        break;
      end

    // 127 held, nothing offered
    pattern = "";
    wrong = 0;
    repeat (10) begin
      pattern = {pattern, tri_ready === 1'b1 ? "1" : "0"};
      if (tri_ready !== 1'b1 || tri_valid !== 1'b0)
        wrong++;
      @(negedge clk);
    end
    if (wrong > 0)
      fail($sformatf("%s: tri_ready read %s in the 10 cycles with 127 triangles held and tri_valid 0, expected 1 in each",
                     what, pattern));

    // the 128th, taken in the first cycle it is offered
    tri_total++;
    offered = 0;
    while (tri_accepted < tri_total && offered < 20) begin
      @(negedge clk);
      if (tri_valid === 1'b1 && tri_accepted < tri_total)
        offered++;
    end
    if (tri_accepted < tri_total)
      fail($sformatf("%s: the 128th triangle not accepted in 20 cycles offered", what));
    else if (offered > 1)
      fail($sformatf("%s: the 128th triangle accepted in cycle %0d of its offer, expected the first", what, offered));

    // 128 held, tri_valid 0 then 1 then 0
    pattern = "";
    wrong = 0;
    for (int i = 0; i < 40; i++) begin
      if (i == 10)
        tri_total++;
      if (i == 30) begin
        tri_total--;
        tri_restart = 1'b1;
      end
      pattern = {pattern, tri_ready === 1'b0 ? "0" : "1"};
      if (tri_ready !== 1'b0)
        wrong++;
      @(negedge clk);
    end
    if (wrong > 0 || tri_accepted != first + INPUT_FIFO_DEPTH - held)
      fail($sformatf("%s: tri_ready read %s with 128 triangles held (tri_valid 0, 1, 0), %0d accepted past 128",
                     what, pattern, tri_accepted - (first + INPUT_FIFO_DEPTH - held)));
    check_ready_falls(what);
  endtask

  // Offers the rest of the case until tri_ready has stayed 0 under an offer
  // for 100 cycles, which leaves 128 triangles in the input FIFO.
  task automatic fill_engine(input vectors_t vectors, input string what, output int accepted);
    int first;
    int stalled;
    first = tri_accepted;
    @(negedge clk);
    tri_total = vectors.tri_count;
    tri_run = 1'b1;
    stalled = 0;
    while (stalled < 100 && tri_accepted < tri_total) begin
      @(negedge clk);
      stalled = (tri_valid === 1'b1 && tri_ready === 1'b0) ? stalled + 1 : 0;
    end
    if (stalled < 100)
      fail($sformatf("%s: every triangle of the case accepted before the engine filled", what));
    accepted = tri_accepted - first;
  endtask

  // The outputs of every triangle accepted so far, and the counters
  task automatic drain_and_check(input vectors_t vectors, input string what);
    logic [31:0] beats;
    @(negedge clk);
    beats = prefix_beats(vectors, tri_accepted);
    tri_total = tri_accepted;
    expect_total = beats;
    wait_stream_done(20000);
    check_counters({32'h0, beats, 32'h0, 32'(tri_accepted), 32'(tri_accepted)}, what);
    check_ready_falls(what);
  endtask

  // The case must give a record for every triangle, so that the beats of
  // any number of triangles from its start are known.
  task automatic test_ready_full();
    vectors_t vectors;
    int       release_cycles [5];
    int       fills [6];
    int       held;
    logic [31:0] triangles_in;
    logic [31:0] triangles_out;
    longint   took;

    load_case("workload", 0, 0, vectors);
    if (vectors.counts[63:32] != vectors.tri_count || vectors.counts[95:64] != 0) begin
      fail("workload must give a record for every triangle");
      return;
    end
    watchdog_limit = cycle + 200000;
    ready_watch = 1'b1;

    // 127 then 128 held, lanes disabled
    configure(vectors.config_word, 8'h00);
    set_ready(READY_HIGH, 100);
    expect_stream("ready_full", vectors);
    start_triangles(vectors, 0, 0);
    fill_to_last_entry(0, "lanes disabled");
    if (expect_index != 0)
      fail($sformatf("%0d beats came out with every lane disabled", expect_index));
    apb_read_expect(ADDR_TRI_IN, 32'hFFFF_FFFF, INPUT_FIFO_DEPTH, "TRI_IN with the input FIFO full");
    apb_write(ADDR_CONTROL, CONTROL_RESET);
    wait_commit(8'hFF, 2'd0, COMMIT_BOUND, took);
    drain_and_check(vectors, "drain of 128 held");

    // Dispatch runs with out_ready low until the engine is full. Each time
    // out_ready returns with nothing offered, the FIFO drains through 127
    // one dispatch at a time, and a burst then fills it again.
    release_cycles = '{3, 8, 15, 30, 60};
    set_ready(READY_LOW, 0);
    @(negedge clk);
    expect_total = vectors.beat_count;
    fill_engine(vectors, "out_ready low", fills[0]);
    foreach (release_cycles[i]) begin
      withdraw_triangles();
      set_ready(READY_HIGH, 100);
      wait_cycles(release_cycles[i]);
      set_ready(READY_LOW, 0);
      wait_cycles(50);
      fill_engine(vectors, $sformatf("refill after %0d cycles of out_ready", release_cycles[i]), fills[i + 1]);
    end
    withdraw_triangles();
    set_ready(READY_HIGH, 100);
    check_ready_falls("out_ready low");
    note($sformatf("out_ready low: %0d triangles to fill the engine, then %0d, %0d, %0d, %0d and %0d after each release",
                   fills[0], fills[1], fills[2], fills[3], fills[4], fills[5]));
    drain_and_check(vectors, "drain after out_ready low");

    // Lanes disabled in mid-stream leave a level in the input FIFO that the
    // counters give, as the switch waits for every dispatched record.
    @(negedge clk);
    expect_total = vectors.beat_count;
    tri_total = tri_accepted + 60;
    tri_run = 1'b1;
    wait_accepted(tri_accepted + 10);
    apb_write(ADDR_CONTROL, 32'h0000_0000);
    wait_commit(8'h00, 2'd0, COMMIT_BOUND, took);
    wait_accepted(tri_total);
    apb_read(ADDR_TRI_IN, triangles_in);
    apb_read(ADDR_TRI_OUT, triangles_out);
    held = triangles_in - triangles_out;
    note($sformatf("lanes disabled in mid-stream: %0d triangles left in the input FIFO", held));
    if (held < 1 || held >= INPUT_FIFO_DEPTH - 1)
      fail($sformatf("%0d triangles left in the input FIFO, outside 1 to %0d", held, INPUT_FIFO_DEPTH - 2));
    else
      fill_to_last_entry(held, $sformatf("lanes disabled with %0d held", held));

    // lanes enabled again under a steady offer
    @(negedge clk);
    tri_total = tri_accepted + 300 < vectors.tri_count ? tri_accepted + 300 : vectors.tri_count;
    apb_write(ADDR_CONTROL, CONTROL_RESET);
    wait_commit(8'hFF, 2'd0, COMMIT_BOUND, took);
    wait_accepted(tri_total);
    check_ready_falls("lanes enabled from a full FIFO");
    drain_and_check(vectors, "drain at the end");
    note($sformatf("ready_full: %0d triangles, tri_ready fell %0d times, %0d of them at an edge with no acceptance",
                   tri_accepted, ready_falls, ready_stray_total));
    ready_watch = 1'b0;
  endtask

  // ===========================================================================
  //  Main
  // ===========================================================================

  initial begin : main
    int seed;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      random_state = (32'h9E37_79B9 ^ seed) | 32'h1;
    note($sformatf("test %s, clk period %0.4f ns, pclk period %0.1f ns", test_name, core_period, pclk_period));

    initial_reset();
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "quarter":      test_quarter();
      "backpressure": begin
        test_backpressure();
        initial_reset();
        test_ready_full();
      end
      "sparse":       test_sparse();
      "edge":         test_edge();
      "cull":         test_cull();
      "apb":          test_apb();
      "reset_core": begin
        test_reset_core();
        initial_reset();
        test_reset_race();
      end
      "reset_apb":    test_reset_apb();
      "latency":      test_latency();
      "walk":         test_walk();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
