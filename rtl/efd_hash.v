module efd_hash #(
  parameter [31:0] SEED = 32'h9E3779B9,
  parameter WIDTH = 16
) (
  input clk,
  input [103:0] key,
  output reg [WIDTH-1:0] hash
);

  // h3 matrix column for one hash bit, from the xorshift32 row sequence
  function [103:0] column;
    input integer bit_index;
    reg [31:0] state;
    integer row;
    begin
      state = SEED;
      column = 104'd0;
      for (row = 0; row < 104; row = row + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        column[row] = |(state & (32'd1 << bit_index));
      end
    end
  endfunction

  wire [WIDTH-1:0] hash_next;

  genvar bit_number;
  generate
    for (bit_number = 0; bit_number < WIDTH; bit_number = bit_number + 1) begin : g_bit
      localparam [103:0] COLUMN = column(bit_number);
      assign hash_next[bit_number] = ^(key & COLUMN);
    end
  endgenerate

  always @(posedge clk) begin
    hash <= hash_next;
  end

endmodule
