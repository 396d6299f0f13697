Power change of release 1.4: release 1.3's branch clock gates and conversion
hold, with slice 0's conversion held as well, for a re-implemented tile.

Release 1.3 carried its patch (eco/power.patch) into release 1.2's routed
layouts and reached 52.98 mW at TT, 6.1% below release 1.2's 56.39 mW where
8% was the target, with slices 1 and 2 held. The conversion and operand copy
group fell from 7.27 to 5.91 mW at TT; what the group still draws between
conversions is mostly slice 0's conversion, whose inputs change every cycle.
Without slice 0 about 0.3 mW more is within reach, short of the 51.88 mW
target.

This patch is release 1.3's with one change: every slice's conversion is
held, slice 0's too. The tile registers a copy of the convert bit for each
slice (convert_enable[SLICES-1:0]) and ANDs each slice's accumulator rows and
overlaps with it. The value and the operand copy load the result only when
that bit is set, so every register keeps its next-state function. Slice 0's
low sum is the tile's convert_out. Outside the conversion cycle it keeps only
the part from the unheld fold index and table entries, which changes when the
overflow copy or a table entry is loaded, so it differs from release 1.2's
there. Slice 2 of the tile below reads it only in the conversion cycle, when
its own convert bit is set as well, so every register and every output of the
unit keeps its release 1.2 function.

Release 1.3 left slice 0 unheld because in its frozen placement the hold
gate cost 34 ps at SS on the path to convert_out. Release 1.4 places the tile
again from this patch, so that the gates sit beside their loads, and takes
the split of the conversion budget between convert_out and convert_in from
the re-implemented tile's own paths where the 500 ps of the low-sum side do
not hold.

The branch gate of each slice (u_table_gate) is as in release 1.3: enabled by
the tile's slice_write for that slice, with scan_en as its test enable, and
the slice's 26 entry gates take its gated clock (table_clk). The fold index
and the top's coefficient-47 conversion stay unheld, for release 1.3's
reasons (the fold AND is shared with the accumulate tree; the top's
conversion draws 0.0011 mW at TT).

Make applies the patch to a copy of rtl/ in build/respin/rtl/ with
patch -p1 -d build/respin.

--- a/rtl/msu_slice.sv
+++ b/rtl/msu_slice.sv
@@ -9,7 +9,9 @@
   input  logic [OVERFLOW_BITS-1:0]            overflow,
   input  logic [COEFF_BITS-1:0]               setup_data,
   input  logic                                value_write,
+  input  logic                                table_write,
   input  logic [TABLE_ENTRIES-1:0]            entry_write,
+  input  logic                                convert_enable,
   input  logic [COEFF_BITS-1:0]               operand_above,
   output logic [COEFF_BITS-1:0]               operand,
   input  logic [1:0][DIGIT-1:0]               acc_above,
@@ -31,10 +33,14 @@
   logic [1:0][DIGIT-1:0]               acc_next;
   logic [1:0][OVERLAP_BITS-1:0]        overlap_next;
 
+  logic [1:0][DIGIT-1:0]               held_acc;
+  logic [1:0][OVERLAP_BITS-1:0]        held_overlap;
+
   logic value_clk;
   logic operand_clk;
   logic product_clk;
   logic acc_clk;
+  logic table_clk;
 
   // load the value from conversion or setup
   msu_clock_gate u_value_gate (
@@ -109,13 +115,21 @@
     overlap <= overlap_next;
   end
 
+  // open the table's clock branch only for a write to this slice
+  msu_clock_gate u_table_gate (
+    .clk(clk),
+    .enable(table_write),
+    .test_enable(scan_en),
+    .gated_clk(table_clk)
+  );
+
   // write the table slice, one gate per entry
   for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : table_entry
     logic             entry_clk;
     logic [DIGIT-1:0] entry_value;
 
     msu_clock_gate u_entry_gate (
-      .clk(clk),
+      .clk(table_clk),
       .enable(entry_write[entry]),
       .test_enable(scan_en),
       .gated_clk(entry_clk)
@@ -128,10 +142,16 @@
     assign entries[entry] = entry_value;
   end
 
+  // hold the conversion's accumulator inputs at 0 between conversions
+  assign held_acc[0] = acc[0] & {DIGIT{convert_enable}};
+  assign held_acc[1] = acc[1] & {DIGIT{convert_enable}};
+  assign held_overlap[0] = overlap[0] & {OVERLAP_BITS{convert_enable}};
+  assign held_overlap[1] = overlap[1] & {OVERLAP_BITS{convert_enable}};
+
   // convert into this coefficient, with the low part of the slice below
   msu_conversion u_conversion (
-    .acc(acc),
-    .overlap(overlap),
+    .acc(held_acc),
+    .overlap(held_overlap),
     .fold_index(overflow[FINAL_FOLD_BITS-1:0]),
     .entries(entries[FINAL_FOLD_BITS-1:0]),
     .low_below(convert_below),
--- a/rtl/msu_tile.sv
+++ b/rtl/msu_tile.sv
@@ -44,6 +44,8 @@
 
   logic [SLICES-1:0]                    value_write;
   logic [SLICES-1:0][TABLE_ENTRIES-1:0] entry_write;
+  logic [SLICES-1:0]                    table_write;
+  logic [SLICES-1:0]                    convert_enable;
 
   logic [SLICES-1:0][COEFF_BITS-1:0]          operand_above;
   logic [SLICES-1:0][COEFF_BITS-1:0]          operand;
@@ -66,6 +68,11 @@
     setup_q <= setup_in;
   end
 
+  // copy the convert bit for the hold in each slice
+  always_ff @(posedge clk) begin
+    convert_enable <= {SLICES{control_in[CTRL_CONVERT]}};
+  end
+
   // load the overflow copy
   msu_clock_gate u_overflow_gate (
     .clk(clk),
@@ -101,6 +108,7 @@
   for (genvar s = 0; s < SLICES; s++) begin : select
     logic slice_write;
     assign slice_write = setup_local && setup_distance == DISTANCE_BITS'(SLICES - 1 - s);
+    assign table_write[s] = slice_write;
     assign value_write[s] = slice_write && setup_target == TARGET_VALUE;
     for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : entry_select
       assign entry_write[s][entry] = slice_write && setup_target == TARGET_BITS'(entry);
@@ -141,7 +149,9 @@
       .overflow(overflow),
       .setup_data(setup_data),
       .value_write(value_write[s]),
+      .table_write(table_write[s]),
       .entry_write(entry_write[s]),
+      .convert_enable(convert_enable[s]),
       .operand_above(operand_above[s]),
       .operand(operand[s]),
       .acc_above(acc_above[s]),
