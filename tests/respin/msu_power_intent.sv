// Power intent check of the tiles, every slice held
package msu_power_intent_totals;

  int unsigned tiles;
  int unsigned held_slices;
  int unsigned conversion_cycles;
  int unsigned branch_edges;
  int unsigned unknown_edges;
  int unsigned hold_failures;
  int unsigned shown_hold_failures;
  int unsigned branch_failures;
  int unsigned idle_cycles;
  int unsigned convert_out_cycles;
  bit          reported;

endpackage

module msu_power_intent
  import msu_pkg::*;
  import msu_power_intent_totals::*;
(
  input logic                 clk,
  input logic                 scan_en,
  input logic                 convert,
  input logic [SETUP_BUS-1:0] setup,
  input logic [DIGIT-1:0]     convert_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_FAILURES = 10;
  localparam int PROGRESS_CYCLES = 1600;

  logic                     setup_strobe;
  logic [DISTANCE_BITS-1:0] setup_distance;

  initial tiles++;

  // count the tile's conversion cycles
  always @(posedge clk) begin
    if ($sampled(convert) === 1'b1) begin
      conversion_cycles++;
      if (conversion_cycles == 1) begin
        $display("power_intent: first conversion cycle at %0.1f ns", $realtime);
      end
      if (conversion_cycles % PROGRESS_CYCLES == 0) begin
        $display("power_intent: %0d conversion cycles and %0d branch edges seen at %0.1f ns",
                 conversion_cycles, branch_edges, $realtime);
      end
    end
  end

  // count cycles between conversions, and those in which convert_out is not 0
  always @(posedge clk) begin
    if ($sampled(convert) === 1'b0) begin
      idle_cycles++;
      if (!$isunknown($sampled(convert_out)) && $sampled(convert_out) != '0) begin
        convert_out_cycles++;
      end
    end
  end

  // Compare each slice with the tile's registered convert bit, not with the slice's own enable,
  // so that an enable tied in the tile is seen.
  for (genvar s = 0; s < SLICES; s++) begin : held
    logic [1:0][DIGIT-1:0]        acc;
    logic [1:0][OVERLAP_BITS-1:0] overlap;

    assign acc = slice[s].u_slice.held_acc;
    assign overlap = slice[s].u_slice.held_overlap;

    initial held_slices++;

    always @(posedge clk) begin
      if ($sampled(convert) === 1'b0 && ($sampled(acc) !== '0 || $sampled(overlap) !== '0)) begin
        hold_failures++;

        // show known values only, since unknown ones repeat the power-up state
        if (!$isunknown({$sampled(acc), $sampled(overlap)}) && ++shown_hold_failures <= SHOWN_FAILURES) begin
          $error("power_intent: %m slice %0d conversion input %h %h while the convert bit is 0 at %0.1f ns",
                 s, $sampled(acc), $sampled(overlap), $realtime);
        end
      end
    end
  end

  // Decode writes to each slice from the registered setup bus, not from the tile's table_write,
  // so that an enable tied in the tile is seen.
  assign setup_strobe = setup[SETUP_BUS-1];
  assign setup_distance = setup[COEFF_BITS +: DISTANCE_BITS];

  // count rising edges of each slice's table branch, each in a write or a shift
  for (genvar s = 0; s < SLICES; s++) begin : branch
    logic table_clk;
    logic table_clk_before = 1'b0;
    logic written;

    assign table_clk = slice[s].u_slice.table_clk;
    assign written = setup_strobe && setup_distance == DISTANCE_BITS'(SLICES - 1 - s);

    always @(table_clk) begin
      if (table_clk === 1'b1 && table_clk_before === 1'b0) begin
        branch_edges++;
        if (branch_edges == 1) begin
          $display("power_intent: first table branch edge at %0.1f ns", $realtime);
        end
        if ($isunknown({$sampled(written), $sampled(scan_en)})) begin
          unknown_edges++;
        end else if (!$sampled(written) && !$sampled(scan_en)) begin
          branch_failures++;
          if (branch_failures <= SHOWN_FAILURES) begin
            $error("power_intent: %m slice %0d table clock rose with no write to the slice and scan_en 0 at %0.1f ns",
                   s, $realtime);
          end
        end
      end
      table_clk_before = table_clk;
    end
  end

  // report once for all tiles, and fail where nothing was checked
  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("power_intent: %0d tiles, %0d held slices, %0d conversion cycles, %0d branch edges (%0d with the enables unknown)",
               tiles, held_slices, conversion_cycles, branch_edges, unknown_edges);
      $display("power_intent: %0d hold failures, %0d branch failures", hold_failures, branch_failures);
      $display("power_intent: convert_out not 0 in %0d of %0d tile cycles between conversions",
               convert_out_cycles, idle_cycles);
      if (held_slices == 0 || conversion_cycles == 0 || branch_edges == 0) begin
        $error("power_intent: FAIL, no held slice, conversion cycle or branch edge was seen");
      end else if (hold_failures != 0 || branch_failures != 0) begin
        $error("power_intent: FAIL");
      end else begin
        $display("power_intent: PASS");
      end
    end
  end

endmodule

bind msu_tile msu_power_intent u_power_intent (
  .clk(clk),
  .scan_en(scan_en_in),
  .convert(control_q[CTRL_CONVERT]),
  .setup(setup_q),
  .convert_out(convert_out)
);
