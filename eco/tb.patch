--- a/tb/l2pf_tb.sv
+++ b/tb/l2pf_tb.sv
@@ -71,7 +71,6 @@
   localparam int POOL = 128;
   localparam int CURSORS = 8;
   localparam int DISTINCT_PCS = 64;
-  localparam int RECENT = 257;
 
   l2pf_model model;
   bit        running = 1'b0;
@@ -85,6 +84,7 @@
   int        errors;
   string     case_name;
   int        case_errors;
+  int        events_before [string];
   string     break_rule;
   bit        refused;
   int        reset_left;
@@ -169,12 +169,9 @@
   longint    retire_start;
   int        epoch_step_percent;
   int        epoch_at [1024];
-  int        oldest_at [RECENT];
   int        last_record_epoch;
   int        retire_before;
   bit        retire_seen;
-  longint    last_squash_cycle;
-  int        last_squash_epoch;
   bit [23:0] pool_pc [POOL];
   bit [45:0] pool_address [POOL];
   bit [12:0] pool_stride [POOL];
@@ -224,6 +221,13 @@
   function automatic void case_begin(string name);
     case_name = name;
     case_errors = errors;
+    events_before = model.bank_events;
+  endfunction
+
+  // The model names the bank rules that a case went through, so that a case that misses its rule fails.
+  function automatic void expect_event(string what);
+    if (!model.bank_events.exists(what) || (events_before.exists(what) && events_before[what] == model.bank_events[what]))
+      fail($sformatf("no bank event '%s' in case %s", what, case_name));
   endfunction
 
   function automatic void case_end(string what);
@@ -622,11 +626,8 @@
     // the core's guarantees
     if (!next_rst_n) begin
       last_record_epoch = -1;
-      last_squash_cycle = -1000;
       retire_seen = 0;
-      for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
     end else begin
-      int oldest;
       if (retire_now && retire_seen && (retired < retire_before || retired - retire_before > 511))
         refuse($sformatf("retire %0d outside the window after the retire %0d", retired, retire_before));
       if (squash_now) begin
@@ -634,7 +635,6 @@
           refuse($sformatf("squash %0d outside the window after the retire %0d", squash_full, retired));
         last_record_epoch = squash_full;
       end
-      oldest = 32'h7FFF_FFFF;
       for (int i = 0; i < 4; i++) begin
         if (!lane_valid[i]) continue;
         if (lane_epoch_full[i] < last_record_epoch)
@@ -644,23 +644,6 @@
           refuse($sformatf("lane %0d epoch %0d outside the window after the retire %0d", i, lane_epoch_full[i],
                            retired));
         last_record_epoch = lane_epoch_full[i];
-        if (lane_epoch_full[i] < oldest) oldest = lane_epoch_full[i];
-      end
-      oldest_at[int'(cycle % RECENT)] = oldest;
-      foreach (oldest_at[c]) begin
-        if (squash_now && squash_full - oldest_at[c] >= 512)
-          refuse($sformatf("squash %0d is 512 or more after the record %0d of the last 256 cycles", squash_full,
-                           oldest_at[c]));
-        if (retire_now && retired - oldest_at[c] >= 512)
-          refuse($sformatf("retire %0d is 512 or more after the record %0d of the last 256 cycles", retired,
-                           oldest_at[c]));
-      end
-      if (retire_now && cycle - last_squash_cycle <= 40 && retired > last_squash_epoch)
-        refuse($sformatf("retire %0d younger than the squash %0d presented %0d cycles before", retired,
-                         last_squash_epoch, cycle - last_squash_cycle));
-      if (squash_now) begin
-        last_squash_cycle = cycle;
-        last_squash_epoch = squash_full;
       end
       if (retire_now) retire_seen = 1;
     end
@@ -717,7 +700,6 @@
     retired = epoch_now;
     retire_start = cycle;
     for (int c = 0; c < 1024; c++) epoch_at[c] = epoch_now;
-    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
   endtask
 
   task automatic wait_sweep();
@@ -753,6 +735,112 @@
     if (sent_at.exists(line) && sent_at[line] >= after) fail($sformatf("line 0x%010h (%s) was sent", line, what));
   endtask
 
+  function automatic bit [39:0] line_of(bit [45:0] address);
+    return address[45:6];
+  endfunction
+
+  function automatic bit [45:0] fresh_address();
+    return {34'(random64()), 12'h000};
+  endfunction
+
+  // nothing in flight, and every log emptied by its newest check
+  task automatic settle();
+    quiet_down(20);
+    retire_lag = 0;
+    retire(epoch_now);
+    idle(10);
+  endtask
+
+  // epochs raised to a given value, 500 a retire, with nothing in flight
+  task automatic move_epochs(int epoch);
+    while (retired + 500 < epoch) begin
+      retire(retired + 500);
+      epoch_now = retired;
+      tick();
+    end
+    retire(epoch);
+    epoch_now = epoch;
+    idle(10);
+  endtask
+
+  // Eight records 128 bytes apart leave an entry confident. Lines two apart keep the stream tracker out.
+  task automatic train_entry(bit [23:0] pc, bit [45:0] address);
+    for (int k = 0; k < 8; k++) begin
+      put(0, address + 46'(128 * k), pc);
+      idle(2);
+    end
+  endtask
+
+  // a confident probe entry in every bank, four lanes a cycle
+  task automatic train_probes(int index, output bit [23:0] pcs [16], output bit [45:0] addresses [16]);
+    for (int b = 0; b < 16; b++) begin
+      pcs[b] = pc_of(b, index, random_below(8192));
+      addresses[b] = fresh_address();
+    end
+    for (int k = 0; k < 8; k++) begin
+      for (int c = 0; c < 4; c++) begin
+        for (int i = 0; i < 4; i++) put(i, addresses[4 * c + i] + 46'(128 * k), pcs[4 * c + i]);
+        tick();
+      end
+    end
+  endtask
+
+  // Round j logs one record in every bank at epoch first + j. In round 'probe_round' the probes take their next
+  // record, or one 8 bytes off it, which changes their stride.
+  task automatic log_rounds(int first, int rounds, int probe_round, bit [23:0] pcs [16], bit [45:0] addresses [16],
+                            bit bend);
+    for (int j = 0; j < rounds; j++) begin
+      epoch_now = first + j;
+      for (int c = 0; c < 4; c++) begin
+        for (int i = 0; i < 4; i++) begin
+          int b;
+          b = 4 * c + i;
+          if (j == probe_round) put(i, addresses[b] + (bend ? 46'd1032 : 46'd1024), pcs[b]);
+          else put(i, fresh_address(), pc_of(b, j % 64, random_below(8192)));
+        end
+        tick();
+      end
+    end
+  endtask
+
+  // the next records of all probes, restored or kept
+  task automatic expect_probes(bit [23:0] pcs [16], bit [45:0] nexts [16], bit restored, string what);
+    bit [23:0] pc_list [$];
+    bit [45:0] next_list [$];
+    bit        restored_list [$];
+    for (int b = 0; b < 16; b++) begin
+      pc_list.push_back(pcs[b]);
+      next_list.push_back(nexts[b]);
+      restored_list.push_back(restored);
+    end
+    expect_entries(pc_list, next_list, restored_list, what);
+  endtask
+
+  // An entry whose last update stood proposes on its next record. One that a walk restored reloads its address
+  // on that record (resync) and proposes on the record after.
+  task automatic expect_entries(bit [23:0] pcs [$], bit [45:0] nexts [$], bit restored [$], string what);
+    longint mark;
+    mark = cycle;
+    foreach (pcs[k]) begin
+      put(0, nexts[k], pcs[k]);
+      tick();
+    end
+    idle(2);
+    foreach (pcs[k]) begin
+      put(0, nexts[k] + 46'd128, pcs[k]);
+      tick();
+    end
+    idle(20);
+    foreach (pcs[k]) begin
+      if (restored[k]) begin
+        expect_not_sent(line_of(nexts[k] + 46'd512), mark, $sformatf("%s %0d proposing before its resync", what, k));
+        expect_sent(line_of(nexts[k] + 46'd640), mark, $sformatf("%s %0d restored", what, k));
+      end else begin
+        expect_sent(line_of(nexts[k] + 46'd512), mark, $sformatf("%s %0d kept", what, k));
+      end
+    end
+  endtask
+
   // 1. sustained workload
   task automatic run_workload();
     bit [31:0] offered0;
@@ -1025,6 +1113,7 @@
         fail($sformatf("no candidate cancelled in stage %s", stages[k]));
     end
     case_end("squashes with candidates in every stage and l2req_ready high and low");
+    walk_cases();
     cfg_read(ADDRESS_RESTORE_MAX, value);
     $display("squash %0d cycles, restore %0d cycles at most", squash_worst, value);
     if (figures) begin
@@ -1033,6 +1122,248 @@
     end
   endtask
 
+  // Every bank logs wrong-path records E + 1 to E + 20, the oldest changing the stride of the bank's probe. A
+  // squash at E, a retire at E + retired_past some cycles later and, where squash_delay is not 0, a squash at
+  // E + 514 must restore every probe. With 'aligned', E is a multiple of 1024.
+  task automatic walk_every_bank(bit aligned, int retired_past, int retire_delay, int squash_delay, int restore_cycles);
+    bit [23:0] pcs [16];
+    bit [45:0] addresses [16];
+    bit [45:0] nexts [16];
+    longint    s;
+    int        e;
+    settle();
+    train_probes(104, pcs, addresses);
+    if (aligned) move_epochs((epoch_now / 1024 + 1) * 1024 - 10);
+    else settle();
+    e = aligned ? epoch_now + 10 : epoch_now;
+    log_rounds(e + 1, 20, 0, pcs, addresses, 1);
+    idle(4);
+    squash(e);
+    s = cycle;
+    while (cycle < s + retire_delay) tick();
+    retire(e + retired_past);
+    if (squash_delay > 0) begin
+      while (cycle < s + squash_delay) tick();
+      squash(e + 514);
+    end
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, restore_cycles);
+    if (epoch_now < retired) epoch_now = retired;
+    for (int b = 0; b < 16; b++) nexts[b] = addresses[b] + 46'd1024;
+    expect_probes(pcs, nexts, 1, "probe");
+  endtask
+
+  // Walks that meet retires of the correct path, whose epochs reuse those of wrong-path records in the log
+  task automatic walk_cases();
+    bit [23:0] probe_pc [2][16];
+    bit [45:0] probe_address [2][16];
+    bit [45:0] nexts [16];
+    bit [23:0] pc [4];
+    bit [45:0] address [4];
+    int        e;
+    longint    s;
+
+    // A retire at E + 3 reaches the banks while bank 10 undoes 20 records of E + 1 to E + 20, and the walk
+    // goes on past E + 3 with the squash epoch.
+    case_begin("E1");
+    settle();
+    pc[0] = pc_of(10, 100, 13'h0E1A);
+    pc[1] = pc_of(10, 101, 13'h0E1B);
+    pc[2] = pc_of(11, 102, 13'h0E1C);
+    for (int k = 0; k < 3; k++) begin
+      address[k] = fresh_address();
+      train_entry(pc[k], address[k]);
+    end
+    settle();
+    e = epoch_now;
+    for (int k = 0; k < 20; k++) begin
+      epoch_now = e + 1 + k;
+      if (k == 0) put(0, address[0] + 46'd1032, pc[0]);
+      else if (k == 2) put(0, address[1] + 46'd1032, pc[1]);
+      else put(0, fresh_address(), pc_of(10, k, random_below(8192)));
+      tick();
+    end
+    idle(4);
+    squash(e);
+    s = cycle;
+    tick();
+    for (int k = 0; k < 3; k++) begin
+      epoch_now = e + 1 + k;
+      put(0, address[2] + 46'(1024 + 128 * k), pc[2]);
+      tick();
+    end
+    while (cycle < s + 10) tick();
+    retire(e + 3);
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, 23);
+    expect_event("walk falls behind");
+    expect_event("undone behind the retire");
+    expect_entries('{pc[0], pc[1], pc[2]}, '{address[0] + 46'd1024, address[1] + 46'd1024, address[2] + 46'd1408},
+                   '{1, 1, 0}, "entry");
+    walk_every_bank(0, 3, 10, 0, 23);
+
+    // a retire past every record of the walk, which must not empty the log while the walk runs
+    walk_every_bank(0, 25, 10, 0, 23);
+    case_end("squash at E, retire at E + 3 or E + 25 ten cycles later during a walk of 20 records");
+
+    // The same walk in bank 12 meets a squash at E + 514 after the retire. The walk keeps E, and bank 13's
+    // correct-path record at E + 1, which reads younger than E + 514, stays.
+    case_begin("E2");
+    settle();
+    pc[0] = pc_of(12, 100, 13'h0E2A);
+    pc[1] = pc_of(12, 101, 13'h0E2B);
+    pc[2] = pc_of(13, 102, 13'h0E2C);
+    pc[3] = pc_of(14, 103, 13'h0E2D);
+    for (int k = 0; k < 4; k++) begin
+      address[k] = fresh_address();
+      train_entry(pc[k], address[k]);
+    end
+    settle();
+    e = epoch_now;
+    for (int k = 0; k < 24; k++) begin
+      epoch_now = e + 1 + k;
+      if (k == 0) put(0, address[0] + 46'd1032, pc[0]);
+      else if (k == 2) put(0, address[1] + 46'd1032, pc[1]);
+      else put(0, fresh_address(), pc_of(12, k, random_below(8192)));
+      tick();
+    end
+    idle(4);
+    squash(e);
+    s = cycle;
+    tick();
+    epoch_now = e + 1;
+    put(0, address[2] + 46'd1024, pc[2]);
+    tick();
+    for (int k = 2; k <= 3; k++) begin
+      epoch_now = e + k;
+      put(0, fresh_address(), pc_of(15, k, random_below(8192)));
+      tick();
+    end
+    while (cycle < s + 10) tick();
+    retire(e + 3);
+    tick();
+    epoch_now = e + 200;
+    put(0, address[3] + 46'd1024, pc[3]);
+    while (cycle < s + 14) tick();
+    squash(e + 514);
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, 13);
+    expect_event("join refused");
+    expect_event("undone behind the retire");
+    expect_entries('{pc[0], pc[1], pc[2], pc[3]},
+                   '{address[0] + 46'd1024, address[1] + 46'd1024, address[2] + 46'd1152, address[3] + 46'd1152},
+                   '{1, 1, 0, 0}, "entry");
+    walk_every_bank(0, 3, 10, 14, 9);
+    case_end("squash at E, retire at E + 3, squash at E + 514 joining the walk, in one bank and in all");
+
+    // Records E + 1 to E + 30 in bank 14 and a squash at E + 12. A squash at E + 5 joins eight cycles later with
+    // a retire at E + 5 in the same cycle, so the walk runs on behind and stops at E + 5.
+    case_begin("E10");
+    settle();
+    for (int k = 0; k < 4; k++) begin
+      pc[k] = pc_of(14, 100 + k, 13'h0EA0 + 13'(k));
+      address[k] = fresh_address();
+      train_entry(pc[k], address[k]);
+    end
+    settle();
+    e = epoch_now;
+    for (int k = 0; k < 30; k++) begin
+      epoch_now = e + 1 + k;
+      case (k)
+        1:  put(0, address[0] + 46'd1024, pc[0]);
+        4:  put(0, address[1] + 46'd1024, pc[1]);
+        7:  put(0, address[2] + 46'd1032, pc[2]);
+        15: put(0, address[3] + 46'd1032, pc[3]);
+        default: put(0, fresh_address(), pc_of(14, k, random_below(8192)));
+      endcase
+      tick();
+    end
+    idle(4);
+    squash(e + 12);
+    s = cycle;
+    while (cycle < s + 8) tick();
+    squash(e + 5);
+    retire(e + 5);
+    idle(40);
+    expect_read(ADDRESS_RESTORE_LAST, 21);
+    expect_event("walk stops behind");
+    expect_entries('{pc[0], pc[1], pc[2], pc[3]},
+                   '{address[0] + 46'd1152, address[1] + 46'd1152, address[2] + 46'd1024, address[3] + 46'd1024},
+                   '{0, 0, 1, 1}, "entry");
+
+    // the same in every bank, with a probe at E + 2 and one at E + 8 in each
+    settle();
+    train_probes(104, probe_pc[0], probe_address[0]);
+    train_probes(105, probe_pc[1], probe_address[1]);
+    settle();
+    e = epoch_now;
+    for (int j = 0; j < 30; j++) begin
+      epoch_now = e + 1 + j;
+      for (int c = 0; c < 4; c++) begin
+        for (int i = 0; i < 4; i++) begin
+          int b;
+          b = 4 * c + i;
+          if (j == 1) put(i, probe_address[0][b] + 46'd1024, probe_pc[0][b]);
+          else if (j == 7) put(i, probe_address[1][b] + 46'd1032, probe_pc[1][b]);
+          else put(i, fresh_address(), pc_of(b, j, random_below(8192)));
+        end
+        tick();
+      end
+    end
+    idle(4);
+    squash(e + 12);
+    s = cycle;
+    while (cycle < s + 8) tick();
+    squash(e + 5);
+    retire(e + 5);
+    idle(40);
+    expect_read(ADDRESS_RESTORE_LAST, 21);
+    for (int b = 0; b < 16; b++) nexts[b] = probe_address[0][b] + 46'd1152;
+    expect_probes(probe_pc[0], nexts, 0, "probe below the second squash");
+    for (int b = 0; b < 16; b++) nexts[b] = probe_address[1][b] + 46'd1024;
+    expect_probes(probe_pc[1], nexts, 1, "probe between the squashes");
+    case_end("squash at E + 12, then a squash at E + 5 with a retire at E + 5 in the same cycle, in one bank and in all");
+
+    // Every bank logs E + 1 to E + 3 and E + 6 to E + 30, with a probe at E + 2, and walks as in E10 until it
+    // stops behind at E + 3 in cycle s + 28. A retire at E + 516 presented in cycle s + 27 reaches the banks just
+    // after the walk. E + 1 to E + 3 read younger than that retire, so only the emptying at the walk's end keeps
+    // the squash at E + 516 that follows from undoing them.
+    case_begin("E11");
+    settle();
+    train_probes(106, probe_pc[0], probe_address[0]);
+    settle();
+    e = epoch_now;
+    for (int j = 0; j < 30; j++) begin
+      if (j == 3 || j == 4) continue;
+      epoch_now = e + 1 + j;
+      for (int c = 0; c < 4; c++) begin
+        for (int i = 0; i < 4; i++) begin
+          int b;
+          b = 4 * c + i;
+          if (j == 1) put(i, probe_address[0][b] + 46'd1024, probe_pc[0][b]);
+          else put(i, fresh_address(), pc_of(b, j, random_below(8192)));
+        end
+        tick();
+      end
+    end
+    idle(4);
+    squash(e + 12);
+    s = cycle;
+    while (cycle < s + 8) tick();
+    squash(e + 5);
+    retire(e + 5);
+    while (cycle < s + 27) tick();
+    retire(e + 516);
+    idle(10);
+    squash(e + 516);
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, 3);
+    expect_event("walk stops behind");
+    for (int b = 0; b < 16; b++) nexts[b] = probe_address[0][b] + 46'd1152;
+    expect_probes(probe_pc[0], nexts, 0, "probe below the walk's stop");
+    case_end("walk behind stopping at E + 3 just before a retire at E + 516, then a squash at E + 516, in all banks");
+  endtask
+
   // 3. reset in mid-traffic
   task automatic run_reset();
     bit [31:0] value;
@@ -1080,7 +1411,6 @@
     epoch_now = 300;
     retired = 290;
     for (int c = 0; c < 1024; c++) epoch_at[c] = epoch_now;
-    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
     for (int i = 0; i < 4; i++) put(i, 46'(random64()), pc_of(i, random_below(128), random_below(8192)), training_kind());
     squash(296);
     retire(290);
@@ -1125,7 +1455,6 @@
     retire_lag = 0;
     retired = epoch_now;
     for (int c = 0; c < 1024; c++) epoch_at[c] = epoch_now;
-    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
     wait_sweep();
     read_counters();
     traffic = TRAFFIC_MIX;
@@ -1673,19 +2002,264 @@
     read_counters();
   endtask
 
-  // 9. the epoch window
-  task automatic run_epochs();
+  // retire at R and a squash at R + 511, with records of one entry retired and of another still logged
+  task automatic retired_and_logged(string name, int bank, int index, bit [33:0] page, int gap);
     longint    mark;
-    int        base;
     int        first;
     int        restores;
-    longint    start;
     bit [23:0] old_pc;
     bit [23:0] kept_pc;
-    bit [23:0] walk_pc;
     bit [45:0] old_address;
     bit [45:0] kept_address;
+    case_begin(name);
+    first = epoch_now;
+    old_pc = pc_of(bank, index, 13'h0AAA);
+    kept_pc = pc_of(bank, index + 1, 13'h0BBB);
+    old_address = {page, 12'h000};
+    kept_address = {page + 34'd1, 12'h000};
+    for (int k = 0; k < 10; k++) begin
+      epoch_now = first + 1 + k;
+      put(0, old_address + 46'(64 * k), old_pc);
+      idle(3);
+    end
+    for (int k = 0; k < 6; k++) begin
+      epoch_now = first + 11 + k;
+      put(0, kept_address + 46'(128 * k), kept_pc);
+      idle(3);
+    end
+    retire(first + 10);
+    idle(gap);
+    if (model.log_count[bank] != 6) fail($sformatf("%0d records logged in bank %0d before the squash, expected 6",
+                                                   model.log_count[bank], bank));
+    restores = model.restores;
+    squash(break_rule == "squash_window" && name == "P1" ? first + 522 : first + 521);
+    idle(40);
+    if (model.restores != restores) fail("records not younger than the squash were undone");
+    expect_read(ADDRESS_RESTORE_LAST, 4);
+
+    // Both entries kept their confidence, so their next records propose at once.
+    mark = cycle;
+    put(0, kept_address + 46'(128 * 6), kept_pc);
+    idle(3);
+    put(0, old_address + 46'(64 * 10), old_pc);
+    idle(20);
+    expect_sent(46'(kept_address + 46'(128 * 10)) >> 6, mark, "entry logged before the squash");
+    expect_sent(46'(old_address + 46'(64 * 14)) >> 6, mark, "entry retired before the squash");
+    case_end($sformatf("retire at R, squash at R + 511, records of %0d cycles before still in the log", gap));
+  endtask
+
+  // squash at E, a retire younger than E some cycles later, then a second squash after the walk
+  task automatic reused_epochs(string name, int bank, int index, bit [33:0] page, int delay);
+    longint    mark;
+    longint    start;
+    int        first;
+    int        base;
+    int        restores;
+    bit [23:0] walk_pc;
     bit [45:0] walk_address;
+    case_begin(name);
+    idle(50);
+    first = epoch_now;
+    retire(first);
+    idle(80);
+    walk_pc = pc_of(bank, index, 13'h0CCC);
+    walk_address = {page, 12'h000};
+    for (int k = 0; k < 8; k++) begin
+      epoch_now = first + 1 + k;
+      put(0, walk_address + 46'(64 * k), walk_pc);
+      idle(3);
+    end
+    base = epoch_now;
+    retire(base);
+    idle(230);
+
+    // wrong path: a full log in the bank, the first record changing the stride of the entry
+    for (int k = 0; k < 32; k++) begin
+      epoch_now = base + 3 + k;
+      if (k == 0) put(0, walk_address + 46'(64 * 8 + 8), walk_pc);
+      else put(k % 4, 46'(random64()), pc_of(bank, index + 13 + k, random_below(8192)));
+      tick();
+    end
+    idle(4);
+    restores = model.restores;
+    squash(base);
+    start = cycle;
+    while (cycle < start + 35) tick();
+    if (model.restores - restores != 32) fail($sformatf("%0d records undone by the first squash, expected 32",
+                                                        model.restores - restores));
+
+    // The correct path reuses the epochs of the undone records.
+    epoch_now = base + 3;
+    for (int k = 8; k < 11; k++) begin
+      put(0, walk_address + 46'(64 * k), walk_pc);
+      idle(k < 10 ? 2 : 1);
+    end
+    while (cycle < start + delay) tick();
+    if (cycle - start != delay) fail($sformatf("retire %0d cycles after the squash, not %0d", cycle - start, delay));
+    retire(base + 3);
+    tick();
+    squash(base + 514);
+    idle(40);
+
+    // The newest check of the compare cycle finds the correct-path records retired and empties the log, so no
+    // bank walks.
+    expect_read(ADDRESS_RESTORE_LAST, 3);
+    mark = cycle;
+    put(0, walk_address + 46'(64 * 11), walk_pc);
+    idle(20);
+    expect_sent(46'(walk_address + 46'(64 * 15)) >> 6, mark, "entry trained on the correct path");
+    case_end($sformatf("squash at E, retire at E + 3 %0d cycles later, squash at E + 514 after the walk", delay));
+  endtask
+
+  // the retire epoch moving fast, and the two sequences that wrap round
+  task automatic epoch_cases();
+    bit [23:0] pc [3];
+    bit [45:0] address [3];
+    bit [23:0] probe_pc [16];
+    bit [45:0] probe_address [16];
+    bit [45:0] nexts [16];
+    bit [39:0] expected [$];
+    bit [23:0] pcs [$];
+    bit [45:0] next_list [$];
+    bit        restored [$];
+    longint    mark;
+    longint    s;
+    int        e;
+
+    // Retires 4 apart every cycle for 300 cycles, one probe record a cycle over the 16 banks and a random record
+    // in every other cycle. The lead of the records over the retire falls to 0 and rises to about 120 in turns,
+    // so records are written already retired, or logged and emptied when the newest retires.
+    case_begin("E3");
+    settle();
+    for (int b = 0; b < 16; b++) begin
+      probe_pc[b] = pc_of(b, 110, 13'h0E30 + 13'(b));
+      probe_address[b] = fresh_address();
+    end
+    mark = cycle;
+    for (int c = 0; c < 300; c++) begin
+      int p;
+      retire(retired + 4);
+      if (epoch_now < retired) epoch_now = retired;
+      if (epoch_now - retired < 120) epoch_now += (c / 50) % 2 == 0 ? random_below(3) : random_below(12);
+      p = c % 16;
+      put(0, probe_address[p], probe_pc[p]);
+      if (c / 16 >= 3) expected.push_back(line_of(probe_address[p] + 46'd512));
+      probe_address[p] += 46'd128;
+      if (random_below(2) == 0) begin
+        epoch_now += random_below(2);
+        put(1, fresh_address(), pc_of(random_below(16), random_below(64), random_below(8192)));
+      end
+      tick();
+    end
+
+    // wrong path for probes 3 and 9, then a squash
+    e = epoch_now;
+    epoch_now = e + 1;
+    put(0, probe_address[3] + 46'd8, probe_pc[3]);
+    tick();
+    epoch_now = e + 2;
+    put(0, probe_address[9] + 46'd8, probe_pc[9]);
+    tick();
+    idle(4);
+    squash(e);
+    idle(40);
+    foreach (expected[k]) expect_sent(expected[k], mark, "probe while the retire moves");
+    expect_event("newest check");
+    expect_event("write check");
+    for (int b = 0; b < 16; b++) begin
+      pcs.push_back(probe_pc[b]);
+      next_list.push_back(probe_address[b]);
+      restored.push_back(b == 3 || b == 9);
+    end
+    expect_entries(pcs, next_list, restored, "probe");
+    case_end("retire epoch 4 further every cycle for 300 cycles, records in every log, then a squash");
+
+    // A record with epoch 0 in every log, one of bank 7 four cycles behind them, a retire at 2 and a squash at
+    // 513. The retire comes a cycle before the squash, so the newest check of the compare cycle empties the
+    // log, or with the squash, so the walk stops at the retired record. The record of bank 7 is in B3 at the
+    // compare and is cancelled, which costs its training only.
+    case_begin("E4");
+    for (int variant = 0; variant < 2; variant++) begin
+      int base;
+      settle();
+      train_probes(100 + variant, probe_pc, probe_address);
+      pc[1] = pc_of(7, 102 + variant, 13'h0E4B);
+      address[1] = fresh_address();
+      train_entry(pc[1], address[1]);
+      base = (epoch_now / 1024 + 1) * 1024;
+      move_epochs(base - 20);
+      log_rounds(base, 1, 0, probe_pc, probe_address, 0);
+      idle(10);
+      put(0, address[1] + 46'd1024, pc[1]);
+      mark = cycle;
+      tick();
+      if (variant == 0) retire(base + 2);
+      tick();
+      if (variant == 1) retire(base + 2);
+      squash(base + 513);
+      idle(30);
+      expect_read(ADDRESS_RESTORE_LAST, variant == 0 ? 3 : 4);
+      expect_not_sent(line_of(address[1] + 46'd1536), mark, "candidate of the cancelled record");
+      for (int b = 0; b < 16; b++) nexts[b] = probe_address[b] + 46'd1152;
+      expect_probes(probe_pc, nexts, 0, "probe");
+      expect_entries('{pc[1]}, '{address[1] + 46'd1024}, '{0}, "entry");
+    end
+    expect_event("newest check at a compare");
+    expect_event("walk stops at a retired record");
+    case_end("retire at 2, squash at 513, record 0 in the log and in B3");
+
+    // Squash at 0 over 20 wrong-path records of bank 8 (1 to 20), the correct path at 1 to 3 in banks 9 and 15,
+    // a retire at 3, and a squash at 514 during the walk: four cycles after the retire, then in the same cycle.
+    case_begin("E5");
+    for (int variant = 0; variant < 2; variant++) begin
+      int base;
+      settle();
+      pc[0] = pc_of(8, 100 + variant, 13'h0E5A);
+      pc[1] = pc_of(8, 102 + variant, 13'h0E5B);
+      pc[2] = pc_of(9, 100 + variant, 13'h0E5C);
+      for (int k = 0; k < 3; k++) begin
+        address[k] = fresh_address();
+        train_entry(pc[k], address[k]);
+      end
+      base = (epoch_now / 1024 + 1) * 1024;
+      move_epochs(base - 10);
+      for (int k = 0; k < 20; k++) begin
+        epoch_now = base + 1 + k;
+        if (k == 0) put(0, address[1] + 46'd1032, pc[1]);
+        else if (k == 2) put(0, address[0] + 46'd1032, pc[0]);
+        else put(0, fresh_address(), pc_of(8, k, random_below(8192)));
+        tick();
+      end
+      idle(4);
+      squash(base);
+      s = cycle;
+      tick();
+      epoch_now = base + 1;
+      put(0, address[2] + 46'd1024, pc[2]);
+      tick();
+      epoch_now = base + 3;
+      put(0, fresh_address(), pc_of(15, 3, random_below(8192)));
+      while (cycle < s + (variant == 0 ? 10 : 12)) tick();
+      retire(base + 3);
+      while (cycle < s + 12) tick();
+      if (variant == 0) idle(2);
+      squash(base + 514);
+      idle(30);
+      expect_read(ADDRESS_RESTORE_LAST, variant == 0 ? 9 : 11);
+      expect_entries('{pc[0], pc[1], pc[2]}, '{address[0] + 46'd1024, address[1] + 46'd1024, address[2] + 46'd1152},
+                     '{1, 1, 0}, "entry");
+    end
+    walk_every_bank(1, 3, 12, 12, 11);
+    expect_event("join refused");
+    expect_event("undone behind the retire");
+    expect_event("walk stops at a retired record");
+    case_end("squash at 0, retire at 3, squash at 514 during the walk, in two banks and in all");
+  endtask
+
+  // 9. the epoch window
+  task automatic run_epochs();
+    longint    mark;
+    int        base;
     start_run();
 
     // retire at 99, records 100 to 610 in flight, squash at 99
@@ -1765,97 +2339,227 @@
     read_counters();
     cfg_read(ADDRESS_RESTORE_LAST, base);
 
-    // retire at R and a squash at R + 511, with records of more than 256 cycles before still logged
-    case_begin("P1");
-    first = epoch_now;
-    old_pc = pc_of(13, 5, 13'h0AAA);
-    kept_pc = pc_of(13, 6, 13'h0BBB);
-    old_address = {34'h3_0000_0B00, 12'h000};
-    kept_address = {34'h3_0000_0B01, 12'h000};
-    for (int k = 0; k < 10; k++) begin
-      epoch_now = first + 1 + k;
-      put(0, old_address + 46'(64 * k), old_pc);
-      idle(3);
-    end
-    for (int k = 0; k < 6; k++) begin
-      epoch_now = first + 11 + k;
-      put(0, kept_address + 46'(128 * k), kept_pc);
-      idle(3);
-    end
-    retire(first + 10);
-    idle(break_rule == "recent_record" ? 200 : 300);
-    if (model.log_count[13] != 6) fail($sformatf("%0d records logged in bank 13 before the squash, expected 6",
-                                                 model.log_count[13]));
-    restores = model.restores;
-    squash(break_rule == "squash_window" ? first + 522 : first + 521);
-    idle(40);
-    if (model.restores != restores) fail("records not younger than the squash were undone");
-    expect_read(ADDRESS_RESTORE_LAST, 4);
+    retired_and_logged("P1", 13, 5, 34'h3_0000_0B00, 300);
+    reused_epochs("P2", 12, 7, 34'h3_0000_0C00, 41);
 
-    // Both entries kept their confidence, so their next records propose at once.
-    mark = cycle;
-    put(0, kept_address + 46'(128 * 6), kept_pc);
-    idle(3);
-    put(0, old_address + 46'(64 * 10), old_pc);
+    // the same two cases inside the limits that release 1.1 no longer asks of the core
+    idle(50);
+    retire(epoch_now);
     idle(20);
-    expect_sent(46'(kept_address + 46'(128 * 10)) >> 6, mark, "entry logged before the squash");
-    expect_sent(46'(old_address + 46'(64 * 14)) >> 6, mark, "entry retired before the squash");
-    case_end("retire at R, squash at R + 511, records of 300 cycles before still in the log");
-
-    // squash at E, a retire younger than E 41 cycles later, then a second squash after the walk
-    case_begin("P2");
+    retired_and_logged("P3", 13, 15, 34'h3_0000_0B10, 200);
+    reused_epochs("P4", 12, 17, 34'h3_0000_0C10, 40);
+    epoch_cases();
     idle(50);
-    first = epoch_now;
-    retire(first);
-    idle(80);
-    walk_pc = pc_of(12, 7, 13'h0CCC);
-    walk_address = {34'h3_0000_0C00, 12'h000};
-    for (int k = 0; k < 8; k++) begin
-      epoch_now = first + 1 + k;
-      put(0, walk_address + 46'(64 * k), walk_pc);
-      idle(3);
+    retire(epoch_now);
+    idle(20);
+    read_counters();
+  endtask
+
+  // the rules that empty a log once its records have retired
+  task automatic retire_cases();
+    bit [23:0] pc [2];
+    bit [45:0] address [2];
+    bit [23:0] probe_pc [16];
+    bit [45:0] probe_address [16];
+    bit [45:0] nexts [16];
+    bit [31:0] overwrites;
+    bit [39:0] expected [$];
+    longint    mark;
+    longint    r;
+    int        e;
+
+    // Four banks at a time log E + 1 to E + 10, then a record at E + 11 reaches B3 of each in the first cycle of
+    // a retire at E + 10. The logs empty but keep that record, which a squash at E + 10 then undoes alone.
+    case_begin("E6");
+    for (int g = 0; g < 4; g++) begin
+      bit [23:0] group_pc [$];
+      bit [45:0] group_next [$];
+      bit        group_restored [$];
+      settle();
+      for (int i = 0; i < 4; i++) begin
+        group_pc.push_back(pc_of(4 * g + i, 100, random_below(8192)));
+        address[0] = fresh_address();
+        group_next.push_back(address[0] + 46'd1024);
+        group_restored.push_back(1);
+      end
+      for (int k = 0; k < 8; k++) begin
+        for (int i = 0; i < 4; i++) put(i, group_next[i] - 46'd1024 + 46'(128 * k), group_pc[i]);
+        idle(2);
+      end
+      settle();
+      e = epoch_now;
+      for (int k = 0; k < 10; k++) begin
+        epoch_now = e + 1 + k;
+        for (int i = 0; i < 4; i++) put(i, fresh_address(), pc_of(4 * g + i, k, random_below(8192)));
+        tick();
+      end
+      idle(6);
+      epoch_now = e + 11;
+      for (int i = 0; i < 4; i++) put(i, group_next[i] + 46'd8, group_pc[i]);
+      tick();
+      retire(e + 10);
+      r = cycle;
+      while (cycle < r + 3) tick();
+      squash(e + 10);
+      idle(30);
+      expect_read(ADDRESS_RESTORE_LAST, 4);
+      expect_entries(group_pc, group_next, group_restored, "entry");
     end
-    base = epoch_now;
-    retire(base);
-    idle(230);
+    expect_event("newest check");
 
-    // wrong path: a full log in bank 12, the first record changing the stride of the entry
+    // A full log of bank 6 empties as its newest retires, and the 20 records that follow overwrite nothing.
+    settle();
+    e = epoch_now;
     for (int k = 0; k < 32; k++) begin
-      epoch_now = base + 3 + k;
-      if (k == 0) put(0, walk_address + 46'(64 * 8 + 8), walk_pc);
-      else put(k % 4, 46'(random64()), pc_of(12, 20 + k, random_below(8192)));
+      epoch_now = e + 1 + k;
+      put(0, fresh_address(), pc_of(6, k, random_below(8192)));
       tick();
     end
-    idle(4);
-    restores = model.restores;
-    squash(base);
-    start = cycle;
-    while (cycle < start + 35) tick();
-    if (model.restores - restores != 32) fail($sformatf("%0d records undone by the first squash, expected 32",
-                                                        model.restores - restores));
+    idle(6);
+    cfg_read(ADDRESS_COUNTERS + 4 * OVERWRITE, overwrites);
+    for (int k = 0; k < 20; k++) begin
+      epoch_now = e + 33 + k;
+      put(0, fresh_address(), pc_of(6, 40 + k, random_below(8192)));
+      if (k == 1) retire(e + 32);
+      tick();
+    end
+    idle(10);
+    expect_read(ADDRESS_COUNTERS + 4 * OVERWRITE, overwrites);
+    case_end("newest record retiring: the log empties, and a record written in that cycle stays alone");
 
-    // The correct path reuses the epochs of the undone records.
-    epoch_now = base + 3;
-    for (int k = 8; k < 11; k++) begin
-      put(0, walk_address + 46'(64 * k), walk_pc);
-      idle(k < 10 ? 2 : 1);
+    // 80 records at the retire epoch in bank 7, one a cycle, train as usual but are never logged. A squash at
+    // that epoch compared in the cycle after the last write finds nothing to walk.
+    case_begin("E7");
+    settle();
+    pc[0] = pc_of(7, 100, 13'h0E7A);
+    address[0] = fresh_address();
+    cfg_read(ADDRESS_COUNTERS + 4 * OVERWRITE, overwrites);
+    mark = cycle;
+    for (int k = 0; k < 80; k++) begin
+      bit [45:0] a;
+      a = address[0] + 46'(128 * (k / 2));
+      if (k % 2 == 0) put(0, a, pc[0]);
+      else put(0, fresh_address(), pc_of(7, k % 64, random_below(8192)));
+      if (k % 2 == 0 && k / 2 >= 3 && a[45:12] == 34'(46'(a + 46'd512) >> 12)) expected.push_back(line_of(a + 46'd512));
+      tick();
     end
-    while (cycle < start + (break_rule == "retire_after_squash" ? 40 : 41)) tick();
-    if (cycle - start != 41 && break_rule == "") fail($sformatf("retire %0d cycles after the squash, not 41", cycle - start));
-    retire(base + 3);
     tick();
-    squash(base + 514);
-    idle(40);
+    squash(epoch_now);
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, 3);
+    expect_read(ADDRESS_COUNTERS + 4 * OVERWRITE, overwrites);
+    foreach (expected[k]) expect_sent(expected[k], mark, "record written at the retire epoch");
+    expect_event("write check");
+    case_end("records written already retired");
+
+    // Bank 8 logs E + 1 to E + 5, a retire at E + 7 and a squash at E + 518 a cycle later. The records read
+    // younger than the squash, and the newest check of the compare cycle empties the log before a walk starts.
+    case_begin("E8");
+    settle();
+    pc[0] = pc_of(8, 100, 13'h0E8A);
+    address[0] = fresh_address();
+    train_entry(pc[0], address[0]);
+    settle();
+    e = epoch_now;
+    for (int k = 0; k < 5; k++) begin
+      epoch_now = e + 1 + k;
+      if (k == 4) put(0, address[0] + 46'd1024, pc[0]);
+      else put(0, fresh_address(), pc_of(8, k, random_below(8192)));
+      tick();
+    end
+    idle(6);
+    retire(e + 7);
+    tick();
+    squash(e + 518);
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, 3);
+    expect_event("newest check at a compare");
+    expect_entries('{pc[0]}, '{address[0] + 46'd1152}, '{0}, "entry");
+
+    // the same in every bank
+    settle();
+    train_probes(104, probe_pc, probe_address);
+    settle();
+    e = epoch_now;
+    log_rounds(e + 1, 5, 4, probe_pc, probe_address, 0);
+    idle(6);
+    retire(e + 7);
+    tick();
+    squash(e + 518);
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, 3);
+    for (int b = 0; b < 16; b++) nexts[b] = probe_address[b] + 46'd1152;
+    expect_probes(probe_pc, nexts, 0, "probe");
+    case_end("squash compared in the cycle the newest check empties the log, in one bank and in all");
+
+    // Bank 9 logs E + 1 to E + 6, then a retire at E + 8 and a squash at E + 519 in one cycle. The walk starts,
+    // finds E + 6 retired by the time it examines it, and stops with the log emptied.
+    case_begin("E9");
+    settle();
+    pc[0] = pc_of(9, 100, 13'h0E9A);
+    pc[1] = pc_of(9, 101, 13'h0E9B);
+    for (int k = 0; k < 2; k++) begin
+      address[k] = fresh_address();
+      train_entry(pc[k], address[k]);
+    end
+    settle();
+    e = epoch_now;
+    for (int k = 0; k < 6; k++) begin
+      epoch_now = e + 1 + k;
+      if (k == 0) put(0, address[1] + 46'd1024, pc[1]);
+      else if (k == 5) put(0, address[0] + 46'd1024, pc[0]);
+      else put(0, fresh_address(), pc_of(9, k, random_below(8192)));
+      tick();
+    end
+    idle(6);
+    retire(e + 8);
+    squash(e + 519);
+    idle(30);
     expect_read(ADDRESS_RESTORE_LAST, 4);
-    mark = cycle;
-    put(0, walk_address + 46'(64 * 11), walk_pc);
-    idle(20);
-    expect_sent(46'(walk_address + 46'(64 * 15)) >> 6, mark, "entry trained on the correct path");
-    case_end("squash at E, retire at E + 3 41 cycles later, squash at E + 514 after the walk");
-    idle(50);
-    retire(epoch_now);
-    idle(20);
-    read_counters();
+    expect_event("walk stops at a retired record");
+    expect_entries('{pc[0], pc[1]}, '{address[0] + 46'd1152, address[1] + 46'd1152}, '{0, 0}, "entry");
+
+    // the same in every bank
+    settle();
+    train_probes(105, probe_pc, probe_address);
+    settle();
+    e = epoch_now;
+    log_rounds(e + 1, 6, 5, probe_pc, probe_address, 0);
+    idle(6);
+    retire(e + 8);
+    squash(e + 519);
+    idle(30);
+    expect_read(ADDRESS_RESTORE_LAST, 4);
+    for (int b = 0; b < 16; b++) nexts[b] = probe_address[b] + 46'd1152;
+    expect_probes(probe_pc, nexts, 0, "probe");
+    case_end("walk stopping at a retired record that reads younger than the squash, in one bank and in all");
+
+    // Bank 7 logs one record at E + 1 and sits idle. A retire at E + 3 reaches the newest record, and one at
+    // E + 514 follows in the next cycle, after which E + 1 reads younger again. The log must already be empty,
+    // so the squash at E + 514 undoes nothing. The gaps move the retires across the retire scan's two phases.
+    case_begin("E12");
+    for (int gap = 6; gap < 10; gap++) begin
+      settle();
+      pc[0] = pc_of(7, 100 + gap, 13'h0E7B);
+      address[0] = fresh_address();
+      train_entry(pc[0], address[0]);
+      settle();
+      e = epoch_now;
+      epoch_now = e + 1;
+      put(0, address[0] + 46'd1024, pc[0]);
+      tick();
+      idle(gap);
+      retire(e + 3);
+      tick();
+      retire(e + 514);
+      epoch_now = e + 514;
+      idle(10);
+      squash(e + 514);
+      idle(30);
+      expect_read(ADDRESS_RESTORE_LAST, 3);
+      expect_entries('{pc[0]}, '{address[0] + 46'd1152}, '{0}, "entry");
+    end
+    case_end("retires at E + 3 and E + 514 in consecutive cycles after a lone record at E + 1, then a squash at E + 514");
   endtask
 
   // 10. retire lag, overwrites and retire held during a walk
@@ -1930,6 +2634,8 @@
     idle(700);
     quiet_down(30);
     read_counters();
+    retire_cases();
+    read_counters();
   endtask
 
   task automatic finish_run();
@@ -2032,9 +2738,6 @@
     retire_start = 0;
     epoch_step_percent = 25;
     for (int c = 0; c < 1024; c++) epoch_at[c] = 50;
-    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
-    last_squash_cycle = -1000;
-    last_squash_epoch = 0;
     last_record_epoch = -1;
     retire_before = retired;
     retire_seen = 0;
