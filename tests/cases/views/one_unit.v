// One unit on a chip
module msu_chip (
  input         clk,
  input         rst_n,
  input         axi_clk_en,
  output        irq,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [12:0] s_axi_awaddr,
  input         s_axi_wvalid,
  output        s_axi_wready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  output        s_axi_bvalid,
  input         s_axi_bready,
  output [1:0]  s_axi_bresp,
  input         s_axi_arvalid,
  output        s_axi_arready,
  input  [12:0] s_axi_araddr,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  msu u_unit (
    .clk(clk), .rst_n(rst_n), .axi_clk_en(axi_clk_en), .irq(irq),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
