--- a/rtl/wcb_l2_arbiter.sv
+++ b/rtl/wcb_l2_arbiter.sv
@@ -154,9 +154,23 @@
     .gated_clk   (out_clk)
   );
 
+  // Zero the disabled byte lanes (release 1.2): each data byte is loaded through a mask of the
+  // byte enable that is loaded with it, so the register never holds a byte whose enable is low. The
+  // clock gate opens during reset too, so no stale byte survives one.
+  logic [ROW_W-1:0]      chosen;
+  logic [255:0]          lane_mask;
+
+  assign chosen = candidate[pick];
+
+  for (genvar b = 0; b < 32; b++) begin : g_lane
+    assign lane_mask[8 * b +: 8] = {8{chosen[b]}};
+  end
+
   always_ff @(posedge out_clk) begin
     out_side <= pick;
-    {out_tag, out_row, out_entry, l2_wr_data, l2_wr_be} <= candidate[pick];
+    {out_tag, out_row, out_entry} <= chosen[ROW_W-1:288];
+    l2_wr_data <= chosen[287:32] & lane_mask;
+    l2_wr_be <= chosen[31:0];
   end
 
   assign l2_wr_valid = out_valid && rst_sync_n;
