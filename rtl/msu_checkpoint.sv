// Checkpoint register and binary conversion
module msu_checkpoint
  import msu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset_n,
  input  logic                  fill,
  input  logic                  fill_last,
  input  logic [COEFF_BITS-1:0] digit,
  input  logic [31:0]           completed,
  input  logic                  release_toggle,
  input  logic [5:0]            read_word,
  output logic [31:0]           read_data,
  output logic                  free,
  output logic                  valid,
  output logic [31:0]           index,
  output logic                  convert_done,
  output logic                  event_toggle
);

  localparam int BINARY_BITS = DIGIT * COEFFS + 1;
  localparam int WORDS = (BINARY_BITS + 31) / 32;
  localparam int STEP_BITS = $clog2(COEFFS);
  localparam int CARRY_WIDTH = 2;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(COEFFS - 1);

  logic [COEFFS-1:0][COEFF_BITS-1:0] field;
  logic                              converting;
  logic [STEP_BITS-1:0]              step;
  logic [CARRY_WIDTH-1:0]            carry;
  logic [COEFF_BITS:0]               step_sum;
  logic [COEFF_BITS-1:0]             top_field;
  logic                              shift;
  logic                              release_seen;
  logic                              release_event;
  logic [31:0]                       index_pending;
  logic [WORDS*32-1:0]               binary;

  logic carry_clk;
  logic pending_clk;
  logic index_clk;

  // fill shifts up from the digit register, conversion shifts down
  assign shift = fill | converting;
  assign step_sum = (COEFF_BITS + 1)'(field[0]) + (COEFF_BITS + 1)'(carry);
  assign top_field = convert_done ? step_sum[COEFF_BITS-1:0] : {1'b0, step_sum[DIGIT-1:0]};

  for (genvar position = 0; position < COEFFS; position++) begin : slot
    logic                  field_clk;
    logic [COEFF_BITS-1:0] value;
    logic [COEFF_BITS-1:0] below;
    logic [COEFF_BITS-1:0] above;

    msu_clock_gate u_field_gate (
      .clk(clk),
      .enable(shift),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    if (position == 0) begin : bottom
      assign below = digit;
    end else begin : inner_below
      assign below = field[position - 1];
    end

    if (position == COEFFS - 1) begin : top
      assign above = top_field;
    end else begin : inner_above
      assign above = field[position + 1];
    end

    always_ff @(posedge field_clk) begin
      value <= fill ? below : above;
    end

    assign field[position] = value;
  end

  // conversion carry, cleared by the last fill
  msu_clock_gate u_carry_gate (
    .clk(clk),
    .enable(fill_last | converting),
    .test_enable(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= fill_last ? '0 : step_sum[COEFF_BITS:DIGIT];
  end

  // conversion steps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      converting <= 1'b0;
      step <= '0;
    end else if (fill_last) begin
      converting <= 1'b1;
      step <= '0;
    end else if (converting) begin
      converting <= !convert_done;
      step <= step + 1'b1;
    end
  end

  assign convert_done = converting && step == LAST_STEP;

  // valid flag, set by conversion and cleared by RELEASE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= release_toggle;
    end
  end

  assign release_event = release_toggle ^ release_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      event_toggle <= 1'b0;
    end else if (convert_done) begin
      valid <= 1'b1;
      event_toggle <= !event_toggle;
    end else if (release_event) begin
      valid <= 1'b0;
    end
  end

  assign free = !valid && !converting;

  // squaring index, published when conversion ends
  msu_clock_gate u_pending_gate (
    .clk(clk),
    .enable(fill_last),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    index_pending <= completed;
  end

  msu_clock_gate u_index_gate (
    .clk(clk),
    .enable(convert_done | !reset_n),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!reset_n) begin
      index <= '0;
    end else begin
      index <= index_pending;
    end
  end

  // binary image, 22 bits a field and 23 from the top field
  for (genvar position = 0; position < COEFFS - 1; position++) begin : image
    assign binary[DIGIT*position +: DIGIT] = field[position][DIGIT-1:0];
  end

  assign binary[DIGIT*(COEFFS-1) +: COEFF_BITS] = field[COEFFS-1];
  assign binary[WORDS*32-1:BINARY_BITS] = '0;

  always_comb begin
    read_data = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (read_word == 6'(word)) begin
        read_data = binary[32*word +: 32];
      end
    end
  end

endmodule
