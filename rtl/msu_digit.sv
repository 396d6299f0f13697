// Digit register
module msu_digit
  import msu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load_head,
  input  logic                  load_top,
  input  logic [COEFF_BITS-1:0] chain_head,
  output logic [COEFF_BITS-1:0] digit
);

  logic digit_clk;

  msu_clock_gate u_digit_gate (
    .clk(clk),
    .enable(load_head | load_top),
    .test_enable(scan_en),
    .gated_clk(digit_clk)
  );

  // take the chain head, which carries x47 in the conversion cycle
  always_ff @(posedge digit_clk) begin
    digit <= chain_head;
  end

endmodule
