deliberate test bug: every slice's branch gate and slice 1's hold are enabled in every cycle
--- a/rtl/msu_slice.sv
+++ b/rtl/msu_slice.sv
@@ -118,7 +118,7 @@
   // open the table's clock branch only for a write to this slice
   msu_clock_gate u_table_gate (
     .clk(clk),
-    .enable(table_write),
+    .enable(1'b1),
     .test_enable(scan_en),
     .gated_clk(table_clk)
   );
--- a/rtl/msu_tile.sv
+++ b/rtl/msu_tile.sv
@@ -76,7 +76,7 @@
 
   // Enable slice 0's conversion in every cycle. Its low sum drives convert_out, whose path has
   // no room at SS for the hold gate.
-  assign slice_convert_enable = {convert_enable, 1'b1};
+  assign slice_convert_enable = {convert_enable[SLICES-1:2], 1'b1, 1'b1};
 
   // load the overflow copy
   msu_clock_gate u_overflow_gate (
