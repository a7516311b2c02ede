module efd_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] stable;

  always @(posedge clk) begin
    meta <= data_in;
    stable <= meta;
  end

  assign data_out = stable;

endmodule
