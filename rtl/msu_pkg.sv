// Matsumoto-MSU sizes
package msu_pkg;

  // operand bits per pass, the sizing parameter
  parameter int BITS_PER_PASS = 22;

  // redundant value form
  parameter int DIGIT = 22;
  parameter int COEFFS = 48;
  parameter int COEFF_BITS = DIGIT + 1;
  parameter int TILES = 16;
  parameter int SLICES = 3;

  // fold table and overflow
  parameter int TABLE_ENTRIES = BITS_PER_PASS + 4;
  parameter int OVERFLOW_BITS = BITS_PER_PASS + 4;
  parameter int FINAL_FOLD_BITS = 4;

  // closed slice tree
  parameter int TREE_COLUMNS = DIGIT + 6;
  parameter int OVERLAP_BITS = TREE_COLUMNS - DIGIT;
  parameter int PRODUCT_BITS = 2 * COEFF_BITS;
  parameter int SPILL_BITS = PRODUCT_BITS - DIGIT;
  parameter int CARRY_BITS = 3;

  // tile edge buses
  parameter int ACC_BUS = 2 * DIGIT;
  parameter int OVERLAP_BUS = 4 * OVERLAP_BITS;
  parameter int SPILL_BUS = 2 * SPILL_BITS;
  parameter int SCAN_CHAINS = 8;

  // setup bus: strobe, target, distance from coefficient 47, data
  parameter int TARGET_BITS = 5;
  parameter int DISTANCE_BITS = 6;
  parameter int SETUP_BUS = 1 + TARGET_BITS + DISTANCE_BITS + COEFF_BITS;
  parameter logic [TARGET_BITS-1:0] TARGET_VALUE = 5'd31;

  // pass control bits
  parameter int CONTROL_BITS = 8;
  parameter int CTRL_PRODUCT = 0;
  parameter int CTRL_ACCUMULATE = 1;
  parameter int CTRL_FIRST = 2;
  parameter int CTRL_OVERFLOW_LOAD = 3;
  parameter int CTRL_DIGIT_LOAD = 4;
  parameter int CTRL_SHIFT = 5;
  parameter int CTRL_OPERAND_LOAD = 6;
  parameter int CTRL_CONVERT = 7;

endpackage
