module efd_enq_stage (
  input              clk,
  input              test_enable,
  input              in_valid,
  input      [511:0] in_data,
  output reg         out_valid,
  output reg [511:0] out_data
);

  wire data_clk;

  efd_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // no reset, so that words keep passing while the core is in reset
  always @(posedge clk) begin
    out_valid <= in_valid;
  end

  always @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
