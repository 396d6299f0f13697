// Tile conversion output in the conversion cycle
module msu_tile_convert
  import msu_pkg::*;
(
  input  logic                     clk,
  input  logic [COEFF_BITS-1:0]    operand_in,
  input  logic [ACC_BUS-1:0]       acc_in,
  input  logic [OVERLAP_BUS-1:0]   overlap_in,
  input  logic [SPILL_BUS-1:0]     spill_in,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  input  logic [OVERFLOW_BITS-1:0] overflow_in,
  input  logic [COEFF_BITS-1:0]    digit_in,
  input  logic [SETUP_BUS-1:0]     setup_in,
  input  logic [CONTROL_BITS-1:0]  control_in,
  input  logic [DIGIT-1:0]         convert_in,
  input  logic                     scan_en_in,
  input  logic                     test_mode_in,
  output logic [DIGIT-1:0]         convert_seen
);

  logic             convert_bit;
  logic [DIGIT-1:0] convert_out;

  // register the convert bit as the tile does
  always_ff @(posedge clk) begin
    convert_bit <= control_in[CTRL_CONVERT];
  end

  msu_tile u_tile (
    .clk(clk),
    .operand_in(operand_in),
    .operand_out(),
    .acc_in(acc_in),
    .acc_out(),
    .overlap_in(overlap_in),
    .overlap_out(),
    .spill_in(spill_in),
    .spill_out(),
    .scan_in(scan_in),
    .scan_out(),
    .overflow_in(overflow_in),
    .overflow_out(),
    .digit_in(digit_in),
    .digit_out(),
    .setup_in(setup_in),
    .setup_out(),
    .control_in(control_in),
    .control_out(),
    .convert_in(convert_in),
    .convert_out(convert_out),
    .scan_en_in(scan_en_in),
    .scan_en_out(),
    .test_mode_in(test_mode_in),
    .test_mode_out()
  );

  // compare the conversion only while the convert bit is set
  assign convert_seen = convert_out & {DIGIT{convert_bit}};

endmodule
