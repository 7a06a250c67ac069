--- a/rtl/l2pf_bank.sv
+++ b/rtl/l2pf_bank.sv
@@ -3,7 +3,8 @@
 // the entry as older records left it, and B3 writes the entry and its undo
 // record from flops and forms the candidate. After a squash the bank walks its
 // log from the newest record to undo younger training, and retires free the
-// log from its oldest end.
+// log from its oldest end. The log empties at once when its newest record has
+// retired, so a retired record never waits until the epochs wrap round to it.
 module l2pf_bank #(
   parameter int BANKS = 16
 ) (
@@ -482,6 +483,9 @@
   logic [PAIRS-1:0]      log_grow;
   logic [PAIRS-1:0]      log_shrink;
   logic [PAIRS-1:0]      restore;
+  logic [PAIRS-1:0]      free_all;
+  logic [PAIRS-1:0]      written_retired;
+  logic [PAIRS-1:0]      newest_retired;
   logic [PAIRS-1:0]      retire_free;
   logic [PAIRS-1:0]      scan_pending;
   logic [PAIRS-1:0]      scan_head_kept;
@@ -489,15 +493,18 @@
 
   always_comb begin
     for (int p = 0; p < PAIRS; p++) begin
-      log_overwrite[p] = b3_write[p] && log_count[p] == 6'd32;
+      log_overwrite[p] = b3_write[p] && log_count[p] == 6'd32 && !free_all[p];
       log_grow[p] = b3_write[p] && log_count[p] != 6'd32;
       log_shrink[p] = retire_free[p] || restore[p];
     end
   end
 
+  // The newest check can empty the log in a cycle with no record, walk or
+  // scan, so it opens the gate too. Without it the emptying was lost, and a
+  // retire 511 later made the newest record read younger again.
   l2pf_clock_gate u_pointer_gate (
     .clk         (clk),
-    .enable      (|b3_valid || |walk_active || |scan_pending || !reset_n),
+    .enable      (|b3_valid || |walk_active || |scan_pending || |newest_retired || !reset_n),
     .test_enable (scan_en),
     .gated_clk   (pointer_clk)
   );
@@ -509,9 +516,14 @@
         log_tail[p] <= 5'd0;
         log_count[p] <= 6'd0;
       end else begin
-        log_head[p] <= (log_overwrite[p] || retire_free[p]) ? log_head[p] + 5'd1 : log_head[p];
         log_tail[p] <= restore[p] ? log_tail[p] - 5'd1 : b3_write[p] ? log_tail[p] + 5'd1 : log_tail[p];
-        log_count[p] <= log_grow[p] == log_shrink[p] ? log_count[p] : log_grow[p] ? log_count[p] + 6'd1 : log_count[p] - 6'd1;
+        if (free_all[p]) begin
+          log_head[p] <= written_retired[p] ? log_tail[p] + 5'd1 : log_tail[p];
+          log_count[p] <= (b3_write[p] && !written_retired[p]) ? 6'd1 : 6'd0;
+        end else begin
+          log_head[p] <= (log_overwrite[p] || retire_free[p]) ? log_head[p] + 5'd1 : log_head[p];
+          log_count[p] <= log_grow[p] == log_shrink[p] ? log_count[p] : log_grow[p] ? log_count[p] + 6'd1 : log_count[p] - 6'd1;
+        end
       end
     end
   end
@@ -535,6 +547,36 @@
     end
   end
 
+  // Retire epoch
+  logic       retire_held;
+  logic [9:0] retire_limit;
+  logic       retire_clk;
+
+  l2pf_clock_gate u_retire_gate (
+    .clk         (clk),
+    .enable      (retire_valid || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (retire_clk)
+  );
+
+  always_ff @(posedge retire_clk) begin
+    retire_held <= reset_n;
+    retire_limit <= retire_epoch;
+  end
+
+  // Newest record
+  // A record that has retired by the time it is written leaves the log
+  // empty, and so does a retire that reaches the newest record, since every
+  // older record has retired with it.
+  logic [PAIRS-1:0][9:0] newest_epoch;
+
+  always_comb begin
+    for (int p = 0; p < PAIRS; p++) begin
+      newest_retired[p] = retire_held && log_count[p] != 6'd0 && !walk_active[p] && !is_younger(newest_epoch[p], retire_limit);
+      written_retired[p] = b3_write[p] && retire_held && !is_younger(b3_epoch, retire_limit);
+    end
+  end
+
   // Restore walk
   // The epoch compared in this cycle joins the walk before the examined
   // record is tested, so a record between the two squash epochs is undone.
@@ -546,25 +588,50 @@
   logic [PAIRS-1:0]      walk_continue;
   logic                  walk_epoch_clk;
 
+  // Retires during a walk
+  // Once a retire reaches the walk epoch, the correct path is retiring epochs
+  // that the records still to be undone also carry. From then on retires
+  // stop nothing in the walk, a later squash keeps the walk epoch, and the
+  // log left by the walk has retired.
+  logic [PAIRS-1:0] walk_behind;
+  logic [PAIRS-1:0] behind_now;
+  logic [PAIRS-1:0] next_behind;
+  logic [PAIRS-1:0] held_retires_record;
+  logic [PAIRS-1:0] arriving_retires_record;
+  logic [PAIRS-1:0] retired_stop;
+  logic [PAIRS-1:0] walk_stop;
+
   always_comb begin
     for (int p = 0; p < PAIRS; p++) begin
-      kill_is_older[p] = kill_valid && is_younger(walk_epoch[p], kill_epoch);
+      behind_now[p] = walk_behind[p] || (retire_valid && !is_younger(walk_epoch[p], retire_epoch));
+      kill_is_older[p] = kill_valid && !behind_now[p] && is_younger(walk_epoch[p], kill_epoch);
       if (kill_is_older[p]) begin
         record_younger[p] = is_younger(log_read_data[p][38:29], kill_epoch);
       end else begin
         record_younger[p] = is_younger(log_read_data[p][38:29], walk_epoch[p]);
       end
-      restore[p] = walk_active[p] && record_younger[p];
+      held_retires_record[p] = retire_held && !is_younger(log_read_data[p][38:29], retire_limit);
+      arriving_retires_record[p] = retire_valid && is_younger(walk_epoch[p], retire_epoch) && !is_younger(log_read_data[p][38:29], retire_epoch);
+      retired_stop[p] = record_younger[p] && !walk_behind[p] && (held_retires_record[p] || arriving_retires_record[p]);
+      restore[p] = walk_active[p] && record_younger[p] && !retired_stop[p];
       walk_continue[p] = restore[p] && log_count[p] != 6'd1;
-      walk_start[p] = kill_valid && !walk_active[p] && !b3_write[p] && log_count[p] != 6'd0;
+      walk_stop[p] = walk_active[p] && !restore[p];
+      walk_start[p] = kill_valid && !walk_active[p] && !b3_write[p] && log_count[p] != 6'd0 && !newest_retired[p];
+      if (walk_start[p] || kill_is_older[p]) begin
+        next_behind[p] = retire_valid && !is_younger(kill_epoch, retire_epoch);
+      end else begin
+        next_behind[p] = behind_now[p];
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       walk_active <= '0;
+      walk_behind <= '0;
     end else begin
       walk_active <= walk_start | walk_continue;
+      walk_behind <= (walk_start | walk_continue) & next_behind;
     end
   end
 
@@ -581,21 +648,20 @@
     end
   end
 
-  // Retire epoch
-  logic       retire_held;
-  logic [9:0] retire_limit;
-  logic       retire_clk;
-
-  l2pf_clock_gate u_retire_gate (
-    .clk         (clk),
-    .enable      (retire_valid || !reset_n),
-    .test_enable (scan_en),
-    .gated_clk   (retire_clk)
-  );
+  always_comb begin
+    for (int p = 0; p < PAIRS; p++) begin
+      free_all[p] = newest_retired[p] || written_retired[p] || (walk_stop[p] && (retired_stop[p] || next_behind[p]));
+    end
+  end
 
-  always_ff @(posedge retire_clk) begin
-    retire_held <= reset_n;
-    retire_limit <= retire_epoch;
+  always_ff @(posedge pointer_clk) begin
+    for (int p = 0; p < PAIRS; p++) begin
+      if (b3_write[p]) begin
+        newest_epoch[p] <= b3_epoch;
+      end else if (walk_stop[p]) begin
+        newest_epoch[p] <= log_read_data[p][38:29];
+      end
+    end
   end
 
   // Retire scan of the log head
@@ -604,7 +670,7 @@
   always_comb begin
     for (int p = 0; p < PAIRS; p++) begin
       scan_read[p] = !pair_busy[p] && retire_held && log_count[p] != 6'd0 && !scan_pending[p];
-      retire_free[p] = scan_pending[p] && scan_head_kept[p] && !pair_busy[p] && !log_overwrite[p] && !is_younger(log_read_data[p][38:29], retire_limit);
+      retire_free[p] = scan_pending[p] && scan_head_kept[p] && !pair_busy[p] && !log_overwrite[p] && !free_all[p] && !is_younger(log_read_data[p][38:29], retire_limit);
     end
   end
 
@@ -617,7 +683,7 @@
   end
 
   always_ff @(posedge clk) begin
-    scan_head_kept <= ~log_overwrite;
+    scan_head_kept <= ~(log_overwrite | free_all);
   end
 
   // Table and log ports
