// Conversion of one slice into a coefficient
module msu_conversion
  import msu_pkg::*;
(
  input  logic [1:0][DIGIT-1:0]                 acc,
  input  logic [1:0][OVERLAP_BITS-1:0]          overlap,
  input  logic [FINAL_FOLD_BITS-1:0]            fold_index,
  input  logic [FINAL_FOLD_BITS-1:0][DIGIT-1:0] entries,
  input  logic [DIGIT-1:0]                      low_below,
  output logic [DIGIT-1:0]                      low,
  output logic [COEFF_BITS-1:0]                 result
);

  localparam int SUM_BITS = DIGIT + CARRY_BITS;
  localparam int ROWS = 2 + FINAL_FOLD_BITS;
  localparam int ADDEND_BITS = OVERLAP_BITS + 2;

  logic [ROWS-1:0][SUM_BITS-1:0] rows;
  logic [SUM_BITS-1:0]           tree_sum;
  logic [SUM_BITS-1:0]           tree_carry;
  logic [SUM_BITS-1:0]           total;
  logic [CARRY_BITS-1:0]         carry;
  logic [ADDEND_BITS-1:0]         addend;

  // place the accumulator rows
  assign rows[0] = SUM_BITS'(acc[0]);
  assign rows[1] = SUM_BITS'(acc[1]);

  // gate the low table entries with the final fold index
  for (genvar entry = 0; entry < FINAL_FOLD_BITS; entry++) begin : fold
    assign rows[2 + entry] = SUM_BITS'(entries[entry] & {DIGIT{fold_index[entry]}});
  end

  // reduce and add the coefficient below, the sum stays below 6 * 2^22
  msu_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(SUM_BITS)
  ) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  assign total = tree_sum + tree_carry;
  assign low = total[DIGIT-1:0];
  assign carry = total[SUM_BITS-1:DIGIT];

  // add the own overlap and carry to the low part from below
  assign addend = ADDEND_BITS'(overlap[0]) + ADDEND_BITS'(overlap[1]) + ADDEND_BITS'(carry);
  assign result = COEFF_BITS'(low_below) + COEFF_BITS'(addend);

endmodule
