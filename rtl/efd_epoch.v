module efd_epoch (
  input clk,
  input rst_n,
  input [31:0] epoch_length,
  input restart,
  input test_enable,
  output reg [31:0] epoch
);

  reg [31:0] cycle_count;
  reg [31:0] count_limit;
  reg epoch_end;
  reg restart_seen;

  // epoch_end is set one cycle ahead from epoch_length - 2 to keep the compare off the counter
  // path. count_limit trails a new length by one cycle, which is harmless because a write
  // restarts the count and the length is at least 1024.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      epoch_end <= 1'b0;
      restart_seen <= 1'b0;
    end else begin
      if (restart || epoch_end) begin
        cycle_count <= 32'd0;
      end else begin
        cycle_count <= cycle_count + 32'd1;
      end
      epoch_end <= !restart && cycle_count == count_limit;
      restart_seen <= restart;
    end
  end

  // the length changes only with a restart, so count_limit is clocked at the edge after one
  wire limit_clk;
  wire epoch_clk;

  efd_clock_gate u_gate_limit (
    .clk(clk),
    .enable(!rst_n || restart_seen),
    .test_enable(test_enable),
    .gated_clk(limit_clk)
  );

  always @(posedge limit_clk) begin
    if (!rst_n) begin
      count_limit <= 32'd1048574;
    end else begin
      count_limit <= epoch_length - 32'd2;
    end
  end

  efd_clock_gate u_gate_epoch (
    .clk(clk),
    .enable(!rst_n || epoch_end),
    .test_enable(test_enable),
    .gated_clk(epoch_clk)
  );

  always @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch <= 32'd0;
    end else if (epoch_end) begin
      epoch <= epoch + 32'd1;
    end
  end

endmodule
