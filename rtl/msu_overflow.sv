// Overflow adder and register
module msu_overflow
  import msu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     load_pass,
  input  logic                     first,
  input  logic                     load_final,
  input  logic                     clear,
  input  logic [ACC_BUS-1:0]       acc,
  input  logic [OVERLAP_BUS-1:0]   overlap,
  input  logic [SPILL_BUS-1:0]     spill,
  output logic [OVERFLOW_BITS-1:0] overflow,
  output logic [DIGIT-1:0]         low_part
);

  localparam int HIGH_BITS = OVERFLOW_BITS - DIGIT;

  logic [1:0][DIGIT-1:0]        acc_rows;
  logic [1:0][OVERLAP_BITS-1:0] overlap_below;
  logic [1:0][OVERLAP_BITS-1:0] overlap_last;
  logic [1:0][SPILL_BITS-1:0]   spill_rows;

  logic                         keep_rows;
  logic                         keep_spill;
  logic [OVERFLOW_BITS-1:0]     upper0;
  logic [OVERFLOW_BITS-1:0]     upper1;
  logic [OVERFLOW_BITS-1:0]     lower0;
  logic [OVERFLOW_BITS-1:0]     lower1;
  logic [OVERFLOW_BITS-1:0]     spill0;
  logic [OVERFLOW_BITS-1:0]     spill1;
  logic [OVERFLOW_BITS-1:0]     overflow_next;


  logic overflow_clk;
  logic low_clk;

  // split the tile 15 buses into rows of slices 46 and 47
  assign acc_rows = acc;
  assign overlap_below = overlap[2*OVERLAP_BITS-1:0];
  assign overlap_last = overlap[OVERLAP_BUS-1:2*OVERLAP_BITS];
  assign spill_rows = spill;

  // mask the rows in the first pass and the spill in the final split
  assign keep_rows = !first;
  assign keep_spill = !load_final;

  // merge V47 above R47, the sum stays below 2^26 so the top overlap bits drop out
  assign upper0 = {overlap_last[0][HIGH_BITS-1:0], acc_rows[0]} & {OVERFLOW_BITS{keep_rows}};
  assign upper1 = {overlap_last[1][HIGH_BITS-1:0], acc_rows[1]} & {OVERFLOW_BITS{keep_rows}};
  assign lower0 = OVERFLOW_BITS'(overlap_below[0]) & {OVERFLOW_BITS{keep_rows}};
  assign lower1 = OVERFLOW_BITS'(overlap_below[1]) & {OVERFLOW_BITS{keep_rows}};
  assign spill0 = OVERFLOW_BITS'(spill_rows[0]) & {OVERFLOW_BITS{keep_spill}};
  assign spill1 = OVERFLOW_BITS'(spill_rows[1]) & {OVERFLOW_BITS{keep_spill}};

  assign overflow_next = upper0 + upper1 + lower0 + lower1 + spill0 + spill1;

  // overflow register, cleared between squarings
  msu_clock_gate u_overflow_gate (
    .clk(clk),
    .enable(load_pass | load_final | clear),
    .test_enable(scan_en),
    .gated_clk(overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    if (clear) begin
      overflow <= '0;
    end else if (load_final) begin
      overflow <= OVERFLOW_BITS'(overflow_next[OVERFLOW_BITS-1:DIGIT]);
    end else begin
      overflow <= overflow_next;
    end
  end

  // low part of the final overflow
  msu_clock_gate u_low_gate (
    .clk(clk),
    .enable(load_final),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_part <= overflow_next[DIGIT-1:0];
  end

endmodule
