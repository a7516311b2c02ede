module efd_top_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  // both functional clocks shift at 100 MHz with their edges aligned
  logic clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  always #5ns clk = ~clk;

  efd_top dut (
    .clk(clk),
    .axi_clk(clk),
    .rst_n(1'b1),
    .desc_valid(4'h0),
    .desc_ready(),
    .desc_data(512'h0),
    .steer_valid(),
    .steer_bulk(),
    .steer_flow(),
    .steer_tag(),
    .deq_valid(2'b00),
    .deq_ready(),
    .deq_flow(24'h0),
    .enq_in_valid(4'h0),
    .enq_in_data(2048'h0),
    .enq_out_valid(),
    .enq_out_data(),
    .s_axi_aresetn(1'b1),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'h0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
