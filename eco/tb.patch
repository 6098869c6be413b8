--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -306,6 +306,11 @@
   bit record_accepts;
   int accept_cycles [4][$];
 
+  // Bytes that each row slot of a bank last carried to the L2, by bank and txnid[5:0]
+  logic [255:0] slot_data [int];
+  logic [31:0] slot_known [int];
+  int stale_writes = 0;
+
   // L1 agents
   int inv_mode [4];
   int inv_p [4];
@@ -705,6 +710,50 @@
     end
   endfunction
 
+  // Every byte whose enable is low must be zero, one message a write
+  function automatic void check_disabled_bytes(int w);
+    int first;
+    int count;
+    first = -1;
+    count = 0;
+    for (int i = 0; i < 32; i++) begin
+      if (l2_wr_be[w][i] === 1'b0 && l2_wr_data[w][8 * i +: 8] !== 8'h00) begin
+        first = (first < 0) ? i : first;
+        count++;
+      end
+    end
+    if (count > 0) begin
+      model.fail($sformatf("l2_wr%0d row %h byte %0d is %h with its enable low, %0d disabled bytes are not zero",
+                           w, l2_wr_addr[w], first, l2_wr_data[w][8 * first +: 8], count));
+    end
+  endfunction
+
+  // Count a write whose disabled bytes lie over non-zero bytes that its row slot carried before.
+  // The data macros write only enabled bytes, so release 1.1 sent those bytes again in the disabled lanes.
+  function automatic void note_slot_bytes(int w);
+    int slot;
+    logic [31:0] known;
+    logic [255:0] data;
+    bit stale;
+    slot = int'(l2_wr_addr[w][2:1]) * 64 + int'(l2_wr_txnid[w][5:0]);
+    known = slot_known.exists(slot) ? slot_known[slot] : '0;
+    data = slot_data.exists(slot) ? slot_data[slot] : '0;
+    stale = 0;
+    for (int i = 0; i < 32; i++) begin
+      if (l2_wr_be[w][i] === 1'b1) begin
+        known[i] = 1'b1;
+        data[8 * i +: 8] = l2_wr_data[w][8 * i +: 8];
+      end else if (known[i] && data[8 * i +: 8] !== 8'h00) begin
+        stale = 1;
+      end
+    end
+    slot_known[slot] = known;
+    slot_data[slot] = data;
+    if (stale) begin
+      stale_writes++;
+    end
+  endfunction
+
   function automatic void monitor_l2_writes();
     logic [41:0] line;
     completion_t entry;
@@ -729,6 +778,8 @@
           if (now >= trace_from && now <= trace_to) begin
             $display("TRACE %0d l2_wr%0d row %h be %h txnid %h", now, w, l2_wr_addr[w], l2_wr_be[w], l2_wr_txnid[w]);
           end
+          check_disabled_bytes(w);
+          note_slot_bytes(w);
           model.write_accepted(w, l2_wr_txnid[w]);
           entry.txnid = l2_wr_txnid[w];
           entry.due = now + random.between(l2_latency_min, l2_latency_max);
@@ -2847,6 +2898,179 @@
     reg_expect(EPOCH, -1, ((epochs_closed & 15) << 4) | (epochs_closed & 15));
   endtask
 
+  // Stale bytes in the row slots: whole lines drained, then a few bytes of other lines in the same slots
+  function automatic logic [127:0] nonzero_data();
+    logic [127:0] data;
+    data = random_data();
+    for (int i = 0; i < 16; i++) begin
+      if (data[8 * i +: 8] == 8'h00) begin
+        data[8 * i +: 8] = 8'h5A;
+      end
+    end
+    return data;
+  endfunction
+
+  task automatic push_nonzero(int core, logic [41:0] line, logic [15:0] enables);
+    core_op_t item;
+    item.op = STORE;
+    item.addr = address_for(core, line);
+    item.data = nonzero_data();
+    item.be = enables;
+    item.bound = 0;
+    core_queue[core].push_back(item);
+  endtask
+
+  task automatic fill_line_nonzero(logic [41:0] line);
+    for (int c = 0; c < 4; c++) begin
+      push_nonzero(c, line, 16'hFFFF);
+    end
+  endtask
+
+  // Store two bytes of one segment, so that its row drains with 30 bytes disabled
+  task automatic store_two_bytes(logic [41:0] line, int segment, int position);
+    push_nonzero(owner_of(line, segment), line, 16'(16'h0003 << position));
+  endtask
+
+  function automatic int entry_of(logic [41:0] line);
+    return write_txnid.exists(line) ? (write_txnid[line] / 2) % 32 : -1;
+  endfunction
+
+  task automatic test_stale_lanes();
+    logic [41:0] whole [4][$];
+    logic [41:0] partial [4][$];
+    int stale_start;
+    int first_store;
+    int first_write;
+
+    $display("PHASE stale_lanes: whole lines drained, then two bytes of a new line in each of their row slots");
+    set_drain_limits(63, 255, 255);
+    write_txnid.delete();
+    log_writes = 1;
+    for (int w = 0; w < 2; w++) begin
+      l2_ready_mode[w] = RANDOM;
+      l2_ready_p[w] = 500;
+    end
+
+    // Fill entries 0 to 3 of every bank, one line a bank at a time, and drain them
+    for (int i = 0; i < 4; i++) begin
+      for (int b = 0; b < 4; b++) begin
+        whole[b].push_back(fresh_line(b));
+        fill_line_nonzero(whole[b][i]);
+      end
+      wait_cores();
+    end
+    barrier(0);
+    wait_quiet();
+    tick(20);
+
+    // Reuse the freed entries in the same order, each time in another row and half
+    stale_start = stale_writes;
+    for (int i = 0; i < 4; i++) begin
+      for (int b = 0; b < 4; b++) begin
+        partial[b].push_back(fresh_line(b));
+        store_two_bytes(partial[b][i], (i + b) & 3, (5 * i + 3 * b) % 15);
+      end
+      wait_cores();
+    end
+    barrier(0);
+    wait_quiet();
+    log_writes = 0;
+    for (int b = 0; b < 4; b++) begin
+      foreach (partial[b][i]) begin
+        if (entry_of(partial[b][i]) < 0 || entry_of(partial[b][i]) != entry_of(whole[b][i])) begin
+          model.fail($sformatf("testbench: line %h of bank %0d was written from entry %0d, not from entry %0d of line %h",
+                               partial[b][i], b, entry_of(partial[b][i]), entry_of(whole[b][i]), whole[b][i]));
+        end
+      end
+    end
+    $display("STEP %0d of 16 partial rows written over the bytes of a whole line", stale_writes - stale_start);
+    if (stale_writes - stale_start != 16) begin
+      model.fail($sformatf("testbench: %0d of 16 partial rows were written over stale bytes", stale_writes - stale_start));
+    end
+
+    $display("PHASE stale_lanes: lines held at a core reset, then two bytes of new lines in its first cycles");
+    for (int w = 0; w < 2; w++) begin
+      l2_ready_mode[w] = ALWAYS;
+    end
+    set_drain_limits(63, 255, 255);
+    for (int i = 0; i < 4; i++) begin
+      for (int b = 0; b < 4; b++) begin
+        fill_line_nonzero(fresh_line(b));
+      end
+      wait_cores();
+    end
+
+    // Send banks 0 and 2 to the L2 and leave banks 1 and 3 waiting behind a held channel
+    l2_ready_mode[1] = HOLD;
+    barrier(0);
+    wait_cores();
+    tick(60);
+    if (l2_wr_valid[1] !== 1'b1) begin
+      model.fail("testbench: l2_wr1 holds no write at the reset");
+    end
+
+    // Queue the stores during the reset, so that the ports take them as soon as they are ready
+    stale_start = stale_writes;
+    for (int b = 0; b < 4; b++) begin
+      partial[b].delete();
+      for (int i = 0; i < 4; i++) begin
+        partial[b].push_back(fresh_line(b));
+        track_first_valid[partial[b][i]] = -1;
+      end
+    end
+    for (int c = 0; c < 4; c++) begin
+      accept_cycles[c].delete();
+    end
+    write_txnid.delete();
+    log_writes = 1;
+    fork
+      core_reset(10);
+      begin
+        tick(4);
+        l2_ready_mode[1] = ALWAYS;
+        record_accepts = 1;
+        for (int i = 0; i < 4; i++) begin
+          for (int b = 0; b < 4; b++) begin
+            store_two_bytes(partial[b][i], (i + b + 1) & 3, (7 * i + 5 * b) % 15);
+          end
+        end
+        wait_cores();
+        barrier(0);
+      end
+    join
+    wait_quiet();
+    log_writes = 0;
+    record_accepts = 0;
+
+    // Confirm the slots and the timing after the reset
+    first_store = 1 << 30;
+    for (int c = 0; c < 4; c++) begin
+      foreach (accept_cycles[c][n]) begin
+        first_store = (accept_cycles[c][n] < first_store) ? accept_cycles[c][n] : first_store;
+      end
+    end
+    first_write = 1 << 30;
+    for (int b = 0; b < 4; b++) begin
+      foreach (partial[b][i]) begin
+        if (entry_of(partial[b][i]) < 0 || entry_of(partial[b][i]) > 3) begin
+          model.fail($sformatf("testbench: line %h of bank %0d was written from entry %0d after the reset, not from 0 to 3",
+                               partial[b][i], b, entry_of(partial[b][i])));
+        end
+        if (track_first_valid[partial[b][i]] >= 0 && track_first_valid[partial[b][i]] < first_write) begin
+          first_write = track_first_valid[partial[b][i]];
+        end
+      end
+    end
+    $display("STEP first store %0d cycles and first L2 write %0d cycles after the reset ended",
+             first_store - core_reset_end_cycle, first_write - core_reset_end_cycle);
+    $display("STEP %0d of 16 partial rows written over the bytes of lines from before the reset", stale_writes - stale_start);
+    if (stale_writes - stale_start != 16) begin
+      model.fail($sformatf("testbench: %0d of 16 partial rows after the reset were written over stale bytes",
+                           stale_writes - stale_start));
+    end
+    $display("FIGURE stale_lane_writes %0d", stale_writes);
+  endtask
+
   // Random mixed traffic with random drain controls
   task automatic test_random(bit with_resets);
     int tag;
@@ -2910,6 +3134,7 @@
              now, stores_total, rows_total, snoops_total, acquires_total, log_model.lines_sent, log_model.alls_sent,
              log_model.dones_sent);
     $display("STEP slowest store to the L2: %0d cycles", model.worst_latency);
+    $display("STEP %0d writes with disabled bytes over bytes that their row slot carried before", stale_writes);
     $display("FIGURE cycles %0d", now);
     if (model.errors == 0) begin
       $display("BENCH PASS");
@@ -2983,8 +3208,13 @@
       "snoops": test_snoops();
       "entries": test_entries();
       "regs": test_regs();
-      "core_reset": test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        wait_quiet(2000);
+        test_stale_lanes();
+      end
       "cfg_reset": test_cfg_reset();
+      "stale_lanes": test_stale_lanes();
       "random": test_random(0);
       "random_resets": test_random(1);
       default: model.fail($sformatf("unknown test %s", test_name));
