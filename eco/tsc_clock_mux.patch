--- a/rtl/tsc_clock_mux.sv
+++ b/rtl/tsc_clock_mux.sv
@@ -66,11 +66,12 @@
 
   // The gated sources join in a NOR and the core's scan mux is an OAI22, two
   // inverting stages, so that each edge of the source passes one rising and
-  // one falling output. Their rise and fall delays then nearly cancel: from
-  // the port buffer to the mux output they differ by 1.2 to 1.5 ps at SS, TT
-  // and FF, against 2.7 to 12.5 ps through an OR and an AO22 (design review
-  // R8, duty-cycle distortion).
-  NOR2x2_ASAP7_75t_SL u_join (
+  // one falling output. The weak LVT NOR2x1, with the clk_a port buffer at
+  // BUFx3 SLVT, brings the two edges of clk_a to the mux output within
+  // 0.12 ps of each other at SS and 0.01 ps at FF, where the SLVT NOR2x2
+  // with a BUFx4 buffer left the high phase 2.4 ps short (design review R8,
+  // duty-cycle distortion).
+  NOR2x1_ASAP7_75t_L u_join (
     .A (gated_a),
     .B (gated_b),
     .Y (source_clk_n)
--- /dev/null
+++ b/tb/models/NOR2x1_ASAP7_75t_L.v
@@ -0,0 +1,9 @@
+// Simulation model of the kit cell NOR2x1_ASAP7_75t_L, function only
+module NOR2x1_ASAP7_75t_L (Y, A, B);
+  output Y;
+  input A;
+  input B;
+
+  assign Y = ~(A | B);
+
+endmodule
