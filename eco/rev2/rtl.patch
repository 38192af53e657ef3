--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -65,15 +65,18 @@
     end
   end
 
-  // E13, CLASS
+  // E13, CLASS, REVISION 2
+  // A sample whose repeat count reaches rep_fast gets fast LZ even where h0
+  // reaches h0_bypass. Bit 1 is as in revision 1, and bit 0 is revision 1's
+  // bit 0 OR (repeats >= rep_fast).
 
   logic [1:0] class_code;
 
   always_comb begin
-    if (h0 >= est_h0_bypass)
-      class_code = 2'd0;
-    else if (est_repeats >= est_rep_fast)
+    if (est_repeats >= est_rep_fast)
       class_code = 2'd1;
+    else if (h0 >= est_h0_bypass)
+      class_code = 2'd0;
     else if (h1 < est_h1_strong)
       class_code = 2'd2;
     else
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -33,7 +33,8 @@
   input  logic         core_active_async
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0108;
+  // Revision 2: ID.version reads 2.
+  localparam logic [31:0] ID_VALUE = 32'h5053_0208;
 
   localparam logic [9:0] WORD_ID           = 10'd0;
   localparam logic [9:0] WORD_THRESH       = 10'd1;
