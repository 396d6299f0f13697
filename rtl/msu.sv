// Matsumoto-MSU unit top
module msu
  import msu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk_en,
  output logic        irq,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [12:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic axi_clk;
  logic reset_n;
  logic irq_q;
  logic interrupt;

  // AXI side
  logic                     start_toggle;
  logic                     release_toggle;
  logic                     setup_toggle;
  logic [DISTANCE_BITS-1:0] setup_coefficient;
  logic [TARGET_BITS-1:0]   setup_target;
  logic [COEFF_BITS-1:0]    setup_data;
  logic [31:0]              iterations;
  logic [31:0]              interval;
  logic [5:0]               checkpoint_word;
  logic [31:0]              checkpoint_data;

  // sequencer
  logic                     digit_from_head;
  logic                     digit_from_top;
  logic                     overflow_pass;
  logic                     overflow_first;
  logic                     overflow_final;
  logic                     overflow_clear;
  logic                     fill;
  logic                     fill_last;
  logic                     busy;
  logic                     stalled;
  logic [31:0]              completed;
  logic                     done_toggle;
  logic                     setup_idle;

  // checkpoint
  logic                     checkpoint_free;
  logic                     checkpoint_valid;
  logic [31:0]              checkpoint_index;
  logic                     convert_done;
  logic                     checkpoint_toggle;

  // datapath next to tile 15
  logic [COEFF_BITS-1:0]    digit;

  // Tile edge buses, indexed by the tile below the edge: southbound bus t
  // enters tile t, northbound bus t+1 enters tile t, and index 16 meets the top.
  logic [COEFF_BITS-1:0]             top_coefficient;
  logic [TILES:0][COEFF_BITS-1:0]    operand_bus;
  logic [TILES:0][ACC_BUS-1:0]       acc_bus;
  logic [TILES:0][OVERLAP_BUS-1:0]   overlap_bus;
  logic [TILES:0][SPILL_BUS-1:0]     spill_bus;
  logic [TILES:0][SCAN_CHAINS-1:0]   scan_bus;

  // Northbound outputs of tile 0 end at the north edge of the unit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0][OVERFLOW_BITS-1:0] overflow_bus;
  logic [TILES:0][COEFF_BITS-1:0]    digit_bus;
  logic [TILES:0][SETUP_BUS-1:0]     setup_bus;
  logic [TILES:0][CONTROL_BITS-1:0]  control_bus;
  logic [TILES:0][DIGIT-1:0]         convert_bus;
  logic [TILES:0]                    scan_en_bus;
  logic [TILES:0]                    test_mode_bus;
  /* verilator lint_on UNUSEDSIGNAL */

  // clocks and reset
  msu_clock_divider u_clock_divider (
    .clk(clk),
    .axi_clk_en(axi_clk_en),
    .scan_en(scan_en),
    .axi_clk(axi_clk)
  );

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // AXI slave
  msu_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .busy(busy),
    .checkpoint_valid(checkpoint_valid),
    .stalled(stalled),
    .completed(completed),
    .checkpoint_index(checkpoint_index),
    .done_toggle(done_toggle),
    .checkpoint_toggle(checkpoint_toggle),
    .checkpoint_word(checkpoint_word),
    .checkpoint_data(checkpoint_data),
    .start_toggle(start_toggle),
    .release_toggle(release_toggle),
    .setup_toggle(setup_toggle),
    .setup_coefficient(setup_coefficient),
    .setup_target(setup_target),
    .setup_data(setup_data),
    .iterations(iterations),
    .interval(interval),
    .interrupt(interrupt)
  );

  // interrupt, held low in test mode
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= interrupt;
    end
  end

  assign irq = irq_q && !test_mode;

  // sequencer
  msu_sequencer u_sequencer (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .start_toggle(start_toggle),
    .iterations(iterations),
    .interval(interval),
    .setup_idle(setup_idle),
    .checkpoint_free(checkpoint_free),
    .convert_done(convert_done),
    .control(control_bus[TILES]),
    .digit_from_head(digit_from_head),
    .digit_from_top(digit_from_top),
    .overflow_pass(overflow_pass),
    .overflow_first(overflow_first),
    .overflow_final(overflow_final),
    .overflow_clear(overflow_clear),
    .fill(fill),
    .fill_last(fill_last),
    .busy(busy),
    .stalled(stalled),
    .completed(completed),
    .done_toggle(done_toggle)
  );

  // setup bus
  msu_setup u_setup (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .write_toggle(setup_toggle),
    .coefficient(setup_coefficient),
    .target(setup_target),
    .data(setup_data),
    .setup(setup_bus[TILES]),
    .idle(setup_idle)
  );

  // overflow, and the low part of coefficient 47 for conversion
  msu_overflow u_overflow (
    .clk(clk),
    .scan_en(scan_en),
    .load_pass(overflow_pass),
    .first(overflow_first),
    .load_final(overflow_final),
    .clear(overflow_clear),
    .acc(acc_bus[TILES]),
    .overlap(overlap_bus[TILES]),
    .spill(spill_bus[TILES]),
    .overflow(overflow_bus[TILES]),
    .low_part(convert_bus[TILES])
  );

  // coefficient 47 for the digit register in the conversion cycle
  msu_last_coefficient u_last_coefficient (
    .clk(clk),
    .scan_en(scan_en),
    .setup(setup_bus[TILES]),
    .acc(acc_bus[TILES]),
    .overlap(overlap_bus[TILES]),
    .overflow(overflow_bus[TILES]),
    .low_part(convert_bus[TILES]),
    .coefficient(top_coefficient)
  );

  // digit register
  msu_digit u_digit (
    .clk(clk),
    .scan_en(scan_en),
    .load_head(digit_from_head),
    .load_top(digit_from_top),
    .chain_head(operand_bus[TILES]),
    .top_coefficient(top_coefficient),
    .digit(digit)
  );

  assign digit_bus[TILES] = digit;

  // checkpoint register
  msu_checkpoint u_checkpoint (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .fill(fill),
    .fill_last(fill_last),
    .digit(digit),
    .completed(completed),
    .release_toggle(release_toggle),
    .read_word(checkpoint_word),
    .read_data(checkpoint_data),
    .free(checkpoint_free),
    .valid(checkpoint_valid),
    .index(checkpoint_index),
    .convert_done(convert_done),
    .event_toggle(checkpoint_toggle)
  );

  // tie off the north edge of tile 0
  assign operand_bus[0] = '0;
  assign acc_bus[0] = '0;
  assign overlap_bus[0] = '0;
  assign spill_bus[0] = '0;
  assign scan_bus[0] = scan_in;

  // test controls enter at tile 15
  assign scan_en_bus[TILES] = scan_en;
  assign test_mode_bus[TILES] = test_mode;

  // tile column, tile 0 at the north
  for (genvar t = 0; t < TILES; t++) begin : tile
    msu_tile u_tile (
      .clk(clk),
      .operand_in(operand_bus[t]),
      .operand_out(operand_bus[t + 1]),
      .acc_in(acc_bus[t]),
      .acc_out(acc_bus[t + 1]),
      .overlap_in(overlap_bus[t]),
      .overlap_out(overlap_bus[t + 1]),
      .spill_in(spill_bus[t]),
      .spill_out(spill_bus[t + 1]),
      .scan_in(scan_bus[t]),
      .scan_out(scan_bus[t + 1]),
      .overflow_in(overflow_bus[t + 1]),
      .overflow_out(overflow_bus[t]),
      .digit_in(digit_bus[t + 1]),
      .digit_out(digit_bus[t]),
      .setup_in(setup_bus[t + 1]),
      .setup_out(setup_bus[t]),
      .control_in(control_bus[t + 1]),
      .control_out(control_bus[t]),
      .convert_in(convert_bus[t + 1]),
      .convert_out(convert_bus[t]),
      .scan_en_in(scan_en_bus[t + 1]),
      .scan_en_out(scan_en_bus[t]),
      .test_mode_in(test_mode_bus[t + 1]),
      .test_mode_out(test_mode_bus[t])
    );
  end

  assign scan_out = scan_bus[TILES];

endmodule
