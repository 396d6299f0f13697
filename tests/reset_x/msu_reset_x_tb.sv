// Reset check in four states
`timescale 1ns / 1ps

module msu_reset_x_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        axi_clk_en;
  logic        irq;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;
  int          failures = 0;

  msu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk_en(axi_clk_en),
    .irq(irq),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(13'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'hf),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(13'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.45 clk = ~clk;

  // check that no control output is unknown
  task automatic check_outputs(input string when);
    logic [6:0] control;
    control = {irq, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, 1'b0};
    if ($isunknown(control)) begin
      $display("reset_x: FAIL %s: irq %b awready %b wready %b bvalid %b arready %b rvalid %b",
               when, irq, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      failures++;
    end else begin
      $display("reset_x: pass %s", when);
    end
  endtask

  initial begin
    // hold reset for 20 core edges, ten of them axi_clk edges
    rst_n = 1'b0;
    axi_clk_en = 1'b0;
    repeat (20) begin
      @(negedge clk);
      axi_clk_en = ~axi_clk_en;
    end
    check_outputs("during reset");

    // release reset and watch the outputs while the unit idles
    rst_n = 1'b1;
    repeat (20) begin
      @(negedge clk);
      axi_clk_en = ~axi_clk_en;
      check_outputs("after reset");
    end

    if (failures == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL with %0d unknown samples", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
