diff -u a/rtl/rast_apb.sv b/rtl/rast_apb.sv
--- a/rtl/rast_apb.sv
+++ b/rtl/rast_apb.sv
@@ -33,7 +33,8 @@
   input  logic        count_triangle_in,
   input  logic        count_triangle_out,
   input  logic        count_triangle_drop,
-  input  logic        count_beat_out
+  input  logic        count_beat_out,
+  input  logic        count_triangle_cull
 );
 
   localparam logic [3:0]  WordId       = 4'h0;
@@ -45,6 +46,7 @@
   localparam logic [3:0]  WordTriOut   = 4'h9;
   localparam logic [3:0]  WordTriDrop  = 4'ha;
   localparam logic [3:0]  WordBeatOut  = 4'hb;
+  localparam logic [3:0]  WordTriCull  = 4'hc;
   localparam logic [31:0] IdValue      = 32'h52415354;
 
   // APB side
@@ -91,11 +93,12 @@
   logic [31:0] triangles_out;
   logic [31:0] triangles_dropped;
   logic [31:0] beats_out;
+  logic [31:0] triangles_culled;
   logic        read_data_clock;
 
-  // Counters, in the order TRI_IN, TRI_OUT, TRI_DROP, BEAT_OUT
-  logic [3:0]       count_event;
-  logic [3:0][31:0] count_value;
+  // Counters, in the order TRI_IN, TRI_OUT, TRI_DROP, BEAT_OUT, TRI_CULL
+  logic [4:0]       count_event;
+  logic [4:0][31:0] count_value;
 
   //============================================================================
   // APB side
@@ -110,7 +113,7 @@
   always_comb begin
     case (word)
       WordId, WordStatus, WordScissorX, WordScissorY, WordControl,
-      WordTriIn, WordTriOut, WordTriDrop, WordBeatOut:
+      WordTriIn, WordTriOut, WordTriDrop, WordBeatOut, WordTriCull:
         address_ok = paddr[11:6] == 6'd0 && paddr[1:0] == 2'd0;
       default:
         address_ok = 1'b0;
@@ -120,7 +123,7 @@
   // Writes to read-only registers are ignored and never wait on the core
   always_comb begin
     case (word)
-      WordStatus, WordTriIn, WordTriOut, WordTriDrop, WordBeatOut:
+      WordStatus, WordTriIn, WordTriOut, WordTriDrop, WordBeatOut, WordTriCull:
         needs_core = address_ok && !pwrite;
       WordControl:
         needs_core = address_ok && pwrite;
@@ -328,6 +331,7 @@
       WordTriIn:   core_value = triangles_in;
       WordTriOut:  core_value = triangles_out;
       WordTriDrop: core_value = triangles_dropped;
+      WordTriCull: core_value = triangles_culled;
       default:     core_value = beats_out;
     endcase
   end
@@ -350,9 +354,9 @@
   // Each counter is two 16-bit halves. The low half registers its own
   // all-ones flag, so the high half steps at the same edge as the carry
   // without a 32-bit carry chain and a read never sees a torn value.
-  assign count_event = {count_beat_out, count_triangle_drop, count_triangle_out, count_triangle_in};
+  assign count_event = {count_triangle_cull, count_beat_out, count_triangle_drop, count_triangle_out, count_triangle_in};
 
-  for (genvar index = 0; index < 4; index++) begin : g_counter
+  for (genvar index = 0; index < 5; index++) begin : g_counter
 
     logic [15:0] low;
     logic [15:0] high;
@@ -420,5 +424,6 @@
   assign triangles_out     = count_value[1];
   assign triangles_dropped = count_value[2];
   assign beats_out         = count_value[3];
+  assign triangles_culled  = count_value[4];
 
 endmodule
diff -u a/rtl/rast_drain.sv b/rtl/rast_drain.sv
--- a/rtl/rast_drain.sv
+++ b/rtl/rast_drain.sv
@@ -24,6 +24,7 @@
   output logic              beat_event,
   output logic              record_event,
   output logic              drop_event,
+  output logic              cull_event,
 
   // Output port
   input  logic              out_ready,
@@ -43,6 +44,8 @@
   logic                   head_present;
   logic                   head_last;
   logic                   head_drop;
+  logic                   cull_next;
+  logic                   cull_clock;
   logic                   take;
   logic                   advance;
   logic                   select_valid;
@@ -253,6 +256,23 @@
     end
   end
 
+  // Bit 16 of a drop beat is its reason, set for a culled triangle
+  assign cull_next = take && head_drop && head_selected[16];
+
+  rast_clock_gate u_cull_gate (
+    .clk     (clk),
+    .enable  (cull_next || cull_event || reset),
+    .scan_en (scan_en),
+    .gclk    (cull_clock)
+  );
+
+  always_ff @(posedge cull_clock) begin
+    if (reset)
+      cull_event <= 1'b0;
+    else
+      cull_event <= cull_next;
+  end
+
   //----------------------------------------------------------------------------
   // Checks
   //----------------------------------------------------------------------------
@@ -299,4 +319,7 @@
   record_done_copy : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
     record_done == (record_event || drop_event));
 
+  cull_is_drop : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !check_armed)
+    !cull_event || drop_event);
+
 endmodule
diff -u a/rtl/rast_top.sv b/rtl/rast_top.sv
--- a/rtl/rast_top.sv
+++ b/rtl/rast_top.sv
@@ -72,6 +72,7 @@
   logic              beat_event;
   logic              record_event;
   logic              drop_event;
+  logic              cull_event;
   logic [7:0]        pointer;
   logic              dispatch_ready;
 
@@ -416,6 +417,7 @@
     .beat_event     (beat_event),
     .record_event   (record_event),
     .drop_event     (drop_event),
+    .cull_event     (cull_event),
     .out_ready      (out_ready),
     .out_valid      (out_valid),
     .out_data       (out_data)
@@ -450,7 +452,8 @@
     .count_triangle_in   (input_valid),
     .count_triangle_out  (record_event),
     .count_triangle_drop (drop_event),
-    .count_beat_out      (beat_event)
+    .count_beat_out      (beat_event),
+    .count_triangle_cull (cull_event)
   );
 
   //----------------------------------------------------------------------------
