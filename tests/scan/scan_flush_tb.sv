// Scan flush through every chain
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 6000;
`ifdef SHIFT_CYCLES
  localparam int CYCLES = `SHIFT_CYCLES;
`else
  localparam int CYCLES = LONGEST + 200;
`endif

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [CYCLES];
  logic [CHAINS-1:0]  seen [CYCLES];
  int                 failures = 0;

`ifdef SCAN_TILE
  msu_tile dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en_in(1'b1),
    .test_mode_in(1'b1),
    .operand_in('0),
    .acc_in('0),
    .overlap_in('0),
    .spill_in('0),
    .overflow_in('0),
    .digit_in('0),
    .setup_in('0),
    .control_in('0),
    .convert_in('0)
  );
`else
  msu dut (
    .clk(clk),
    .rst_n(1'b0),
    .axi_clk_en(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr('0),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #2.5 clk = ~clk;

  // find the length and polarity of one chain from what came out
  function automatic int chain_length(input int chain, output logic inverted);
    for (int delay = 0; delay < LONGEST; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          inverted = polarity[0];
          return delay + 1;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan_flush: shifting %0d random bits into each of %0d chains", CYCLES, CHAINS);

    // shift a random pattern, sampling the outputs before each edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // every chain must return the pattern, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      int length;
      length = chain_length(chain, inverted);
      if (length < 0) begin
        $display("scan_flush: FAIL chain %0d does not return its pattern", chain);
        failures++;
      end else begin
        $display("scan_flush: pass chain %0d, %0d flops, %s", chain, length, inverted ? "inverted" : "not inverted");
      end
    end

    if (failures == 0) begin
      $display("scan_flush: PASS");
    end else begin
      $error("scan_flush: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
