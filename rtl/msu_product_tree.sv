// Digit times value product tree
module msu_product_tree
  import msu_pkg::*;
(
  input  logic [COEFF_BITS-1:0]             digit,
  input  logic [COEFF_BITS-1:0]             value,
  output logic [1:0][PRODUCT_BITS-1:0]      product
);

  logic [COEFF_BITS-1:0][PRODUCT_BITS-1:0] partial;

  // form one partial product per digit bit
  for (genvar bit_index = 0; bit_index < COEFF_BITS; bit_index++) begin : row
    assign partial[bit_index] = PRODUCT_BITS'(value & {COEFF_BITS{digit[bit_index]}}) << bit_index;
  end

  // reduce to two rows, the product is below 2^46
  msu_csa_tree #(
    .ROWS(COEFF_BITS),
    .WIDTH(PRODUCT_BITS)
  ) u_tree (
    .rows(partial),
    .sum(product[0]),
    .carry(product[1])
  );

endmodule
