deliberate test bug: the branch gate and the conversion hold are enabled in every cycle
--- a/rtl/msu_slice.sv
+++ b/rtl/msu_slice.sv
@@ -119,7 +119,7 @@
   // open the table's clock branch only for a write to this slice
   msu_clock_gate u_table_gate (
     .clk(clk),
-    .enable(table_write),
+    .enable(1'b1),
     .test_enable(scan_en),
     .gated_clk(table_clk)
   );
@@ -144,11 +144,11 @@
   end
 
   // hold the conversion inputs at 0 between conversions
-  assign held_acc[0] = acc[0] & {DIGIT{convert_enable}};
-  assign held_acc[1] = acc[1] & {DIGIT{convert_enable}};
-  assign held_overlap[0] = overlap[0] & {OVERLAP_BITS{convert_enable}};
-  assign held_overlap[1] = overlap[1] & {OVERLAP_BITS{convert_enable}};
-  assign held_fold_index = overflow[FINAL_FOLD_BITS-1:0] & {FINAL_FOLD_BITS{convert_enable}};
+  assign held_acc[0] = acc[0] & {DIGIT{1'b1}};
+  assign held_acc[1] = acc[1] & {DIGIT{1'b1}};
+  assign held_overlap[0] = overlap[0] & {OVERLAP_BITS{1'b1}};
+  assign held_overlap[1] = overlap[1] & {OVERLAP_BITS{1'b1}};
+  assign held_fold_index = overflow[FINAL_FOLD_BITS-1:0] & {FINAL_FOLD_BITS{1'b1}};
 
   // convert into this coefficient, with the low part of the slice below
   msu_conversion u_conversion (
