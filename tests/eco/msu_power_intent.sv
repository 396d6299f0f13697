// Power intent check of the slices
package msu_power_intent_totals;

  int unsigned slices;
  int unsigned conversion_cycles;
  int unsigned branch_edges;
  int unsigned unknown_edges;
  int unsigned hold_failures;
  int unsigned shown_hold_failures;
  int unsigned branch_failures;
  bit          reported;

endpackage

module msu_power_intent
  import msu_pkg::*;
  import msu_power_intent_totals::*;
(
  input logic                         clk,
  input logic                         scan_en,
  input logic                         table_write,
  input logic                         table_clk,
  input logic                         convert_enable,
  input logic [1:0][DIGIT-1:0]        held_acc,
  input logic [1:0][OVERLAP_BITS-1:0] held_overlap,
  input logic [FINAL_FOLD_BITS-1:0]   held_fold_index
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_FAILURES = 10;
  localparam int PROGRESS_CYCLES = 4800;

  logic table_clk_before = 1'b0;

  initial slices++;

  // count conversion cycles, and see the hold in every other cycle
  always @(posedge clk) begin
    if ($sampled(convert_enable) === 1'b1) begin
      conversion_cycles++;
      if (conversion_cycles == 1) begin
        $display("power_intent: first conversion cycle at %0.1f ns", $realtime);
      end
      if (conversion_cycles % PROGRESS_CYCLES == 0) begin
        $display("power_intent: %0d conversion cycles and %0d branch edges seen at %0.1f ns",
                 conversion_cycles, branch_edges, $realtime);
      end
    end else if ($sampled(convert_enable) === 1'b0) begin
      if ($sampled(held_acc) !== '0 || $sampled(held_overlap) !== '0 || $sampled(held_fold_index) !== '0) begin
        hold_failures++;

        // show known values only, since unknown ones repeat the power-up state
        if (!$isunknown({$sampled(held_acc), $sampled(held_overlap), $sampled(held_fold_index)})
            && ++shown_hold_failures <= SHOWN_FAILURES) begin
          $error("power_intent: %m conversion input %h %h %h while convert_enable is 0 at %0.1f ns",
                 $sampled(held_acc), $sampled(held_overlap), $sampled(held_fold_index), $realtime);
        end
      end
    end
  end

  // count rising edges of the table branch, each in a write or a shift
  always @(table_clk) begin
    if (table_clk === 1'b1 && table_clk_before === 1'b0) begin
      branch_edges++;
      if (branch_edges == 1) begin
        $display("power_intent: first table branch edge at %0.1f ns", $realtime);
      end
      if ($isunknown({$sampled(table_write), $sampled(scan_en)})) begin
        unknown_edges++;
      end else if (!$sampled(table_write) && !$sampled(scan_en)) begin
        branch_failures++;
        if (branch_failures <= SHOWN_FAILURES) begin
          $error("power_intent: %m table clock rose with table_write and scan_en 0 at %0.1f ns", $realtime);
        end
      end
    end
    table_clk_before = table_clk;
  end

  // report once for all slices, and fail where nothing was checked
  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("power_intent: %0d slices, %0d conversion cycles, %0d branch edges (%0d with the enables unknown)",
               slices, conversion_cycles, branch_edges, unknown_edges);
      $display("power_intent: %0d hold failures, %0d branch failures", hold_failures, branch_failures);
      if (conversion_cycles == 0 || branch_edges == 0) begin
        $error("power_intent: FAIL, no conversion cycle or no branch edge was seen");
      end else if (hold_failures != 0 || branch_failures != 0) begin
        $error("power_intent: FAIL");
      end else begin
        $display("power_intent: PASS");
      end
    end
  end

endmodule

bind msu_slice msu_power_intent u_power_intent (
  .clk(clk),
  .scan_en(scan_en),
  .table_write(table_write),
  .table_clk(table_clk),
  .convert_enable(convert_enable),
  .held_acc(held_acc),
  .held_overlap(held_overlap),
  .held_fold_index(held_fold_index)
);
