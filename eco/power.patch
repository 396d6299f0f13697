Power ECO of release 1.3, a clock gate ahead of each slice's table entry gates
and a hold on the accumulator inputs of the conversion in slices 1 and 2.

The release 1.2 power breakdown at TT shows two wastes in every tile. The
clock tree ahead of the gates draws 0.30 mW, most of it to reach the clock
pins of the 78 table entry gates, which stay shut outside setup. The
conversion tree and adders draw 0.41 mW for a result that is loaded once a
squaring. Over sixteen tiles that is about 11 mW of the unit's 56.39 mW.

Each slice gets a branch gate (u_table_gate) that is enabled by the tile's
slice_write for that slice, with scan_en as its test enable, and its 26 entry
gates take the gated clock (table_clk). Every entry enable implies
slice_write, so every table flop keeps its next-state function.

In slices 1 and 2 the conversion's accumulator rows and overlaps are ANDed
with convert_enable, a copy of the tile's registered convert bit for each of
the two slices. The value and the operand copy load the result only when that
bit is set, so every register keeps its next-state function. Slice 0 and the
fold index are not held, as given below, and every output of the tile keeps
its release 1.2 function, convert_out included.

Slice 0's low sum is the tile's convert_out. On that path (accumulator rows
through the conversion to convert_out, 373 ps output budget, every cell
already SLVT) the hold gate costs 34 ps at SS. Threshold swaps could not
recover it within the leakage bound: 580 swaps raised the tile's leakage by
18.8% and still left the path 3 ps short. Slice 0's enable is therefore tied
to 1 in the tile.

The fold index changes once a pass, so holding it saves little. In the
synthesized tile the AND of each table entry with its fold bit is shared
between the accumulate tree and the conversion (4 x 22 gates a slice), and a
held fold index took 88 more gates a slice to split them. The conversion
takes overflow[FINAL_FOLD_BITS-1:0] as in release 1.2.

The top's coefficient-47 conversion draws 0.0011 mW at TT (logic_conversion
of the top in the release 1.2 power breakdown), so it gets no hold.

Make applies the patch to a copy of rtl/ in build/eco/rtl/ with
patch -p1 -d build/eco.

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
@@ -44,6 +44,9 @@
 
   logic [SLICES-1:0]                    value_write;
   logic [SLICES-1:0][TABLE_ENTRIES-1:0] entry_write;
+  logic [SLICES-1:0]                    table_write;
+  logic [SLICES-1:1]                    convert_enable;
+  logic [SLICES-1:0]                    slice_convert_enable;
 
   logic [SLICES-1:0][COEFF_BITS-1:0]          operand_above;
   logic [SLICES-1:0][COEFF_BITS-1:0]          operand;
@@ -66,6 +69,15 @@
     setup_q <= setup_in;
   end
 
+  // copy the convert bit for the hold in each held slice
+  always_ff @(posedge clk) begin
+    convert_enable <= {(SLICES-1){control_in[CTRL_CONVERT]}};
+  end
+
+  // Enable slice 0's conversion in every cycle. Its low sum drives convert_out, whose path has
+  // no room at SS for the hold gate.
+  assign slice_convert_enable = {convert_enable, 1'b1};
+
   // load the overflow copy
   msu_clock_gate u_overflow_gate (
     .clk(clk),
@@ -101,6 +113,7 @@
   for (genvar s = 0; s < SLICES; s++) begin : select
     logic slice_write;
     assign slice_write = setup_local && setup_distance == DISTANCE_BITS'(SLICES - 1 - s);
+    assign table_write[s] = slice_write;
     assign value_write[s] = slice_write && setup_target == TARGET_VALUE;
     for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : entry_select
       assign entry_write[s][entry] = slice_write && setup_target == TARGET_BITS'(entry);
@@ -141,7 +154,9 @@
       .overflow(overflow),
       .setup_data(setup_data),
       .value_write(value_write[s]),
+      .table_write(table_write[s]),
       .entry_write(entry_write[s]),
+      .convert_enable(slice_convert_enable[s]),
       .operand_above(operand_above[s]),
       .operand(operand[s]),
       .acc_above(acc_above[s]),
