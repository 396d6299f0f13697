// Setup bus driver
module msu_setup
  import msu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset_n,
  input  logic                     write_toggle,
  input  logic [DISTANCE_BITS-1:0] coefficient,
  input  logic [TARGET_BITS-1:0]   target,
  input  logic [COEFF_BITS-1:0]    data,
  output logic [SETUP_BUS-1:0]     setup,
  output logic                     idle
);

  localparam int PENDING_BITS = 5;
  localparam logic [PENDING_BITS-1:0] PENDING_CYCLES = PENDING_BITS'(20);
  localparam logic [DISTANCE_BITS-1:0] LAST_COEFFICIENT = DISTANCE_BITS'(COEFFS - 1);
  localparam logic [TARGET_BITS-1:0] FIRST_UNUSED_TARGET = TARGET_BITS'(TABLE_ENTRIES);

  logic                     write_seen;
  logic                     write_event;
  logic                     target_valid;
  logic                     send;
  logic                     strobe;
  logic [TARGET_BITS-1:0]   target_q;
  logic [DISTANCE_BITS-1:0] distance_q;
  logic [COEFF_BITS-1:0]    data_q;
  logic [PENDING_BITS-1:0]  pending;

  logic payload_clk;
  logic pending_clk;

  // detect a write from the AXI clock domain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_toggle;
    end
  end

  assign write_event = write_toggle ^ write_seen;

  // drop writes that no tile decodes
  assign target_valid = target < FIRST_UNUSED_TARGET || target == TARGET_VALUE;
  assign send = write_event && coefficient <= LAST_COEFFICIENT && target_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= send;
    end
  end

  msu_clock_gate u_payload_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    target_q <= target;
    distance_q <= LAST_COEFFICIENT - coefficient;
    data_q <= data;
  end

  assign setup = {strobe, target_q, distance_q, data_q};

  // hold off a run until the last write has reached its tile
  msu_clock_gate u_pending_gate (
    .clk(clk),
    .enable(send || pending != '0 || !reset_n),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else if (send) begin
      pending <= PENDING_CYCLES;
    end else begin
      pending <= pending - 1'b1;
    end
  end

  assign idle = pending == '0;

endmodule
