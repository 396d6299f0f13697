// Coefficient 47 for the digit register
module msu_last_coefficient
  import msu_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [SETUP_BUS-1:0]       setup,
  input  logic [ACC_BUS-1:0]         acc,
  input  logic [OVERLAP_BUS-1:0]     overlap,
  input  logic [OVERFLOW_BITS-1:0]   overflow,
  input  logic [DIGIT-1:0]           low_part,
  output logic [COEFF_BITS-1:0]      coefficient
);

  localparam int DATA_LSB = 0;
  localparam int DISTANCE_LSB = COEFF_BITS;
  localparam int TARGET_LSB = DISTANCE_LSB + DISTANCE_BITS;

  logic                              strobe;
  logic [TARGET_BITS-1:0]            target;
  logic [DISTANCE_BITS-1:0]          distance;
  logic [FINAL_FOLD_BITS-1:0][DIGIT-1:0] entries;
  logic [1:0][DIGIT-1:0]             acc_rows;
  logic [1:0][OVERLAP_BITS-1:0]      overlap_rows;
  logic [DIGIT-1:0]                  unused_low;

  assign strobe = setup[SETUP_BUS-1];
  assign target = setup[TARGET_LSB +: TARGET_BITS];
  assign distance = setup[DISTANCE_LSB +: DISTANCE_BITS];

  // keep a copy of the low table entries of slice 47, written with the tile's own
  for (genvar entry = 0; entry < FINAL_FOLD_BITS; entry++) begin : shadow
    logic entry_clk;
    logic [DIGIT-1:0] entry_value;

    msu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(strobe && distance == '0 && target == TARGET_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= setup[DATA_LSB +: DIGIT];
    end

    assign entries[entry] = entry_value;
  end

  // form x47 from the registered rows of tile 15, as slice 47 does in the tile
  assign acc_rows = acc;
  assign overlap_rows = overlap[OVERLAP_BUS-1:2*OVERLAP_BITS];

  msu_conversion u_conversion (
    .acc(acc_rows),
    .overlap(overlap_rows),
    .fold_index(overflow[FINAL_FOLD_BITS-1:0]),
    .entries(entries),
    .low_below(low_part),
    .low(unused_low),
    .result(coefficient)
  );

endmodule
