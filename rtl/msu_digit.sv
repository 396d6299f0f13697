// Digit register
module msu_digit
  import msu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load_head,
  input  logic                  load_top,
  input  logic [COEFF_BITS-1:0] chain_head,
  input  logic [COEFF_BITS-1:0] top_coefficient,
  output logic [COEFF_BITS-1:0] digit
);

  logic digit_clk;

  msu_clock_gate u_digit_gate (
    .clk(clk),
    .enable(load_head | load_top),
    .test_enable(scan_en),
    .gated_clk(digit_clk)
  );

  // take x47 in the conversion cycle, the chain head otherwise
  always_ff @(posedge digit_clk) begin
    digit <= load_top ? top_coefficient : chain_head;
  end

endmodule
