// Closed accumulate tree of one slice
module msu_accumulate_tree
  import msu_pkg::*;
(
  input  logic                                first,
  input  logic [1:0][DIGIT-1:0]               acc_above,
  input  logic [1:0][OVERLAP_BITS-1:0]        overlap_two_above,
  input  logic [1:0][DIGIT-1:0]               product_low,
  input  logic [1:0][SPILL_BITS-1:0]          spill_above,
  input  logic [OVERFLOW_BITS-1:0]            overflow,
  input  logic [TABLE_ENTRIES-1:0][DIGIT-1:0] entries,
  output logic [1:0][DIGIT-1:0]               acc,
  output logic [1:0][OVERLAP_BITS-1:0]        overlap
);

  localparam int ROWS = 8 + TABLE_ENTRIES;

  logic [ROWS-1:0][TREE_COLUMNS-1:0] rows;
  logic [TREE_COLUMNS-1:0]           sum;
  logic [TREE_COLUMNS-1:0]           carry;

  // place the product and the spill rows
  assign rows[0] = TREE_COLUMNS'(product_low[0]);
  assign rows[1] = TREE_COLUMNS'(product_low[1]);
  assign rows[2] = TREE_COLUMNS'(spill_above[0]);
  assign rows[3] = TREE_COLUMNS'(spill_above[1]);

  // clear the shifted accumulator and overlap in the first pass
  assign rows[4] = first ? '0 : TREE_COLUMNS'(acc_above[0]);
  assign rows[5] = first ? '0 : TREE_COLUMNS'(acc_above[1]);
  assign rows[6] = first ? '0 : TREE_COLUMNS'(overlap_two_above[0]);
  assign rows[7] = first ? '0 : TREE_COLUMNS'(overlap_two_above[1]);

  // gate each table entry with its overflow bit
  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : fold
    assign rows[8 + entry] = TREE_COLUMNS'(entries[entry] & {DIGIT{overflow[entry]}});
  end

  // reduce to two rows, carries out of column 27 are zero by the bound
  msu_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(TREE_COLUMNS)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  // split each row at column 22
  assign acc[0] = sum[DIGIT-1:0];
  assign acc[1] = carry[DIGIT-1:0];
  assign overlap[0] = sum[TREE_COLUMNS-1:DIGIT];
  assign overlap[1] = carry[TREE_COLUMNS-1:DIGIT];

endmodule
