module efd_part_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // shift at 100 MHz
  always #5ns clk = ~clk;

  efd_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .upd_valid(4'h0),
    .upd_hash(64'h0),
    .upd_len(56'h0),
    .upd_epoch(8'h0),
    .res_valid(),
    .res_over(),
    .res_drop(),
    .cfg_pkt_threshold(24'h0),
    .cfg_byte_threshold(32'h0),
    .drop_count(),
    .drop_clear(1'b0),
    .init_done(),
    .mbist_run(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .enq_in_valid(1'b0),
    .enq_in_data(512'h0),
    .enq_out_valid(),
    .enq_out_data()
  );

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
