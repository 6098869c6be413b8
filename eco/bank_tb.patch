--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -33,6 +33,7 @@
   localparam int ALWAYS = 0;
   localparam int RANDOM = 1;
   localparam int HOLD = 2;
+  localparam int PERIODIC = 3;
 
   // Run options
   string test_name;
@@ -1023,10 +1024,12 @@
     end
   endfunction
 
-  function automatic bit draw_ready(int mode, int per_1024);
+  // Take the setting as a chance per 1024 for RANDOM and as a period in cycles for PERIODIC
+  function automatic bit draw_ready(int mode, int setting);
     case (mode)
       ALWAYS: return 1'b1;
-      RANDOM: return random.chance(per_1024);
+      RANDOM: return random.chance(setting);
+      PERIODIC: return now % setting == 0;
       default: return 1'b0;
     endcase
   endfunction
@@ -3254,6 +3257,224 @@
     reg_expect(AGE_LIMIT, AGE_LIMIT_RESET);
   endtask
 
+  // Two-row line behind a slow L2
+  task automatic two_rows_behind_stream(int period);
+    logic [41:0] line;
+    int start;
+    int limit;
+    int stored;
+    int logged;
+    int elapsed;
+    int ahead;
+    logic [41:0] stream [$];
+    logic [41:0] next_line;
+    int waited;
+    int longest;
+    int late;
+
+    $display("PHASE drain_order: l2_wr0_ready in one cycle of %0d, one-row lines of core 0 stream into bank 0",
+             period);
+    line = fresh_line(0);
+    track_first_valid[line] = -1;
+    bank_write_log[0].delete();
+    log_writes = 1;
+    for (int c = 0; c < 4; c++) begin
+      accept_cycles[c].delete();
+    end
+    stored = -1;
+    logged = 0;
+    stream.delete();
+    record_accepts = 1;
+
+    // Allow 48 periods. The line can wait for the 32 lines in bank 0 and the 12 stores of core 0 that reach
+    // the bank before it, one row a period each, and then for its two credits and the pick to port latency.
+    limit = 48 * period;
+
+    // Open channel 0 in one cycle of the period and return completions 4 to 12 cycles after each write
+    l2_ready_mode[0] = PERIODIC;
+    l2_ready_p[0] = period;
+    l2_ready_mode[1] = ALWAYS;
+    l2_latency_min = 4;
+    l2_latency_max = 12;
+    l2_hold_banks = 0;
+
+    // Offer a store of core 0 in every cycle, and both rows of the line from core 1 after 100 cycles
+    start = now;
+    while (now - start < 1500) begin
+      if (core_queue[0].size() == 0) begin
+        next_line = fresh_line(0);
+        track_first_valid[next_line] = -1;
+        stream.push_back(next_line);
+        push_op(0, STORE, {next_line, 1'(random.below(2)), 5'b00000}, 16'h00FF, 0);
+      end
+      if (now - start == 100) begin
+        push_op(1, STORE, {line, 6'b000000}, 16'h0FF0, 0);
+        push_op(1, STORE, {line, 6'b100000}, 16'hF00F, 0);
+      end
+      if (stored < 0 && accept_cycles[1].size() == 2) begin
+        stored = accept_cycles[1][1];
+        logged = bank_write_log[0].size();
+        $display("STEP cycle %0d: core 1 stored both rows of line %h, %0d and %0d cycles into the stream, %0d stores of bank 0 not completed",
+                 now, line, accept_cycles[1][0] - start, stored - start, model.bank_load(0));
+        if (stored - accept_cycles[1][0] != 1) begin
+          model.fail($sformatf("testbench: the two stores of line %h were accepted %0d cycles apart, not back to back",
+                               line, stored - accept_cycles[1][0]));
+        end
+        if (model.bank_load(0) < 32) begin
+          model.fail($sformatf("testbench: only %0d stores of bank 0 were not completed when line %h was stored, the bank was not full",
+                               model.bank_load(0), line));
+        end
+      end
+      tick(1);
+    end
+    $display("STEP cycle %0d: core 0 stops after %0d cycles", now, now - start);
+
+    // Wait for the line's first write, with channel 0 still slow
+    if (stored < 0) begin
+      model.fail($sformatf("testbench: core 1 did not store line %h within 1400 cycles", line));
+    end else begin
+      while (track_first_valid[line] < 0 && now - stored < 3000) begin
+        tick(1);
+      end
+      elapsed = track_first_valid[line] - stored;
+      if (track_first_valid[line] < 0) begin
+        model.fail($sformatf("line %h with two dirty rows was not written within %0d cycles of its second store, with l2_wr0_ready in one cycle of %0d the bound is %0d",
+                             line, now - stored, period, limit));
+      end else begin
+        // Count the rows of bank 0 that the L2 took first
+        tick(4 * period);
+        ahead = first_write(0, line) - logged;
+        $display("STEP line %h first written %0d cycles after its second store, behind %0d rows of bank 0, bound %0d",
+                 line, elapsed, ahead, limit);
+        if (elapsed > limit) begin
+          model.fail($sformatf("line %h with two dirty rows was first written %0d cycles after its second store, behind %0d rows of bank 0, with l2_wr0_ready in one cycle of %0d the bound is %0d",
+                               line, elapsed, ahead, period, limit));
+        end
+      end
+    end
+
+    // Open the channel and drain the bank
+    l2_ready_mode[0] = ALWAYS;
+    wait_quiet();
+    record_accepts = 0;
+    log_writes = 0;
+
+    // Hold every one-row line of the stream to the same bound, which oldest-first picks give it too
+    longest = 0;
+    late = 0;
+    if (accept_cycles[0].size() != stream.size()) begin
+      model.fail($sformatf("testbench: core 0 pushed %0d stores and %0d were accepted", stream.size(),
+                           accept_cycles[0].size()));
+    end
+    foreach (stream[n]) begin
+      if (n >= accept_cycles[0].size()) begin
+        break;
+      end
+      if (track_first_valid[stream[n]] < 0) begin
+        late++;
+        continue;
+      end
+      waited = track_first_valid[stream[n]] - accept_cycles[0][n];
+      longest = (waited > longest) ? waited : longest;
+      late += (waited > limit) ? 1 : 0;
+    end
+    $display("STEP %0d one-row lines of core 0 first written at most %0d cycles after their store, bound %0d",
+             accept_cycles[0].size(), longest, limit);
+    if (late > 0) begin
+      model.fail($sformatf("%0d one-row lines of bank 0 were first written later than %0d cycles after their store, the latest after %0d, with l2_wr0_ready in one cycle of %0d",
+                           late, limit, longest, period));
+    end
+  endtask
+
+  // Path k of Walecki's zigzag over the 32 entries: k, k+1, k-1, k+2, k-2, ... k+16, or its reverse.
+  // The 16 paths hold every pair of entries side by side once, so the 32 orders hold each pair side by
+  // side once in each direction.
+  function automatic void zigzag(int start, bit reverse, output int order [32]);
+    int path [32];
+    path[0] = start;
+    for (int n = 1; n < 32; n++) begin
+      path[n] = (n % 2 == 1) ? (start + (n + 1) / 2) % 32 : (start - n / 2 + 32) % 32;
+    end
+    for (int n = 0; n < 32; n++) begin
+      order[n] = reverse ? path[31 - n] : path[n];
+    end
+  endfunction
+
+  // Allocate bank 0's entries in a chosen order and see them drain in that order
+  task automatic age_order_round(int order [32], int shift);
+    logic [41:0] first [32];
+    logic [41:0] second [32];
+    int start;
+    int misplaced;
+
+    // Fill the entries in index order and hold every completion, so that each entry stays taken
+    for (int e = 0; e < 32; e++) begin
+      first[e] = fresh_line(0);
+      l2_hold_line[longint'(first[e])] = 1;
+      store_to(2, first[e], 16'h00FF);
+    end
+    barrier(2);
+    wait_cores();
+    start = now;
+    for (int e = 0; e < 32; e++) begin
+      while (writes_outstanding(first[e]) == 0 && now - start < 2000) begin
+        tick(1);
+      end
+    end
+
+    // Free one entry at a time in the chosen order, and give it a new line of the next epoch at once
+    for (int k = 0; k < 32; k++) begin
+      l2_hold_line.delete(longint'(first[order[k]]));
+      start = now;
+      while (writes_outstanding(first[order[k]]) > 0 && now - start < 500) begin
+        tick(1);
+      end
+      tick(4);
+      second[k] = fresh_line(0);
+      track_first_valid[second[k]] = -1;
+      store_to(2, second[k], 16'h00FF);
+      wait_cores();
+      tick(8);
+    end
+
+    // Close the epoch, a cycle later in every other round, and drain it oldest first
+    tick(shift);
+    barrier(2);
+    wait_quiet();
+    misplaced = 0;
+    for (int k = 1; k < 32; k++) begin
+      if (track_first_valid[second[k]] < 0 || track_first_valid[second[k]] < track_first_valid[second[k - 1]]) begin
+        misplaced++;
+      end
+    end
+    if (misplaced > 0) begin
+      model.fail($sformatf("bank 0 wrote %0d of 32 lines out of their allocation order, entries allocated as %p", misplaced, order));
+    end
+  endtask
+
+  // Every pair of entries side by side in age, in both directions, in both cycle parities
+  task automatic test_age_order();
+    int order [32];
+    $display("PHASE age_order: WATERMARK 63, AGE_LIMIT 255, IDLE_LIMIT 255, 64 allocation orders of bank 0");
+    set_drain_limits(63, 255, 255);
+    for (int round = 0; round < 64; round++) begin
+      zigzag(round % 16, round / 16 % 2 == 1, order);
+      age_order_round(order, round / 32);
+    end
+    $display("STEP cycle %0d: 64 allocation orders of bank 0 drained in order", now);
+    set_drain_limits(24, AGE_LIMIT_RESET, 64);
+  endtask
+
+  // Drain order of a full bank with AGE_LIMIT 1
+  task automatic test_drain_order();
+    $display("PHASE drain_order: WATERMARK 63, AGE_LIMIT 1, IDLE_LIMIT 255");
+    set_drain_limits(63, 1, 255);
+    two_rows_behind_stream(3);
+    tick(20);
+    two_rows_behind_stream(4);
+    set_drain_limits(24, AGE_LIMIT_RESET, 64);
+  endtask
+
   // Random mixed traffic with random drain controls
   task automatic test_random(bit with_resets);
     int tag;
@@ -3389,7 +3610,13 @@
       "epochs": test_epochs();
       "conflicts": test_conflicts();
       "snoops": test_snoops();
-      "entries": test_entries();
+      "entries": begin
+        test_entries();
+        wait_quiet(2000);
+        test_drain_order();
+        wait_quiet(2000);
+        test_age_order();
+      end
       "regs": begin
         test_regs();
         wait_quiet(2000);
@@ -3403,6 +3630,8 @@
       "cfg_reset": test_cfg_reset();
       "stale_lanes": test_stale_lanes();
       "age_reset": test_age_reset();
+      "drain_order": test_drain_order();
+      "age_order": test_age_order();
       "random": test_random(0);
       "random_resets": test_random(1);
       default: model.fail($sformatf("unknown test %s", test_name));
