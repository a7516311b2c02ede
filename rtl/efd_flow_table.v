module efd_flow_table (
  input clk,
  input rst_n,

  input [3:0] lookup_valid,
  input [39:0] lookup_hash,
  input [1:0] lookup_epoch,
  input [3:0] heavy,
  output [3:0] decision_bulk,

  input [1:0] deq_valid,
  input [23:0] deq_flow,
  output [1:0] deq_ready,
  output [3:0] starve_hold,

  input flow_clear,
  input error_clear,
  output clear_busy,
  output init_done,
  output reg [31:0] notice_errors,
  output reg [31:0] lost_count,

  input bist_select,
  input bist_read_enable,
  input [6:0] bist_read_address,
  input bist_write_enable,
  input [6:0] bist_write_address,
  input [63:0] bist_write_data,
  output [511:0] bist_read_data,

  input test_mode,
  input scan_en
);

  wire test_enable = scan_en | test_mode;

  // zero sweep after reset, after bist and on a flow clear
  reg sweeping;
  reg finishing;
  reg [6:0] sweep_row;
  reg draining;
  reg [4:0] drain_count;
  reg clearing;
  reg bist_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      finishing <= 1'b0;
      sweep_row <= 7'd0;
      draining <= 1'b0;
      drain_count <= 5'd0;
      clearing <= 1'b0;
      bist_seen <= 1'b0;
    end else if (bist_select) begin
      sweeping <= 1'b0;
      finishing <= 1'b0;
      sweep_row <= 7'd0;
      draining <= 1'b0;
      drain_count <= 5'd0;
      clearing <= 1'b0;
      bist_seen <= 1'b1;
    end else if (bist_seen) begin
      bist_seen <= 1'b0;
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 7'd1;
      if (&sweep_row) begin
        sweeping <= 1'b0;
        finishing <= 1'b1;
      end
    end else if (finishing) begin
      finishing <= 1'b0;
      clearing <= 1'b0;
    end else if (draining) begin
      // lets every lookup accepted before the clear finish its write
      drain_count <= drain_count + 5'd1;
      if (&drain_count) begin
        draining <= 1'b0;
        sweeping <= 1'b1;
      end
    end else if (flow_clear) begin
      draining <= 1'b1;
      clearing <= 1'b1;
    end
  end

  wire owned = bist_select | bist_seen;
  wire running = ~sweeping & ~owned;

  assign init_done = ~owned & ~((sweeping | finishing) & ~clearing);
  assign clear_busy = clearing;

  // per-macro pipelines
  wire [7:0] read_enable;
  wire [55:0] read_address;
  wire [511:0] read_data;
  wire [7:0] write_enable;
  wire [55:0] write_address;
  wire [511:0] write_data;
  wire [7:0] stage_valid;
  wire [55:0] stage_row;
  wire [7:0] compute_valid;
  wire [55:0] compute_row;
  wire [7:0] pending;
  wire [55:0] pending_row;
  wire [7:0] issue_valid;
  wire [55:0] issue_row;
  wire [287:0] fold_count;
  wire [7:0] macro_bulk;
  wire [7:0] lost_event;
  wire [87:0] error_count;

  genvar macro;
  generate
    for (macro = 0; macro < 8; macro = macro + 1) begin : g_macro
      localparam LANE = macro / 2;
      localparam integer HALF = macro % 2;
      wire [9:0] hash = lookup_hash[10*LANE +: 10];
      wire decide = lookup_valid[LANE] && hash[9] == HALF[0];

      assign issue_valid[macro] = running & (decide | pending[macro]);
      assign issue_row[7*macro +: 7] = decide ? hash[8:2] : pending_row[7*macro +: 7];

      efd_flow_pipe u_pipe (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .sweep(sweeping),
        .sweep_row(sweep_row),
        .issue_valid(issue_valid[macro]),
        .issue_row(issue_row[7*macro +: 7]),
        .issue_decision(running & decide),
        .issue_entry(hash[1:0]),
        .issue_epoch(lookup_epoch),
        .read_enable(read_enable[macro]),
        .read_address(read_address[7*macro +: 7]),
        .read_data(read_data[64*macro +: 64]),
        .write_enable(write_enable[macro]),
        .write_address(write_address[7*macro +: 7]),
        .write_data(write_data[64*macro +: 64]),
        .stage_valid(stage_valid[macro]),
        .stage_row(stage_row[7*macro +: 7]),
        .compute_valid(compute_valid[macro]),
        .compute_row(compute_row[7*macro +: 7]),
        .notices(fold_count[36*macro +: 36]),
        .heavy(heavy[LANE]),
        .decision_bulk(macro_bulk[macro]),
        .lost_event(lost_event[macro]),
        .error_count(error_count[11*macro +: 11])
      );

      efd_sram u_sram (
        .clk(clk),
        .read_enable(read_enable[macro]),
        .read_address(read_address[7*macro +: 7]),
        .read_data(read_data[64*macro +: 64]),
        .write_enable(write_enable[macro]),
        .write_address(write_address[7*macro +: 7]),
        .write_data(write_data[64*macro +: 64]),
        .bist_select(bist_select),
        .bist_read_enable(bist_read_enable),
        .bist_read_address(bist_read_address),
        .bist_write_enable(bist_write_enable),
        .bist_write_address(bist_write_address),
        .bist_write_data(bist_write_data)
      );
    end
  endgenerate

  assign bist_read_data = read_data;

  // one lane decides on one of its two macros
  assign decision_bulk = {macro_bulk[7] | macro_bulk[6], macro_bulk[5] | macro_bulk[4],
                          macro_bulk[3] | macro_bulk[2], macro_bulk[1] | macro_bulk[0]};

  // notice buffer
  efd_flow_notice u_notice (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .flush(~running),
    .accept(running & ~clearing & ~flow_clear),
    .deq_valid(deq_valid),
    .deq_flow(deq_flow),
    .deq_ready(deq_ready),
    .stage_valid(stage_valid),
    .stage_row(stage_row),
    .compute_valid(compute_valid),
    .compute_row(compute_row),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .pending(pending),
    .pending_row(pending_row),
    .fold_count(fold_count),
    .starve_hold(starve_hold)
  );

  // error and lost counters
  reg [13:0] error_total;
  reg [3:0] lost_total;

  wire [32:0] errors_next = {1'b0, notice_errors} + {19'd0, error_total};
  wire [32:0] lost_next = {1'b0, lost_count} + {29'd0, lost_total};

  // clocked only while an error or a lost entry is on its way, or for a clear
  wire counter_clk;

  efd_clock_gate u_gate_counters (
    .clk(clk),
    .enable(!rst_n || error_clear || |error_count || |lost_event || |error_total || |lost_total),
    .test_enable(test_enable),
    .gated_clk(counter_clk)
  );

  always @(posedge counter_clk) begin
    if (!rst_n) begin
      error_total <= 14'd0;
      lost_total <= 4'd0;
      notice_errors <= 32'd0;
      lost_count <= 32'd0;
    end else begin
      error_total <= {3'd0, error_count[10:0]} + {3'd0, error_count[21:11]}
                   + {3'd0, error_count[32:22]} + {3'd0, error_count[43:33]}
                   + {3'd0, error_count[54:44]} + {3'd0, error_count[65:55]}
                   + {3'd0, error_count[76:66]} + {3'd0, error_count[87:77]};
      lost_total <= {3'd0, lost_event[0]} + {3'd0, lost_event[1]} + {3'd0, lost_event[2]} + {3'd0, lost_event[3]}
                  + {3'd0, lost_event[4]} + {3'd0, lost_event[5]} + {3'd0, lost_event[6]} + {3'd0, lost_event[7]};
      if (error_clear) begin
        notice_errors <= 32'd0;
      end else begin
        notice_errors <= errors_next[32] ? 32'hffffffff : errors_next[31:0];
      end
      if (error_clear) begin
        lost_count <= 32'd0;
      end else begin
        lost_count <= lost_next[32] ? 32'hffffffff : lost_next[31:0];
      end
    end
  end

endmodule
