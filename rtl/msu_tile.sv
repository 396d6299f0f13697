// Matsumoto-MSU tile of three slices
module msu_tile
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

  localparam int OVERLAP_FIELD = 2 * OVERLAP_BITS;

  logic [CONTROL_BITS-1:0]  control_q;
  logic [SETUP_BUS-1:0]     setup_q;
  logic [OVERFLOW_BITS-1:0] overflow;
  logic [COEFF_BITS-1:0]    digit;

  logic                     setup_strobe;
  logic [TARGET_BITS-1:0]   setup_target;
  logic [DISTANCE_BITS-1:0] setup_distance;
  logic [COEFF_BITS-1:0]    setup_data;
  logic                     setup_local;

  logic [SLICES-1:0]                    value_write;
  logic [SLICES-1:0][TABLE_ENTRIES-1:0] entry_write;

  logic [SLICES-1:0][COEFF_BITS-1:0]          operand_above;
  logic [SLICES-1:0][COEFF_BITS-1:0]          operand;
  logic [SLICES-1:0][1:0][DIGIT-1:0]          acc_above;
  logic [SLICES-1:0][1:0][DIGIT-1:0]          acc;
  logic [SLICES-1:0][1:0][SPILL_BITS-1:0]     spill_above;
  logic [SLICES-1:0][1:0][SPILL_BITS-1:0]     spill;
  logic [SLICES-1:0][1:0][OVERLAP_BITS-1:0]   overlap_two_above;
  logic [SLICES-1:0][1:0][OVERLAP_BITS-1:0]   overlap;
  logic [SLICES-1:0][DIGIT-1:0]               convert_below;
  logic [SLICES-1:0][DIGIT-1:0]               convert;
  logic [SLICES-1:0][COEFF_BITS-1:0]          result;

  logic overflow_clk;
  logic digit_clk;

  // register the pass control and the setup bus
  always_ff @(posedge clk) begin
    control_q <= control_in;
    setup_q <= setup_in;
  end

  // load the overflow copy
  msu_clock_gate u_overflow_gate (
    .clk(clk),
    .enable(control_q[CTRL_OVERFLOW_LOAD]),
    .test_enable(scan_en_in),
    .gated_clk(overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    overflow <= overflow_in;
  end

  // load the digit copy
  msu_clock_gate u_digit_gate (
    .clk(clk),
    .enable(control_q[CTRL_DIGIT_LOAD]),
    .test_enable(scan_en_in),
    .gated_clk(digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit <= digit_in;
  end

  // decode the registered setup bus
  assign setup_strobe = setup_q[SETUP_BUS-1];
  assign setup_target = setup_q[SETUP_BUS-2 -: TARGET_BITS];
  assign setup_distance = setup_q[COEFF_BITS +: DISTANCE_BITS];
  assign setup_data = setup_q[COEFF_BITS-1:0];
  assign setup_local = setup_strobe && setup_distance < DISTANCE_BITS'(SLICES);

  // select the slice and the entry of a local write
  for (genvar s = 0; s < SLICES; s++) begin : select
    logic slice_write;
    assign slice_write = setup_local && setup_distance == DISTANCE_BITS'(SLICES - 1 - s);
    assign value_write[s] = slice_write && setup_target == TARGET_VALUE;
    for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : entry_select
      assign entry_write[s][entry] = slice_write && setup_target == TARGET_BITS'(entry);
    end
  end

  // pass other writes north
  assign setup_out = {setup_strobe && !setup_local, setup_target, setup_distance - DISTANCE_BITS'(SLICES), setup_data};

  // chain the slices from north to south
  assign operand_above[0] = operand_in;
  assign operand_above[1] = operand[0];
  assign operand_above[2] = operand[1];

  assign acc_above[0] = acc_in;
  assign acc_above[1] = acc[0];
  assign acc_above[2] = acc[1];

  assign spill_above[0] = spill_in;
  assign spill_above[1] = spill[0];
  assign spill_above[2] = spill[1];

  assign overlap_two_above[0] = overlap_in[OVERLAP_FIELD-1:0];
  assign overlap_two_above[1] = overlap_in[OVERLAP_BUS-1:OVERLAP_FIELD];
  assign overlap_two_above[2] = overlap[0];

  // move the low parts of the conversion one slice north
  assign convert_below[0] = convert[1];
  assign convert_below[1] = convert[2];
  assign convert_below[2] = convert_in;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    msu_slice u_slice (
      .clk(clk),
      .scan_en(scan_en_in),
      .control(control_q),
      .digit(digit),
      .overflow(overflow),
      .setup_data(setup_data),
      .value_write(value_write[s]),
      .entry_write(entry_write[s]),
      .operand_above(operand_above[s]),
      .operand(operand[s]),
      .acc_above(acc_above[s]),
      .acc(acc[s]),
      .spill_above(spill_above[s]),
      .spill(spill[s]),
      .overlap_two_above(overlap_two_above[s]),
      .overlap(overlap[s]),
      .convert_below(convert_below[s]),
      .convert(convert[s]),
      .result(result[s])
    );
  end

  // drive the south edge from slice 2
  assign operand_out = operand[2];
  assign acc_out = acc[2];
  assign spill_out = spill[2];
  assign overlap_out = {overlap[2], overlap[1]};
  assign convert_out = convert[0];

  // feed the northbound buses through
  assign overflow_out = overflow_in;
  assign digit_out = digit_in;
  assign control_out = control_in;
  assign scan_en_out = scan_en_in;
  assign test_mode_out = test_mode_in;

  // tie off the scan outputs, the layout stitches the chains
  assign scan_out = '0;

endmodule
