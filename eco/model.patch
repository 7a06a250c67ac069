--- a/model/l2pf_model_pkg.sv
+++ b/model/l2pf_model_pkg.sv
@@ -154,10 +154,12 @@
     bit [31:0] log_next_id [BANKS];
     bit        walking [BANKS];
     bit [9:0]  walk_epoch [BANKS];
+    bit        walk_behind [BANKS];
     bit        retire_held;
     bit [9:0]  retire_epoch_held;
     bit        scan_pending [BANKS];
     bit [31:0] scan_id [BANKS];
+    bit        scan_spoiled [BANKS];
 
     // stream tracker
     stream_t   stream [STREAM_ENTRIES];
@@ -182,6 +184,7 @@
     int        restores;
     int        resync_hits;
     int        stage_cancels [string];
+    int        bank_events [string];
 
     function new();
       started = 0;
@@ -222,8 +225,10 @@
         log_count[b] = 0;
         walking[b] = 0;
         walk_epoch[b] = 0;
+        walk_behind[b] = 0;
         scan_pending[b] = 0;
         scan_id[b] = 0;
+        scan_spoiled[b] = 0;
       end
       squash_valid_1 = 0;
       squash_valid_2 = 0;
@@ -416,6 +421,16 @@
       return overwrote;
     endfunction
 
+    function void log_empty(int bank);
+      log_head[bank] = (log_head[bank] + log_count[bank]) % LOG_RECORDS;
+      log_count[bank] = 0;
+    endfunction
+
+    function void bank_event(string what);
+      bank_events[what]++;
+      if (trace) $display("model %0d: %s", cycle, what);
+    endfunction
+
     bit [31:0] cycle_events [COUNTERS];
 
     function void counter_event(int which, int amount = 1);
@@ -432,6 +447,9 @@
       bit        overwrote [BANKS];
       int        oldest_count [BANKS];
       bit [31:0] oldest_id [BANKS];
+      bit        emptied [BANKS];
+      bit        arriving;
+      bit [9:0]  arriving_epoch;
       request_t  next_merge [SOURCES];
       request_t  next_f1 [2];
       request_t  next_f2 [2];
@@ -471,7 +489,13 @@
         overwrote[b] = 0;
         oldest_count[b] = log_count[b];
         oldest_id[b] = log_record[b][log_head[b]].id;
+
+        // newest check: every record has retired once the newest has
+        emptied[b] = !walking[b] && retire_held && log_count[b] != 0
+                  && !younger(log_record[b][(log_head[b] + log_count[b] - 1) % LOG_RECORDS].epoch, retire_epoch_held);
       end
+      arriving = retire_valid_2;
+      arriving_epoch = retire_epoch_2;
 
       // queue cancellations
       occupancy_start = queue_occupancy;
@@ -651,9 +675,21 @@
             update_t u;
             u = b3[b];
             table_entry[b][u.record.pc_hash[10:4]] = u.new_entry;
-            overwrote[b] = log_append(b, u);
-            counter_event(TRAINED);
             written[b] = 1;
+            counter_event(TRAINED);
+
+            // A record that has retired already leaves no undo record, and an emptied log takes no overwrite.
+            if (retire_held && !younger(u.record.epoch, retire_epoch_held)) begin
+              log_empty(b);
+              emptied[b] = 1;
+              bank_event("write check");
+            end else begin
+              if (emptied[b]) begin
+                log_empty(b);
+                bank_event("newest check");
+              end
+              overwrote[b] = log_append(b, u);
+            end
             if (u.propose && stride_distance != 0) begin
               bit [45:0] offset;
               bit [45:0] target;
@@ -684,12 +720,29 @@
         if (walking[b]) begin
           int newest;
           log_t record;
-          if (compare) walk_epoch[b] = older(walk_epoch[b], compare_epoch);
+          bit behind_now;
+          bit joins;
+          bit [9:0] epoch;
+          bit behind;
+          bit retired;
+
+          // A retire at or past the walk epoch reuses wrong-path epochs, so it can neither be trusted to mark
+          // records as retired nor let a squash that wraps round to it join the walk.
+          behind_now = walk_behind[b] || (arriving && !younger(walk_epoch[b], arriving_epoch));
+          joins = compare && younger(walk_epoch[b], compare_epoch) && !behind_now;
+          if (compare && !joins && younger(walk_epoch[b], compare_epoch)) bank_event("join refused");
+          epoch = joins ? compare_epoch : walk_epoch[b];
+          behind = joins ? arriving && !younger(compare_epoch, arriving_epoch) : behind_now;
           newest = (log_head[b] + log_count[b] - 1) % LOG_RECORDS;
           record = log_record[b][newest];
-          if (trace) $display("model %0d: bank %0d walk examines epoch %0d against %0d", cycle, b, record.epoch,
-                              walk_epoch[b]);
-          if (younger(record.epoch, walk_epoch[b])) begin
+          retired = !walk_behind[b]
+                 && ((retire_held && !younger(record.epoch, retire_epoch_held))
+                     || (arriving && younger(walk_epoch[b], arriving_epoch) && !younger(record.epoch, arriving_epoch)));
+          if (trace) $display("model %0d: bank %0d walk examines epoch %0d against %0d%s%s", cycle, b, record.epoch,
+                              epoch, behind ? ", behind" : "", retired ? ", retired" : "");
+          if (younger(record.epoch, epoch) && !retired) begin
+            if (walk_behind[b] && retire_held && !younger(record.epoch, retire_epoch_held))
+              bank_event("undone behind the retire");
             table_entry[b][record.index].tag = record.tag;
             table_entry[b][record.index].stride = record.stride;
             table_entry[b][record.index].confidence = record.confidence;
@@ -698,12 +751,28 @@
             log_count[b]--;
             restores++;
             if (log_count[b] == 0) walking[b] = 0;
+          end else if (younger(record.epoch, epoch)) begin
+            walking[b] = 0;
+            log_empty(b);
+            bank_event("walk stops at a retired record");
           end else begin
             walking[b] = 0;
+            if (behind) begin
+              log_empty(b);
+              bank_event("walk stops behind");
+            end
           end
+          if (behind && !walk_behind[b] && walking[b]) bank_event("walk falls behind");
+          walk_epoch[b] = epoch;
+          walk_behind[b] = behind;
+        end else if (emptied[b] && !written[b]) begin
+          log_empty(b);
+          bank_event(compare ? "newest check at a compare" : "newest check");
         end else if (compare && !written[b] && log_count[b] != 0) begin
           walking[b] = 1;
           walk_epoch[b] = compare_epoch;
+          walk_behind[b] = arriving && !younger(compare_epoch, arriving_epoch);
+          if (walk_behind[b]) bank_event("walk behind from its start");
         end
       end
 
@@ -711,14 +780,15 @@
       for (int b = 0; b < BANKS; b++) begin
         if (scan_pending[b]) begin
           scan_pending[b] = 0;
-          if (!busy[b] && oldest_count[b] != 0 && oldest_id[b] == scan_id[b] && !overwrote[b]
-              && !younger(log_record[b][log_head[b]].epoch, retire_epoch_held)) begin
+          if (!busy[b] && !emptied[b] && !scan_spoiled[b] && oldest_count[b] != 0 && oldest_id[b] == scan_id[b]
+              && !overwrote[b] && !younger(log_record[b][log_head[b]].epoch, retire_epoch_held)) begin
             log_head[b] = (log_head[b] + 1) % LOG_RECORDS;
             log_count[b]--;
           end
         end else if (!busy[b] && retire_held && oldest_count[b] != 0) begin
           scan_pending[b] = 1;
           scan_id[b] = oldest_id[b];
+          scan_spoiled[b] = emptied[b];
         end
       end
 
