module efd_top (
  input clk,
  input axi_clk,
  input rst_n,

  input [3:0] desc_valid,
  output [3:0] desc_ready,
  input [511:0] desc_data,

  output [3:0] steer_valid,
  output [3:0] steer_bulk,
  output [47:0] steer_flow,
  output [39:0] steer_tag,

  input [1:0] deq_valid,
  output [1:0] deq_ready,
  input [23:0] deq_flow,

  input [3:0] enq_in_valid,
  input [2047:0] enq_in_data,
  output [3:0] enq_out_valid,
  output [2047:0] enq_out_data,

  input s_axi_aresetn,
  input s_axi_awvalid,
  output s_axi_awready,
  input [11:0] s_axi_awaddr,
  input s_axi_wvalid,
  output s_axi_wready,
  input [31:0] s_axi_wdata,
  input [3:0] s_axi_wstrb,
  output s_axi_bvalid,
  input s_axi_bready,
  output [1:0] s_axi_bresp,
  input s_axi_arvalid,
  output s_axi_arready,
  input [11:0] s_axi_araddr,
  output s_axi_rvalid,
  input s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0] s_axi_rresp,

  input tck,
  input tms,
  input tdi,
  output tdo,
  input trst_n,

  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  // banks in each partition; equals efd_part's NUM_BANKS, which the top must not override
  localparam PART_BANKS = 6;

  localparam [31:0] SEED_STAGE0 = 32'h9E3779B9;
  localparam [31:0] SEED_STAGE1 = 32'h7F4A7C15;
  localparam [31:0] SEED_STAGE2 = 32'hF39CC060;
  localparam [31:0] SEED_STAGE3 = 32'h5851F42D;
  localparam [31:0] SEED_FLOW = 32'hC2B2AE35;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // test control from the tap
  wire tap_test_mode;
  wire tap_bist_run;
  wire [52:0] bist_status;
  wire [52:0] bist_status_tck;
  wire test_mode;
  wire bist_run;

  efd_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_status(bist_status_tck),
    .test_mode(tap_test_mode),
    .bist_run(tap_bist_run)
  );

  efd_sync #(.WIDTH(1)) u_sync_test_mode (
    .clk(clk),
    .data_in(tap_test_mode),
    .data_out(test_mode)
  );

  efd_sync #(.WIDTH(1)) u_sync_bist_run (
    .clk(clk),
    .data_in(tap_bist_run),
    .data_out(bist_run)
  );

  efd_sync #(.WIDTH(53)) u_sync_bist_status (
    .clk(tck),
    .data_in(bist_status),
    .data_out(bist_status_tck)
  );

  wire test_enable = scan_en | test_mode;

  // reset synchronizers
  wire core_reset_n;
  wire axi_reset_n;

  efd_reset_sync u_reset_sync_core (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  // the channel logic also resets with the core, because the registers behind the port are then in reset
  wire axi_port_reset_n = s_axi_aresetn & rst_n;

  efd_reset_sync u_reset_sync_axi (
    .clk(axi_clk),
    .reset_n_in(axi_port_reset_n),
    .test_mode(test_mode),
    .reset_n_out(axi_reset_n)
  );

  // registers
  wire [23:0] pkt_threshold;
  wire [31:0] byte_threshold;
  wire [31:0] epoch_length;
  wire epoch_restart;
  wire drop_clear;
  wire error_clear;
  wire flow_clear;
  wire [31:0] epoch;
  wire [127:0] drop_count;
  wire [31:0] notice_errors;
  wire [31:0] lost_count;
  wire init_done;
  wire flow_clear_busy;

  efd_axi_regs u_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_reset_n),
    .test_enable(test_enable),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .pkt_threshold(pkt_threshold),
    .byte_threshold(byte_threshold),
    .epoch_length(epoch_length),
    .epoch_restart(epoch_restart),
    .drop_clear(drop_clear),
    .error_clear(error_clear),
    .flow_clear(flow_clear),
    .epoch(epoch),
    .drop_count(drop_count),
    .notice_errors(notice_errors),
    .lost_count(lost_count),
    .status({flow_clear_busy, bist_run, init_done})
  );

  efd_epoch u_epoch (
    .clk(clk),
    .rst_n(core_reset_n),
    .epoch_length(epoch_length),
    .restart(epoch_restart),
    .test_enable(test_enable),
    .epoch(epoch)
  );

  // readiness
  wire [3:0] part_init_done;
  wire table_init_done;
  wire [3:0] starve_hold;
  reg [3:0] desc_ready_q;

  assign init_done = &part_init_done & table_init_done;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      desc_ready_q <= 4'd0;
    end else begin
      desc_ready_q <= {4{init_done & ~bist_run & ~flow_clear_busy}} & ~starve_hold;
    end
  end

  assign desc_ready = {4{core_reset_n}} & desc_ready_q;

  wire [3:0] desc_accept = desc_valid & desc_ready;

  // edge 0: descriptor input register
  reg [3:0] in_valid;
  reg [7:0] in_epoch_n;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= desc_accept;
    end
    in_epoch_n <= ~epoch[7:0];
  end

  wire [7:0] in_epoch = ~in_epoch_n;

  // edge 1: hashes
  reg [3:0] hash_valid;
  reg [7:0] hash_epoch;
  wire [255:0] stage_hash;
  wire [39:0] flow_hash;
  wire [55:0] hash_length;
  wire [39:0] hash_tag;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      hash_valid <= 4'd0;
    end else begin
      hash_valid <= in_valid;
    end
    hash_epoch <= in_epoch;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire in_clk;
      wire hash_clk;
      reg [127:0] descriptor;
      reg [13:0] length;
      reg [9:0] tag;

      efd_clock_gate u_gate_in (
        .clk(clk),
        .enable(desc_accept[lane]),
        .test_enable(test_enable),
        .gated_clk(in_clk)
      );

      always @(posedge in_clk) begin
        descriptor <= desc_data[128*lane +: 128];
      end

      efd_clock_gate u_gate_hash (
        .clk(clk),
        .enable(in_valid[lane]),
        .test_enable(test_enable),
        .gated_clk(hash_clk)
      );

      efd_hash #(.SEED(SEED_STAGE0), .WIDTH(16)) u_hash_stage0 (
        .clk(hash_clk),
        .key(descriptor[103:0]),
        .hash(stage_hash[64*0 + 16*lane +: 16])
      );

      efd_hash #(.SEED(SEED_STAGE1), .WIDTH(16)) u_hash_stage1 (
        .clk(hash_clk),
        .key(descriptor[103:0]),
        .hash(stage_hash[64*1 + 16*lane +: 16])
      );

      efd_hash #(.SEED(SEED_STAGE2), .WIDTH(16)) u_hash_stage2 (
        .clk(hash_clk),
        .key(descriptor[103:0]),
        .hash(stage_hash[64*2 + 16*lane +: 16])
      );

      efd_hash #(.SEED(SEED_STAGE3), .WIDTH(16)) u_hash_stage3 (
        .clk(hash_clk),
        .key(descriptor[103:0]),
        .hash(stage_hash[64*3 + 16*lane +: 16])
      );

      efd_hash #(.SEED(SEED_FLOW), .WIDTH(10)) u_hash_flow (
        .clk(hash_clk),
        .key(descriptor[103:0]),
        .hash(flow_hash[10*lane +: 10])
      );

      always @(posedge hash_clk) begin
        length <= descriptor[117:104];
        tag <= descriptor[127:118];
      end

      assign hash_length[14*lane +: 14] = length;
      assign hash_tag[10*lane +: 10] = tag;
    end
  endgenerate

  // edge 2: update registers, one copy per partition, and edge 12: results
  wire [31:0] res_over;
  wire [3:0] part_bist_done;
  wire [4*PART_BANKS-1:0] part_bist_fail;

  genvar part;
  wire [3:0] part_reset_n;
  wire [15:0] part_upd_valid;
  wire [255:0] part_upd_hash;
  wire [223:0] part_upd_len;
  wire [31:0] part_upd_epoch;
  wire [15:0] part_res_valid;
  wire [15:0] part_res_drop;
  wire [15:0] part_scan_out;

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_upd
      reg reset_n;
      reg [3:0] upd_valid_n;
      wire [63:0] upd_hash;
      wire [55:0] upd_len;
      reg [7:0] upd_epoch_n;

      // The update registers store the complement, because the kit's flops have only an inverted output:
      // they then load the hash stage and drive the partition pins without an inverter.
      always @(posedge clk) begin
        if (!core_reset_n) begin
          upd_valid_n <= 4'hF;
        end else begin
          upd_valid_n <= ~hash_valid;
        end
        upd_epoch_n <= ~hash_epoch;
      end

      // a registered copy of the core reset beside each partition; its reset is synchronous inside
      always @(posedge clk) begin
        reset_n <= core_reset_n;
      end

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        wire upd_clk;
        reg [15:0] hash_n;
        reg [13:0] length_n;

        efd_clock_gate u_gate_upd (
          .clk(clk),
          .enable(hash_valid[lane]),
          .test_enable(test_enable),
          .gated_clk(upd_clk)
        );

        always @(posedge upd_clk) begin
          hash_n <= ~stage_hash[64*part + 16*lane +: 16];
          length_n <= ~hash_length[14*lane +: 14];
        end

        assign upd_hash[16*lane +: 16] = ~hash_n;
        assign upd_len[14*lane +: 14] = ~length_n;
      end

      assign part_reset_n[part] = reset_n;
      assign part_upd_valid[4*part +: 4] = ~upd_valid_n;
      assign part_upd_hash[64*part +: 64] = upd_hash;
      assign part_upd_len[56*part +: 56] = upd_len;
      assign part_upd_epoch[8*part +: 8] = ~upd_epoch_n;
    end
  endgenerate

  // partitions, one stage each
  efd_part u_part0 (
    .clk(clk),
    .rst_n(part_reset_n[0]),
    .upd_valid(part_upd_valid[3:0]),
    .upd_hash(part_upd_hash[63:0]),
    .upd_len(part_upd_len[55:0]),
    .upd_epoch(part_upd_epoch[7:0]),
    .res_valid(part_res_valid[3:0]),
    .res_over(res_over[7:0]),
    .res_drop(part_res_drop[3:0]),
    .cfg_pkt_threshold(pkt_threshold),
    .cfg_byte_threshold(byte_threshold),
    .drop_count(drop_count[31:0]),
    .drop_clear(drop_clear),
    .init_done(part_init_done[0]),
    .mbist_run(bist_run),
    .mbist_done(part_bist_done[0]),
    .mbist_fail(part_bist_fail[PART_BANKS*0 +: PART_BANKS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(part_scan_out[3:0]),
    .enq_in_valid(enq_in_valid[0]),
    .enq_in_data(enq_in_data[511:0]),
    .enq_out_valid(enq_out_valid[0]),
    .enq_out_data(enq_out_data[511:0])
  );

  efd_part u_part1 (
    .clk(clk),
    .rst_n(part_reset_n[1]),
    .upd_valid(part_upd_valid[7:4]),
    .upd_hash(part_upd_hash[127:64]),
    .upd_len(part_upd_len[111:56]),
    .upd_epoch(part_upd_epoch[15:8]),
    .res_valid(part_res_valid[7:4]),
    .res_over(res_over[15:8]),
    .res_drop(part_res_drop[7:4]),
    .cfg_pkt_threshold(pkt_threshold),
    .cfg_byte_threshold(byte_threshold),
    .drop_count(drop_count[63:32]),
    .drop_clear(drop_clear),
    .init_done(part_init_done[1]),
    .mbist_run(bist_run),
    .mbist_done(part_bist_done[1]),
    .mbist_fail(part_bist_fail[PART_BANKS*1 +: PART_BANKS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(part_scan_out[7:4]),
    .enq_in_valid(enq_in_valid[1]),
    .enq_in_data(enq_in_data[1023:512]),
    .enq_out_valid(enq_out_valid[1]),
    .enq_out_data(enq_out_data[1023:512])
  );

  efd_part u_part2 (
    .clk(clk),
    .rst_n(part_reset_n[2]),
    .upd_valid(part_upd_valid[11:8]),
    .upd_hash(part_upd_hash[191:128]),
    .upd_len(part_upd_len[167:112]),
    .upd_epoch(part_upd_epoch[23:16]),
    .res_valid(part_res_valid[11:8]),
    .res_over(res_over[23:16]),
    .res_drop(part_res_drop[11:8]),
    .cfg_pkt_threshold(pkt_threshold),
    .cfg_byte_threshold(byte_threshold),
    .drop_count(drop_count[95:64]),
    .drop_clear(drop_clear),
    .init_done(part_init_done[2]),
    .mbist_run(bist_run),
    .mbist_done(part_bist_done[2]),
    .mbist_fail(part_bist_fail[PART_BANKS*2 +: PART_BANKS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(part_scan_out[11:8]),
    .enq_in_valid(enq_in_valid[2]),
    .enq_in_data(enq_in_data[1535:1024]),
    .enq_out_valid(enq_out_valid[2]),
    .enq_out_data(enq_out_data[1535:1024])
  );

  efd_part u_part3 (
    .clk(clk),
    .rst_n(part_reset_n[3]),
    .upd_valid(part_upd_valid[15:12]),
    .upd_hash(part_upd_hash[255:192]),
    .upd_len(part_upd_len[223:168]),
    .upd_epoch(part_upd_epoch[31:24]),
    .res_valid(part_res_valid[15:12]),
    .res_over(res_over[31:24]),
    .res_drop(part_res_drop[15:12]),
    .cfg_pkt_threshold(pkt_threshold),
    .cfg_byte_threshold(byte_threshold),
    .drop_count(drop_count[127:96]),
    .drop_clear(drop_clear),
    .init_done(part_init_done[3]),
    .mbist_run(bist_run),
    .mbist_done(part_bist_done[3]),
    .mbist_fail(part_bist_fail[PART_BANKS*3 +: PART_BANKS]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(part_scan_out[15:12]),
    .enq_in_valid(enq_in_valid[3]),
    .enq_in_data(enq_in_data[2047:1536]),
    .enq_out_valid(enq_out_valid[3]),
    .enq_out_data(enq_out_data[2047:1536])
  );


  // edges 2 to 13: flow index, sequence tag and epoch towards the flow-state table
  // Alternate edges store the complement, so that each loads the one before it straight from a flop's
  // inverted output. Entry k of the arrays ending in _n holds edge 2k, and entry k of the others edge 2k + 1.
  reg [3:0] line_valid [2:13];
  reg [39:0] line_flow_n [1:6];
  reg [39:0] line_flow [1:6];
  reg [39:0] line_tag_n [1:6];
  reg [39:0] line_tag [1:6];
  reg [1:0] line_epoch_n [1:5];
  reg [1:0] line_epoch [1:4];
  integer stage;
  integer pair;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      for (stage = 2; stage <= 13; stage = stage + 1) begin
        line_valid[stage] <= 4'd0;
      end
    end else begin
      line_valid[2] <= hash_valid;
      for (stage = 3; stage <= 13; stage = stage + 1) begin
        line_valid[stage] <= line_valid[stage-1];
      end
    end
    line_flow_n[1] <= ~flow_hash;
    line_tag_n[1] <= ~hash_tag;
    line_epoch_n[1] <= ~hash_epoch[1:0];
    for (pair = 1; pair <= 6; pair = pair + 1) begin
      line_flow[pair] <= ~line_flow_n[pair];
      line_tag[pair] <= ~line_tag_n[pair];
    end
    for (pair = 2; pair <= 6; pair = pair + 1) begin
      line_flow_n[pair] <= ~line_flow[pair-1];
      line_tag_n[pair] <= ~line_tag[pair-1];
    end
    for (pair = 1; pair <= 4; pair = pair + 1) begin
      line_epoch[pair] <= ~line_epoch_n[pair];
    end
    for (pair = 2; pair <= 5; pair = pair + 1) begin
      line_epoch_n[pair] <= ~line_epoch[pair-1];
    end
  end

  // four-stage and of the result bits
  wire [3:0] heavy;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_heavy
      wire packet_over = res_over[2*lane] & res_over[8 + 2*lane] & res_over[16 + 2*lane] & res_over[24 + 2*lane];
      wire byte_over = res_over[2*lane + 1] & res_over[9 + 2*lane] & res_over[17 + 2*lane] & res_over[25 + 2*lane];
      assign heavy[lane] = packet_over | byte_over;
    end
  endgenerate

  // flow-state table and its bist engine
  wire [3:0] decision_bulk;
  wire [1:0] table_deq_ready;
  wire table_bist_select;
  wire table_bist_read_enable;
  wire [6:0] table_bist_read_address;
  wire table_bist_write_enable;
  wire [6:0] table_bist_write_address;
  wire [63:0] table_bist_write_data;
  wire [511:0] table_bist_read_data;
  wire table_bist_done;
  wire [7:0] table_bist_fail;

  efd_flow_table u_flow_table (
    .clk(clk),
    .rst_n(core_reset_n),
    .lookup_valid(line_valid[10]),
    .lookup_hash(~line_flow_n[5]),
    .lookup_epoch(~line_epoch_n[5]),
    .heavy(heavy),
    .decision_bulk(decision_bulk),
    .deq_valid(deq_valid),
    .deq_flow(deq_flow),
    .deq_ready(table_deq_ready),
    .flow_clear(flow_clear),
    .error_clear(error_clear),
    .clear_busy(flow_clear_busy),
    .init_done(table_init_done),
    .starve_hold(starve_hold),
    .notice_errors(notice_errors),
    .lost_count(lost_count),
    .bist_select(table_bist_select),
    .bist_read_enable(table_bist_read_enable),
    .bist_read_address(table_bist_read_address),
    .bist_write_enable(table_bist_write_enable),
    .bist_write_address(table_bist_write_address),
    .bist_write_data(table_bist_write_data),
    .bist_read_data(table_bist_read_data),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  assign deq_ready = {2{core_reset_n & ~bist_run}} & table_deq_ready;

  efd_mbist #(.NUM_MACROS(8)) u_mbist (
    .clk(clk),
    .rst_n(core_reset_n),
    .run(bist_run),
    .done(table_bist_done),
    .fail(table_bist_fail),
    .active(table_bist_select),
    .read_enable(table_bist_read_enable),
    .read_address(table_bist_read_address),
    .write_enable(table_bist_write_enable),
    .write_address(table_bist_write_address),
    .write_data(table_bist_write_data),
    .read_data(table_bist_read_data)
  );

  // bist status for the tap
  // The done bits are shown two edges after they are set, when the fail bits and the count are already final,
  // so a capture that sees them set sees the whole result.
  wire [4:0] bist_done = {table_bist_done, part_bist_done};
  reg [4:0] bist_done_delay;
  reg [4:0] bist_done_shown;
  reg [15:0] bist_cycles;

  always @(posedge clk) begin
    if (!core_reset_n || !bist_run) begin
      bist_cycles <= 16'd0;
    end else if (!(&bist_done) && bist_cycles != 16'hFFFF) begin
      bist_cycles <= bist_cycles + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (!core_reset_n || !bist_run) begin
      bist_done_delay <= 5'd0;
      bist_done_shown <= 5'd0;
    end else begin
      bist_done_delay <= bist_done;
      bist_done_shown <= bist_done_delay;
    end
  end

  assign bist_status = {bist_cycles, bist_done_shown, table_bist_fail, part_bist_fail};

  // edge 14: steering outputs, stored complemented so that the flops drive the ports directly
  reg [3:0] steer_valid_n;
  reg [3:0] steer_bulk_n;
  reg [39:0] steer_hash_n;
  reg [39:0] steer_tag_n;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      steer_valid_n <= 4'hF;
    end else begin
      steer_valid_n <= ~line_valid[13];
    end
    steer_bulk_n <= ~decision_bulk;
    steer_hash_n <= ~line_flow[6];
    steer_tag_n <= ~line_tag[6];
  end

  // steer_valid falls with the core reset, as the ready outputs do, not at the next edge
  assign steer_valid = {4{core_reset_n}} & ~steer_valid_n;
  assign steer_bulk = ~steer_bulk_n;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_steer
      localparam [1:0] LANE = lane;
      assign steer_flow[12*lane +: 12] = {LANE, ~steer_hash_n[10*lane +: 10]};
    end
  endgenerate

  assign steer_tag = ~steer_tag_n;

endmodule
