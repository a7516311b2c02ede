module efd_reset_sync (
  input  clk,
  input  reset_n_in,
  input  test_mode,
  output reset_n_out
);

  reg meta;
  reg stable;

  // both stages clear asynchronously so that reset takes effect without a clock edge
  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign reset_n_out = test_mode ? reset_n_in : stable;

endmodule
