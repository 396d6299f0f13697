// AXI4-Lite slave and register file
module msu_axi_slave
  import msu_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     scan_en,
  input  logic                     rst_n,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [12:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [12:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  input  logic                     busy,
  input  logic                     checkpoint_valid,
  input  logic                     stalled,
  input  logic [31:0]              completed,
  input  logic [31:0]              checkpoint_index,
  input  logic                     done_toggle,
  input  logic                     checkpoint_toggle,
  output logic [5:0]               checkpoint_word,
  input  logic [31:0]              checkpoint_data,
  output logic                     start_toggle,
  output logic                     release_toggle,
  output logic                     setup_toggle,
  output logic [DISTANCE_BITS-1:0] setup_coefficient,
  output logic [TARGET_BITS-1:0]   setup_target,
  output logic [COEFF_BITS-1:0]    setup_data,
  output logic [31:0]              iterations,
  output logic [31:0]              interval,
  output logic                     interrupt
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int IRQ_BITS = 3;
  localparam int IRQ_DONE = 0;
  localparam int IRQ_CHECKPOINT = 1;
  localparam int IRQ_ERROR = 2;

  localparam logic [31:0] ID_VALUE = 32'h4D53_5501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(COEFFS), 8'(TILES), 8'(BITS_PER_PASS)};

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONFIG = 4'h1;
  localparam logic [3:0] REG_CONTROL = 4'h2;
  localparam logic [3:0] REG_STATUS = 4'h3;
  localparam logic [3:0] REG_ITERATIONS = 4'h4;
  localparam logic [3:0] REG_INTERVAL = 4'h5;
  localparam logic [3:0] REG_COMPLETED = 4'h6;
  localparam logic [3:0] REG_CHECKPOINT_INDEX = 4'h7;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h8;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h9;
  localparam logic [3:0] REG_SETUP_INDEX = 4'hA;
  localparam logic [3:0] REG_SETUP_DATA = 4'hB;
  localparam logic [3:0] LAST_REGISTER = REG_SETUP_DATA;
  localparam logic [5:0] LAST_CHECKPOINT_WORD = 6'd33;

  logic reset_n;

  logic                     aw_held;
  logic                     w_held;
  logic                     b_pending;
  logic                     r_pending;
  logic [12:0]              write_address;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic [1:0]               write_response;

  logic                     aw_accept;
  logic                     w_accept;
  logic                     b_accept;
  logic                     ar_accept;
  logic                     r_accept;
  logic                     write_now;

  logic [3:0]               write_register;
  logic                     write_listed;
  logic                     write_guarded;
  logic                     write_refused;
  logic                     write_done;
  logic                     write_error;

  logic [3:0]               read_register;
  logic                     read_in_file;
  logic                     read_in_checkpoint;
  logic [31:0]              read_value;
  logic                     read_listed;

  logic [IRQ_BITS-1:0]      irq_enable;
  logic [IRQ_BITS-1:0]      irq_status;
  logic [IRQ_BITS-1:0]      irq_set;
  logic [IRQ_BITS-1:0]      irq_clear;
  logic                     done_seen;
  logic                     checkpoint_seen;
  logic [DISTANCE_BITS-1:0] index_coefficient;
  logic [TARGET_BITS-1:0]   index_target;

  logic address_clk;
  logic data_clk;
  logic response_clk;
  logic read_clk;
  logic iterations_clk;
  logic interval_clk;
  logic index_clk;
  logic enable_clk;
  logic coefficient_clk;

  // register the reset on the AXI clock
  always_ff @(posedge axi_clk) begin
    reset_n <= rst_n;
  end

  // handshakes, with every ready and valid held low through reset
  assign s_axi_awready = !aw_held && reset_n;
  assign s_axi_wready = !w_held && reset_n;
  assign s_axi_bvalid = b_pending && reset_n;
  assign s_axi_arready = !r_pending && reset_n;
  assign s_axi_rvalid = r_pending && reset_n;

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign b_accept = s_axi_bvalid && s_axi_bready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign r_accept = s_axi_rvalid && s_axi_rready;

  // a held address and data act in the cycle before BVALID rises
  assign write_now = aw_held && w_held && !b_pending;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_held <= 1'b1;
      end else if (b_accept) begin
        aw_held <= 1'b0;
      end
      if (w_accept) begin
        w_held <= 1'b1;
      end else if (b_accept) begin
        w_held <= 1'b0;
      end
      if (write_now) begin
        b_pending <= 1'b1;
      end else if (b_accept) begin
        b_pending <= 1'b0;
      end
      if (ar_accept) begin
        r_pending <= 1'b1;
      end else if (r_accept) begin
        r_pending <= 1'b0;
      end
    end
  end

  // write address and data holding registers
  msu_clock_gate u_address_gate (
    .clk(axi_clk),
    .enable(aw_accept),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= s_axi_awaddr;
  end

  msu_clock_gate u_data_gate (
    .clk(axi_clk),
    .enable(w_accept),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // decode the write
  assign write_register = write_address[5:2];
  assign write_listed = write_address[12:6] == '0 && write_address[1:0] == '0 && write_register <= LAST_REGISTER;
  assign write_guarded = write_register == REG_ITERATIONS || write_register == REG_INTERVAL || write_register == REG_SETUP_INDEX || write_register == REG_SETUP_DATA;
  assign write_refused = write_strobe != 4'hF || !write_listed;
  assign write_error = write_now && !write_refused && write_guarded && busy;
  assign write_done = write_now && !write_refused && !(write_guarded && busy);

  msu_clock_gate u_response_gate (
    .clk(axi_clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    write_response <= write_refused || write_error ? RESP_SLVERR : RESP_OKAY;
  end

  assign s_axi_bresp = write_response;

  // read-write registers
  msu_clock_gate u_iterations_gate (
    .clk(axi_clk),
    .enable((write_done && write_register == REG_ITERATIONS) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(iterations_clk)
  );

  always_ff @(posedge iterations_clk) begin
    iterations <= reset_n ? write_data : '0;
  end

  msu_clock_gate u_interval_gate (
    .clk(axi_clk),
    .enable((write_done && write_register == REG_INTERVAL) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    interval <= reset_n ? write_data : '0;
  end

  msu_clock_gate u_enable_gate (
    .clk(axi_clk),
    .enable((write_done && write_register == REG_IRQ_ENABLE) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    irq_enable <= reset_n ? write_data[IRQ_BITS-1:0] : '0;
  end

  // SETUP_INDEX, whose coefficient steps on each SETUP_DATA write
  msu_clock_gate u_index_gate (
    .clk(axi_clk),
    .enable((write_done && (write_register == REG_SETUP_INDEX || write_register == REG_SETUP_DATA)) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!reset_n) begin
      index_coefficient <= '0;
      index_target <= '0;
    end else if (write_register == REG_SETUP_INDEX) begin
      index_coefficient <= write_data[DISTANCE_BITS-1:0];
      index_target <= write_data[8 +: TARGET_BITS];
    end else if (index_coefficient == DISTANCE_BITS'(COEFFS - 1)) begin
      index_coefficient <= '0;
    end else begin
      index_coefficient <= index_coefficient + 1'b1;
    end
  end

  // coefficient of the last SETUP_DATA write, held for the core
  msu_clock_gate u_coefficient_gate (
    .clk(axi_clk),
    .enable(write_done && write_register == REG_SETUP_DATA),
    .test_enable(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    setup_coefficient <= index_coefficient;
  end

  // The core samples these one core cycle after the toggle, and the next
  // write that could change them is at least two AXI cycles later.
  assign setup_target = index_target;
  assign setup_data = write_data[COEFF_BITS-1:0];

  // events to the core
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      start_toggle <= 1'b0;
      release_toggle <= 1'b0;
      setup_toggle <= 1'b0;
    end else if (write_done) begin
      if (write_register == REG_CONTROL && write_data[0]) begin
        start_toggle <= !start_toggle;
      end
      if (write_register == REG_CONTROL && write_data[1]) begin
        release_toggle <= !release_toggle;
      end
      if (write_register == REG_SETUP_DATA) begin
        setup_toggle <= !setup_toggle;
      end
    end
  end

  // interrupt status, where a bit set by the unit wins over a clear
  assign irq_set[IRQ_DONE] = done_toggle ^ done_seen;
  assign irq_set[IRQ_CHECKPOINT] = checkpoint_toggle ^ checkpoint_seen;
  assign irq_set[IRQ_ERROR] = write_error;
  assign irq_clear = write_done && write_register == REG_IRQ_STATUS ? write_data[IRQ_BITS-1:0] : '0;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      done_seen <= 1'b0;
      checkpoint_seen <= 1'b0;
      irq_status <= '0;
    end else begin
      done_seen <= done_toggle;
      checkpoint_seen <= checkpoint_toggle;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign interrupt = |(irq_status & irq_enable);

  // decode the read
  assign read_register = s_axi_araddr[5:2];
  assign read_in_file = s_axi_araddr[12:6] == '0 && s_axi_araddr[1:0] == '0 && read_register <= LAST_REGISTER;
  assign read_in_checkpoint = s_axi_araddr[12:8] == 5'd1 && s_axi_araddr[1:0] == '0 && s_axi_araddr[7:2] <= LAST_CHECKPOINT_WORD;
  assign read_listed = read_in_file || read_in_checkpoint;
  assign checkpoint_word = s_axi_araddr[7:2];

  always_comb begin
    read_value = '0;
    if (read_in_checkpoint) begin
      read_value = checkpoint_data;
    end else if (read_in_file) begin
      case (read_register)
        REG_ID: read_value = ID_VALUE;
        REG_CONFIG: read_value = CONFIG_VALUE;
        REG_STATUS: read_value = {29'd0, stalled, checkpoint_valid, busy};
        REG_ITERATIONS: read_value = iterations;
        REG_INTERVAL: read_value = interval;
        REG_COMPLETED: read_value = completed;
        REG_CHECKPOINT_INDEX: read_value = checkpoint_index;
        REG_IRQ_ENABLE: read_value = 32'(irq_enable);
        REG_IRQ_STATUS: read_value = 32'(irq_status);
        REG_SETUP_INDEX: read_value = {19'd0, index_target, 2'd0, index_coefficient};
        default: read_value = '0;
      endcase
    end
  end

  // read data, registered at the address handshake
  msu_clock_gate u_read_gate (
    .clk(axi_clk),
    .enable(ar_accept),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
    s_axi_rresp <= read_listed ? RESP_OKAY : RESP_SLVERR;
  end

endmodule
