diff -ruN a/rtl/tsc_clock_mux.sv b/rtl/tsc_clock_mux.sv
--- a/rtl/tsc_clock_mux.sv
+++ b/rtl/tsc_clock_mux.sv
@@ -66,13 +66,14 @@
 
   // The gated sources join in a NOR and the core's scan mux is an OAI22, two
   // inverting stages, so that each edge of the source passes one rising and
-  // one falling output. Their rise and fall delays then nearly cancel: from
-  // the port buffer to the mux output they differ by 1.2 to 1.5 ps at SS, TT
-  // and FF, against 2.7 to 12.5 ps through an OR and an AO22 (design review
-  // R8, duty-cycle distortion).
-  NOR2x2_ASAP7_75t_SL u_join (
-    .A (gated_a),
-    .B (gated_b),
+  // one falling output. The NOR's size and the pins that the clock takes
+  // (gated_a on B, source_clk_n on A2), with the clk_a port buffer, were
+  // chosen on the routed layout so that the two edges of clk_a reach the mux
+  // output at nearly the same time (specification, section Clocks and
+  // modes; design review R8, duty-cycle distortion).
+  NOR2x1_ASAP7_75t_R u_join (
+    .A (gated_b),
+    .B (gated_a),
     .Y (source_clk_n)
   );
 
@@ -86,8 +87,8 @@
 
   // core_clk = ~((source_clk_n | scan_mode) & (scan_clk_n | function_mode))
   OAI22x1_ASAP7_75t_SL u_scan_mux_core (
-    .A1 (source_clk_n),
-    .A2 (scan_mode),
+    .A1 (scan_mode),
+    .A2 (source_clk_n),
     .B1 (scan_clk_n),
     .B2 (function_mode),
     .Y  (core_clk)
diff -ruN a/tb/models/NOR2x1_ASAP7_75t_R.v b/tb/models/NOR2x1_ASAP7_75t_R.v
--- a/tb/models/NOR2x1_ASAP7_75t_R.v
+++ b/tb/models/NOR2x1_ASAP7_75t_R.v
@@ -0,0 +1,9 @@
+// Simulation model of the kit cell NOR2x1_ASAP7_75t_R, function only
+module NOR2x1_ASAP7_75t_R (Y, A, B);
+  output Y;
+  input A;
+  input B;
+
+  assign Y = ~(A | B);
+
+endmodule
