// One coefficient slice
module msu_slice
  import msu_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [CONTROL_BITS-1:0]             control,
  input  logic [COEFF_BITS-1:0]               digit,
  input  logic [OVERFLOW_BITS-1:0]            overflow,
  input  logic [COEFF_BITS-1:0]               setup_data,
  input  logic                                value_write,
  input  logic [TABLE_ENTRIES-1:0]            entry_write,
  input  logic [COEFF_BITS-1:0]               operand_above,
  output logic [COEFF_BITS-1:0]               operand,
  input  logic [1:0][DIGIT-1:0]               acc_above,
  output logic [1:0][DIGIT-1:0]               acc,
  input  logic [1:0][SPILL_BITS-1:0]          spill_above,
  output logic [1:0][SPILL_BITS-1:0]          spill,
  input  logic [1:0][OVERLAP_BITS-1:0]        overlap_two_above,
  output logic [1:0][OVERLAP_BITS-1:0]        overlap,
  input  logic [DIGIT-1:0]                    convert_below,
  output logic [DIGIT-1:0]                    convert,
  output logic [COEFF_BITS-1:0]               result
);

  logic [COEFF_BITS-1:0]               value;
  logic [1:0][PRODUCT_BITS-1:0]        product;
  logic [TABLE_ENTRIES-1:0][DIGIT-1:0] entries;

  logic [1:0][PRODUCT_BITS-1:0]        product_next;
  logic [1:0][DIGIT-1:0]               acc_next;
  logic [1:0][OVERLAP_BITS-1:0]        overlap_next;

  logic value_clk;
  logic operand_clk;
  logic product_clk;
  logic acc_clk;

  // load the value from conversion or setup
  msu_clock_gate u_value_gate (
    .clk(clk),
    .enable(control[CTRL_CONVERT] | value_write),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= control[CTRL_CONVERT] ? result : setup_data;
  end

  // shift or load the operand copy
  msu_clock_gate u_operand_gate (
    .clk(clk),
    .enable(control[CTRL_SHIFT] | control[CTRL_OPERAND_LOAD]),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (control[CTRL_SHIFT]) begin
      operand <= operand_above;
    end else if (control[CTRL_CONVERT]) begin
      operand <= result;
    end else begin
      operand <= value;
    end
  end

  // multiply the digit copy by the value
  msu_product_tree u_product_tree (
    .digit(digit),
    .value(value),
    .product(product_next)
  );

  msu_clock_gate u_product_gate (
    .clk(clk),
    .enable(control[CTRL_PRODUCT]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // accumulate into the rows and the overlap
  msu_accumulate_tree u_accumulate_tree (
    .first(control[CTRL_FIRST]),
    .acc_above(acc_above),
    .overlap_two_above(overlap_two_above),
    .product_low({product[1][DIGIT-1:0], product[0][DIGIT-1:0]}),
    .spill_above(spill_above),
    .overflow(overflow),
    .entries(entries),
    .acc(acc_next),
    .overlap(overlap_next)
  );

  msu_clock_gate u_acc_gate (
    .clk(clk),
    .enable(control[CTRL_ACCUMULATE]),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
    overlap <= overlap_next;
  end

  // write the table slice, one gate per entry
  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : table_entry
    logic             entry_clk;
    logic [DIGIT-1:0] entry_value;

    msu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= setup_data[DIGIT-1:0];
    end

    assign entries[entry] = entry_value;
  end

  // convert into this coefficient, with the low part of the slice below
  msu_conversion u_conversion (
    .acc(acc),
    .overlap(overlap),
    .fold_index(overflow[FINAL_FOLD_BITS-1:0]),
    .entries(entries[FINAL_FOLD_BITS-1:0]),
    .low_below(convert_below),
    .low(convert),
    .result(result)
  );

  // send the spill rows to the slice below
  assign spill[0] = product[0][PRODUCT_BITS-1:DIGIT];
  assign spill[1] = product[1][PRODUCT_BITS-1:DIGIT];

endmodule
