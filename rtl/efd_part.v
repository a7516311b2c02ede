module efd_part #(
  parameter NUM_BANKS = 6
) (
  input                  clk,
  input                  rst_n,
  input  [3:0]           upd_valid,
  input  [63:0]          upd_hash,
  input  [55:0]          upd_len,
  input  [7:0]           upd_epoch,
  output [3:0]           res_valid,
  output [7:0]           res_over,
  output [3:0]           res_drop,
  input  [23:0]          cfg_pkt_threshold,
  input  [31:0]          cfg_byte_threshold,
  output reg [31:0]      drop_count,
  input                  drop_clear,
  output reg             init_done,
  input                  mbist_run,
  output                 mbist_done,
  output [NUM_BANKS-1:0] mbist_fail,
  input                  test_mode,
  input                  scan_en,
  input  [3:0]           scan_in,
  output [3:0]           scan_out,
  input                  enq_in_valid,
  input  [511:0]         enq_in_data,
  output                 enq_out_valid,
  output [511:0]         enq_out_data
);

  genvar bank;
  genvar lane;

  wire test_enable = scan_en || test_mode;

  // update input register
  reg  [3:0]  in_valid;
  reg  [63:0] in_hash;
  reg  [55:0] in_length;
  reg  [7:0]  in_epoch;
  reg  [7:0]  last_epoch_n;
  reg  [55:0] placed_length_n;
  reg  [2:0]  stamp;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      stamp <= 3'd0;
    end else begin
      in_valid <= upd_valid;
      stamp <= stamp + 3'd1;
    end
  end

  always @(posedge clk) begin
    in_hash <= upd_hash;
    in_length <= upd_len;
    in_epoch <= upd_epoch;
    last_epoch_n <= ~in_epoch;
    placed_length_n <= ~in_length;
  end

  wire [7:0]  last_epoch = ~last_epoch_n;
  wire [55:0] placed_length = ~placed_length_n;
  wire        epoch_changed = in_epoch != last_epoch;

  // the banks' epoch copies are clocked through every reset and for 16 edges after each change of epoch,
  // twice the bound, because an entry issues at most four edges after it is placed and s4 follows s1 three
  // edges later, so every copy holds a new epoch eight edges after in_epoch changes, which each bank asserts
  reg  [3:0]  epoch_settle;

  always @(posedge clk) begin
    if (!rst_n || epoch_changed) begin
      epoch_settle <= 4'd15;
    end else if (epoch_settle != 4'd0) begin
      epoch_settle <= epoch_settle - 4'd1;
    end
  end

  wire        epoch_window = epoch_changed || epoch_settle != 4'd0;

  // thresholds are registered here because the compare that reads them ends the bank pipeline, and they
  // are clocked only when a port value differs
  reg [23:0] packet_threshold;
  reg [31:0] byte_threshold;
  wire       threshold_clk;
  wire       threshold_change = !rst_n || cfg_pkt_threshold != packet_threshold || cfg_byte_threshold != byte_threshold;

  efd_clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (threshold_change),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always @(posedge threshold_clk) begin
    packet_threshold <= cfg_pkt_threshold;
    byte_threshold <= cfg_byte_threshold;
  end

  // rows equal between lanes, pairs 10 20 21 30 31 32
  wire [27:0] in_row = {in_hash[54:48], in_hash[38:32], in_hash[22:16], in_hash[6:0]};
  wire [5:0]  same_row;

  assign same_row[0] = in_hash[22:16] == in_hash[6:0];
  assign same_row[1] = in_hash[38:32] == in_hash[6:0];
  assign same_row[2] = in_hash[38:32] == in_hash[22:16];
  assign same_row[3] = in_hash[54:48] == in_hash[6:0];
  assign same_row[4] = in_hash[54:48] == in_hash[22:16];
  assign same_row[5] = in_hash[54:48] == in_hash[38:32];

  // zero sweep after reset and after each bist run
  reg  [6:0] sweep_row;
  reg        sweep_busy;
  wire       bist_active;
  wire       bist_start = mbist_run && !bist_active && !mbist_done;
  wire       bist_busy = bist_active || bist_start;

  always @(posedge clk) begin
    if (!rst_n || bist_busy) begin
      sweep_busy <= 1'b1;
      sweep_row <= 7'd0;
      init_done <= 1'b0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 7'd1;
      if (&sweep_row) begin
        sweep_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // memory bist
  wire                    bist_read_enable;
  wire [6:0]              bist_read_address;
  wire                    bist_write_enable;
  wire [6:0]              bist_write_address;
  wire [63:0]             bist_write_data;
  wire [64*NUM_BANKS-1:0] read_data;

  efd_mbist #(
    .NUM_MACROS (NUM_BANKS)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (mbist_run),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .active        (bist_active),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (read_data)
  );

  // banks
  wire [4*NUM_BANKS-1:0]  bank_drop;
  wire [32*NUM_BANKS-1:0] bank_slot;
  wire [2*NUM_BANKS-1:0]  bank_over;

  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
      wire [3:0] hit;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        wire [31:0] scaled = in_hash[16*lane + 7 +: 9] * NUM_BANKS;
        assign hit[lane] = in_valid[lane] && scaled >> 9 == bank;
      end

      efd_bank u_bank (
        .clk                (clk),
        .rst_n              (rst_n),
        .enable             (init_done),
        .arrival_hit        (hit),
        .arrival_row        (in_row),
        .arrival_same_row   (same_row),
        .epoch              (in_epoch),
        .epoch_changed      (epoch_changed),
        .epoch_window       (epoch_window),
        .test_enable        (test_enable),
        .stamp              (stamp),
        .placed_length      (placed_length),
        .arrival_drop       (bank_drop[4*bank +: 4]),
        .sweep              (sweep_busy),
        .sweep_row          (sweep_row),
        .packet_threshold   (packet_threshold),
        .byte_threshold     (byte_threshold),
        .result_slot        (bank_slot[32*bank +: 32]),
        .result_over        (bank_over[2*bank +: 2]),
        .bist_select        (bist_active),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .read_data          (read_data[64*bank +: 64])
      );
    end
  endgenerate

  // release rings
  reg [3:0] lane_drop;
  reg [3:0] counted_drop;

  integer drop_bank;

  always @* begin
    lane_drop = 4'd0;
    for (drop_bank = 0; drop_bank < NUM_BANKS; drop_bank = drop_bank + 1) begin
      lane_drop = lane_drop | bank_drop[4*drop_bank +: 4];
    end
  end

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_release
      wire [8*NUM_BANKS-1:0] lane_slot;

      for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_slot
        assign lane_slot[8*bank +: 8] = bank_slot[32*bank + 8*lane +: 8];
      end

      efd_release #(
        .NUM_BANKS (NUM_BANKS)
      ) u_release (
        .clk           (clk),
        .rst_n         (rst_n),
        .stamp         (stamp),
        .arrival_valid (in_valid[lane]),
        .arrival_drop  (lane_drop[lane]),
        .bank_slot     (lane_slot),
        .bank_over     (bank_over),
        .res_valid     (res_valid[lane]),
        .res_drop      (res_drop[lane]),
        .res_over      (res_over[2*lane +: 2])
      );
    end
  endgenerate

  // drop counter, saturating, clear wins
  wire [2:0]  drops = {2'b00, counted_drop[0]} + {2'b00, counted_drop[1]} + {2'b00, counted_drop[2]} + {2'b00, counted_drop[3]};
  wire [32:0] drop_sum = {1'b0, drop_count} + {30'd0, drops};

  always @(posedge clk) begin
    if (!rst_n) begin
      counted_drop <= 4'd0;
    end else begin
      counted_drop <= lane_drop;
    end
  end

  wire drop_clk;

  efd_clock_gate u_gate_drop (
    .clk         (clk),
    .enable      (!rst_n || drop_clear || |counted_drop),
    .test_enable (test_enable),
    .gated_clk   (drop_clk)
  );

  always @(posedge drop_clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end else if (drop_clear) begin
      drop_count <= 32'd0;
    end else if (drop_sum[32]) begin
      drop_count <= 32'hFFFFFFFF;
    end else begin
      drop_count <= drop_sum[31:0];
    end
  end

  // enqueue bus, north row then south row
  // The south row stores the complement, so that both rows take their data straight from a flop's inverted
  // output and the bus passes the partition without an inverter.
  wire         enq_middle_valid;
  wire [511:0] enq_middle_data;
  wire [511:0] enq_middle_data_n = ~enq_middle_data;
  wire [511:0] enq_out_data_n;

  efd_enq_stage u_enq_north (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (enq_in_valid),
    .in_data     (enq_in_data),
    .out_valid   (enq_middle_valid),
    .out_data    (enq_middle_data)
  );

  efd_enq_stage u_enq_south (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (enq_middle_valid),
    .in_data     (enq_middle_data_n),
    .out_valid   (enq_out_valid),
    .out_data    (enq_out_data_n)
  );

  assign enq_out_data = ~enq_out_data_n;

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
