module efd_release #(
  parameter NUM_BANKS = 8
) (
  input                       clk,
  input                       rst_n,
  input  [2:0]                stamp,
  input                       arrival_valid,
  input                       arrival_drop,
  input  [8*NUM_BANKS-1:0]    bank_slot,
  input  [2*NUM_BANKS-1:0]    bank_over,
  output                      res_valid,
  output                      res_drop,
  output     [1:0]            res_over
);

  integer bank;
  integer slot;

  reg [7:0] slot_valid;
  reg [7:0] slot_drop;
  reg [7:0] slot_packet_over;
  reg [7:0] slot_byte_over;

  reg [7:0] written;
  reg [7:0] packet_over;
  reg [7:0] byte_over;

  always @* begin
    written = 8'd0;
    packet_over = 8'd0;
    byte_over = 8'd0;
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
      written = written | bank_slot[8*bank +: 8];
      packet_over = packet_over | (bank_slot[8*bank +: 8] & {8{bank_over[2*bank]}});
      byte_over = byte_over | (bank_slot[8*bank +: 8] & {8{bank_over[2*bank + 1]}});
    end
  end

  // the slot of an arrival is written at placement and read when the stamp comes round again
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
    end else begin
      slot_valid[stamp] <= arrival_valid;
    end
  end

  always @(posedge clk) begin
    slot_drop[stamp] <= arrival_drop;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (written[slot]) begin
        slot_packet_over[slot] <= packet_over[slot];
        slot_byte_over[slot] <= byte_over[slot];
      end
    end
  end

  wire release_valid = slot_valid[stamp];
  wire release_drop = slot_drop[stamp];

  // result outputs, stored complemented because the kit's flops have only an inverted output
  reg       res_valid_n;
  reg       res_drop_n;
  reg [1:0] res_over_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid_n <= 1'b1;
      res_drop_n <= 1'b1;
      res_over_n <= 2'b11;
    end else begin
      res_valid_n <= !release_valid;
      res_drop_n <= !(release_valid && release_drop);
      res_over_n[0] <= !(release_valid && !release_drop && slot_packet_over[stamp]);
      res_over_n[1] <= !(release_valid && !release_drop && slot_byte_over[stamp]);
    end
  end

  assign res_valid = !res_valid_n;
  assign res_drop = !res_drop_n;
  assign res_over = ~res_over_n;

endmodule
