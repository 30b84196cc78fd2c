diff --git a/a/rtl/top/credit_return.sv b/b/rtl/top/credit_return.sv
index 1679e2c..fb44848 100644
--- a/a/rtl/top/credit_return.sv
+++ b/b/rtl/top/credit_return.sv
@@ -170,6 +170,8 @@ module credit_return
   // ==========================================================================
   // Drop counters, one record per cycle at the merge
   // ==========================================================================
+  // Each counter stops at 0xFFFF, so that a count read after many drops is a
+  // lower bound and never a wrapped small value.
 
   logic [2:0] counted_cause;
   logic       counted;
@@ -190,11 +192,11 @@ module credit_return
     if (!rst_n) begin
       drop_counter <= '0;
     end else begin
-      if (hec_drop) begin
+      if (hec_drop && drop_counter[CAUSE_HEC] != '1) begin
         drop_counter[CAUSE_HEC] <= drop_counter[CAUSE_HEC] + 16'd1;
       end
       for (int cause = 1; cause < 7; cause++) begin
-        if (counted && counted_cause == cause[2:0]) begin
+        if (counted && counted_cause == cause[2:0] && drop_counter[cause] != '1) begin
           drop_counter[cause] <= drop_counter[cause] + 16'd1;
         end
       end
