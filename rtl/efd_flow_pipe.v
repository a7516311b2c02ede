module efd_flow_pipe (
  input clk,
  input rst_n,
  input test_enable,

  input sweep,
  input [6:0] sweep_row,

  input issue_valid,
  input [6:0] issue_row,
  input issue_decision,
  input [1:0] issue_entry,
  input [1:0] issue_epoch,

  output read_enable,
  output [6:0] read_address,
  input [63:0] read_data,
  output write_enable,
  output [6:0] write_address,
  output [63:0] write_data,

  output reg stage_valid,
  output reg [6:0] stage_row,
  output reg compute_valid,
  output reg [6:0] compute_row,
  input [35:0] notices,
  input heavy,

  output reg decision_bulk,
  output reg lost_event,
  output reg [10:0] error_count
);

  reg stage_read;
  reg [3:0] stage_pick;
  reg [1:0] stage_epoch;
  reg [3:0] stage_source;

  reg [3:0] compute_pick;
  reg [1:0] compute_epoch;
  reg [3:0] compute_source;
  reg [63:0] read_row;

  reg write1_valid;
  reg [6:0] write1_row;
  reg [63:0] write1_data;
  reg write2_valid;
  reg [63:0] write2_data;
  reg [63:0] write3_data_n;

  // the third write stores the complement, so that it loads the second without an inverter
  wire [63:0] write3_data = ~write3_data_n;

  // rows still in flight when the read address is sampled
  wire hit1 = stage_valid && stage_row == issue_row;
  wire hit2 = compute_valid && compute_row == issue_row;
  wire hit3 = write1_valid && write1_row == issue_row;
  wire forwarded = hit1 | hit2 | hit3;

  wire [3:0] source = hit1 ? 4'b0010 : hit2 ? 4'b0100 : hit3 ? 4'b1000 : 4'b0001;
  wire [3:0] pick = issue_decision ? 4'b0001 << issue_entry : 4'b0000;

  assign read_enable = issue_valid & ~forwarded;
  assign read_address = issue_row;

  // address and read data stages
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_read <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
      stage_read <= read_enable;
      compute_valid <= stage_valid & ~sweep;
    end
  end

  always @(posedge clk) begin
    stage_row <= issue_row;
    stage_pick <= pick;
    stage_epoch <= issue_epoch;
    stage_source <= source;
    compute_row <= stage_row;
    compute_pick <= stage_pick;
    compute_epoch <= stage_epoch;
    compute_source <= stage_source;
  end

  wire read_clk;

  efd_clock_gate u_gate_read (
    .clk(clk),
    .enable(stage_read),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_row <= read_data;
  end

  // forwarding from the three writes in flight
  wire [63:0] base = ({64{compute_source[0]}} & read_row)
                   | ({64{compute_source[1]}} & write1_data)
                   | ({64{compute_source[2]}} & write2_data)
                   | ({64{compute_source[3]}} & write3_data);

  // decision and folded notices, entry by entry
  wire [63:0] new_row;
  wire [3:0] new_bulk;
  wire [3:0] reaches_lost;
  wire [39:0] shortfall;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      wire queue = base[16*entry + 15];
      wire [1:0] tag = base[16*entry + 13 +: 2];
      wire [12:0] count = base[16*entry +: 13];
      wire [8:0] notice_count = notices[9*entry +: 9];
      wire picked = compute_pick[entry];

      wire recent = tag == compute_epoch || tag == compute_epoch - 2'd1;
      wire stale = queue & ~recent;
      wire lost = ~queue && count == 13'h1fff;
      wire drained = (~queue && count == 13'd0) | stale;
      wire to_lost = picked && ~queue && count == 13'd8190;
      wire keep = lost | to_lost;

      // an aged bulk entry restarts as priority with count 0
      wire [12:0] start = (picked & stale) ? 13'd0 : count;
      wire [13:0] minus = {1'b0, start} - {5'd0, notice_count};
      wire [13:0] plus_minus = {1'b0, start} + 14'd1 - {5'd0, notice_count};

      wire step_light = picked & ~lost & ~(queue & recent);
      wire step_heavy = step_light & ~drained;
      wire [13:0] after_light = step_light ? plus_minus : minus;
      wire [13:0] after_heavy = step_heavy ? plus_minus : minus;
      wire [13:0] after = heavy ? after_heavy : after_light;

      wire bulk_light = queue & (recent | ~picked);
      wire bulk_heavy = picked ? (queue & recent) | drained : queue;
      wire bulk = heavy ? bulk_heavy : bulk_light;

      wire [12:0] new_count = keep ? 13'h1fff : after[13] ? 13'd0 : after[12:0];
      wire [1:0] new_tag = picked ? compute_epoch : tag;

      assign new_row[16*entry +: 16] = {bulk, new_tag, new_count};
      assign new_bulk[entry] = picked & bulk;
      assign reaches_lost[entry] = to_lost;
      assign shortfall[10*entry +: 10] = (after[13] & ~keep) ? after[9:0] : 10'd0;
    end
  endgenerate

  // writes in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      write1_valid <= 1'b0;
      write2_valid <= 1'b0;
    end else begin
      write1_valid <= compute_valid | sweep;
      write2_valid <= write1_valid;
    end
  end

  always @(posedge clk) begin
    write1_row <= sweep ? sweep_row : compute_row;
  end

  wire write1_clk;
  wire write2_clk;
  wire write3_clk;

  efd_clock_gate u_gate_write1 (
    .clk(clk),
    .enable(compute_valid | sweep),
    .test_enable(test_enable),
    .gated_clk(write1_clk)
  );

  efd_clock_gate u_gate_write2 (
    .clk(clk),
    .enable(write1_valid),
    .test_enable(test_enable),
    .gated_clk(write2_clk)
  );

  efd_clock_gate u_gate_write3 (
    .clk(clk),
    .enable(write2_valid),
    .test_enable(test_enable),
    .gated_clk(write3_clk)
  );

  always @(posedge write1_clk) begin
    write1_data <= sweep ? 64'd0 : new_row;
  end

  always @(posedge write2_clk) begin
    write2_data <= write1_data;
  end

  always @(posedge write3_clk) begin
    write3_data_n <= ~write2_data;
  end

  assign write_enable = write1_valid;
  assign write_address = write1_row;
  assign write_data = write1_data;

  // decision, lost entries and notice errors
  reg [39:0] shortfall_q;

  // the shortfalls are negative and their sum stays above -2048
  wire [10:0] shortfall_sum = {shortfall_q[9], shortfall_q[9:0]}
                            + {shortfall_q[19], shortfall_q[19:10]}
                            + {shortfall_q[29], shortfall_q[29:20]}
                            + {shortfall_q[39], shortfall_q[39:30]};

  always @(posedge clk) begin
    if (!rst_n) begin
      decision_bulk <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      decision_bulk <= compute_valid & |new_bulk;
      lost_event <= compute_valid & |reaches_lost;
    end
  end

  // shortfalls and errors are clocked only while they are not zero or may become so
  wire shortfall_clk;
  wire error_clk;

  efd_clock_gate u_gate_shortfall (
    .clk(clk),
    .enable(!rst_n || compute_valid && |notices || |shortfall_q),
    .test_enable(test_enable),
    .gated_clk(shortfall_clk)
  );

  efd_clock_gate u_gate_error (
    .clk(clk),
    .enable(!rst_n || |shortfall_q || |error_count),
    .test_enable(test_enable),
    .gated_clk(error_clk)
  );

  always @(posedge shortfall_clk) begin
    if (!rst_n) begin
      shortfall_q <= 40'd0;
    end else begin
      shortfall_q <= compute_valid ? shortfall : 40'd0;
    end
  end

  always @(posedge error_clk) begin
    if (!rst_n) begin
      error_count <= 11'd0;
    end else begin
      error_count <= 11'd0 - shortfall_sum;
    end
  end

endmodule
