--- a/model/prescreen_model.sv
+++ b/model/prescreen_model.sv
@@ -180,13 +180,15 @@
   endfunction
 
   // CLASS AND VERDICT
+  // Revision 2 tests the repeat count ahead of h0, so a block that reaches
+  // rep_fast is never bypassed.
   function automatic logic [1:0] classify(stats_t stats, thresh_t set);
-    if (stats.h0 >= set.h0_bypass) begin
-      return CLASS_BYPASS;
-    end
     if (stats.repeats >= set.rep_fast) begin
       return CLASS_FAST;
     end
+    if (stats.h0 >= set.h0_bypass) begin
+      return CLASS_BYPASS;
+    end
     if (stats.h1 < set.h1_strong) begin
       return CLASS_STRONG;
     end
