deliberate test bug: the hold drops bit 0 of accumulator row 0 in every cycle, so each conversion loses it
--- a/rtl/msu_slice.sv
+++ b/rtl/msu_slice.sv
@@ -143,7 +143,8 @@
   end
 
   // hold the conversion's accumulator inputs at 0 between conversions
-  assign held_acc[0] = acc[0] & {DIGIT{convert_enable}};
+  assign held_acc[0][DIGIT-1:1] = acc[0][DIGIT-1:1] & {(DIGIT-1){convert_enable}};
+  assign held_acc[0][0] = 1'b0;
   assign held_acc[1] = acc[1] & {DIGIT{convert_enable}};
   assign held_overlap[0] = overlap[0] & {OVERLAP_BITS{convert_enable}};
   assign held_overlap[1] = overlap[1] & {OVERLAP_BITS{convert_enable}};
