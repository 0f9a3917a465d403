--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] ADDR_TRI_OUT   = 12'h024;
   localparam logic [11:0] ADDR_TRI_DROP  = 12'h028;
   localparam logic [11:0] ADDR_BEAT_OUT  = 12'h02C;
+  localparam logic [11:0] ADDR_TRI_CULL  = 12'h030;
 
   // register values
   localparam logic [31:0] ID_VALUE       = 32'h5241_5354;
@@ -47,7 +48,7 @@
   localparam real   PCLK_PERIOD        = 5.0;
   localparam real   PCLK_OFFSET        = 1.3;
   localparam real   APB_SKEW           = 1.0;
-  localparam string CASE_FOLDER        = "tests/cases/";
+  localparam string CASE_FOLDER        = "build/eco/src/tests/cases/";
 
   // out_ready modes
   localparam int READY_HIGH   = 0;
@@ -252,7 +253,7 @@
     int           beat_count;
     int           record_count;
     logic [63:0]  config_word;
-    logic [127:0] counts;
+    logic [159:0] counts;
   } vectors_t;
 
   // The first word of a vector file, after any comment lines.
@@ -300,7 +301,7 @@
 
     if (!open_header({prefix, ".cnt.hex"}, header))
       return;
-    vectors.counts = header[127:0];
+    vectors.counts = header[159:0];
 
     if (!open_header({prefix, ".tri.hex"}, header))
       return;
@@ -460,7 +461,8 @@
   function automatic bit needs_core(bit write, logic [11:0] address);
     return address == ADDR_STATUS || (write && address == ADDR_CONTROL) ||
            address == ADDR_TRI_IN || address == ADDR_TRI_OUT ||
-           address == ADDR_TRI_DROP || address == ADDR_BEAT_OUT;
+           address == ADDR_TRI_DROP || address == ADDR_BEAT_OUT ||
+           (!write && address == ADDR_TRI_CULL);
   endfunction
 
   // APB inputs change APB_SKEW after a rising edge of pclk, and completions
@@ -641,17 +643,21 @@
     wait_commit(enables, config_word[63:62], COMMIT_BOUND, took);
   endtask
 
-  task automatic read_counters(output logic [127:0] counts);
+  // TRI_CULL sits in bits 159:128, as in the model's counter word. It is
+  // read before TRI_DROP, so the pair keeps TRI_CULL <= TRI_DROP even while
+  // drop beats still arrive.
+  task automatic read_counters(output logic [159:0] counts);
     apb_read(ADDR_TRI_IN,   counts[31:0]);
     apb_read(ADDR_TRI_OUT,  counts[63:32]);
+    apb_read(ADDR_TRI_CULL, counts[159:128]);
     apb_read(ADDR_TRI_DROP, counts[95:64]);
     apb_read(ADDR_BEAT_OUT, counts[127:96]);
   endtask
 
   // Counters are read until they match, which also shows that the engine has
   // drained (every accepted triangle forwarded or dropped).
-  task automatic check_counters(input logic [127:0] expected, input string what);
-    logic [127:0] counts;
+  task automatic check_counters(input logic [159:0] expected, input string what);
+    logic [159:0] counts;
     longint       start;
     start = cycle;
     forever begin
@@ -659,18 +665,38 @@
       if (counts === expected)
         break;
       if (cycle - start > 5000) begin
-        fail($sformatf("%s counters: TRI_IN %0d/%0d TRI_OUT %0d/%0d TRI_DROP %0d/%0d BEAT_OUT %0d/%0d (got/expected)",
+        fail($sformatf("%s counters: TRI_IN %0d/%0d TRI_OUT %0d/%0d TRI_DROP %0d/%0d BEAT_OUT %0d/%0d TRI_CULL %0d/%0d (got/expected)",
                        what, counts[31:0], expected[31:0], counts[63:32], expected[63:32],
-                       counts[95:64], expected[95:64], counts[127:96], expected[127:96]));
+                       counts[95:64], expected[95:64], counts[127:96], expected[127:96],
+                       counts[159:128], expected[159:128]));
         break;
       end
     end
+    // culled and rejected split
+    if (counts[159:128] > counts[95:64])
+      fail($sformatf("%s: TRI_CULL %0d above TRI_DROP %0d with the engine idle", what, counts[159:128], counts[95:64]));
+    else if (counts[95:64] - counts[159:128] != expected[95:64] - expected[159:128])
+      fail($sformatf("%s: TRI_DROP - TRI_CULL is %0d with the engine idle, the model rejects %0d",
+                     what, counts[95:64] - counts[159:128], expected[95:64] - expected[159:128]));
   endtask
 
-  function automatic logic [127:0] add_counts(logic [127:0] a, logic [127:0] b);
-    return {a[127:96] + b[127:96], a[95:64] + b[95:64], a[63:32] + b[63:32], a[31:0] + b[31:0]};
+  function automatic logic [159:0] add_counts(logic [159:0] a, logic [159:0] b);
+    return {a[159:128] + b[159:128], a[127:96] + b[127:96], a[95:64] + b[95:64], a[63:32] + b[63:32], a[31:0] + b[31:0]};
   endfunction
 
+  // A write of TRI_CULL needs no core, so it must end without pslverr even
+  // during a core reset.
+  task automatic tri_cull_write(input logic [31:0] wdata, input string what);
+    logic [31:0] data;
+    logic        error;
+    bit          completed;
+    apb_transfer(1'b1, ADDR_TRI_CULL, wdata, data, error, completed);
+    if (!completed)
+      fail($sformatf("%s: write of TRI_CULL did not complete", what));
+    else if (error !== 1'b0)
+      fail($sformatf("%s: write of TRI_CULL with %08h ended with pslverr %b", what, wdata, error));
+  endtask
+
   // ===========================================================================
   //  Stream control
   // ===========================================================================
@@ -743,7 +769,7 @@
 
   // Streams one case with the engine idle before and after.
   task automatic run_case(input string name, input vectors_t vectors, input int gap, input longint quiet_limit,
-                          inout logic [127:0] counts, input int repeats = 1);
+                          inout logic [159:0] counts, input int repeats = 1);
     configure(vectors.config_word, 8'hFF);
     expect_stream(name, vectors, repeats);
     start_triangles(vectors, repeats * vectors.tri_count, gap);
@@ -783,7 +809,7 @@
 
   task automatic test_workload();
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     int           repeats;
     int           first;
     int           middle;
@@ -872,7 +898,7 @@
 
   task automatic test_quarter();
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     int           first;
     int           last;
     int           spacing;
@@ -904,7 +930,7 @@
 
   task automatic test_backpressure();
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     logic [31:0]  control;
     int           accepted_before;
     longint       stall_start;
@@ -964,7 +990,7 @@
 
   task automatic test_sparse();
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     counts = '0;
     load_case("sparse", 0, 0, vectors);
     watchdog_limit = cycle + 100000 + 120 * vectors.tri_count;
@@ -984,7 +1010,7 @@
   task automatic test_edge();
     string        corners [4];
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     counts = '0;
     load_case("edge", 0, 0, vectors);
     watchdog_limit = cycle + 400000 + 20 * vectors.beat_count;
@@ -1013,7 +1039,7 @@
   // The case's triangles wait in the input FIFO with every lane disabled
   // under a configuration that culls everything, and the case's own
   // configuration is then committed, so every one of them must use it.
-  task automatic run_held_case(input string name, input vectors_t vectors, inout logic [127:0] counts);
+  task automatic run_held_case(input string name, input vectors_t vectors, inout logic [159:0] counts);
     logic [63:0] holding;
     longint      start;
     holding = {2'b11, 14'd7, 2'b00, 14'd0, 2'b00, 14'd7, 2'b00, 14'd0};
@@ -1036,19 +1062,61 @@
     check_counters(counts, name);
   endtask
 
+  // As run_case, with TRI_CULL and then TRI_DROP read during the traffic.
+  // A culled drop beat steps both at one edge, so every pair must keep
+  // TRI_CULL <= TRI_DROP.
+  task automatic run_case_polled(input string name, input vectors_t vectors, input int gap,
+                                 inout logic [159:0] counts);
+    logic [159:0] after;
+    logic [31:0]  culled;
+    logic [31:0]  dropped;
+    logic [31:0]  previous;
+    int           pairs;
+    after = add_counts(counts, vectors.counts);
+    configure(vectors.config_word, 8'hFF);
+    expect_stream(name, vectors);
+    start_triangles(vectors, vectors.tri_count, gap);
+    previous = counts[159:128];
+    pairs = 0;
+    while (tri_accepted < tri_total || expect_index < expect_total) begin
+      apb_read(ADDR_TRI_CULL, culled);
+      apb_read(ADDR_TRI_DROP, dropped);
+      pairs++;
+      if (culled < previous || culled > after[159:128] || dropped > after[95:64] || culled > dropped)
+        fail($sformatf("%s: TRI_CULL %0d then TRI_DROP %0d in mid-traffic, after TRI_CULL %0d, TRI_CULL %0d to %0d and TRI_DROP at most %0d expected",
+                       name, culled, dropped, previous, counts[159:128], after[159:128], after[95:64]));
+      previous = culled;
+    end
+    note($sformatf("%s: %0d TRI_CULL and TRI_DROP pairs read in mid-traffic, TRI_CULL %0d at the last", name, pairs, previous));
+    wait_stream_done(20000);
+    counts = after;
+    check_counters(counts, name);
+  endtask
+
   task automatic test_cull();
-    string        names [6];
+    string        names [9];
     vectors_t     vectors;
-    logic [127:0] counts;
-    names = '{"cull_front", "cull_back", "cull_both", "cull_none", "scissor_a", "scissor_b"};
+    logic [159:0] counts;
+    names = '{"cull_front", "cull_back", "cull_both", "cull_none", "scissor_a", "scissor_b",
+              "cull_mix_both", "cull_mix_front", "cull_mix_back"};
     counts = '0;
     watchdog_limit = cycle + 400000;
     foreach (names[i]) begin
       load_case(names[i], 0, 0, vectors);
       if ((names[i] == "cull_back" || names[i] == "scissor_b") && vectors.tri_count <= INPUT_FIFO_DEPTH)
         run_held_case(names[i], vectors, counts);
+      else if (i >= 6)
+        run_case_polled(names[i], vectors, i % 3, counts);
       else
         run_case(names[i], vectors, i % 3, 20000, counts);
+      // writes to a nonzero TRI_CULL
+      if (i == 0) begin
+        if (counts[159:128] == 0)
+          fail("cull_front culls nothing, so the TRI_CULL write checks see zero");
+        tri_cull_write(32'h0000_0000, "cull");
+        tri_cull_write(~counts[159:128], "cull");
+        check_counters(counts, "cull after TRI_CULL writes");
+      end
     end
   endtask
 
@@ -1058,9 +1126,9 @@
 
   task automatic test_apb();
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     logic [31:0]  patterns [4];
-    logic [11:0]  unmapped [12];
+    logic [11:0]  unmapped [14];
     logic [31:0]  data;
     logic         error;
     bit           completed;
@@ -1096,8 +1164,8 @@
     wait_commit(8'hFF, 2'd1, COMMIT_BOUND, took);
 
     // unmapped and unaligned addresses
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h100, 12'h800, 12'hFFC,
-                 12'h001, 12'h00A, 12'h013, 12'h022};
+    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h03C, 12'h100, 12'h800, 12'hFFC,
+                 12'h001, 12'h00A, 12'h013, 12'h022, 12'h032, 12'h070};
     foreach (unmapped[i]) begin
       apb_expect_error(1'b0, unmapped[i], 32'h0);
       apb_expect_error(1'b1, unmapped[i], 32'h5555_5555 ^ i);
@@ -1111,6 +1179,7 @@
     apb_transfer(1'b1, ADDR_ID, 32'h0, data, error, completed);
     apb_transfer(1'b1, ADDR_TRI_IN, 32'hFFFF_FFFF, data, error, completed);
     apb_transfer(1'b1, ADDR_STATUS, 32'h0000_0001, data, error, completed);
+    tri_cull_write(32'hFFFF_FFFF, "apb");
     apb_read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     check_counters('0, "apb after a counter write");
     apb_read_expect(ADDR_STATUS, 32'h0003_FF01, 32'h0001_FF00, "STATUS after a write");
@@ -1176,15 +1245,38 @@
 
   typedef struct {
     int  accepted;      // triangles accepted before rst_n falls
-    int  in_flight;     // 0 none, 1 CONTROL write, 2 TRI_IN read
+    int  in_flight;     // 0 none, 1 CONTROL write, 2 TRI_IN read, 3 TRI_CULL read
     bit  parity;        // core accesses completed before the reset, odd or even
     real fall_phase;    // fraction of the clk period after a rising edge
     real rise_phase;
     int  hold;          // cycles rst_n stays low at least
   } core_episode_t;
 
+  // The APB side sees the core ready up to three pclk cycles after the core
+  // leaves reset, so this read normally still ends with pslverr. A read that
+  // ends normally must give 0, because reset_after culls nothing.
+  task automatic tri_cull_after_core_reset(input int number, input string when);
+    logic [31:0] data;
+    logic        error;
+    bit          completed;
+    apb_transfer(1'b0, ADDR_TRI_CULL, 32'h0, data, error, completed);
+    if (!completed)
+      fail($sformatf("reset %0d: TRI_CULL read %s after the core reset did not complete", number, when));
+    else if (error === 1'b1 && data !== 32'h0)
+      fail($sformatf("reset %0d: TRI_CULL read %s after the core reset refused with prdata %08h", number, when, data));
+    else if (error === 1'b0 && data !== 32'h0)
+      fail($sformatf("reset %0d: TRI_CULL %08h %s after the core reset, expected 0", number, data, when));
+    else if (error !== 1'b0 && error !== 1'b1)
+      fail($sformatf("reset %0d: TRI_CULL read %s after the core reset: pslverr %b", number, when, error));
+    else if (error === 1'b1)
+      note($sformatf("reset %0d: TRI_CULL read %s after the core reset: pslverr, prdata 0", number, when));
+    else
+      note($sformatf("reset %0d: TRI_CULL read %s after the core reset: 0", number, when));
+  endtask
+
   task automatic core_reset_episode(input int number, input core_episode_t episode,
-                                    input vectors_t reset_case, input vectors_t after_case);
+                                    input vectors_t reset_case, input vectors_t after_case,
+                                    input logic [31:0] cull_before);
     logic [31:0] scissor_x;
     logic [31:0] scissor_y;
     logic [31:0] control;
@@ -1220,6 +1312,8 @@
           apb_transfer(1'b1, ADDR_CONTROL, {22'h0, reset_case.config_word[63:62], 8'h00}, data, flight_error, flight_completed);
         else if (episode.in_flight == 2)
           apb_transfer(1'b0, ADDR_TRI_IN, 32'h0, data, flight_error, flight_completed);
+        else if (episode.in_flight == 3)
+          apb_transfer(1'b0, ADDR_TRI_CULL, 32'h0, data, flight_error, flight_completed);
       end
       begin
         if (episode.in_flight != 0) begin
@@ -1239,6 +1333,15 @@
       control_now = {22'h0, reset_case.config_word[63:62], 8'h00};
     else if (episode.in_flight == 2 && flight_error === 1'b1 && data !== 32'h0)
       fail($sformatf("reset %0d: TRI_IN read ended with pslverr and prdata %08h", number, data));
+    else if (episode.in_flight == 3 && flight_error === 1'b1 && data !== 32'h0)
+      fail($sformatf("reset %0d: TRI_CULL read ended with pslverr and prdata %08h", number, data));
+    else if (episode.in_flight == 3 && flight_error === 1'b0 &&
+             (data < cull_before || data > cull_before + reset_case.counts[159:128]))
+      fail($sformatf("reset %0d: TRI_CULL read as the core reset started gave %0d, outside %0d to %0d",
+                     number, data, cull_before, cull_before + reset_case.counts[159:128]));
+    if (episode.in_flight == 3 && flight_completed)
+      note($sformatf("reset %0d: TRI_CULL read in flight as the core reset started: pslverr %b, prdata %0d, %0d before the episode",
+                     number, flight_error, data, cull_before));
     prefix = expect_index;
 
     // APB keeps working while the core is in reset
@@ -1248,6 +1351,8 @@
     apb_expect_core_reset_error(1'b1, ADDR_CONTROL, {22'h0, ~reset_case.config_word[63:62], 8'h0F});
     apb_expect_core_reset_error(1'b0, ADDR_TRI_IN, 32'h0);
     apb_expect_core_reset_error(1'b0, ADDR_BEAT_OUT, 32'h0);
+    apb_expect_core_reset_error(1'b0, ADDR_TRI_CULL, 32'h0);
+    tri_cull_write(32'h0000_0001, "core reset");
     apb_read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the core reset");
     apb_read_expect(ADDR_CONTROL, CONTROL_MASK, control_now, "CONTROL staging after a write refused in the core reset");
     apb_write(ADDR_SCISSOR_X, scissor_x ^ 32'h0001_0001);
@@ -1278,7 +1383,11 @@
     record_beat = 0;
     note($sformatf("reset %0d: rst_n low for %0d cycles from %0d triangles accepted, %0d beats of reset matched",
                    number, cycle - fall_cycle, episode.accepted, prefix));
+    if (number % 2 == 0)
+      tri_cull_after_core_reset(number, "in the first cycle");
     apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error, completed);
+    if (number % 2 == 1)
+      tri_cull_after_core_reset(number, "after a STATUS read");
     if (!completed)
       fail($sformatf("reset %0d: STATUS read in the first cycle after the core reset did not complete", number));
     else if (error === 1'b1 && status !== 32'h0)
@@ -1293,6 +1402,7 @@
     apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, scissor_x, "SCISSOR_X staging after the core reset");
     apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, scissor_y, "SCISSOR_Y staging after the core reset");
     apb_read_expect(ADDR_CONTROL, CONTROL_MASK, control_now, "CONTROL staging after the core reset");
+    apb_read_expect(ADDR_TRI_CULL, 32'hFFFF_FFFF, 32'h0, "TRI_CULL once the core is visible after the core reset");
 
     wait_stream_done(20000);
     check_counters(after_case.counts, "reset_after");
@@ -1355,25 +1465,41 @@
     apb_read_expect(ADDR_CONTROL, CONTROL_MASK, control, "CONTROL staging after the reset sweep");
   endtask
 
+  // cull_mix_both runs before each episode, so TRI_CULL is well above 0
+  // when rst_n falls. The last episode resets in the middle of that case.
   task automatic test_reset_core();
     vectors_t      reset_case;
     vectors_t      after_case;
-    core_episode_t episodes [6];
+    vectors_t      cull_case;
+    core_episode_t episodes [7];
+    logic [159:0]  counts;
     load_case("reset", 0, 0, reset_case);
     load_case("reset_after", reset_case.tri_count + 1, reset_case.beat_count + 1, after_case);
+    load_case("cull_mix_both", after_case.tri_base + after_case.tri_count + 1,
+              after_case.beat_base + after_case.beat_count + 1, cull_case);
+    if (cull_case.counts[159:128] < 16 || cull_case.beat_count != 0) begin
+      fail("cull_mix_both must cull every triangle that it does not reject");
+      return;
+    end
     if (after_case.config_word !== CONFIG_RESET) begin
       fail("reset_after is not set for the reset configuration, yet its first triangle meets the core straight after the reset");
       return;
     end
-    watchdog_limit = cycle + 100000 + 6 * (20 * (reset_case.tri_count + after_case.tri_count) + 4 * after_case.beat_count);
+    watchdog_limit = cycle + 100000 + 7 * (20 * (reset_case.tri_count + after_case.tri_count + 2 * cull_case.tri_count)
+                                           + 4 * after_case.beat_count);
     episodes[0] = '{accepted: 20,  in_flight: 0, parity: 1'b0, fall_phase: 0.25, rise_phase: 0.60, hold: 200};
     episodes[1] = '{accepted: 57,  in_flight: 1, parity: 1'b1, fall_phase: 0.50, rise_phase: 0.30, hold: 150};
     episodes[2] = '{accepted: 101, in_flight: 2, parity: 1'b0, fall_phase: 0.75, rise_phase: 0.90, hold: 300};
     episodes[3] = '{accepted: 3,   in_flight: 0, parity: 1'b1, fall_phase: 0.10, rise_phase: 0.45, hold: 120};
     episodes[4] = '{accepted: 250, in_flight: 0, parity: 1'b0, fall_phase: 0.60, rise_phase: 0.15, hold: 250};
     episodes[5] = '{accepted: 160, in_flight: 1, parity: 1'b1, fall_phase: 0.95, rise_phase: 0.75, hold: 180};
-    foreach (episodes[i])
-      core_reset_episode(i, episodes[i], reset_case, after_case);
+    episodes[6] = '{accepted: 90,  in_flight: 3, parity: 1'b0, fall_phase: 0.40, rise_phase: 0.55, hold: 160};
+    counts = '0;
+    foreach (episodes[i]) begin
+      run_case("cull_mix_both", cull_case, 0, 20000, counts);
+      core_reset_episode(i, episodes[i], i == 6 ? cull_case : reset_case, after_case, counts[159:128]);
+      counts = after_case.counts;
+    end
     core_reset_sweep();
   endtask
 
@@ -1389,6 +1515,8 @@
     int  hold;          // pclk cycles presetn stays low
   } apb_episode_t;
 
+  // TRI_CULL keeps counting through the APB reset, so a read after it lies
+  // between the value before presetn fell and the case's final count.
   task automatic apb_reset_episode(input int number, input apb_episode_t episode, input vectors_t vectors);
     logic [31:0] scissor_x;
     logic [31:0] scissor_y;
@@ -1400,10 +1528,12 @@
     longint      accepted_before;
     longint      beats_before;
     longint      took;
+    logic [31:0] cull_before;
 
     scissor_x = vectors.config_word[31:0] & SCISSOR_MASK;
     scissor_y = vectors.config_word[63:32] & SCISSOR_MASK;
     control = {22'h0, vectors.config_word[63:62], 8'hFF};
+    apb_read(ADDR_TRI_CULL, cull_before);
     while (core_accesses % 2 != episode.parity)
       apb_read(ADDR_STATUS, data);
 
@@ -1436,7 +1566,11 @@
     presetn = 1'b1;
     note($sformatf("APB reset %0d: presetn low for %0d pclk cycles, %0d triangles and %0d beats passed meanwhile",
                    number, episode.hold, tri_accepted - accepted_before, beats_seen - beats_before));
+    if (number != 1)
+      tri_cull_after_apb_reset(number, "in the first cycle", cull_before, vectors.counts[159:128]);
     apb_read_expect(ADDR_SCISSOR_X, SCISSOR_MASK, SCISSOR_RESET, "SCISSOR_X after the APB reset");
+    if (number == 1)
+      tri_cull_after_apb_reset(number, "after a SCISSOR_X read", cull_before, vectors.counts[159:128]);
     apb_read_expect(ADDR_SCISSOR_Y, SCISSOR_MASK, SCISSOR_RESET, "SCISSOR_Y after the APB reset");
     apb_read_expect(ADDR_CONTROL, CONTROL_MASK, CONTROL_RESET, "CONTROL after the APB reset");
     apb_read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the APB reset");
@@ -1453,6 +1587,24 @@
     end
   endtask
 
+  task automatic tri_cull_after_apb_reset(input int number, input string when,
+                                          input logic [31:0] low, input logic [31:0] high);
+    logic [31:0] data;
+    logic        error;
+    bit          completed;
+    apb_transfer(1'b0, ADDR_TRI_CULL, 32'h0, data, error, completed);
+    if (!completed)
+      fail($sformatf("APB reset %0d: TRI_CULL read %s after the APB reset did not complete", number, when));
+    else if (error !== 1'b0)
+      fail($sformatf("APB reset %0d: TRI_CULL read %s after the APB reset: pslverr %b", number, when, error));
+    else if (data < low || data > high)
+      fail($sformatf("APB reset %0d: TRI_CULL %0d %s after the APB reset, %0d before it and %0d at the end",
+                     number, data, when, low, high));
+    else
+      note($sformatf("APB reset %0d: TRI_CULL %0d before presetn fell, %0d %s after it rose",
+                     number, low, data, when));
+  endtask
+
   task automatic test_reset_apb();
     vectors_t     vectors;
     apb_episode_t episodes [3];
@@ -1656,7 +1808,7 @@
     end
     beat_mem[vectors.beat_count][125] = 1'b1;
     vectors.record_count = 1;
-    vectors.counts = {32'(vectors.beat_count), 32'd0, 32'd1, 32'd1};
+    vectors.counts = {32'd0, 32'(vectors.beat_count), 32'd0, 32'd1, 32'd1};
     note($sformatf("horizon: triangle %04h touches %0d of the %0d tiles of its box, W decides %0d",
                    tag, entries.size(), (tx1 - tx0 + 1) * (ty1 - ty0 + 1), decided));
   endtask
@@ -1666,7 +1818,7 @@
   // edge test and only W rejects them. W's slope along y is small against
   // its value there. Each is committed with its own scissor box and sent
   // eight times, so every lane walks it once.
-  task automatic test_horizon(inout logic [127:0] counts);
+  task automatic test_horizon(inout logic [159:0] counts);
     int           vertices [3][9];
     logic [63:0]  boxes [3];
     vectors_t     vectors;
@@ -1761,7 +1913,7 @@
   // that leaves each row once an edge proves the rest empty meets the bound.
   task automatic test_walk();
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     logic [15:0]  tag;
     int           first;
     int           last;
@@ -1836,7 +1988,7 @@
 
   task automatic test_latency();
     vectors_t     vectors;
-    logic [127:0] counts;
+    logic [159:0] counts;
     int           singles;
     int           burst;
     int           samples;
