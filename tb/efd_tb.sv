module efd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import efd_bench_pkg::*;

  // clocks
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    clk_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      // both rising edges in one step so that neither domain sees the other's new values
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // tck is 20 ns and starts off the clk grid
  initial begin
    #3.3ns;
    forever begin
      if (!tck_running)
        wait (tck_running);
      #10ns tck = 1'b1;
      #10ns tck = 1'b0;
    end
  end

  // design
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic trst_n = 1'b1;
  logic [3:0] desc_valid = '0;
  logic [511:0] desc_data = '0;
  wire [3:0] desc_ready;
  wire [3:0] steer_valid;
  wire [3:0] steer_bulk;
  wire [47:0] steer_flow;
  wire [39:0] steer_tag;
  logic [1:0] deq_valid = '0;
  logic [23:0] deq_flow = '0;
  wire [1:0] deq_ready;
  logic [3:0] enq_in_valid = '0;
  logic [2047:0] enq_in_data = '0;
  wire [3:0] enq_out_valid;
  wire [2047:0] enq_out_data;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b1;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  efd_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .steer_valid(steer_valid),
    .steer_bulk(steer_bulk),
    .steer_flow(steer_flow),
    .steer_tag(steer_tag),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .enq_in_valid(enq_in_valid),
    .enq_in_data(enq_in_data),
    .enq_out_valid(enq_out_valid),
    .enq_out_data(enq_out_data),
    .s_axi_aresetn(s_axi_aresetn),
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
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  efd_scoreboard sb;
  string test_name;
  int seed;
  int failures = 0;
  longint edge_number = 0;
  longint cycle_limit = 200000;

  function automatic void fail(string text);
    failures++;
    $error("%s", text);
  endfunction

  // watchdog
  initial begin
    wait (edge_number >= cycle_limit);
    $error("watchdog: %s still running after %0d cycles", test_name, cycle_limit);
    $display("BENCH FAIL");
    $finish;
  end

  // epoch schedule as the bench expects it
  longint epoch_length = EPOCH_LENGTH_RESET;
  longint epoch_start = 0;
  int epoch_base = 0;
  int epoch_guard = 0;

  function automatic int epoch_at(longint edge_value);
    if (edge_value < epoch_start)
      return epoch_base;
    return epoch_base + int'((edge_value - epoch_start) / epoch_length);
  endfunction

  function automatic bit near_boundary(longint edge_value);
    longint offset;
    if (epoch_guard == 0)
      return 0;
    offset = (edge_value - epoch_start) % epoch_length;
    if (offset < 0)
      offset += epoch_length;
    return offset < epoch_guard || offset >= epoch_length - epoch_guard;
  endfunction

  // lanes, each holding its descriptor until it is accepted
  typedef struct packed {
    bit valid;
    bit [127:0] data;
  } lane_item_t;

  lane_item_t lane_queue [LANES][$];
  bit [127:0] lane_word [LANES];
  bit [3:0] lane_holding = '0;
  bit lanes_paused = 0;
  bit trace_mode = 0;
  int generator_mode = 0;
  int generator_rate = 100;
  int generator_pool = 256;
  bit [103:0] pool_key [LANES][1024];
  int sequence_tag [LANES];
  longint accepted_descriptors = 0;

  // traffic manager with its priority and bulk queues
  typedef struct packed {
    bit exempt;
    longint order;
    int flow;
  } packet_t;

  packet_t priority_queue [$];
  int held_flow = -1;
  packet_t held_queue [$];
  packet_t bulk_queue [$];
  int queued_priority [FLOWS];
  int queued_bulk [FLOWS];
  longint packet_order = 0;
  longint overtaken = 0;
  bit bulk_paused = 0;
  bit traffic_manager_on = 1;
  bit [1:0] notice_ports = 2'b11;
  bit [1:0] notice_holding = '0;
  bit [11:0] notice_word [2];
  longint accepted_notices = 0;
  longint last_notice_edge = 0;

  // the reference model's trace
  bit [3:0] trace_valid [$];
  bit [511:0] trace_data [$];
  bit [1:0] trace_deq_valid [$];
  bit [23:0] trace_deq_flow [$];
  bit [39:0] expected_output [$];
  int model_mismatches = 0;
  longint model_outputs = 0;

  function automatic bit [127:0] next_descriptor(int lane, bit [103:0] key, int length);
    bit [127:0] word;
    word = descriptor(key, length, sequence_tag[lane]);
    sequence_tag[lane] = (sequence_tag[lane] + 1) % 1024;
    return word;
  endfunction

  function automatic int random_length();
    return 64 + $urandom_range(0, 1454);
  endfunction

  function automatic lane_item_t generate_item(int lane);
    lane_item_t item;
    item.valid = $urandom_range(0, 99) < generator_rate;
    item.data = '0;
    if (item.valid)
      item.data = next_descriptor(lane, pool_key[lane][$urandom_range(0, generator_pool - 1)],
                                  random_length());
    return item;
  endfunction

  // a lane that sends one key at every edge but one in 128, so that its banks have one free read slot in 128
  bit [LANES-1:0] busy_lanes = '0;
  bit [103:0] busy_key [LANES];

  function automatic lane_item_t busy_item(int lane);
    lane_item_t item;
    item.valid = (edge_number + 1) % ROWS != 0;
    item.data = '0;
    if (item.valid)
      item.data = next_descriptor(lane, busy_key[lane], 64);
    return item;
  endfunction

  task automatic push_descriptor(input int lane, input bit [103:0] key, input int length);
    lane_item_t item;
    item.valid = 1;
    item.data = next_descriptor(lane, key, length);
    lane_queue[lane].push_back(item);
  endtask

  task automatic push_idle(input int lane, input int cycles);
    lane_item_t item;
    item.valid = 0;
    item.data = '0;
    repeat (cycles)
      lane_queue[lane].push_back(item);
  endtask

  always @(negedge clk) begin
    if (trace_mode) begin
      load_trace_line();
      desc_valid <= lane_holding;
      for (int k = 0; k < LANES; k++)
        desc_data[128*k +: 128] <= lane_word[k];
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (lanes_paused || near_boundary(edge_number + 1)) begin
          desc_valid[k] <= 1'b0;
        end else begin
          if (!lane_holding[k]) begin
            lane_item_t item;
            item.valid = 0;
            item.data = '0;
            if (lane_queue[k].size() > 0)
              item = lane_queue[k].pop_front();
            else if (generator_mode != 0)
              item = generate_item(k);
            else if (busy_lanes[k])
              item = busy_item(k);
            lane_holding[k] = item.valid;
            lane_word[k] = item.data;
          end
          desc_valid[k] <= lane_holding[k];
          desc_data[128*k +: 128] <= lane_word[k];
        end
      end
    end

    for (int j = 0; j < 2; j++) begin
      if (!trace_mode && !notice_holding[j] && traffic_manager_on && notice_ports[j] &&
          priority_queue.size() > 0) begin
        notice_word[j] = 12'(send_priority_packet());
        notice_holding[j] = 1;
      end
      deq_valid[j] <= notice_holding[j];
      deq_flow[12*j +: 12] <= notice_word[j];
    end

    if (!bulk_paused)
      send_bulk_packets();
  end

  function automatic bit lanes_empty();
    for (int k = 0; k < LANES; k++)
      if (lane_queue[k].size() > 0 || lane_holding[k])
        return 0;
    return 1;
  endfunction

  task automatic wait_lanes_empty();
    while (!lanes_empty())
      @(posedge clk);
    repeat (LATENCY + 4)
      @(posedge clk);
  endtask

  task automatic release_held_flow();
    while (held_queue.size() > 0)
      priority_queue.push_back(held_queue.pop_front());
    held_flow = -1;
  endtask

  // packets decided in a loose window, or that are not real, take no part in the order checks
  function automatic packet_t make_packet(int flow, bit exempt);
    packet_t packet;
    packet.exempt = exempt;
    packet.order = packet_order++;
    packet.flow = flow;
    return packet;
  endfunction

  function automatic void queue_priority(packet_t packet);
    if (!packet.exempt)
      queued_priority[packet.flow]++;
    if (packet.flow == held_flow)
      held_queue.push_back(packet);
    else
      priority_queue.push_back(packet);
  endfunction

  // a flow is demoted only once none of its priority packets are left in the traffic manager
  function automatic void queue_bulk(packet_t packet);
    if (!packet.exempt && queued_priority[packet.flow] > 0)
      fail($sformatf("edge %0d: bulk decision for flow %03h with %0d priority packets queued", edge_number,
                     packet.flow, queued_priority[packet.flow]));
    queued_bulk[packet.flow]++;
    bulk_queue.push_back(packet);
  endfunction

  // a priority packet never leaves ahead of an older bulk packet of its flow, unless that one was accepted
  function automatic int send_priority_packet();
    packet_t packet;
    packet = priority_queue.pop_front();
    if (!packet.exempt) begin
      queued_priority[packet.flow]--;
      if (queued_bulk[packet.flow] > 0)
        foreach (bulk_queue[i])
          if (bulk_queue[i].flow == packet.flow && bulk_queue[i].order < packet.order) begin
            if (bulk_queue[i].exempt)
              overtaken++;
            else
              fail($sformatf("edge %0d: priority packet of flow %03h overtakes its own bulk packet", edge_number,
                             packet.flow));
            break;
          end
    end
    return packet.flow;
  endfunction

  function automatic void send_bulk_packets();
    for (int i = 0; i < LANES && bulk_queue.size() > 0; i++)
      queued_bulk[bulk_queue.pop_front().flow]--;
  endfunction

  // after a core reset or before a flow clear, bulk packets still queued may be overtaken by their flows
  function automatic void accept_overtaking();
    foreach (bulk_queue[i])
      bulk_queue[i].exempt = 1;
  endfunction

  function automatic void clear_priority_queue();
    priority_queue.delete();
    held_queue.delete();
    notice_holding = '0;
    for (int f = 0; f < FLOWS; f++)
      queued_priority[f] = 0;
  endfunction

  task automatic flush_traffic_manager();
    clear_priority_queue();
    bulk_queue.delete();
    for (int f = 0; f < FLOWS; f++)
      queued_bulk[f] = 0;
  endtask

  task automatic drain_traffic_manager();
    traffic_manager_on = 1;
    while (priority_queue.size() > 0 || notice_holding != 0)
      @(posedge clk);
    // every accepted notice is then known to be applied
    repeat (NOTICE_WINDOW + 8)
      @(posedge clk);
  endtask

  // enqueue bus traffic, three words in four cycles
  bit enqueue_idle = 0;

  always @(negedge clk)
    for (int k = 0; k < 4; k++) begin
      if (enqueue_idle) begin
        enq_in_valid[k] <= 1'b0;
      end else begin
        enq_in_valid[k] <= $urandom_range(0, 3) != 0;
        for (int w = 0; w < 16; w++)
          enq_in_data[512*k + 32*w +: 32] <= $urandom();
      end
    end

  logic [3:0] enq_valid_history [2];
  logic [2047:0] enq_data_history [2];
  longint enqueue_words = 0;
  bit [3:0] enqueue_word_seen = '0;
  bit [511:0] enq_last_word [4];
  // test mode is known only once the tap has been reset
  bit enqueue_hold_checked = 0;
  // set while test mode holds every clock gate open
  bit enqueue_open_checked = 0;

  // the output holds the last word that passed, except in test mode, where every clock gate is open
  always @(posedge clk) begin
    if (!enqueue_hold_checked)
      enqueue_word_seen = '0;
    if (edge_number >= 3) begin
      if (enq_out_valid !== enq_valid_history[1])
        fail($sformatf("edge %0d: enq_out_valid %b, expected %b", edge_number, enq_out_valid,
                       enq_valid_history[1]));
      for (int k = 0; k < 4; k++)
        if (enq_valid_history[1][k] === 1'b1) begin
          enqueue_words++;
          enqueue_word_seen[k] = enqueue_hold_checked;
          if (enq_out_data[512*k +: 512] !== enq_data_history[1][512*k +: 512])
            fail($sformatf("edge %0d: enq_out_data of partition %0d differs from enq_in two edges before",
                           edge_number, k));
        end else if (enqueue_word_seen[k] && enq_out_data[512*k +: 512] !== enq_last_word[k]) begin
          fail($sformatf("edge %0d: enq_out_data of partition %0d changed with no valid word", edge_number, k));
          enqueue_word_seen[k] = 0;
        end else if (enqueue_open_checked && enq_out_data[512*k +: 512] !== enq_data_history[1][512*k +: 512]) begin
          fail($sformatf("edge %0d: enq_out_data of partition %0d in test mode differs from enq_in two edges before",
                         edge_number, k));
        end
    end
    for (int k = 0; k < 4; k++)
      if (enq_valid_history[1][k] === 1'b1)
        enq_last_word[k] = enq_data_history[1][512*k +: 512];
    enq_valid_history[1] <= enq_valid_history[0];
    enq_data_history[1] <= enq_data_history[0];
    enq_valid_history[0] <= enq_in_valid;
    enq_data_history[0] <= enq_in_data;
  end

  // decisions that directed cases expect, by the edge at which steer_valid shows them and the lane
  int expected_queue [longint];
  string expected_what [longint];

  // checks and the scoreboard at every clk edge
  bit core_ready_seen = 0;
  bit loose_window = 0;
  // set when the run bit is shifted in, until the ready outputs show that it has reached the core
  bit bist_requested = 0;
  logic [3:0] desc_ready_before = '0;
  longint lane_accept_edge [LANES];
  longint last_accept_edge = 0;

  // writes as the register file takes them, at the clk edge after the axi_clk edge that completes them
  bit write_address_held = 0;
  bit write_data_held = 0;
  bit [11:0] written_address;
  bit [31:0] written_data;
  bit [3:0] written_strobe;
  longint clear_edge = -1;
  bit clear_rule_waived = 0;

  function automatic void watch_axi_write();
    bit address_fire;
    bit data_fire;
    if (axi_clk !== 1'b1)
      return;
    if (!s_axi_aresetn) begin
      write_address_held = 0;
      write_data_held = 0;
      return;
    end
    address_fire = s_axi_awvalid && s_axi_awready;
    data_fire = s_axi_wvalid && s_axi_wready;
    if (address_fire)
      written_address = s_axi_awaddr;
    if (data_fire) begin
      written_data = s_axi_wdata;
      written_strobe = s_axi_wstrb;
    end
    write_address_held = write_address_held || address_fire;
    write_data_held = write_data_held || data_fire;
    if (write_address_held && write_data_held) begin
      write_address_held = 0;
      write_data_held = 0;
      if (written_address[11:2] == REG_CONTROL[11:2] && written_strobe[0] && written_data[2])
        clear_edge = edge_number + 1;
    end
  endfunction

  // the traffic manager's duties before a flow clear
  function automatic void check_clear_rule();
    int outstanding;
    if (clear_rule_waived)
      return;
    if (edge_number - last_accept_edge < CLEAR_QUIET_CYCLES)
      fail($sformatf("edge %0d: flow clear written %0d cycles after the last descriptor", edge_number,
                     edge_number - last_accept_edge));
    if (priority_queue.size() > 0 || held_queue.size() > 0 || notice_holding != 0)
      fail($sformatf("edge %0d: flow clear written before the priority queue was drained", edge_number));
    outstanding = 0;
    foreach (bulk_queue[i])
      if (!bulk_queue[i].exempt)
        outstanding++;
    if (outstanding > 0)
      fail($sformatf("edge %0d: flow clear written with %0d bulk packets neither sent nor given up", edge_number,
                     outstanding));
  endfunction

  always @(posedge clk) begin
    bit [3:0] taken;
    bit [1:0] notices_taken;
    edge_number = edge_number + 1;
    taken = desc_valid & desc_ready;
    notices_taken = deq_valid & deq_ready;

    if (!rst_n && (taken != 0 || notices_taken != 0))
      fail($sformatf("edge %0d: handshake while rst_n is asserted", edge_number));
    if (core_ready_seen && ($isunknown(desc_ready) || $isunknown(deq_ready) || $isunknown(steer_valid) ||
                            $isunknown(enq_out_valid)))
      fail($sformatf("edge %0d: control output unknown after reset", edge_number));
    if (rst_n && desc_ready == 4'hF)
      core_ready_seen = 1;

    // outputs are judged once the reset has acted at an edge
    if (sb != null && edge_number > 2) begin
      // decisions in flight are dropped as soon as rst_n falls, so none is expected at this edge
      if (!rst_n)
        sb.core_reset();
      sb.check_outputs(edge_number, steer_valid, steer_bulk, steer_flow, steer_tag);
      for (int k = 0; k < LANES; k++)
        if (expected_queue.exists(edge_number * LANES + k)) begin
          if (steer_valid[k] !== 1'b1 || steer_bulk[k] !== expected_queue[edge_number * LANES + k][0])
            fail($sformatf("%s: edge %0d lane %0d steer_valid %b steer_bulk %b, expected bulk %0d",
                           expected_what[edge_number * LANES + k], edge_number, k, steer_valid[k], steer_bulk[k],
                           expected_queue[edge_number * LANES + k]));
          expected_queue.delete(edge_number * LANES + k);
          expected_what.delete(edge_number * LANES + k);
        end
      if (rst_n) begin
        if (!sb.banks_enabled && desc_ready === 4'hF)
          sb.enable_banks();
        // deq_ready falls with the run bit and desc_ready an edge later, at which the partitions sample it
        if (bist_requested && desc_ready === 4'h0 && deq_ready === 2'b00) begin
          bist_requested = 0;
          if (desc_ready_before === 4'h0)
            fail($sformatf("edge %0d: BIST start not seen at the edge that the ready outputs fell", edge_number));
          sb.bist_started(edge_number - 1);
        end
        sb.step_banks(edge_number);
        sb.take_notices(edge_number, notices_taken, deq_flow);
        sb.take_descriptors(edge_number, taken, desc_data, epoch_at(edge_number), loose_window);
      end
    end

    for (int k = 0; k < LANES; k++) begin
      if (taken[k]) begin
        lane_holding[k] = 0;
        lane_accept_edge[k] = edge_number;
        last_accept_edge = edge_number;
      end
      if (steer_valid[k] === 1'b1 && rst_n && !trace_mode) begin
        if (steer_bulk[k] === 1'b0)
          queue_priority(make_packet(int'(steer_flow[12*k +: 12]), loose_window));
        else
          queue_bulk(make_packet(int'(steer_flow[12*k +: 12]), loose_window));
      end
    end
    for (int j = 0; j < 2; j++)
      if (notices_taken[j]) begin
        notice_holding[j] = 0;
        last_notice_edge = edge_number;
      end
    accepted_descriptors += $countones(taken);
    accepted_notices += $countones(notices_taken);

    // the traffic manager drops its priority queue and pending notices when the core is reset
    if (!rst_n) begin
      clear_priority_queue();
      accept_overtaking();
    end

    if (edge_number == clear_edge)
      check_clear_rule();
    watch_axi_write();
    desc_ready_before = desc_ready;
  end

  // axi
  longint axi_edges = 0;

  always @(posedge axi_clk) begin
    axi_edges++;
    if (axi_edges > 2 && !s_axi_aresetn &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("axi edge %0d: AXI ready or valid high while s_axi_aresetn is asserted (%b%b%b%b%b)", axi_edges,
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (axi_edges > 2 && !rst_n && s_axi_aresetn && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("axi edge %0d: AXI ready high while rst_n is asserted", axi_edges));
    if (s_axi_aresetn && core_ready_seen &&
        ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})))
      fail($sformatf("axi edge %0d: AXI control output unknown after reset", axi_edges));
  end

  // an access waits through an AXI reset, and a reset during its response aborts it
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    @(negedge clk);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    address_done = 0;
    data_done = 0;
    aborted = 0;
    response = 2'b11;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 0;
      if (data_done)
        s_axi_wvalid = 0;
    end
    forever begin
      @(posedge axi_clk);
      if (!s_axi_aresetn) begin
        aborted = 1;
        break;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit aborted);
    @(negedge clk);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    aborted = 0;
    response = 2'b11;
    data = '0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready)
        break;
    end
    @(negedge clk);
    s_axi_arvalid = 0;
    forever begin
      @(posedge axi_clk);
      if (!s_axi_aresetn) begin
        aborted = 1;
        break;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
    end
    @(negedge clk);
  endtask

  // presents the address, the data or both, and waits until each presented one is accepted
  task automatic axi_present(input bit send_address, input bit send_data, input bit [11:0] address,
                             input bit [31:0] data, input string what);
    bit address_taken;
    bit data_taken;
    int waited;
    @(negedge clk);
    if (send_address) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = address;
    end
    if (send_data) begin
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
    end
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (address_taken)
        s_axi_awvalid = 0;
      if (data_taken)
        s_axi_wvalid = 0;
      if (++waited > 20) begin
        fail($sformatf("%s: not accepted in 20 cycles", what));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
    end
  endtask

  task automatic axi_wait_response(input string what, output bit [1:0] response);
    int waited;
    waited = 0;
    response = 2'b11;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_bvalid && s_axi_bready) && waited < 20);
    if (s_axi_bvalid && s_axi_bready)
      response = s_axi_bresp;
    else
      fail($sformatf("%s: no write response in 20 cycles", what));
    @(negedge clk);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    bit [1:0] response;
    bit aborted;
    axi_write(address, data, 4'hF, response, aborted);
    if (aborted || response != 2'b00)
      fail($sformatf("write of %03h: response %b%s", address, response, aborted ? " (aborted)" : ""));
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (aborted || response != 2'b00)
      fail($sformatf("read of %03h: response %b%s", address, response, aborted ? " (aborted)" : ""));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // thresholds change only while no update is in flight, so the scoreboard takes them at once
  task automatic set_thresholds(input int unsigned packets, input int unsigned bytes);
    write_register(REG_PKT_THRESHOLD, packets);
    write_register(REG_BYTE_THRESHOLD, bytes);
    sb.pkt_threshold = packets & 32'hFF_FFFF;
    sb.byte_threshold = bytes;
  endtask

  // the count restarts at the write, so the schedule is taken from the response edge
  task automatic set_epoch_length(input int unsigned cycles, input int guard);
    int current;
    current = epoch_at(edge_number);
    write_register(REG_EPOCH_LENGTH, cycles);
    epoch_base = current;
    epoch_start = edge_number;
    epoch_length = cycles < EPOCH_LENGTH_MIN ? EPOCH_LENGTH_MIN : cycles;
    epoch_guard = guard;
  endtask

  task automatic wait_epoch_offset(input longint offset);
    @(posedge clk);
    while (((edge_number - epoch_start) % epoch_length) != offset)
      @(posedge clk);
  endtask

  task automatic check_epoch_register(input string what);
    bit [31:0] data;
    int expected;
    read_register(REG_EPOCH, data);
    expected = epoch_at(edge_number);
    if (near_boundary(edge_number))
      $display("note: %s epoch read near a boundary, not compared", what);
    else if (int'(data) != expected)
      fail($sformatf("%s: EPOCH reads %0d, expected %0d", what, data, expected));
  endtask

  // control writes happen only with no traffic in flight
  task automatic clear_counters(input bit drops, input bit errors);
    write_register(REG_CONTROL, {30'b0, errors, drops});
    repeat (8)
      @(posedge clk);
    if (drops) begin
      for (int p = 0; p < STAGES; p++)
        sb.drops[p] = 0;
      sb.drops_exact = 1;
    end
    if (errors) begin
      sb.notice_errors = 0;
      sb.lost_count = 0;
      sb.errors_exact = 1;
    end
  endtask

  task automatic wait_ready(input string what, input int limit);
    int waited;
    waited = 0;
    while (!(desc_ready === 4'hF && deq_ready === 2'b11)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ready still low after %0d cycles", what, limit));
        break;
      end
    end
  endtask

  // where the traffic manager discards its queue instead of draining it, buffered notices may count as errors
  task automatic flow_clear(input bit drain);
    bit [31:0] status;
    if (drain) begin
      drain_traffic_manager();
    end else begin
      flush_traffic_manager();
      sb.errors_exact = 0;
    end
    accept_overtaking();
    write_register(REG_CONTROL, 32'h4);
    wait_ready("flow clear", 2000);
    read_register(REG_STATUS, status);
    if (status[2])
      fail("flow clear: STATUS still busy after ready returned");
    sb.reset_flows();
  endtask

  task automatic check_counters(input string what);
    bit [31:0] data;
    for (int p = 0; p < STAGES; p++) begin
      read_register(REG_DROP_COUNT0 + 12'(4 * p), data);
      if (sb.drops_exact && longint'(data) != sb.drops[p])
        fail($sformatf("%s: DROP_COUNT%0d reads %0d, expected %0d", what, p, data, sb.drops[p]));
    end
    read_register(REG_NOTICE_ERRORS, data);
    if (sb.errors_exact && longint'(data) != sb.notice_errors)
      fail($sformatf("%s: NOTICE_ERRORS reads %0d, expected %0d", what, data, sb.notice_errors));
    read_register(REG_LOST_COUNT, data);
    if (sb.errors_exact && longint'(data) != sb.lost_count)
      fail($sformatf("%s: LOST_COUNT reads %0d, expected %0d", what, data, sb.lost_count));
    if (!sb.drops_exact || !sb.errors_exact)
      $display("note: %s counters partly unchecked (drops exact %0d, errors exact %0d)", what,
               sb.drops_exact, sb.errors_exact);
  endtask

  // tap
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit loosen_at_update = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if ((tap_state == SHIFT_DR || tap_state == SHIFT_IR) && $isunknown(tdo))
        fail("tdo unknown in a shift state");
      // decisions in flight when BIST takes the macros are left free
      if (loosen_at_update && tap_next(tap_state, tms) == UPDATE_DR) begin
        sb.loosen_in_flight();
        loose_window = 1;
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5)
      tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_shift_dr(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit ignored;
    data_out = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    bit [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode(input string what);
    bit [127:0] data;
    tap_shift_dr(32, 128'h0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, data[31:0], IDCODE_VALUE));
  endtask

  // fail bits of every macro, then the done bits, then the cycle count
  localparam int MACROS = 4 * NUM_BANKS + 8;

  task automatic read_bist_status(output bit [MACROS-1:0] fail_bits, output bit [4:0] done_bits,
                                  output int cycles);
    bit [127:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(MACROS + 21, 128'h0, data);
    fail_bits = data[MACROS-1:0];
    done_bits = data[MACROS +: 5];
    cycles = int'(data[MACROS + 5 +: 16]);
  endtask

  task automatic set_bist_run(input bit run);
    bit [127:0] ignored;
    tap_instruction(IR_MBIST_RUN);
    bist_requested = run;
    tap_shift_dr(1, {127'b0, run}, ignored);
  endtask

  // start-up
  // The resets fall after time zero, because a simulated asynchronous clear acts only at an edge. A TAP left
  // uncleared from an all-ones start would hold the BIST run bit until the first tck edge.
  task automatic start_up();
    #1ps;
    rst_n = 0;
    s_axi_aresetn = 0;
    trst_n = 0;
    repeat (6)
      @(posedge clk);
    #(clk_high_ps * 0.4ps);
    rst_n = 1;
    s_axi_aresetn = 1;
    trst_n = 1;
    wait_ready("start-up", 1000);
    enqueue_hold_checked = 1;
    @(negedge clk);
  endtask

  task automatic finish_run();
    lanes_paused = 0;
    generator_mode = 0;
    wait_lanes_empty();
    check_counters("end of run");
    repeat (4)
      @(posedge clk);
    failures += sb.errors;
    $display("descriptors %0d, updates %0d, dropped %0d, decisions %0d, bulk %0d, free-order %0d, notices %0d",
             sb.stat_descriptors, sb.stat_updates, sb.stat_drops, sb.stat_decisions, sb.stat_bulk,
             sb.stat_free_order, sb.stat_notices);
    $display("enqueue words checked %0d, cycles %0d", enqueue_words, edge_number);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // key helpers
  function automatic bit [103:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit [103:0] key_like(bit [73:0] mask, bit [73:0] target);
    bit [103:0] key;
    if (!solve_key(mask, target, random_key(), key))
      $fatal(1, "no key for mask %h", mask);
    return key;
  endfunction

  // the five hashes span only 32 dimensions, so a key is pinned to its banks by the top hash bits and checked
  function automatic bit [103:0] key_in_banks(bit [103:0] reference, bit [103:0] avoid [$]);
    bit [73:0] mask;
    bit [73:0] reference_hash;
    bit [103:0] key;
    bit accepted;
    mask = '0;
    for (int s = 0; s < STAGES; s++)
      mask[16*s + 13 +: 3] = 3'b111;
    reference_hash = hash_key(reference);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = key_like(mask, reference_hash);
      accepted = 1;
      for (int s = 0; s < STAGES; s++) begin
        bit [15:0] hash;
        hash = stage_hash(hash_key(key), s);
        if (bank_of(hash) != bank_of(stage_hash(reference_hash, s)))
          accepted = 0;
        foreach (avoid[i])
          if (row_of(hash) == row_of(stage_hash(hash_key(avoid[i]), s)))
            accepted = 0;
      end
      if (accepted)
        return key;
    end
    $fatal(1, "no key in the banks of %h", reference);
    return key;
  endfunction

  function automatic int key_flow(int lane, bit [103:0] key);
    return flow_of(lane, hash_key(key));
  endfunction

  // a key whose flow entry has seen no decision that could still count
  function automatic bit [103:0] fresh_key(int lane, bit [73:0] mask, bit [73:0] target);
    bit [103:0] key;
    for (int attempt = 0; attempt < 200; attempt++) begin
      key = key_like(mask, target);
      if (sb.flow_is_fresh(key_flow(lane, key)))
        return key;
    end
    $fatal(1, "no fresh flow on lane %0d", lane);
    return key;
  endfunction

  // a flow-state row, searched from the preferred one, whose entries on one side are fresh on every lane
  function automatic int fresh_row(int side, int preferred);
    for (int step = 0; step < ROWS; step++) begin
      int row;
      bit accepted;
      row = (preferred + step) % ROWS;
      accepted = 1;
      for (int k = 0; k < LANES; k++)
        for (int e = 0; e < 4; e++)
          if (!sb.flow_is_fresh(k * 1024 + 512 * side + 4 * row + e))
            accepted = 0;
      if (accepted)
        return row;
    end
    $fatal(1, "no flow-state row with fresh entries on side %0d", side);
    return preferred;
  endfunction

  // the top four bits of a stage hash that keep it in one bank
  function automatic int bank_top_bits(int bank);
    for (int top = 0; top < 16; top++)
      if (bank_of(16'(top << 12)) == bank && bank_of(16'((top << 12) | 12'hFFF)) == bank)
        return top;
    $fatal(1, "no top bits select bank %0d alone", bank);
    return 0;
  endfunction

  task automatic fill_pool(input int size);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < size; i++)
        pool_key[k][i] = random_key();
    generator_pool = size;
  endtask

  // decisions per flow, for the runs' own checks
  int last_decision [FLOWS];
  longint last_decision_edge [FLOWS];
  int watched_flow = -1;
  int latency_min = 1000;
  int latency_max = -1;
  longint accept_edges [LANES][$];

  initial
    for (int f = 0; f < FLOWS; f++) begin
      last_decision[f] = -1;
      last_decision_edge[f] = 0;
    end

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        accept_edges[k].delete();
      end else begin
        if (desc_valid[k] && desc_ready[k])
          accept_edges[k].push_back(edge_number);
        if (steer_valid[k] === 1'b1) begin
          int f;
          int latency;
          f = int'(steer_flow[12*k +: 12]);
          if (accept_edges[k].size() == 0) begin
            fail($sformatf("edge %0d lane %0d: decision without a descriptor", edge_number, k));
          end else begin
            latency = int'(edge_number - 1 - accept_edges[k].pop_front());
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
            if (latency != LATENCY)
              fail($sformatf("edge %0d lane %0d: decision latency %0d cycles", edge_number, k, latency));
          end
          // a flow that keeps sending never returns from bulk to priority
          if (f == watched_flow && last_decision[f] == 1 && steer_bulk[k] == 1'b0 &&
              edge_number - last_decision_edge[f] < epoch_length)
            fail($sformatf("edge %0d: flow %03h went from bulk to priority while sending", edge_number, f));
          last_decision[f] = steer_bulk[k];
          last_decision_edge[f] = edge_number;
        end
      end
    end
  end

  task automatic expect_decision(input int flow, input int expected, input string what);
    if (last_decision[flow] != expected)
      fail($sformatf("%s: flow %03h decided %0d, expected %0d", what, flow, last_decision[flow], expected));
  endtask

  task automatic send_and_wait(input int lane, input bit [103:0] key, input int length);
    push_descriptor(lane, key, length);
    wait_lanes_empty();
  endtask

  task automatic print_latency();
    if (latency_max < 0)
      fail("no decision was measured");
    else
      $display("FIGURE decision_latency_cycles %0d", latency_max);
  endtask

  // peak workload
  task automatic run_workload();
    longint start_edge;
    longint start_descriptors;
    longint start_notices;
    longint start_updates;
    longint start_drops;
    longint cycles;
    cycle_limit = 12000;
    set_thresholds(8, 12000);
    fill_pool(512);
    generator_rate = 100;
    generator_mode = 1;
    notice_ports = 2'b11;
    traffic_manager_on = 1;
    repeat (400)
      @(posedge clk);
    start_edge = edge_number;
    start_descriptors = accepted_descriptors;
    start_notices = accepted_notices;
    start_updates = sb.stat_updates;
    start_drops = sb.stat_drops;
    repeat (4000)
      @(posedge clk);
    cycles = edge_number - start_edge;
    $display("FIGURE updates_per_cycle %f", real'(accepted_descriptors - start_descriptors) / real'(cycles));
    $display("FIGURE notices_per_cycle %f", real'(accepted_notices - start_notices) / real'(cycles));
    $display("FIGURE drop_rate %f", real'(sb.stat_drops - start_drops) / real'(sb.stat_updates - start_updates));
    $display("FIGURE window_cycles %0d", cycles);
    generator_mode = 0;
    wait_lanes_empty();
    print_latency();
  endtask

  // latency without contention
  task automatic run_latency();
    cycle_limit = 4000;
    for (int k = 0; k < LANES; k++) begin
      push_idle(k, 40 * k);
      push_descriptor(k, random_key(), 64);
    end
    wait_lanes_empty();
    for (int k = 0; k < LANES; k++)
      push_descriptor(k, random_key(), 1500);
    wait_lanes_empty();
    print_latency();
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
  endtask

  // line-rate flows, a slower heavy flow in the same banks, notices two a cycle
  task automatic run_elephant();
    bit [103:0] elephant [LANES];
    bit [103:0] second [LANES];
    bit [103:0] slow;
    bit [103:0] avoid [$];
    int slow_flow;
    cycle_limit = 30000;
    set_thresholds(64, 32'hFFFF_FFFF);
    fill_pool(512);

    // one line-rate flow per lane
    for (int k = 0; k < LANES; k++) begin
      elephant[k] = random_key();
      second[k] = random_key();
      for (int i = 0; i < 600; i++)
        push_descriptor(k, elephant[k], 64 + i % 1400);
    end
    wait_lanes_empty();
    drain_traffic_manager();
    for (int k = 0; k < LANES; k++)
      push_descriptor(k, elephant[k], 64);
    wait_lanes_empty();
    for (int k = 0; k < LANES; k++)
      expect_decision(key_flow(k, elephant[k]), 1, "line-rate flow after drain");

    // a slower heavy flow in the banks of a line-rate flow, the other lanes random
    avoid.delete();
    avoid.push_back(elephant[0]);
    slow = key_in_banks(elephant[0], avoid);
    slow_flow = key_flow(1, slow);
    for (int i = 0; i < 1500; i++) begin
      push_descriptor(0, elephant[0], 1500);
      if (i % 4 == 0)
        push_descriptor(1, slow, 200);
      else
        push_descriptor(1, pool_key[1][$urandom_range(0, 511)], random_length());
      push_descriptor(2, pool_key[2][$urandom_range(0, 511)], random_length());
      push_descriptor(3, pool_key[3][$urandom_range(0, 511)], random_length());
    end
    wait_lanes_empty();
    drain_traffic_manager();
    push_descriptor(1, slow, 200);
    wait_lanes_empty();
    expect_decision(slow_flow, 1, "second heavy flow in the line-rate flow's banks");
    if (sb.stat_drops == 0)
      fail("no update was dropped in the line-rate flow's banks");

    // two line-rate flows per lane
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 600; i++)
        push_descriptor(k, i % 2 ? second[k] : elephant[k], 700);
    wait_lanes_empty();
    drain_traffic_manager();
    for (int k = 0; k < LANES; k++) begin
      push_descriptor(k, second[k], 64);
      push_descriptor(k, elephant[k], 64);
    end
    wait_lanes_empty();
    for (int k = 0; k < LANES; k++) begin
      expect_decision(key_flow(k, second[k]), 1, "second line-rate flow after drain");
      expect_decision(key_flow(k, elephant[k]), 1, "first line-rate flow after drain");
    end

    // no notice increment or decrement lost
    if (sb.notice_errors != 0 || sb.lost_count != 0)
      fail("the scoreboard counted notice errors or lost entries");
    check_counters("line-rate flows");
  endtask

  // short epochs, lost counts, the tag wrap and saturation
  task automatic run_aging();
    bit [103:0] steady;
    bit [103:0] lost_key;
    bit [73:0] lost_mask;
    bit [73:0] lost_target;
    bit [103:0] returning;
    bit [103:0] hammer;
    int lost_flow;
    int returning_flow;
    int return_epoch;
    longint target_edge;
    int busy_banks [2] = '{2, 3};
    bit [103:0] idle_keys [2][2];
    bit [ROWS-1:0] rows_taken [STAGES];
    bit [103:0] after_abort [2 * LANES];
    bit [127:0] tap_data;
    longint wrap_edge;
    cycle_limit = 700000;
    set_thresholds(8, 32'hFFFF_FFFF);
    set_epoch_length(1024, 24);

    // a count held outstanding reaches 8191 and is lost, in entry 2 of macro 0
    lost_mask = '0;
    lost_mask[73] = 1'b1;
    lost_mask[65:64] = 2'b11;
    lost_target = '0;
    lost_target[65:64] = 2'd2;
    lost_key = fresh_key(0, lost_mask, lost_target);
    lost_flow = key_flow(0, lost_key);
    held_flow = lost_flow;
    for (int i = 0; i < COUNT_LOST + 20; i++)
      push_descriptor(0, lost_key, 100);
    wait_lanes_empty();
    if (!sb.flow_is_lost(lost_flow))
      fail("the held flow did not reach the lost count");
    release_held_flow();
    drain_traffic_manager();
    check_counters("lost entry");

    // a steady elephant over short epochs, and a lost entry that stays in priority
    steady = random_key();
    watched_flow = key_flow(1, steady);
    check_epoch_register("short epochs");
    for (int i = 0; i < 512; i++) begin
      push_descriptor(1, steady, 900);
      push_idle(1, 15);
      if (i % 4 == 0) begin
        push_descriptor(0, lost_key, 900);
        push_idle(0, 63);
      end
    end
    wait_lanes_empty();
    expect_decision(watched_flow, 1, "steady elephant");
    expect_decision(lost_flow, 0, "lost entry");
    watched_flow = -1;

    // a bucket idle for exactly 256 epochs is scrubbed before its flow returns
    returning = random_key();
    returning_flow = key_flow(3, returning);

    // The same holds in two banks that stay busy throughout but for one free read slot in 128 cycles, so that
    // their scrubs move on one row at a time. Each busy lane's flow is made bulk first, from a count that
    // another lane raised, so that its decisions no longer depend on the thresholds or the epoch boundaries.
    foreach (rows_taken[p]) begin
      rows_taken[p] = '0;
      rows_taken[p][row_of(stage_hash(hash_key(returning), p))] = 1'b1;
    end
    foreach (busy_banks[i]) begin
      do
        draw_distinct(busy_banks[i], rows_taken, busy_key[i]);
      while (!sb.flow_is_fresh(key_flow(i, busy_key[i])));
      for (int v = 0; v < 2; v++)
        do
          draw_distinct(busy_banks[i], rows_taken, idle_keys[i][v]);
        while (!sb.flow_is_fresh(key_flow(3, idle_keys[i][v])) || key_flow(3, idle_keys[i][v]) == returning_flow);
    end
    epoch_guard = 0;
    wait_epoch_offset(100);
    foreach (busy_banks[i]) begin
      for (int n = 0; n < 9; n++)
        push_descriptor(2 + i, busy_key[i], 100);
      push_idle(i, 12);
      push_descriptor(i, busy_key[i], 100);
      for (int v = 0; v < 2; v++)
        for (int n = 0; n < 8; n++)
          push_descriptor(2, idle_keys[i][v], 100);
    end
    for (int i = 0; i < 20; i++)
      push_descriptor(3, returning, 500);
    wait_lanes_empty();
    foreach (busy_banks[i])
      if (!sb.flow_is_bulk(key_flow(i, busy_key[i])))
        fail($sformatf("busy flow on lane %0d is not bulk", i));
    busy_lanes = 2'b11;
    return_epoch = epoch_at(edge_number) + 256;
    drain_traffic_manager();
    if (sb.flow_count(returning_flow) != 0 || sb.flow_is_bulk(returning_flow))
      fail("returning flow is not in priority with count 0");
    target_edge = epoch_start + longint'(return_epoch - epoch_base) * epoch_length + epoch_length / 2;
    // the enqueue bus rests during the wait to save simulation time
    enqueue_idle = 1;
    while (edge_number < target_edge - 1000)
      repeat (1000)
        @(posedge clk);
    // the busy lanes stop once the return epoch has begun, when the idle rows carry the current tag again
    while (edge_number < target_edge - 400)
      @(posedge clk);
    busy_lanes = '0;
    epoch_guard = 24;
    enqueue_idle = 0;
    check_epoch_register("256 epochs later");
    while (edge_number < target_edge)
      @(posedge clk);
    push_descriptor(3, returning, 500);
    foreach (idle_keys[i, v])
      push_descriptor(3, idle_keys[i][v], 100);
    wait_lanes_empty();
    expect_decision(returning_flow, 0, "flow returning after 256 epochs");
    foreach (idle_keys[i, v])
      expect_decision(key_flow(3, idle_keys[i][v]), 0,
                      $sformatf("flow returning after 256 epochs to busy bank %0d", busy_banks[i]));

    // a flow clear ends the lost state
    flow_clear(1);
    wait_epoch_offset(100);
    for (int i = 0; i < 12; i++) begin
      push_descriptor(0, lost_key, 900);
      push_idle(0, 63);
    end
    wait_lanes_empty();
    expect_decision(lost_flow, 1, "former lost entry after a flow clear");
    check_counters("after the flow clear");

    // A BIST run aborted in the last epoch before the tag wraps leaves rows of ones, whose tag is then current,
    // so only the sweep after the abort keeps new flows in priority. The abort comes 256 cycles after the engines
    // start, when the second March element has just written ones into every row.
    drain_traffic_manager();
    enqueue_idle = 1;
    wrap_edge = epoch_start + longint'(((epoch_at(edge_number) + 1) | 255) - epoch_base) * epoch_length;
    while (edge_number < wrap_edge - 2000)
      repeat (1000)
        @(posedge clk);
    enqueue_idle = 0;
    tap_reset();
    tap_instruction(IR_MBIST_RUN);
    while (edge_number < wrap_edge - 330)
      @(posedge clk);
    bist_requested = 1;
    tap_shift_dr(1, 128'h1, tap_data);
    wait_ready_low("BIST before the tag wraps");
    flush_traffic_manager();
    repeat (254)
      @(posedge clk);
    sb.bist_aborted();
    trst_n = 0;
    @(negedge tck);
    #5ns;
    trst_n = 1;
    tap_reset();
    resume_after_sweep("after a BIST abort before the tag wraps");
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 2; i++) begin
        after_abort[2 * k + i] = fresh_key(k, '0, '0);
        push_descriptor(k, after_abort[2 * k + i], 100);
      end
    wait_lanes_empty();
    if (epoch_at(edge_number) % 256 != 255)
      fail($sformatf("BIST abort test ended in epoch %0d, not in the last before the tag wraps",
                     epoch_at(edge_number)));
    for (int i = 0; i < 2 * LANES; i++)
      expect_decision(key_flow(i / 2, after_abort[i]), 0, "new flow after a BIST abort in epoch 255");
    check_counters("after a BIST abort");

    // byte counts saturate at 32 bits, where a wrapped count would fall below the threshold
    set_epoch_length(32'hFFFF_FFFF, 0);
    set_thresholds(24'hFF_FFFF, 32'hFFFF_FFFE);
    hammer = random_key();
    for (int i = 0; i < 66500; i++) begin
      for (int k = 0; k < LANES; k++)
        push_descriptor(k, hammer, 16383);
      while (lane_queue[0].size() > 64)
        @(posedge clk);
    end
    wait_lanes_empty();
    flow_clear(0);
    clear_counters(0, 1);
    send_and_wait(0, hammer, 64);
    expect_decision(key_flow(0, hammer), 1, "flow whose byte count saturated");
  endtask

  // each reset alone, in mid-traffic
  task automatic run_resets();
    bit [127:0] tap_data;
    longint release_edge;
    int waited;
    bit [103:0] demoted;
    int demoted_flow;
    longint overtaken_before;
    cycle_limit = 20000;
    fill_pool(256);
    set_thresholds(6, 20000);
    generator_rate = 100;
    generator_mode = 1;
    repeat (400)
      @(posedge clk);

    // core reset between edges, with every lane presenting through it
    @(posedge clk);
    #(clk_high_ps * 0.3ps);
    rst_n = 0;
    #1ps;
    if (desc_ready !== 4'h0 || deq_ready !== 2'b00)
      fail("desc_ready or deq_ready still high after rst_n fell");
    repeat (5)
      @(posedge clk);
    #(clk_high_ps * 0.6ps);
    rst_n = 1;
    release_edge = edge_number;
    epoch_base = 0;
    epoch_start = edge_number;
    epoch_length = EPOCH_LENGTH_RESET;
    epoch_guard = 0;
    waited = 0;
    while (desc_ready !== 4'hF) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail("desc_ready did not rise within 200 cycles of the core reset's release");
        break;
      end
    end
    if (desc_valid !== 4'hF)
      fail("lanes were not presenting descriptors when ready returned");
    $display("core reset: ready %0d cycles after release", edge_number - release_edge);
    repeat (400)
      @(posedge clk);
    check_epoch_register("after core reset");
    lanes_paused = 1;
    repeat (LATENCY + 4)
      @(posedge clk);
    set_thresholds(6, 20000);
    lanes_paused = 0;
    repeat (300)
      @(posedge clk);

    // axi reset during a read's response, with a read and a write presented through it
    @(negedge clk);
    s_axi_arvalid = 1;
    s_axi_araddr = REG_PKT_THRESHOLD;
    do
      @(posedge axi_clk);
    while (!s_axi_arready);
    #(clk_high_ps * 0.5ps);
    s_axi_aresetn = 0;
    #1ps;
    if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_rvalid !== 1'b0 ||
        s_axi_bvalid !== 1'b0)
      fail($sformatf("AXI outputs after s_axi_aresetn fell: arready %b awready %b wready %b rvalid %b bvalid %b",
                     s_axi_arready, s_axi_awready, s_axi_wready, s_axi_rvalid, s_axi_bvalid));
    s_axi_awvalid = 1;
    s_axi_awaddr = REG_BYTE_THRESHOLD;
    s_axi_wvalid = 1;
    s_axi_wdata = 20000;
    s_axi_wstrb = 4'hF;
    repeat (3)
      @(posedge axi_clk);
    #(clk_high_ps * 1.5ps);
    s_axi_aresetn = 1;
    waited = 0;
    while (!(s_axi_arready && s_axi_awready && s_axi_wready)) begin
      @(posedge axi_clk);
      if (++waited > 4) begin
        fail("AXI ready did not rise within four cycles of the AXI reset's release");
        break;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_rvalid && s_axi_rready) && waited < 20);
    if (s_axi_rdata !== 32'd6 || s_axi_rresp !== 2'b00)
      fail($sformatf("first read after AXI reset: %08h response %b, expected 6", s_axi_rdata, s_axi_rresp));
    repeat (4)
      @(posedge axi_clk);
    expect_register(REG_BYTE_THRESHOLD, 20000, "configuration after AXI reset");
    repeat (300)
      @(posedge clk);

    // tap reset with tck stopped, then a Shift-DR at once
    tap_reset();
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tck_running = 0;
    #25ns;
    trst_n = 0;
    #40ns;
    trst_n = 1;
    #5ns;
    tck_running = 1;
    check_idcode("first access after trst_n");
    repeat (300)
      @(posedge clk);
    generator_mode = 0;
    wait_lanes_empty();

    // test mode cleared by trst_n, with no traffic while it is set
    lanes_paused = 1;
    drain_traffic_manager();
    traffic_manager_on = 0;
    enqueue_hold_checked = 0;
    tap_instruction(IR_TEST_MODE);
    tap_shift_dr(1, 128'h1, tap_data);
    // every clock gate is open in test mode, so the enqueue bus passes its input with or without a valid word
    repeat (8)
      @(posedge clk);
    enqueue_open_checked = 1;
    tap_shift_dr(1, 128'h1, tap_data);
    enqueue_open_checked = 0;
    if (tap_data[0] !== 1'b1)
      fail("TEST_MODE did not capture the test mode just set");
    @(negedge tck);
    tck_running = 0;
    #25ns;
    trst_n = 0;
    #40ns;
    trst_n = 1;
    #5ns;
    tck_running = 1;
    check_idcode("after trst_n with test mode set");
    tap_instruction(IR_TEST_MODE);
    tap_shift_dr(1, 128'h0, tap_data);
    if (tap_data[0] !== 1'b0)
      fail("test mode still set after trst_n");
    repeat (20)
      @(posedge clk);
    enqueue_hold_checked = 1;
    lanes_paused = 0;
    traffic_manager_on = 1;
    generator_mode = 1;
    repeat (300)
      @(posedge clk);
    generator_mode = 0;

    // a core reset returns a demoted flow to priority while its bulk packet is still queued
    wait_lanes_empty();
    drain_traffic_manager();
    demoted = random_key();
    demoted_flow = key_flow(1, demoted);
    for (int i = 0; i < 8; i++)
      push_descriptor(1, demoted, 100);
    wait_lanes_empty();
    drain_traffic_manager();
    bulk_paused = 1;
    send_and_wait(1, demoted, 100);
    expect_decision(demoted_flow, 1, "flow demoted before a core reset");
    overtaken_before = overtaken;
    @(negedge clk);
    rst_n = 0;
    repeat (4)
      @(posedge clk);
    #(clk_high_ps * 0.6ps);
    rst_n = 1;
    epoch_start = edge_number;
    wait_ready("core reset with a bulk packet queued", 200);
    set_thresholds(6, 20000);
    send_and_wait(1, demoted, 100);
    expect_decision(demoted_flow, 0, "demoted flow after a core reset");
    drain_traffic_manager();
    if (overtaken != overtaken_before + 1)
      fail($sformatf("%0d bulk packets overtaken after the core reset, expected 1", overtaken - overtaken_before));
    bulk_paused = 0;
  endtask

  // register interface
  task automatic run_registers();
    bit [31:0] data;
    bit [1:0] response;
    bit aborted;
    longint read_edge;
    longint write_edge;
    longint clear_start;
    longint clear_end;
    longint drop_history [$];
    bit [103:0] bank_keys [8];
    bit [103:0] base;
    bit [103:0] avoid [$];
    bit matched;
    int count_flow;
    bit [103:0] count_key;
    bit [31:0] drops_before [STAGES];
    cycle_limit = 20000;

    // reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_CONTROL, 0, "reset value");
    expect_register(REG_PKT_THRESHOLD, PKT_THRESHOLD_RESET, "reset value");
    expect_register(REG_BYTE_THRESHOLD, BYTE_THRESHOLD_RESET, "reset value");
    expect_register(REG_EPOCH_LENGTH, EPOCH_LENGTH_RESET, "reset value");
    expect_register(REG_EPOCH, 0, "reset value");
    for (int p = 0; p < STAGES; p++)
      expect_register(REG_DROP_COUNT0 + 12'(4 * p), 0, "reset value");
    expect_register(REG_NOTICE_ERRORS, 0, "reset value");
    expect_register(REG_LOST_COUNT, 0, "reset value");
    expect_register(REG_STATUS, 1, "reset value");
    expect_register(REG_PKT_THRESHOLD | 12'h3, PKT_THRESHOLD_RESET, "address bits 1:0 ignored");

    // byte strobes and field widths
    axi_write(REG_PKT_THRESHOLD, 32'hAABBCCDD, 4'b0101, response, aborted);
    expect_register(REG_PKT_THRESHOLD, 32'h00BB04DD, "wstrb 0101");
    write_register(REG_PKT_THRESHOLD, 32'hFFFFFFFF);
    expect_register(REG_PKT_THRESHOLD, 32'h00FFFFFF, "24-bit threshold");
    axi_write(REG_BYTE_THRESHOLD, 32'h12345678, 4'b1000, response, aborted);
    expect_register(REG_BYTE_THRESHOLD, 32'h12100000, "wstrb 1000");
    axi_write(REG_BYTE_THRESHOLD, 32'h9ABCDEF0, 4'b0010, response, aborted);
    expect_register(REG_BYTE_THRESHOLD, 32'h1210DE00, "wstrb 0010");

    // read-only, write-one-pulse and unmapped addresses
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "write to ID ignored");
    write_register(REG_EPOCH, 32'h55);
    expect_register(REG_EPOCH, 0, "write to EPOCH ignored");
    write_register(REG_DROP_COUNT0, 32'h77);
    expect_register(REG_DROP_COUNT0, 0, "write to DROP_COUNT0 ignored");
    write_register(REG_CONTROL, 32'h3);
    expect_register(REG_CONTROL, 0, "CONTROL reads 0");
    foreach (bank_keys[i]) begin
      bit [11:0] address;
      address = i == 0 ? 12'h018 : i == 1 ? 12'h01C : i == 2 ? 12'h03C : i == 3 ? 12'h040 :
                i == 4 ? 12'h100 : i == 5 ? 12'h800 : i == 6 ? 12'hFFC : 12'h03F;
      axi_read(address, data, response, aborted);
      if (response !== 2'b10 || data !== 32'h0)
        fail($sformatf("unmapped read of %03h: %08h response %b", address, data, response));
      axi_write(address, 32'hFFFFFFFF, 4'hF, response, aborted);
      if (response !== 2'b10)
        fail($sformatf("unmapped write of %03h: response %b", address, response));
    end
    expect_register(REG_PKT_THRESHOLD, 32'h00FFFFFF, "after unmapped writes");

    // epoch length minimum and counting
    foreach (bank_keys[i]) begin
      int unsigned written;
      int unsigned stored;
      written = i == 0 ? 0 : i == 1 ? 100 : i == 2 ? 1023 : i == 3 ? 1024 : i == 4 ? 1025 :
                i == 5 ? 32'hFFFFFFFF : i == 6 ? 32'h400 : 5000;
      stored = written < EPOCH_LENGTH_MIN ? EPOCH_LENGTH_MIN : written;
      write_register(REG_EPOCH_LENGTH, written);
      expect_register(REG_EPOCH_LENGTH, stored, $sformatf("EPOCH_LENGTH after writing %0d", written));
    end
    set_epoch_length(1024, 24);
    repeat (3 * 1024 + 512)
      @(posedge clk);
    check_epoch_register("EPOCH after three short epochs");

    // a read and a write of one register accepted in the same cycle return the old value
    write_register(REG_PKT_THRESHOLD, 32'h111);
    @(negedge clk);
    while (axi_clk !== 1'b1)
      @(negedge clk);
    s_axi_arvalid = 1;
    s_axi_araddr = REG_PKT_THRESHOLD;
    s_axi_awvalid = 1;
    s_axi_awaddr = REG_PKT_THRESHOLD;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'h222;
    s_axi_wstrb = 4'hF;
    read_edge = -1;
    write_edge = -1;
    while (s_axi_arvalid || s_axi_awvalid || s_axi_wvalid) begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready)
        read_edge = axi_edges;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
        write_edge = axi_edges;
      else if (s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready)
        write_edge = -2;
      @(negedge clk);
      if (read_edge >= 0)
        s_axi_arvalid = 0;
      if (write_edge != -1) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
    end
    while (!s_axi_rvalid)
      @(posedge axi_clk);
    data = s_axi_rdata;
    repeat (6)
      @(posedge axi_clk);
    if (read_edge != write_edge)
      fail($sformatf("read and write of one register were not accepted in one cycle (%0d, %0d)", read_edge,
                     write_edge));
    else if (data !== 32'h111)
      fail($sformatf("read meeting a write returned %08h, expected the old value 111", data));
    expect_register(REG_PKT_THRESHOLD, 32'h222, "after the meeting write");

    // a response waits unchanged while bready is low, with the next write address already presented
    s_axi_bready = 0;
    axi_present(1, 1, 12'h800, 32'h5, "unmapped write");
    @(negedge clk);
    s_axi_awvalid = 1;
    s_axi_awaddr = REG_PKT_THRESHOLD;
    repeat (4) begin
      @(posedge axi_clk);
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b10)
        fail($sformatf("held write response: bvalid %b bresp %b, expected 1 and 10", s_axi_bvalid, s_axi_bresp));
    end
    @(negedge clk);
    s_axi_bready = 1;
    axi_wait_response("unmapped write", response);
    if (response !== 2'b10)
      fail($sformatf("unmapped write answered %b after bready rose", response));

    // write address before write data, then write data before write address
    axi_present(1, 0, REG_PKT_THRESHOLD, 32'h0, "write address first");
    repeat (3)
      @(posedge axi_clk);
    axi_present(0, 1, 12'h0, 32'h333, "write data last");
    axi_wait_response("write address first", response);
    if (response !== 2'b00)
      fail($sformatf("write with its address first answered %b", response));
    expect_register(REG_PKT_THRESHOLD, 32'h333, "write address first");
    axi_present(0, 1, 12'h0, 32'h444, "write data first");
    repeat (3)
      @(posedge axi_clk);
    axi_present(1, 0, REG_PKT_THRESHOLD, 32'h0, "write address last");
    axi_wait_response("write data first", response);
    if (response !== 2'b00)
      fail($sformatf("write with its data first answered %b", response));
    expect_register(REG_PKT_THRESHOLD, 32'h444, "write data first");

    // read data waits unchanged while rready is low, across a write to the register it came from
    s_axi_rready = 0;
    @(negedge clk);
    s_axi_arvalid = 1;
    s_axi_araddr = REG_PKT_THRESHOLD;
    do
      @(posedge axi_clk);
    while (!s_axi_arready);
    @(negedge clk);
    s_axi_arvalid = 0;
    write_register(REG_PKT_THRESHOLD, 32'h555);
    repeat (2) begin
      @(posedge axi_clk);
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h444 || s_axi_rresp !== 2'b00)
        fail($sformatf("held read response: rvalid %b rdata %08h rresp %b, expected 1, 444 and 00", s_axi_rvalid,
                       s_axi_rdata, s_axi_rresp));
    end
    @(negedge clk);
    s_axi_rready = 1;
    expect_register(REG_PKT_THRESHOLD, 32'h555, "after the held read");

    // a drop counter clear against drops in every cycle
    set_thresholds(1024, 1048576);
    base = random_key();
    avoid.delete();
    foreach (bank_keys[i]) begin
      bank_keys[i] = key_in_banks(base, avoid);
      avoid.push_back(bank_keys[i]);
    end
    for (int i = 0; i < 300; i++)
      for (int k = 0; k < LANES; k++)
        push_descriptor(k, bank_keys[(4 * i + k) % 8], 100);
    repeat (100)
      @(posedge clk);
    fork
      begin
        repeat (200) begin
          @(posedge clk);
          #1ps;
          drop_history.push_back(sb.drops[0]);
        end
      end
      begin
        clear_start = drop_history.size();
        write_register(REG_CONTROL, 32'h1);
        clear_end = drop_history.size();
      end
    join
    wait_lanes_empty();
    read_register(REG_DROP_COUNT0, data);
    matched = 0;
    // the clear may take effect at any edge from the write to a few edges after its response
    for (longint i = clear_start - 4; i <= clear_end + 8; i++)
      if (i >= 0 && i < drop_history.size() && longint'(data) == sb.drops[0] - drop_history[i])
        matched = 1;
    if (!matched)
      fail($sformatf("DROP_COUNT0 reads %0d after a clear in traffic, outside the drops after the clear",
                     data));

    // every CONTROL bit lies in byte 0, so a write without wstrb[0] does nothing
    priority_queue.push_back(make_packet(key_flow(3, random_key()), 1));
    drain_traffic_manager();
    for (int p = 0; p < STAGES; p++)
      read_register(REG_DROP_COUNT0 + 12'(4 * p), drops_before[p]);
    if (drops_before[0] == 0 || drops_before[1] == 0 || sb.notice_errors == 0 || !sb.errors_exact)
      fail("no drops or notice errors to clear before the CONTROL strobe writes");
    axi_write(REG_CONTROL, 32'h7, 4'b1110, response, aborted);
    if (response !== 2'b00)
      fail($sformatf("CONTROL write without byte 0: response %b", response));
    repeat (8)
      @(posedge clk);
    if (desc_ready !== 4'hF || deq_ready !== 2'b11)
      fail("CONTROL write without byte 0 started a flow clear");
    expect_register(REG_STATUS, 1, "CONTROL write without byte 0");
    expect_register(REG_NOTICE_ERRORS, 32'(sb.notice_errors), "CONTROL write without byte 0");
    for (int p = 0; p < STAGES; p++)
      expect_register(REG_DROP_COUNT0 + 12'(4 * p), drops_before[p], "CONTROL write without byte 0");
    axi_write(REG_CONTROL, 32'hFFFF_FF02, 4'b0001, response, aborted);
    repeat (8)
      @(posedge clk);
    expect_register(REG_NOTICE_ERRORS, 0, "error clear by byte 0 alone");
    for (int p = 0; p < STAGES; p++)
      expect_register(REG_DROP_COUNT0 + 12'(4 * p), drops_before[p], "error clear by byte 0 alone");
    sb.notice_errors = 0;
    axi_write(REG_CONTROL, 32'h0000_0001, 4'b0001, response, aborted);
    repeat (8)
      @(posedge clk);
    for (int p = 0; p < STAGES; p++)
      expect_register(REG_DROP_COUNT0 + 12'(4 * p), 0, "drop clear by byte 0 alone");
    for (int p = 0; p < STAGES; p++)
      sb.drops[p] = 0;
    clear_counters(1, 1);
    check_counters("after a clear with no traffic");

    // flow clear
    count_key = random_key();
    count_flow = key_flow(1, count_key);
    traffic_manager_on = 0;
    for (int i = 0; i < 5; i++)
      push_descriptor(1, count_key, 100);
    wait_lanes_empty();
    flush_traffic_manager();
    write_register(REG_CONTROL, 32'h4);
    read_register(REG_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("STATUS %08h during a flow clear", data));
    wait_ready("flow clear", 2000);
    sb.reset_flows();
    traffic_manager_on = 1;
    expect_register(REG_STATUS, 1, "STATUS after a flow clear");
    set_thresholds(0, 32'hFFFFFFFF);
    send_and_wait(1, count_key, 100);
    expect_decision(count_flow, 1, "flow with count 0 after a flow clear");
  endtask

  // BIST through the tap
  task automatic run_bist_to_end(input string what, output int cycles);
    bit [MACROS-1:0] fail_bits;
    bit [4:0] done_bits;
    int later_cycles;
    longint start_edge;
    start_edge = edge_number;
    do begin
      repeat (400)
        @(posedge clk);
      read_bist_status(fail_bits, done_bits, cycles);
    end while (done_bits != 5'b11111 && edge_number - start_edge < 30000);
    if (done_bits != 5'b11111)
      fail($sformatf("%s: BIST done bits %b after %0d cycles", what, done_bits, edge_number - start_edge));
    if (fail_bits != 0)
      fail($sformatf("%s: BIST fail bits %h", what, fail_bits));
    read_bist_status(fail_bits, done_bits, later_cycles);
    if (later_cycles != cycles)
      fail($sformatf("%s: BIST cycle count moved from %0d to %0d after the engines were done", what, cycles,
                     later_cycles));
    for (int k = 0; k < STAGES; k++)
      for (int m = 0; m < NUM_BANKS; m++)
        $display("%s: BIST partition %0d macro %0d %s", what, k, m,
                 fail_bits[NUM_BANKS * k + m] ? "FAIL" : "pass");
    for (int m = 0; m < 8; m++)
      $display("%s: BIST flow-state macro %0d %s", what, m, fail_bits[4 * NUM_BANKS + m] ? "FAIL" : "pass");
  endtask

  task automatic wait_ready_low(input string what);
    int waited;
    waited = 0;
    while (desc_ready !== 4'h0 || deq_ready !== 2'b00) begin
      @(posedge clk);
      if (++waited > 200) begin
        fail($sformatf("%s: ready did not fall", what));
        break;
      end
    end
  endtask

  // tables are swept after BIST, so the scoreboard restarts from zeros once the ports are ready
  task automatic resume_after_sweep(input string what);
    lanes_paused = 1;
    wait_ready(what, 3000);
    @(negedge clk);
    sb.reset_tables();
    sb.bist_ended();
    loose_window = 0;
    lanes_paused = 0;
  endtask

  task automatic run_bist();
    bit [127:0] data;
    bit [MACROS-1:0] fail_bits;
    bit [4:0] done_bits;
    int cycles;
    int first_cycles;
    bit [31:0] status;
    cycle_limit = 60000;

    // idcode, bypass and the instruction capture
    tap_reset();
    check_idcode("after a tap reset");
    tap_instruction(IR_BYPASS);
    tap_shift_dr(16, 128'hC3A5, data);
    if (data[15:0] !== 16'h874A)
      fail($sformatf("BYPASS shifted out %04h, expected 874a", data[15:0]));
    tap_instruction(4'b0110);
    tap_shift_dr(8, 128'h81, data);
    if (data[7:0] !== 8'h02)
      fail($sformatf("unused instruction shifted out %02h, expected the bypass bit", data[7:0]));
    tap_instruction(IR_IDCODE);
    check_idcode("IDCODE instruction");

    // BIST with no traffic
    set_bist_run(1);
    wait_ready_low("BIST start");
    read_register(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %08h while BIST runs", status));
    run_bist_to_end("idle", first_cycles);
    $display("FIGURE bist_cycles %0d", first_cycles);
    if (first_cycles <= 0 || first_cycles >= 20000)
      fail($sformatf("BIST took %0d cycles", first_cycles));
    set_bist_run(0);
    resume_after_sweep("after BIST");

    // the banks' scrub rows are held through BIST, and a forced scrub shows its row at an epoch's end
    run_scrub_epoch(0, 1, "update of the last epoch behind a forced scrub after BIST");
    flush_traffic_manager();

    // BIST in mid-traffic
    fill_pool(256);
    set_thresholds(4, 8000);
    generator_rate = 70;
    generator_mode = 1;
    repeat (600)
      @(posedge clk);
    loosen_at_update = 1;
    set_bist_run(1);
    loosen_at_update = 0;
    wait_ready_low("BIST in traffic");
    flush_traffic_manager();
    traffic_manager_on = 0;
    sb.drops_exact = 0;
    sb.errors_exact = 0;
    run_bist_to_end("in traffic", cycles);
    set_bist_run(0);
    resume_after_sweep("after BIST in traffic");
    traffic_manager_on = 1;
    repeat (800)
      @(posedge clk);

    // BIST aborted by a tap reset
    loosen_at_update = 1;
    set_bist_run(1);
    loosen_at_update = 0;
    wait_ready_low("BIST before abort");
    flush_traffic_manager();
    traffic_manager_on = 0;
    repeat (600)
      @(posedge clk);
    sb.bist_aborted();
    tap_reset();
    resume_after_sweep("after BIST abort");
    traffic_manager_on = 1;
    read_bist_status(fail_bits, done_bits, cycles);
    if (done_bits != 0)
      fail($sformatf("done bits %b after an aborted BIST", done_bits));
    repeat (800)
      @(posedge clk);
    generator_mode = 0;
    wait_lanes_empty();
    drain_traffic_manager();
    clear_counters(1, 1);
  endtask

  // keys in the banks of the base key, with rows that differ in every stage
  function automatic void draw_batch(bit [103:0] base, bit [103:0] spread [16], output bit [103:0] keys [LANES]);
    bit distinct;
    do begin
      for (int k = 0; k < LANES; k++) begin
        keys[k] = base;
        foreach (spread[i])
          if ($urandom_range(0, 1))
            keys[k] ^= spread[i];
      end
      distinct = 1;
      for (int p = 0; p < STAGES; p++)
        for (int k = 1; k < LANES; k++)
          for (int other = 0; other < k; other++)
            if (row_of(stage_hash(hash_key(keys[k]), p)) == row_of(stage_hash(hash_key(keys[other]), p)))
              distinct = 0;
    end while (!distinct);
  endfunction

  // Four new entries in the banks of the base key, then one update a cycle that merges into the last of them,
  // from a different lane each time. A batch starts every four cycles, when the queue holds only its head.
  task automatic run_bank_batches(input bit [103:0] base, input bit [103:0] spread [16], input int bank,
                                  input int head, input int batches);
    bit [103:0] keys [LANES];
    int length;
    int singles;

    // single updates move the head of partition 0 to the given place, and those of the others alike, and the
    // pause restarts the busy count
    singles = (head - sb.q_head[0][bank] + QUEUE_DEPTH) % QUEUE_DEPTH;
    for (int i = 0; i < singles; i++)
      push_descriptor(0, base, 100);
    push_idle(0, 8);
    for (int k = 1; k < LANES; k++)
      push_idle(k, singles + 8);

    for (int batch = 0; batch < batches; batch++) begin
      draw_batch(base, spread, keys);
      length = $urandom_range(0, 1) ? 2100 : 400;
      for (int k = 0; k < LANES; k++)
        push_descriptor(k, keys[k], length);
      for (int age = 1; age < LANES; age++)
        for (int k = 0; k < LANES; k++)
          if ((batch + age) % LANES == k)
            push_descriptor(k, keys[LANES - 1], length);
          else
            push_idle(k, 1);
    end
    wait_lanes_empty();
  endtask

  // a bucket that holds a count of the current epoch, as the scoreboard has it
  function automatic bit bucket_live(bit [73:0] hash, int p);
    bit [15:0] stage_value;
    bit [63:0] row;
    stage_value = stage_hash(hash, p);
    row = sb.bucket[p][bank_of(stage_value)][row_of(stage_value)];
    return int'(row[63:56]) == (epoch_at(edge_number) & 255) && row[55:0] != '0;
  endfunction

  // the row of a key in one stage, as a set
  function automatic bit [ROWS-1:0] rows_of(bit [103:0] key, int p);
    bit [ROWS-1:0] rows;
    rows = '0;
    rows[row_of(stage_hash(hash_key(key), p))] = 1'b1;
    return rows;
  endfunction

  // a key in one bank of stage p
  function automatic bit [103:0] key_in_bank(int p, int bank);
    bit [73:0] mask;
    bit [73:0] target;
    mask = '0;
    mask[16*p + 12 +: 4] = 4'hF;
    target = '0;
    target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
    return key_like(mask, target);
  endfunction

  // a key in one bank of stage p, off the rows to avoid there, with no live bucket and a fresh flow on every lane
  // that no decision in flight can still change
  function automatic bit [103:0] idle_key(int p, int bank, bit [ROWS-1:0] avoid);
    bit [103:0] key;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      bit [73:0] hash;
      bit accepted;
      key = key_in_bank(p, bank);
      hash = hash_key(key);
      accepted = !avoid[row_of(stage_hash(hash, p))];
      for (int q = 0; q < STAGES; q++)
        if (bucket_live(hash, q))
          accepted = 0;
      for (int k = 0; k < LANES; k++)
        if (!sb.flow_is_fresh(flow_of(k, hash)) || sb.f_last_accept[flow_of(k, hash)] > edge_number - LATENCY - 2)
          accepted = 0;
      if (accepted)
        return key;
    end
    $fatal(1, "no idle key in bank %0d of stage %0d", bank, p);
    return key;
  endfunction

  // Single updates on lane 0 move the head of one bank, so that the next entry after the given number of other
  // issues takes the given place. The queue must be empty, and the lanes then idle for two cycles. The singles keep
  // off the rows to avoid in that stage, and off the lane 0 flow given (-1 for none), whose count they would raise.
  task automatic move_head(input int p, input int bank, input int place, input int issues, input bit [ROWS-1:0] avoid,
                           input int kept_flow);
    bit [103:0] key;
    int singles;
    do
      key = key_in_bank(p, bank);
    while (avoid[row_of(stage_hash(hash_key(key), p))] || key_flow(0, key) == kept_flow);
    singles = ((place - issues - sb.q_head[p][bank]) % QUEUE_DEPTH + QUEUE_DEPTH) % QUEUE_DEPTH;
    for (int i = 0; i < singles; i++)
      push_descriptor(0, key, 100);
    for (int k = 0; k < LANES; k++)
      push_idle(k, k == 0 ? 2 : singles + 2);
  endtask

  // lets the scoreboard take the last updates, so that the bucket, flow and head states are current
  task automatic settle_banks();
    while (!lanes_empty())
      @(posedge clk);
    repeat (10)
      @(posedge clk);
  endtask

  // A key with the reference's buckets in every stage but p, where its bucket is another. Rows and top hash bits
  // of three stages take 30 of the hashes' 32 dimensions. The top bits do not always settle the bank, so each bank
  // is checked.
  function automatic bit find_alias(bit [103:0] reference, int p, output bit [103:0] alias_key);
    bit [73:0] mask;
    bit [73:0] reference_hash;
    mask = '0;
    for (int q = 0; q < STAGES; q++)
      if (q != p) begin
        mask[16*q +: 7] = '1;
        mask[16*q + 13 +: 3] = '1;
      end
    reference_hash = hash_key(reference);
    alias_key = reference;
    for (int attempt = 0; attempt < 16; attempt++) begin
      bit [103:0] key;
      bit [73:0] hash;
      bit accepted;
      if (!solve_key(mask, reference_hash, random_key(), key))
        return 0;
      hash = hash_key(key);
      accepted = bank_of(stage_hash(hash, p)) != bank_of(stage_hash(reference_hash, p)) ||
                 row_of(stage_hash(hash, p)) != row_of(stage_hash(reference_hash, p));
      for (int q = 0; q < STAGES; q++)
        if (q != p && bank_of(stage_hash(hash, q)) != bank_of(stage_hash(reference_hash, q)))
          accepted = 0;
      if (accepted) begin
        alias_key = key;
        return 1;
      end
    end
    return 0;
  endfunction

  // a key in the given bank in every stage
  function automatic bit [103:0] key_in_bank_everywhere(int bank);
    bit [73:0] mask;
    bit [73:0] target;
    mask = '0;
    target = '0;
    for (int p = 0; p < STAGES; p++) begin
      mask[16*p + 12 +: 4] = 4'hF;
      target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
    end
    return key_like(mask, target);
  endfunction

  // the decision of the last descriptor accepted on a lane, registered before it comes
  task automatic expect_last_decision(input int lane, input int expected, input string what);
    longint key;
    key = (lane_accept_edge[lane] + LATENCY + 1) * LANES + lane;
    if (lane_accept_edge[lane] + LATENCY + 1 <= edge_number)
      fail($sformatf("%s: decision expected too late", what));
    expected_queue[key] = expected;
    expected_what[key] = what;
  endtask

  task automatic check_expected();
    wait_lanes_empty();
    if (expected_queue.size() != 0)
      fail($sformatf("%0d expected decisions never came", expected_queue.size()));
    expected_queue.delete();
    expected_what.delete();
  endtask

  // four lanes on one bucket in one cycle add exactly their lengths, so one byte over the threshold is heavy
  task automatic run_byte_totals();
    int length [LANES] = '{16383, 12345, 9999, 4321};
    bit [103:0] key;
    set_thresholds(24'hFF_FFFF, 16383 + 12345 + 9999 + 4321 - 1);
    for (int p = 0; p < STAGES; p++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int place = 0; place < QUEUE_DEPTH; place++) begin
          key = idle_key(p, bank, '0);
          move_head(p, bank, place, 0, rows_of(key, p), key_flow(0, key));
          for (int k = 0; k < LANES; k++)
            push_descriptor(k, key, length[k]);
          settle_banks();
          for (int k = 0; k < LANES; k++)
            expect_last_decision(k, 1, "four lanes one byte over the threshold on one bucket");
        end
    check_expected();
  endtask

  // An entry of three updates waits behind another row and takes a fourth, and a fifth in that cycle starts a new
  // entry. The fourth update's flow is heavy at a threshold of three only if the entry counted all four.
  task automatic run_entry_limits();
    bit [103:0] first;
    bit [103:0] key;
    bit [ROWS-1:0] avoid;
    set_thresholds(3, 32'hFFFFFFFF);
    for (int p = 0; p < STAGES; p++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int place = 0; place < QUEUE_DEPTH; place++) begin
          first = idle_key(p, bank, '0);
          avoid = '0;
          avoid[row_of(stage_hash(hash_key(first), p))] = 1'b1;
          // a key on the flow of the first would find its count raised
          do
            key = idle_key(p, bank, avoid);
          while (key_flow(0, key) == key_flow(0, first));
          move_head(p, bank, place, 1, avoid | rows_of(key, p), key_flow(0, key));
          push_descriptor(0, first, 100);
          push_descriptor(0, key, 100);
          for (int k = 1; k < LANES; k++)
            push_descriptor(k, key, 100);
          push_descriptor(1, key, 100);
          settle_banks();
          expect_last_decision(0, 1, "fourth update of an entry that waited");
        end
    check_expected();
  endtask

  // A light flow whose buckets in every stage but one are those of another flow stays in priority, also when it
  // follows a hot bucket of its bank through the pipeline by one, two or three cycles, in every place of the queue.
  task automatic run_stage_collisions();
    bit [103:0] hot;
    bit [103:0] key;
    bit [103:0] heater;
    bit [ROWS-1:0] avoid;
    int distance;
    // the light flow's own stage counts 1 packet of 100 bytes, the others 13 packets of 1300 bytes
    set_thresholds(12, 150);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      // counts of 600 packets and 60000 bytes set bits far above the light flow's own
      hot = key_in_bank_everywhere(bank);
      for (int i = 0; i < 150; i++)
        for (int k = 0; k < LANES; k++)
          push_descriptor(k, hot, 100);
      settle_banks();
      for (int p = 0; p < STAGES; p++)
        for (int place = 0; place < QUEUE_DEPTH; place++) begin
          distance = 1 + (place + p) % 3;
          avoid = '0;
          avoid[row_of(stage_hash(hash_key(hot), p))] = 1'b1;
          do
            key = idle_key(p, bank, avoid);
          while (!find_alias(key, p, heater));
          // the heater issues three entries in the bank when its own bucket there lies in it
          move_head(p, bank, place, bank_of(stage_hash(hash_key(heater), p)) == bank ? 4 : 1,
                    avoid | rows_of(key, p), -1);
          // the heater's entries have left the bank's pipeline before the hot bucket enters it
          for (int i = 0; i < 12; i++)
            push_descriptor(i % LANES, heater, 100);
          push_idle(0, 6);
          push_descriptor(0, hot, 100);
          push_idle(1, 6 + distance);
          push_descriptor(1, key, 100);
          settle_banks();
          expect_last_decision(1, 0,
                       $sformatf("light flow in bank %0d of stage %0d, %0d cycles behind a hot bucket", bank, p,
                                 distance));
        end
    end
    check_expected();
  endtask

  // keys in one bank in every stage, on rows that differ from each other and from those taken in every stage
  function automatic void draw_distinct(int bank, ref bit [ROWS-1:0] rows_taken [STAGES], output bit [103:0] key);
    bit distinct;
    do begin
      key = key_in_bank_everywhere(bank);
      distinct = 1;
      for (int p = 0; p < STAGES; p++)
        if (rows_taken[p][row_of(stage_hash(hash_key(key), p))])
          distinct = 0;
    end while (!distinct);
    for (int p = 0; p < STAGES; p++)
      rows_taken[p][row_of(stage_hash(hash_key(key), p))] = 1'b1;
  endfunction

  // In every bank and place, an update on the row of a forced scrub that waits behind two entries takes the one
  // free place, because a scrub never merges. Lane 1 helps to fill the queue, lane 0 then takes the place freed by
  // each issue with a new row, and the forced scrub comes with the 256th issue in a row. In the next cycle lane q
  // brings the scrub row of stage q, where a merge would leave the free place to a later lane and save a drop.
  task automatic run_scrub_row_update(input int bank, input int place);
    bit [103:0] pool [9];
    bit [103:0] probe;
    bit [ROWS-1:0] rows_taken [STAGES];
    bit [ROWS-1:0] scrub_rows [STAGES];
    bit [73:0] mask;
    bit [73:0] target;
    int stream_cycles;
    longint probe_edge;

    foreach (rows_taken[p])
      rows_taken[p] = '0;
    foreach (pool[i])
      draw_distinct(bank, rows_taken, pool[i]);

    // the scrub takes the place of the 256th entry that issues
    move_head(0, bank, place, SCRUB_DUE_CYCLES - 1, '0, -1);

    // the scrub rows are known once the queue is busy, and keys on them leave the pool before the scrub comes
    stream_cycles = SCRUB_DUE_CYCLES + 1;
    for (int i = 0; i < 3; i++)
      push_descriptor(1, pool[6 + i], 100);
    push_idle(1, stream_cycles - 3);
    for (int k = 2; k < LANES; k++)
      push_idle(k, stream_cycles);
    for (int i = 0; i < stream_cycles; i++) begin
      if (i == 32) begin
        while (sb.busy_cycles[0][bank] < 8)
          @(posedge clk);
        foreach (scrub_rows[p]) begin
          scrub_rows[p] = '0;
          scrub_rows[p][sb.scrub_row[p][bank]] = 1'b1;
          rows_taken[p] |= scrub_rows[p];
        end
        foreach (pool[j])
          for (int p = 0; p < STAGES; p++)
            if (scrub_rows[p][row_of(stage_hash(hash_key(pool[j]), p))])
              draw_distinct(bank, rows_taken, pool[j]);
      end
      push_descriptor(0, pool[i % 6], 100);
    end

    for (int q = 0; q < LANES; q++) begin
      bit distinct;
      mask = '0;
      target = '0;
      for (int p = 0; p < STAGES; p++) begin
        mask[16*p + 12 +: 4] = 4'hF;
        target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
      end
      mask[16*q +: 7] = '1;
      target[16*q +: 7] = 7'(sb.scrub_row[q][bank]);
      do begin
        probe = key_like(mask, target);
        distinct = 1;
        for (int p = 0; p < STAGES; p++)
          if (p != q && rows_taken[p][row_of(stage_hash(hash_key(probe), p))])
            distinct = 0;
      end while (!distinct);
      for (int p = 0; p < STAGES; p++)
        if (p != q)
          rows_taken[p][row_of(stage_hash(hash_key(probe), p))] = 1'b1;
      push_descriptor(q, probe, 100);
    end
    while (lane_queue[0].size() > 0 || lane_holding[0])
      @(posedge clk);
    probe_edge = lane_accept_edge[0];
    wait_lanes_empty();
    if (sb.forced_edge[0][bank] != probe_edge + 3 || sb.forced_place[0][bank] != place)
      fail($sformatf("bank %0d: forced scrub at edge %0d in place %0d, expected edge %0d in place %0d", bank,
                     sb.forced_edge[0][bank], sb.forced_place[0][bank], probe_edge + 3, place));
  endtask

  // A forced scrub compares against the epoch that is current when it issues. Here the epoch ends between its
  // placement and its issue, so it clears the stage 0 row that a busy stream filled in the last epoch, and an update
  // of the last epoch placed behind it finds the new tag and counts from zero. The stream runs as in
  // run_scrub_row_update, with the scrub's row among its keys, and the probe on lane 1 is a fresh flow with that row
  // in stage 0, whose other stages count far above a packet threshold of 1. It stays in priority only if the scrub
  // took the row that the scoreboard holds.
  task automatic run_scrub_epoch(input int bank, input int place, input string what);
    bit [103:0] pool [9];
    bit [103:0] probe;
    bit [ROWS-1:0] rows_taken [STAGES];
    bit [ROWS-1:0] scrub_rows [STAGES];
    bit [73:0] mask;
    bit [73:0] target;
    bit accepted;
    longint probe_edge;
    int unsigned saved_length;

    if (!sb.scrub_row_known) begin
      fail($sformatf("%s: the scoreboard does not know the scrub rows", what));
      return;
    end
    saved_length = epoch_length;
    set_thresholds(1, 32'hFFFF_FFFF);
    set_epoch_length(EPOCH_LENGTH_MIN, 0);
    traffic_manager_on = 0;
    foreach (rows_taken[p])
      rows_taken[p] = '0;
    foreach (pool[i])
      draw_distinct(bank, rows_taken, pool[i]);
    move_head(0, bank, place, SCRUB_DUE_CYCLES - 1, '0, -1);
    settle_banks();

    // the stream's first key is accepted SCRUB_DUE_CYCLES + 3 edges before the epoch ends, an edge before the scrub
    do begin
      @(posedge clk);
      #1ps;
    end while ((edge_number + 1 + SCRUB_DUE_CYCLES + 3 - epoch_start) % epoch_length != 0);
    for (int i = 0; i < 3; i++)
      push_descriptor(1, pool[6 + i], 100);
    push_idle(1, SCRUB_DUE_CYCLES - 2);
    for (int i = 0; i < 33; i++)
      push_descriptor(0, pool[i % 6], 100);
    while (sb.busy_cycles[0][bank] < 8)
      @(posedge clk);

    // no scrub moves while the queue stays busy, so the rows are those of the coming forced scrubs
    foreach (scrub_rows[p]) begin
      scrub_rows[p] = '0;
      scrub_rows[p][sb.scrub_row[p][bank]] = 1'b1;
      rows_taken[p] |= scrub_rows[p];
    end
    foreach (pool[j])
      for (int p = 0; p < STAGES; p++)
        if (scrub_rows[p][row_of(stage_hash(hash_key(pool[j]), p))])
          draw_distinct(bank, rows_taken, pool[j]);
    mask = '0;
    target = '0;
    for (int p = 0; p < STAGES; p++) begin
      mask[16*p + 12 +: 4] = 4'hF;
      target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
    end
    mask[6:0] = '1;
    target[6:0] = 7'(sb.scrub_row[0][bank]);
    do begin
      probe = key_like(mask, target);
      accepted = sb.flow_is_fresh(key_flow(1, probe));
      for (int p = 1; p < STAGES; p++)
        if (bank_of(stage_hash(hash_key(probe), p)) != bank || rows_taken[p][row_of(stage_hash(hash_key(probe), p))])
          accepted = 0;
    end while (!accepted);

    // the probe's key takes every sixth place of the stream in its middle, so that its rows count 20 packets
    for (int i = 33; i <= SCRUB_DUE_CYCLES; i++)
      push_descriptor(0, i % 6 == 0 && i >= 60 && i < 180 ? probe : pool[i % 6], 100);
    push_descriptor(1, probe, 100);
    while (lane_queue[1].size() > 0 || lane_holding[1])
      @(posedge clk);
    probe_edge = lane_accept_edge[1];
    expect_last_decision(1, 0, what);
    wait_lanes_empty();
    if (sb.forced_edge[0][bank] != probe_edge + 3 || sb.forced_place[0][bank] != place ||
        epoch_at(probe_edge + 1) != epoch_at(probe_edge) || epoch_at(probe_edge + 2) != epoch_at(probe_edge) + 1)
      fail($sformatf("%s: forced scrub at edge %0d in place %0d, expected edge %0d in place %0d with the epoch's end an edge before",
                     what, sb.forced_edge[0][bank], sb.forced_place[0][bank], probe_edge + 3, place));
    check_expected();
    set_epoch_length(saved_length, 0);
    traffic_manager_on = 1;
  endtask

  // directed cases
  task automatic run_directed();
    bit [103:0] key;
    bit [103:0] base;
    bit [103:0] bank_keys [8];
    bit [103:0] row_keys [3];
    bit [103:0] rotation [8];
    bit [103:0] starved;
    bit [103:0] avoid [$];
    bit [73:0] mask;
    bit [73:0] target;
    int flow;
    longint notice_edge;
    longint drops_before;
    longint low_edges [$];
    longint overtaken_before;
    bit [31:0] errors_before;
    bit [103:0] lane_keys [LANES];
    bit [103:0] entry_keys [32];
    bit [103:0] waiting_keys [8];
    bit [103:0] spread [16];
    bit [103:0] stale_keys [STAGES * NUM_BANKS];
    bit [103:0] flood_key;
    bit [ROWS-1:0] rows_taken;
    bit [103:0] fold_keys [16];
    cycle_limit = 60000;

    // back-to-back updates to one bucket from one lane, then merged from three, then one more on a fresh lane
    set_thresholds(199, 32'hFFFFFFFF);
    key = random_key();
    for (int i = 0; i < 100; i++)
      push_descriptor(0, key, 100);
    wait_lanes_empty();
    for (int i = 0; i < 33; i++)
      for (int k = 0; k < 3; k++)
        push_descriptor(k, key, 100);
    wait_lanes_empty();
    send_and_wait(3, key, 100);
    expect_decision(key_flow(3, key), 1, "200th update of one bucket");
    drain_traffic_manager();

    // all lanes on one bank, with a full queue, drops and merges
    set_thresholds(30, 32'hFFFFFFFF);
    base = random_key();
    avoid.delete();
    foreach (bank_keys[i]) begin
      bank_keys[i] = key_in_banks(base, avoid);
      avoid.push_back(bank_keys[i]);
    end
    for (int i = 0; i < 200; i++)
      for (int k = 0; k < LANES; k++)
        push_descriptor(k, bank_keys[(4 * i + k) % 8], 300);
    wait_lanes_empty();
    avoid.delete();
    foreach (row_keys[i]) begin
      row_keys[i] = key_in_banks(base, avoid);
      avoid.push_back(row_keys[i]);
    end
    for (int i = 0; i < 300; i++)
      for (int k = 0; k < LANES; k++)
        push_descriptor(k, row_keys[$urandom_range(0, 2)], 300);
    wait_lanes_empty();
    if (sb.stat_drops == 0)
      fail("no drops with every lane on one bank");
    drain_traffic_manager();
    check_counters("one bank");

    // a notice that finds zero
    key = random_key();
    flow = key_flow(2, key);
    priority_queue.push_back(make_packet(flow, 1));
    drain_traffic_manager();
    if (sb.notice_errors != 1)
      fail("scoreboard did not count the notice that found zero");
    check_counters("notice at zero");
    set_thresholds(0, 32'hFFFFFFFF);
    send_and_wait(2, key, 100);
    expect_decision(flow, 1, "entry after a notice at zero");

    // demotion only after the priority packets drain
    set_thresholds(2, 32'hFFFFFFFF);
    key = random_key();
    flow = key_flow(1, key);
    traffic_manager_on = 0;
    for (int i = 0; i < 6; i++)
      push_descriptor(1, key, 100);
    wait_lanes_empty();
    repeat (NOTICE_WINDOW)
      @(posedge clk);
    send_and_wait(1, key, 100);
    expect_decision(flow, 0, "heavy flow with packets outstanding");
    drain_traffic_manager();
    send_and_wait(1, key, 100);
    expect_decision(flow, 1, "heavy flow after its packets drained");

    // notices for other rows of a macro that its lane reads every cycle (SR1, SR2)
    set_thresholds(1000, 32'hFFFFFFFF);
    mask = '0;
    mask[73:66] = 8'hFF;
    target = '0;
    target[73:66] = 8'd25;
    starved = key_like(mask, target);
    flow = key_flow(0, starved);
    traffic_manager_on = 0;
    send_and_wait(0, starved, 100);
    set_thresholds(0, 32'hFFFFFFFF);
    foreach (rotation[i]) begin
      target[73:66] = 8'(i);
      rotation[i] = key_like(mask, target);
    end
    for (int i = 0; i < 400; i++)
      push_descriptor(0, rotation[i % 8], 100);
    repeat (40)
      @(posedge clk);
    traffic_manager_on = 1;
    notice_ports = 2'b01;
    while (priority_queue.size() > 0 || notice_holding != 0)
      @(posedge clk);
    notice_edge = last_notice_edge;
    while (lane_queue[0].size() > 0) begin
      @(posedge clk);
      if (desc_ready[0] !== 1'b1)
        low_edges.push_back(edge_number);
    end
    notice_ports = 2'b11;
    if (low_edges.size() != 1)
      fail($sformatf("desc_ready[0] fell %0d times while a notice starved, expected once", low_edges.size()));
    else if (low_edges[0] - notice_edge < 128 || low_edges[0] - notice_edge > 160)
      fail($sformatf("desc_ready[0] fell %0d cycles after the starved notice", low_edges[0] - notice_edge));
    else
      $display("starved notice: desc_ready[0] held low %0d cycles after it was accepted",
               low_edges[0] - notice_edge);
    wait_lanes_empty();
    drain_traffic_manager();
    send_and_wait(0, starved, 100);
    expect_decision(flow, 1, "entry after the starved notice");

    // a forced scrub in a queue that never has a free slot (SR3)
    set_thresholds(1024, 1048576);
    base = random_key();
    avoid.delete();
    foreach (rotation[i]) begin
      rotation[i] = key_in_banks(base, avoid);
      avoid.push_back(rotation[i]);
    end
    drops_before = sb.stat_drops;
    for (int i = 0; i < 1400; i++)
      push_descriptor(0, rotation[i % 8], 100);
    wait_lanes_empty();
    if (sb.stat_drops == drops_before)
      fail("forced scrubs caused no drop in a queue without free slots");
    else
      $display("forced scrubs: %0d drops in 1400 cycles", sb.stat_drops - drops_before);
    drain_traffic_manager();

    // every length bit of every lane reaches the byte counts
    set_thresholds(24'hFF_FFFF, 16382);
    for (int k = 0; k < LANES; k++) begin
      lane_keys[k] = fresh_key(k, '0, '0);
      push_descriptor(k, lane_keys[k], 16383);
    end
    wait_lanes_empty();
    for (int k = 0; k < LANES; k++)
      expect_decision(key_flow(k, lane_keys[k]), 1, "one packet of 16383 bytes over 16382");
    set_thresholds(24'hFF_FFFF, 0);
    for (int k = 0; k < LANES; k++) begin
      lane_keys[k] = fresh_key(k, '0, '0);
      push_descriptor(k, lane_keys[k], 0);
    end
    wait_lanes_empty();
    for (int k = 0; k < LANES; k++)
      expect_decision(key_flow(k, lane_keys[k]), 0, "one packet of 0 bytes against a threshold of 0");

    // a bulk entry in every flow-state macro and entry position keeps its recent tag, with no update dropped
    set_thresholds(0, 32'hFFFFFFFF);
    mask = '0;
    mask[73] = 1'b1;
    mask[65:64] = 2'b11;
    target = '0;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 8; i++) begin
        target[73] = i[2];
        target[65:64] = i[1:0];
        entry_keys[8 * k + i] = fresh_key(k, mask, target);
        push_descriptor(k, entry_keys[8 * k + i], 100);
        push_idle(k, 3);
      end
    wait_lanes_empty();
    for (int i = 0; i < 32; i++)
      expect_decision(key_flow(i / 8, entry_keys[i]), 1, "first heavy decision of a flow");
    set_thresholds(1000, 32'hFFFFFFFF);
    for (int i = 0; i < 32; i++) begin
      push_descriptor(i / 8, entry_keys[i], 100);
      push_idle(i / 8, 3);
    end
    wait_lanes_empty();
    for (int i = 0; i < 32; i++)
      expect_decision(key_flow(i / 8, entry_keys[i]), 1, "bulk entry with a recent tag");
    drain_traffic_manager();

    // eight notices from port 1 alone wait for a macro that its lane reads every cycle
    set_thresholds(1000, 32'hFFFFFFFF);
    mask = '0;
    mask[73:66] = 8'hFF;
    target = '0;
    traffic_manager_on = 0;
    for (int i = 0; i < 8; i++) begin
      target[73:66] = 8'(32 + i);
      waiting_keys[i] = fresh_key(0, mask, target);
      push_descriptor(0, waiting_keys[i], 100);
    end
    wait_lanes_empty();
    set_thresholds(0, 32'hFFFFFFFF);
    foreach (rotation[i]) begin
      target[73:66] = 8'(i);
      rotation[i] = fresh_key(0, mask, target);
    end
    for (int i = 0; i < 400; i++)
      push_descriptor(0, rotation[i % 8], 100);
    repeat (40)
      @(posedge clk);
    notice_ports = 2'b10;
    traffic_manager_on = 1;
    wait_lanes_empty();
    drain_traffic_manager();
    notice_ports = 2'b11;
    check_counters("notices waiting from port 1");
    for (int i = 0; i < 8; i++)
      push_descriptor(0, waiting_keys[i], 100);
    wait_lanes_empty();
    for (int i = 0; i < 8; i++)
      expect_decision(key_flow(0, waiting_keys[i]), 1, "entry after its notice waited");

    // notices meet decisions on their own row in every flow-state macro
    set_thresholds(1000, 32'hFFFFFFFF);
    mask = '0;
    mask[73:64] = '1;
    for (int side = 0; side < 2; side++) begin
      int row;
      // the earlier sections leave random flows bulk, so the row is moved on past any of them
      row = fresh_row(side, 50);
      traffic_manager_on = 0;
      for (int k = 0; k < LANES; k++)
        for (int e = 0; e < 4; e++) begin
          target[73:64] = {1'(side), 7'(row), 2'(e)};
          fold_keys[4 * k + e] = fresh_key(k, mask, target);
        end
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 3; i++)
          push_descriptor(k, fold_keys[4 * k], 100);
      wait_lanes_empty();
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 24; i++) begin
          push_descriptor(k, fold_keys[4 * k + 1 + i % 3], 100);
          push_idle(k, 1);
        end
      repeat (LATENCY)
        @(posedge clk);
      traffic_manager_on = 1;
      wait_lanes_empty();
      drain_traffic_manager();
    end
    check_counters("notices folded into decisions on their row");

    // keys held to one bank in every stage, spread over its rows
    mask = '0;
    for (int p = 0; p < STAGES; p++)
      mask[16*p + 12 +: 4] = 4'hF;
    foreach (spread[i])
      spread[i] = key_like(mask, '0);

    // in every stage and bank, a bucket of the last epoch is cleared, though its updates since were dropped
    set_epoch_length(2048, 32);
    set_thresholds(8, 32'hFFFFFFFF);
    for (int p = 0; p < STAGES; p++)
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        mask = '0;
        mask[16*p + 12 +: 4] = 4'hF;
        target = '0;
        target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
        stale_keys[NUM_BANKS * p + bank] = fresh_key(1, mask, target);
      end
    wait_epoch_offset(40);
    foreach (stale_keys[i])
      for (int n = 0; n < 10; n++)
        push_descriptor(0, stale_keys[i], 100);
    wait_lanes_empty();
    wait_epoch_offset(40);
    for (int p = 0; p < STAGES; p++)
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        key = stale_keys[NUM_BANKS * p + bank];
        mask = '0;
        mask[16*p + 12 +: 4] = 4'hF;
        target = '0;
        target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
        // lane 3 takes a place last, and new rows in the lanes before it fill the queue, so that the key's
        // updates of this stage are dropped once its first entry holds four
        rows_taken = '0;
        rows_taken[row_of(stage_hash(hash_key(key), p))] = 1'b1;
        for (int n = 0; n < 10; n++) begin
          for (int j = 0; j < 3; j++) begin
            do
              flood_key = key_like(mask, target);
            while (rows_taken[row_of(stage_hash(hash_key(flood_key), p))]);
            rows_taken[row_of(stage_hash(hash_key(flood_key), p))] = 1'b1;
            push_descriptor(j, flood_key, 100);
          end
          push_descriptor(3, key, 100);
        end
        wait_lanes_empty();
        send_and_wait(1, key, 100);
      end

    // in every bank, an update waits up to three cycles and merges from every lane at every age, in every slot
    set_thresholds(24'hFF_FFFF, 2000);
    wait_epoch_offset(40);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      mask = '0;
      target = '0;
      for (int p = 0; p < STAGES; p++) begin
        mask[16*p + 12 +: 4] = 4'hF;
        target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
      end
      base = key_like(mask, target);
      for (int head = 0; head < QUEUE_DEPTH; head++)
        run_bank_batches(base, spread, bank, head, 8);
    end
    drain_traffic_manager();
    check_counters("merges in every bank");

    // in every bank, updates of one bucket issued on consecutive edges take the write just made
    set_thresholds(20, 32'hFFFFFFFF);
    wait_epoch_offset(40);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      mask = '0;
      target = '0;
      for (int p = 0; p < STAGES; p++) begin
        mask[16*p + 12 +: 4] = 4'hF;
        target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
      end
      key = fresh_key(1, mask, target);
      for (int i = 0; i < 20; i++)
        push_descriptor(0, key, 100);
      wait_lanes_empty();
      send_and_wait(1, key, 100);
      expect_decision(key_flow(1, key), 1, "21st update of a bucket updated on consecutive edges");
    end

    // in every bank, a forced scrub meets four new entries, at each place of the queue head
    set_epoch_length(32'hFFFF_FFFF, 0);
    set_thresholds(0, 32'hFFFFFFFF);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      mask = '0;
      target = '0;
      for (int p = 0; p < STAGES; p++) begin
        mask[16*p + 12 +: 4] = 4'hF;
        target[16*p + 12 +: 4] = 4'(bank_top_bits(bank));
      end
      base = key_like(mask, target);
      for (int head = 0; head < QUEUE_DEPTH; head++)
        run_bank_batches(base, spread, bank, head, 65);
    end
    drain_traffic_manager();
    check_counters("forced scrubs in every bank");

    // a flow clear returns a demoted flow to priority while its bulk packet is still queued
    set_thresholds(6, 32'hFFFFFFFF);
    key = random_key();
    flow = key_flow(2, key);
    for (int i = 0; i < 8; i++)
      push_descriptor(2, key, 100);
    wait_lanes_empty();
    drain_traffic_manager();
    bulk_paused = 1;
    send_and_wait(2, key, 100);
    expect_decision(flow, 1, "flow demoted before a flow clear");
    overtaken_before = overtaken;
    flow_clear(1);
    set_thresholds(1000, 32'hFFFFFFFF);
    send_and_wait(2, key, 100);
    expect_decision(flow, 0, "demoted flow after a flow clear");
    drain_traffic_manager();
    if (overtaken != overtaken_before + 1)
      fail($sformatf("%0d bulk packets overtaken after the flow clear, expected 1", overtaken - overtaken_before));
    bulk_paused = 0;

    // a flow clear written 14, 10, 6 and 1 cycles after a descriptor, so that their notices find count 0
    read_register(REG_NOTICE_ERRORS, errors_before);
    traffic_manager_on = 0;
    clear_rule_waived = 1;
    @(negedge clk);
    while (axi_clk !== 1'b0)
      @(negedge clk);
    @(posedge clk);
    for (int k = 0; k < LANES; k++) begin
      push_idle(k, k == LANES - 1 ? 13 : 4 * k);
      push_descriptor(k, random_key(), 100);
    end
    repeat (13)
      @(posedge clk);
    write_register(REG_CONTROL, 32'h4);
    wait_ready("flow clear with decisions in flight", 2000);
    sb.reset_flows();
    clear_rule_waived = 0;
    for (int k = 0; k < LANES; k++)
      if (clear_edge - lane_accept_edge[k] < 1 || clear_edge - lane_accept_edge[k] >= CLEAR_QUIET_CYCLES)
        fail($sformatf("lane %0d: descriptor accepted %0d cycles before the flow clear, outside 1 to %0d", k,
                       clear_edge - lane_accept_edge[k], CLEAR_QUIET_CYCLES - 1));
    $display("flow clear %0d to %0d cycles after the last descriptors", clear_edge - lane_accept_edge[LANES - 1],
             clear_edge - lane_accept_edge[0]);
    drain_traffic_manager();
    expect_register(REG_NOTICE_ERRORS, errors_before + LANES, "notices of decisions in flight at a flow clear");

    // a fresh epoch, so that no bucket holds a count of it
    set_epoch_length(1024, 0);
    repeat (1100)
      @(posedge clk);
    set_epoch_length(32'hFFFF_FFFF, 0);
    run_byte_totals();
    run_entry_limits();
    run_stage_collisions();
    drain_traffic_manager();
    check_counters("exact bucket counts");

    // the probes below aim at the scoreboard's scrub rows, which an epoch's end shows to be the design's
    run_scrub_epoch(3, 2, "update of the last epoch behind a forced scrub");
    flush_traffic_manager();

    // updates on the row of a waiting forced scrub, with no notice that could hold a lane
    set_thresholds(1000, 32'hFFFFFFFF);
    traffic_manager_on = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int place = 0; place < QUEUE_DEPTH; place++)
        run_scrub_row_update(bank, place);
    flush_traffic_manager();
    traffic_manager_on = 1;
    check_counters("updates on the row of a forced scrub");
  endtask

  // a line is held until every lane and port in it has been accepted
  function automatic void load_trace_line();
    if (lane_holding == 0 && notice_holding == 0 && trace_valid.size() > 0) begin
      bit [3:0] valid;
      bit [511:0] data;
      bit [1:0] deq;
      bit [23:0] flows;
      valid = trace_valid.pop_front();
      data = trace_data.pop_front();
      deq = trace_deq_valid.pop_front();
      flows = trace_deq_flow.pop_front();
      for (int k = 0; k < LANES; k++) begin
        lane_holding[k] = valid[k];
        lane_word[k] = data[128*k +: 128];
      end
      for (int j = 0; j < 2; j++) begin
        notice_holding[j] = deq[j];
        notice_word[j] = flows[12*j +: 12];
      end
    end
  endfunction

  always @(posedge clk)
    if (trace_mode)
      for (int k = 0; k < LANES; k++)
        if (steer_valid[k] === 1'b1) begin
          bit [39:0] seen;
          seen = {4'(k), 12'(steer_flow[12*k +: 12]), 12'(steer_tag[10*k +: 10]), 4'(steer_bulk[k])};
          model_outputs++;
          if (expected_output.size() == 0) begin
            model_mismatches++;
            fail($sformatf("edge %0d: output %h beyond the model's trace", edge_number, seen));
          end else if (expected_output[0] != seen) begin
            model_mismatches++;
            if (model_mismatches <= 20)
              fail($sformatf("edge %0d: output %h, model expects %h", edge_number, seen, expected_output[0]));
            void'(expected_output.pop_front());
          end else begin
            void'(expected_output.pop_front());
          end
        end

  task automatic run_model();
    int stimulus;
    int expect_file;
    string line;
    bit [3:0] valid;
    bit [511:0] data;
    bit [3:0] deq;
    bit [23:0] flows;
    int lane;
    int flow;
    int tag;
    int bulk;
    bit [31:0] final_values [5];
    bit [31:0] value;
    bit have_final;
    int lines;
    string folder;
    cycle_limit = 20000;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    stimulus = $fopen({folder, "/model_stimulus.hex"}, "r");
    expect_file = $fopen({folder, "/model_expect.hex"}, "r");
    if (stimulus == 0 || expect_file == 0) begin
      fail($sformatf("the model's trace is missing from %s", folder));
      return;
    end
    lines = 0;
    while ($fgets(line, stimulus) > 0) begin
      if ($sscanf(line, "%h %h %h %h", valid, data, deq, flows) != 4) begin
        fail($sformatf("model_stimulus.hex line %0d unreadable", lines + 1));
        return;
      end
      trace_valid.push_back(valid);
      trace_data.push_back(data);
      trace_deq_valid.push_back(deq[1:0]);
      trace_deq_flow.push_back(flows);
      lines++;
    end
    have_final = 0;
    while ($fgets(line, expect_file) > 0) begin
      if (line.len() > 0 && line[0] == "d") begin
        if ($sscanf(line, "d %h %h %h %h %h", final_values[0], final_values[1], final_values[2],
                    final_values[3], final_values[4]) != 5)
          fail("model_expect.hex: unreadable counter line");
        have_final = 1;
      end else if ($sscanf(line, "%h %h %h %h", lane, flow, tag, bulk) == 4) begin
        expected_output.push_back({4'(lane), 12'(flow), 12'(tag), 4'(bulk)});
      end else begin
        fail($sformatf("model_expect.hex: unreadable line %s", line));
      end
    end
    $fclose(stimulus);
    $fclose(expect_file);
    if (lines == 0 || !have_final) begin
      fail("the model's trace is empty or has no counter line");
      return;
    end
    $display("model trace: %0d cycles, %0d decisions", lines, expected_output.size());
    set_thresholds(64, 65536);
    set_epoch_length(4096, 0);
    traffic_manager_on = 0;
    trace_mode = 1;
    while (trace_valid.size() > 0 || lane_holding != 0 || notice_holding != 0)
      @(posedge clk);
    repeat (LATENCY + 4)
      @(posedge clk);
    trace_mode = 0;
    if (expected_output.size() != 0)
      fail($sformatf("%0d decisions of the model's trace never came", expected_output.size()));
    for (int p = 0; p < STAGES; p++) begin
      read_register(REG_DROP_COUNT0 + 12'(4 * p), value);
      if (value != final_values[p])
        fail($sformatf("DROP_COUNT%0d reads %0d, model expects %0d", p, value, final_values[p]));
    end
    read_register(REG_NOTICE_ERRORS, value);
    if (value != final_values[4])
      fail($sformatf("NOTICE_ERRORS reads %0d, model expects %0d", value, final_values[4]));
    for (int p = 0; p < STAGES; p++)
      if (sb.drops[p] != longint'(final_values[p]))
        fail($sformatf("scoreboard drops of partition %0d: %0d, model %0d", p, sb.drops[p], final_values[p]));
    $display("model trace: %0d decisions compared, %0d differ", model_outputs, model_mismatches);
  endtask

  // tms from Run-Test/Idle to a state that is five tck cycles from Test-Logic-Reset
  function automatic string tap_route(tap_state_t state);
    case (state)
      CAPTURE_DR: return "10";
      SHIFT_DR: return "100";
      PAUSE_DR: return "1010";
      CAPTURE_IR: return "110";
      SHIFT_IR: return "1100";
      PAUSE_IR: return "11010";
      default: return "";
    endcase
  endfunction

  // tdi stays high, so that an Update-DR on the way loads the bit that was set
  task automatic tap_walk(input tap_state_t state);
    string route;
    bit ignored;
    route = tap_route(state);
    for (int i = 0; i < route.len(); i++)
      tap_step(route[i] == "1", 1, ignored);
    @(negedge tck);
    if (tap_state != state)
      fail($sformatf("TAP walk ended in %s, expected %s", tap_state.name(), state.name()));
  endtask

  longint tck_edges = 0;

  always @(posedge tck)
    tck_edges++;

  // tck stops low at the end of the fifth cycle
  task automatic tms_high_five();
    bit ignored;
    repeat (5)
      tap_step(1, 1, ignored);
    tck_running = 0;
    @(negedge tck);
  endtask

  // the first cycle after the restart still has tms high, and the second enters Run-Test/Idle
  task automatic restart_tck();
    bit ignored;
    tck_running = 1;
    tap_step(0, 0, ignored);
  endtask

  // cycles and partitions in which enq_out_data moved with no valid word, which only test mode allows
  task automatic count_open_moves(input int cycles, output int moves);
    logic [2047:0] previous;
    moves = 0;
    @(posedge clk);
    previous = enq_out_data;
    repeat (cycles) begin
      @(posedge clk);
      for (int k = 0; k < 4; k++)
        if (enq_out_valid[k] === 1'b0 && enq_out_data[512*k +: 512] !== previous[512*k +: 512])
          moves++;
      previous = enq_out_data;
    end
  endtask

  task automatic tap_reset_test_mode(input tap_state_t start);
    bit [127:0] data;
    int moves;
    longint stopped_edges;
    string what;
    what = $sformatf("test mode, five tck cycles with tms high from %s", start.name());
    tap_instruction(IR_TEST_MODE);
    tap_shift_dr(1, 128'h1, data);
    repeat (8)
      @(posedge clk);
    count_open_moves(32, moves);
    if (moves == 0)
      fail($sformatf("%s: test mode did not reach the core", what));

    tap_walk(start);
    tms_high_five();
    stopped_edges = tck_edges;
    // two synchronizer flops, the clock gate and two enqueue stages
    repeat (8)
      @(posedge clk);
    count_open_moves(48, moves);
    if (moves != 0)
      fail($sformatf("%s: enq_out_data moved %0d times with no valid word while tck was stopped", what, moves));
    else
      $display("%s: test mode clear while tck is stopped", what);
    if (tck_edges != stopped_edges)
      fail($sformatf("%s: tck did not stop", what));

    restart_tck();
    check_idcode(what);
    tap_instruction(IR_TEST_MODE);
    tap_shift_dr(1, 128'h0, data);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: TEST_MODE still reads 1", what));
  endtask

  task automatic tap_reset_bist_run(input tap_state_t start);
    longint stopped_edges;
    int waited;
    string what;
    what = $sformatf("BIST run bit, five tck cycles with tms high from %s", start.name());
    set_bist_run(1);
    wait_ready_low(what);
    sb.bist_aborted();

    tap_walk(start);
    tms_high_five();
    stopped_edges = tck_edges;
    // the cleared run bit aborts the engines, and the ready outputs return after the sweep
    waited = 0;
    while (!(desc_ready === 4'hF && deq_ready === 2'b11) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (desc_ready !== 4'hF || deq_ready !== 2'b11)
      fail($sformatf("%s: desc_ready %b deq_ready %b for %0d cycles while tck was stopped", what, desc_ready,
                     deq_ready, waited));
    else
      $display("%s: ready %0d cycles after tck stopped", what, waited);
    if (tck_edges != stopped_edges)
      fail($sformatf("%s: tck did not stop", what));

    restart_tck();
    check_idcode(what);
    resume_after_sweep(what);
  endtask

  // Test-Logic-Reset within five tck cycles with tms high, from every state that is five cycles away
  task automatic run_tap_reset();
    tap_state_t test_mode_starts [6] = '{SHIFT_DR, PAUSE_DR, SHIFT_IR, PAUSE_IR, CAPTURE_DR, CAPTURE_IR};
    tap_state_t run_starts [4] = '{SHIFT_DR, PAUSE_DR, SHIFT_IR, PAUSE_IR};
    cycle_limit = 40000;
    traffic_manager_on = 0;
    enqueue_hold_checked = 0;
    tap_reset();
    foreach (test_mode_starts[i])
      tap_reset_test_mode(test_mode_starts[i]);
    foreach (run_starts[i])
      tap_reset_bist_run(run_starts[i]);

    // test mode was set, so a core reset comes before traffic
    @(negedge clk);
    rst_n = 0;
    repeat (4)
      @(posedge clk);
    #(clk_high_ps * 0.6ps);
    rst_n = 1;
    epoch_base = 0;
    epoch_start = edge_number;
    epoch_length = EPOCH_LENGTH_RESET;
    epoch_guard = 0;
    wait_ready("core reset after test mode", 200);
    enqueue_hold_checked = 1;
    traffic_manager_on = 1;
    fill_pool(256);
    generator_rate = 100;
    generator_mode = 1;
    repeat (300)
      @(posedge clk);
    generator_mode = 0;
  endtask

  // core resets between edges with every lane busy
  task automatic run_reset_steering();
    real offsets [6] = '{0.1, 0.3, 0.45, 0.55, 0.7, 0.9};
    bit [3:0] due;
    int held;
    int decisions;
    cycle_limit = 10000;
    fill_pool(256);
    generator_rate = 100;
    generator_mode = 1;
    held = 0;
    decisions = 0;
    foreach (offsets[i]) begin
      bit [3:0] taken [$];
      repeat (60) begin
        @(posedge clk);
        taken.push_back(desc_valid & desc_ready);
      end
      #(offsets[i] * period_ns * 1ns);
      rst_n = 0;
      #1ps;
      if (steer_valid !== 4'h0)
        fail($sformatf("reset %0d: steer_valid %b after rst_n fell", i, steer_valid));
      @(posedge clk);
      due = taken[taken.size() - LATENCY - 1];
      decisions += $countones(due);
      held += $countones(steer_valid & due);
      if (due == 0)
        fail($sformatf("reset %0d: no decision was due at the first edge after rst_n fell", i));
      if (steer_valid !== 4'h0)
        fail($sformatf("reset %0d: steer_valid %b at the first edge after rst_n fell %.2f cycles after an edge", i,
                       steer_valid, offsets[i]));
      repeat (4)
        @(posedge clk);
      #(clk_high_ps * 0.6ps);
      rst_n = 1;
      epoch_base = 0;
      epoch_start = edge_number;
      epoch_length = EPOCH_LENGTH_RESET;
      epoch_guard = 0;
      wait_ready($sformatf("reset %0d", i), 200);
    end
    $display("steer_valid high at %0d of %0d lane edges with a decision due after rst_n fell", held, decisions);
    generator_mode = 0;
  endtask

  // One flow of a lane decides on a flow-state macro at every edge. Other flows on other rows of that macro
  // have one priority packet each, and their notices leave two an edge. Each can issue only in the gap of a
  // hold, so no more holds may come than notices. With the early probe, a heavy decision of each flow follows
  // as soon as there have been as many holds as notices.
  task automatic run_notice_case(input int lane, input int side, input int notices, input bit early_probe);
    bit [73:0] mask;
    bit [73:0] target;
    bit [103:0] busy;
    bit [103:0] waiting [16];
    int row;
    longint first_edge;
    longint accepted_start;
    longint counted;
    longint holds [$];
    bit probed;
    string what;
    string arrivals;
    string held;
    what = $sformatf("%0d notices on macro %0d", notices, 2 * lane + side);
    if (early_probe)
      what = {what, " with the early probe"};
    traffic_manager_on = 0;
    set_thresholds(1000, 32'hFFFF_FFFF);
    mask = '0;
    mask[73:66] = '1;
    row = 32 * side + 11 * lane;
    target = '0;
    target[73:66] = {1'(side), 7'(row)};
    busy = fresh_key(lane, mask, target);
    for (int i = 0; i < notices; i++) begin
      target[73:66] = {1'(side), 7'(row + 1 + i)};
      waiting[i] = fresh_key(lane, mask, target);
      push_descriptor(lane, waiting[i], 100);
    end
    wait_lanes_empty();
    for (int i = 0; i < notices; i++)
      if (sb.flow_count(key_flow(lane, waiting[i])) != 1)
        fail($sformatf("%s: flow %03h has count %0d before its notice", what, key_flow(lane, waiting[i]),
                       sb.flow_count(key_flow(lane, waiting[i]))));

    // the busy flow is heavy from its first decision, so it sends no notice
    set_thresholds(0, 32'hFFFF_FFFF);
    repeat (24) begin
      while (lane_queue[lane].size() < 2)
        push_descriptor(lane, busy, 100);
      @(posedge clk);
      #1ps;
    end

    accepted_start = accepted_notices;
    counted = accepted_start;
    first_edge = -1;
    probed = 0;
    arrivals = "";
    held = "";
    traffic_manager_on = 1;
    while (first_edge < 0 || edge_number < first_edge + 320) begin
      @(posedge clk);
      #1ps;
      if (accepted_notices != counted) begin
        if (first_edge < 0)
          first_edge = edge_number;
        arrivals = {arrivals, $sformatf(" %0d at t+%0d", accepted_notices - counted, edge_number - first_edge)};
        counted = accepted_notices;
        // the traffic manager stops after these notices, so that a wrong decision cannot add one
        traffic_manager_on = accepted_notices - accepted_start < notices;
      end
      if (first_edge >= 0 && desc_ready[lane] !== 1'b1) begin
        holds.push_back(edge_number + 1 - first_edge);
        held = {held, $sformatf(" t+%0d", edge_number + 1 - first_edge)};
      end
      for (int k = 0; k < LANES; k++)
        if (k != lane && desc_ready[k] !== 1'b1)
          fail($sformatf("%s: desc_ready[%0d] low at edge %0d", what, k, edge_number + 1));
      if (early_probe && !probed && holds.size() == notices) begin
        for (int i = 0; i < notices; i++)
          push_descriptor(lane, waiting[i], 100);
        probed = 1;
      end
      while (lane_queue[lane].size() < 2)
        push_descriptor(lane, busy, 100);
    end
    $display("%s: accepted%s, desc_ready[%0d] held at%s, %0d holds", what, arrivals, lane, held, holds.size());
    if (accepted_notices - accepted_start != notices)
      fail($sformatf("%s: %0d notices accepted", what, accepted_notices - accepted_start));
    if (holds.size() == 0 || holds.size() > notices)
      fail($sformatf("%s: %0d holds", what, holds.size()));
    else if (holds[0] < 128)
      fail($sformatf("%s: first hold %0d edges after the first notice", what, holds[0]));

    // a heavy decision of each flow goes to bulk only once its notice is applied
    wait_lanes_empty();
    if (!early_probe) begin
      for (int i = 0; i < notices; i++)
        push_descriptor(lane, waiting[i], 100);
      wait_lanes_empty();
    end
    for (int i = 0; i < notices; i++)
      expect_decision(key_flow(lane, waiting[i]), 1, what);
    clear_priority_queue();
  endtask

  task automatic run_notice_holds();
    cycle_limit = 20000;
    run_notice_case(1, 1, 3, 0);
    run_notice_case(0, 0, 1, 0);
    run_notice_case(0, 1, 3, 1);
    run_notice_case(2, 0, 6, 0);
    // the twelve leave stale flows of the macro in buffer places that the ten do not take again
    run_notice_case(3, 1, 12, 0);
    run_notice_case(3, 1, 10, 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    init_hashes();
    sb = new("scoreboard");
    sb.verbose = $test$plusargs("verbose");
    for (int k = 0; k < LANES; k++)
      sequence_tag[k] = 0;
    $display("test %s, seed %0d, clk %0d+%0d ps", test_name, seed, clk_high_ps, clk_low_ps);
    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "elephant": run_elephant();
      "aging": run_aging();
      "resets": run_resets();
      "registers": run_registers();
      "bist": run_bist();
      "directed": run_directed();
      "model": run_model();
      "tap_reset": run_tap_reset();
      "reset_steering": run_reset_steering();
      "notice_holds": run_notice_holds();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
