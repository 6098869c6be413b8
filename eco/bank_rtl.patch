--- a/rtl/wcb_bank_drain.sv
+++ b/rtl/wcb_bank_drain.sv
@@ -67,6 +67,7 @@
   logic [ENTRIES-1:0]           eligible_urgent;
   logic [ENTRIES-1:0]           affordable;
   logic [ENTRIES-1:0]           candidates;
+  logic [ENTRIES-1:0]           oldest;
   logic                         any_urgent;
   logic                         picked;
   logic [1:0]                   picked_rows;
@@ -130,11 +131,12 @@
     end
   end
 
-  // Pick urgent entries first, then the oldest
+  // Choose urgent entries first, then the oldest, and pick the chosen entry once the bank holds a
+  // credit for each of its dirty rows. No other entry is picked while it waits.
   for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
     assign eligible[i] = is_open[i] && in_drain_epoch[i];
     assign eligible_urgent[i] = eligible[i] && urgent[i];
-    assign affordable[i] = eligible[i] && (credit_two || (credit_one && !(&dirty[i])));
+    assign affordable[i] = credit_two || (credit_one && !(&dirty[i]));
   end
 
   assign any_urgent = |eligible_urgent;
@@ -143,9 +145,9 @@
     if (d1_active) begin
       candidates = '0;
     end else if (any_urgent) begin
-      candidates = affordable & urgent;
+      candidates = eligible_urgent;
     end else if (!drain_open || drain_ready) begin
-      candidates = affordable;
+      candidates = eligible;
     end else begin
       candidates = '0;
     end
@@ -158,10 +160,11 @@
     .alloc_valid  (b2_valid && b2_alloc),
     .alloc_onehot (b2_onehot),
     .candidates   (candidates),
-    .oldest       (pick)
+    .oldest       (oldest)
   );
 
-  assign picked = |candidates;
+  assign pick = oldest & affordable;
+  assign picked = |pick;
 
   always_comb begin
     picked_rows = 2'b00;
