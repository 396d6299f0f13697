// Tile with convert_out seen in the conversion cycle
module msu_tile_masked
  import msu_pkg::*;
(
  input  logic                     clk,
  input  logic [COEFF_BITS-1:0]    operand_in,
  output logic [COEFF_BITS-1:0]    operand_out,
  input  logic [ACC_BUS-1:0]       acc_in,
  output logic [ACC_BUS-1:0]       acc_out,
  input  logic [OVERLAP_BUS-1:0]   overlap_in,
  output logic [OVERLAP_BUS-1:0]   overlap_out,
  input  logic [SPILL_BUS-1:0]     spill_in,
  output logic [SPILL_BUS-1:0]     spill_out,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic [OVERFLOW_BITS-1:0] overflow_in,
  output logic [OVERFLOW_BITS-1:0] overflow_out,
  input  logic [COEFF_BITS-1:0]    digit_in,
  output logic [COEFF_BITS-1:0]    digit_out,
  input  logic [SETUP_BUS-1:0]     setup_in,
  output logic [SETUP_BUS-1:0]     setup_out,
  input  logic [CONTROL_BITS-1:0]  control_in,
  output logic [CONTROL_BITS-1:0]  control_out,
  input  logic [DIGIT-1:0]         convert_in,
  output logic [DIGIT-1:0]         convert_out,
  input  logic                     scan_en_in,
  output logic                     scan_en_out,
  input  logic                     test_mode_in,
  output logic                     test_mode_out
);

  logic             convert_bit;
  logic [DIGIT-1:0] tile_convert_out;

  // register the convert bit as the tile does
  always_ff @(posedge clk) begin
    convert_bit <= control_in[CTRL_CONVERT];
  end

  msu_tile u_tile (
    .clk(clk),
    .operand_in(operand_in),
    .operand_out(operand_out),
    .acc_in(acc_in),
    .acc_out(acc_out),
    .overlap_in(overlap_in),
    .overlap_out(overlap_out),
    .spill_in(spill_in),
    .spill_out(spill_out),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .overflow_in(overflow_in),
    .overflow_out(overflow_out),
    .digit_in(digit_in),
    .digit_out(digit_out),
    .setup_in(setup_in),
    .setup_out(setup_out),
    .control_in(control_in),
    .control_out(control_out),
    .convert_in(convert_in),
    .convert_out(tile_convert_out),
    .scan_en_in(scan_en_in),
    .scan_en_out(scan_en_out),
    .test_mode_in(test_mode_in),
    .test_mode_out(test_mode_out)
  );

  // pass convert_out only while the convert bit is set
  assign convert_out = tile_convert_out & {DIGIT{convert_bit}};

endmodule
