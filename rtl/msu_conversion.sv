// Conversion of one slice into a coefficient
module msu_conversion
  import msu_pkg::*;
(
  input  logic [1:0][DIGIT-1:0]                 acc,
  input  logic [1:0][OVERLAP_BITS-1:0]          overlap_above,
  input  logic [FINAL_FOLD_BITS-1:0]            fold_index,
  input  logic [FINAL_FOLD_BITS-1:0][DIGIT-1:0] entries,
  input  logic [CARRY_BITS-1:0]                 carry_above,
  output logic [CARRY_BITS-1:0]                 carry,
  output logic [COEFF_BITS-1:0]                 result
);

  localparam int SUM_BITS = DIGIT + CARRY_BITS;
  localparam int ROWS = 4 + FINAL_FOLD_BITS;

  logic [ROWS-1:0][SUM_BITS-1:0] rows;
  logic [SUM_BITS-1:0]           tree_sum;
  logic [SUM_BITS-1:0]           tree_carry;
  logic [SUM_BITS-1:0]           total;

  // place the accumulator and the overlap from above
  assign rows[0] = SUM_BITS'(acc[0]);
  assign rows[1] = SUM_BITS'(acc[1]);
  assign rows[2] = SUM_BITS'(overlap_above[0]);
  assign rows[3] = SUM_BITS'(overlap_above[1]);

  // gate the low table entries with the final fold index
  for (genvar entry = 0; entry < FINAL_FOLD_BITS; entry++) begin : fold
    assign rows[4 + entry] = SUM_BITS'(entries[entry] & {DIGIT{fold_index[entry]}});
  end

  // reduce and add, the sum stays below 7 * 2^22
  msu_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(SUM_BITS)
  ) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  assign total = tree_sum + tree_carry;

  // keep the carry for the slice below, add the carry from above
  assign carry = total[SUM_BITS-1:DIGIT];
  assign result = COEFF_BITS'(total[DIGIT-1:0]) + COEFF_BITS'(carry_above);

endmodule
