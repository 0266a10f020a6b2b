--- a/rtl/zbs_seq.v
+++ b/rtl/zbs_seq.v
@@ -177,7 +177,13 @@
   wire        pass_drained = (phase == PHASE_DRAIN) & load_out_valid & (load_out_k == 6'd47);
   wire [63:0] pending_word = {16'd0, sp_pending};
 
-  assign sp_clear_valid = pass_copy;
+  // the holds on sp_ready and on late beats end with the last read group, at the end of cycle 146
+  wire        pass_last_read = pass_slot2 & (pass_k == 6'd47);
+
+  // the pending bit of k-1 is cleared in slot 0 of group k, two cycles after the pass read it; a write in the
+  // same cycle sets it (set wins), so a late beat written from cycle 147 keeps its bit for the next step,
+  // k = 47 among them, whose copy comes in cycle 149
+  assign sp_clear_valid = pass_operands;
   assign sp_clear_k = pass_k_previous;
 
   // iteration issue stage: one column a cycle, 17 rows
@@ -266,9 +272,11 @@
           end
         end
         PHASE_PASS: begin
+          if (pass_last_read) begin
+            sp_hold <= 1'b0;
+          end
           if (pass_end) begin
             phase <= PHASE_DRAIN;
-            sp_hold <= 1'b0;
           end
         end
         PHASE_DRAIN: begin
