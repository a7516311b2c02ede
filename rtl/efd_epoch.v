module efd_epoch (
  input clk,
  input rst_n,
  input [31:0] epoch_length,
  input restart,
  output reg [31:0] epoch
);

  reg [31:0] cycle_count;
  reg [31:0] count_limit;
  reg epoch_end;

  // epoch_end is set one cycle ahead from epoch_length - 2 to keep the compare off the counter
  // path. count_limit trails a new length by one cycle, which is harmless because a write
  // restarts the count and the length is at least 1024.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      count_limit <= 32'd1048574;
      epoch_end <= 1'b0;
      epoch <= 32'd0;
    end else begin
      count_limit <= epoch_length - 32'd2;
      if (restart || epoch_end) begin
        cycle_count <= 32'd0;
      end else begin
        cycle_count <= cycle_count + 32'd1;
      end
      epoch_end <= !restart && cycle_count == count_limit;
      if (epoch_end) begin
        epoch <= epoch + 32'd1;
      end
    end
  end

endmodule
