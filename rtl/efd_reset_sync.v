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

  // The bypass mux is built from kit cells and kept through synthesis. Left to synthesis it became an OA222
  // with the redundant term (stable | reset_n_in), which carries the raw reset past the synchronizer in
  // structure, although never in value, while test mode is clear.
  wire functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (functional),
    .B2 (stable),
    .Y  (reset_n_out)
  );

endmodule
