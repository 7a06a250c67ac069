--- a/rtl/l2pf_queue.sv
+++ b/rtl/l2pf_queue.sv
@@ -327,6 +327,14 @@
     end
   end
 
+  // Line of the request in R. The macros give no read data after an edge
+  // without a read, so the word is taken in the cycle after the pick and held
+  // there while L stalls, as the epoch is.
+  logic [39:0] r_line_held;
+  logic [39:0] r_line;
+
+  assign r_line = r_fresh ? (r_slot[0] ? odd_data[39:0] : even_data[39:0]) : r_line_held;
+
   logic held_clk;
 
   l2pf_clock_gate u_held_gate (
@@ -338,6 +346,7 @@
 
   always_ff @(posedge held_clk) begin
     r_epoch_held <= r_epoch;
+    r_line_held <= r_line;
   end
 
   // L stage, the l2req port
@@ -359,7 +368,7 @@
   );
 
   always_ff @(posedge l_clk) begin
-    l2req_line <= r_slot[0] ? odd_data[39:0] : even_data[39:0];
+    l2req_line <= r_line;
     l2req_epoch <= r_epoch;
   end
 
