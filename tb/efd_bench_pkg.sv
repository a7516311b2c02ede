package efd_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int STAGES = 4;
  // equals the partition's default, which the bench does not override
  localparam int NUM_BANKS = 6;
  localparam int ROWS = 128;
  localparam int QUEUE_DEPTH = 4;
  localparam int MERGE_LIMIT = 4;
  localparam int LATENCY = 14;
  // a forced scrub is placed at the 256th consecutive edge at which the queue issues
  localparam int SCRUB_DUE_CYCLES = 256;
  // cycles of a complete BIST run, from the run bit reaching the core until the engines are done
  localparam int BIST_RUN_CYCLES = 770;
  localparam int FLOWS = 4096;
  localparam int COUNT_LOST = 8191;
  localparam int RING = 32;

  // a notice older than this many cycles is taken as applied
  localparam int NOTICE_WINDOW = 1024;

  // a notice accepted this many edges or more after its descriptor cannot reach that decision
  localparam int NOTICE_UNSEEN = 13;

  // descriptors stop this many cycles before a flow clear, so that no decision is in flight
  localparam int CLEAR_QUIET_CYCLES = LATENCY + 1;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_PKT_THRESHOLD = 12'h008;
  localparam bit [11:0] REG_BYTE_THRESHOLD = 12'h00C;
  localparam bit [11:0] REG_EPOCH_LENGTH = 12'h010;
  localparam bit [11:0] REG_EPOCH = 12'h014;
  localparam bit [11:0] REG_DROP_COUNT0 = 12'h020;
  localparam bit [11:0] REG_NOTICE_ERRORS = 12'h030;
  localparam bit [11:0] REG_LOST_COUNT = 12'h034;
  localparam bit [11:0] REG_STATUS = 12'h038;

  localparam bit [31:0] ID_VALUE = 32'hEFD00100;
  localparam bit [31:0] IDCODE_VALUE = 32'h0EFD0001;
  localparam int unsigned PKT_THRESHOLD_RESET = 1024;
  localparam int unsigned BYTE_THRESHOLD_RESET = 1048576;
  localparam int unsigned EPOCH_LENGTH_RESET = 1048576;
  localparam int unsigned EPOCH_LENGTH_MIN = 1024;

  // tap instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_TEST_MODE = 4'b1000;
  localparam bit [3:0] IR_MBIST_RUN = 4'b1001;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // stage s hash at [16s+15:16s], flow hash at [73:64]
  localparam bit [31:0] HASH_SEED [5] = '{32'h9E3779B9, 32'h7F4A7C15, 32'hF39CC060, 32'h5851F42D,
                                          32'hC2B2AE35};

  bit [73:0] hash_row [104];
  bit [73:0] hash_byte [13][256];

  function automatic void init_hashes();
    for (int h = 0; h < 5; h++) begin
      bit [31:0] x;
      x = HASH_SEED[h];
      for (int i = 0; i < 104; i++) begin
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        if (h < 4)
          hash_row[i][16*h +: 16] = x[15:0];
        else
          hash_row[i][73:64] = x[9:0];
      end
    end
    for (int b = 0; b < 13; b++)
      for (int value = 0; value < 256; value++) begin
        hash_byte[b][value] = '0;
        for (int i = 0; i < 8; i++)
          if (value[i])
            hash_byte[b][value] ^= hash_row[8*b + i];
      end
  endfunction

  // one table lookup for each key byte
  function automatic bit [73:0] hash_key(bit [103:0] key);
    bit [73:0] hash;
    hash = '0;
    for (int b = 0; b < 13; b++)
      hash ^= hash_byte[b][key[8*b +: 8]];
    return hash;
  endfunction

  function automatic bit [15:0] stage_hash(bit [73:0] hash, int stage);
    return hash[16*stage +: 16];
  endfunction

  function automatic int bank_of(bit [15:0] hash);
    return (int'(hash[15:7]) * NUM_BANKS) >> 9;
  endfunction

  function automatic int row_of(bit [15:0] hash);
    return int'(hash[6:0]);
  endfunction

  function automatic int flow_of(int lane, bit [73:0] hash);
    return lane * 1024 + int'(hash[73:64]);
  endfunction

  function automatic bit [127:0] descriptor(bit [103:0] key, int length, int tag);
    return {10'(tag), 14'(length), key};
  endfunction

  // pivot rows of the masks solved last, because a key search solves one mask many times
  localparam int PIVOT_TABLES = 64;
  bit [73:0] cached_mask [PIVOT_TABLES];
  bit [73:0] cached_used [PIVOT_TABLES];
  bit [73:0] cached_hash [PIVOT_TABLES][74];
  bit [103:0] cached_key [PIVOT_TABLES][74];
  int cached_tables = 0;

  // keys are found by elimination over GF(2) because every hash is linear in the key
  function automatic bit solve_key(bit [73:0] mask, bit [73:0] target, bit [103:0] start,
                                   output bit [103:0] key);
    int table_index;
    bit [73:0] residual;
    table_index = -1;
    for (int t = 0; t < PIVOT_TABLES && t < cached_tables; t++)
      if (cached_mask[t] == mask)
        table_index = t;
    if (table_index < 0) begin
      bit [73:0] pivot_hash [74];
      bit [103:0] pivot_key [74];
      bit [73:0] pivot_used;
      pivot_used = '0;
      for (int i = 0; i < 104; i++) begin
        bit [73:0] row_hash;
        bit [103:0] row_key;
        bit placed;
        row_hash = hash_row[i] & mask;
        row_key = '0;
        row_key[i] = 1'b1;
        placed = 0;
        for (int p = 73; p >= 0; p--) begin
          if (!placed && row_hash[p]) begin
            if (pivot_used[p]) begin
              row_hash ^= pivot_hash[p];
              row_key ^= pivot_key[p];
            end else begin
              pivot_used[p] = 1;
              pivot_hash[p] = row_hash;
              pivot_key[p] = row_key;
              placed = 1;
            end
          end
        end
      end
      table_index = cached_tables % PIVOT_TABLES;
      cached_tables++;
      cached_mask[table_index] = mask;
      cached_used[table_index] = pivot_used;
      for (int p = 0; p < 74; p++) begin
        cached_hash[table_index][p] = pivot_hash[p];
        cached_key[table_index][p] = pivot_key[p];
      end
    end
    residual = (target ^ hash_key(start)) & mask;
    key = start;
    for (int p = 73; p >= 0; p--)
      if (residual[p] && cached_used[table_index][p]) begin
        residual ^= cached_hash[table_index][p];
        key ^= cached_key[table_index][p];
      end
    return residual == '0;
  endfunction

  class efd_scoreboard;
    int errors;
    int reported;
    string name;
    bit verbose;

    // configuration as the design holds it
    int unsigned pkt_threshold;
    int unsigned byte_threshold;

    // descriptors in flight, by acceptance edge and lane
    bit d_valid [RING][LANES];
    bit d_loose [RING][LANES];
    longint d_edge [RING][LANES];
    bit [73:0] d_hash [RING][LANES];
    int d_length [RING][LANES];
    int d_tag [RING][LANES];
    int d_epoch [RING][LANES];
    bit [3:0] d_pkt_over [RING][LANES];
    bit [3:0] d_byte_over [RING][LANES];
    bit [3:0] d_drop [RING][LANES];
    bit [3:0] d_done [RING][LANES];
    int epoch_ring [RING];

    // banks
    bit [63:0] bucket [STAGES][NUM_BANKS][ROWS];
    int q_count [STAGES][NUM_BANKS];
    bit q_scrub [STAGES][NUM_BANKS][QUEUE_DEPTH];
    int q_row [STAGES][NUM_BANKS][QUEUE_DEPTH];
    int q_updates [STAGES][NUM_BANKS][QUEUE_DEPTH];
    longint q_bytes [STAGES][NUM_BANKS][QUEUE_DEPTH];
    int q_epoch [STAGES][NUM_BANKS][QUEUE_DEPTH];
    int q_ref [STAGES][NUM_BANKS][QUEUE_DEPTH][MERGE_LIMIT];
    int busy_cycles [STAGES][NUM_BANKS];
    // the place of the queue head, which moves on at every issue and returns to 0 only at a core reset
    int q_head [STAGES][NUM_BANKS];
    // the scrub row returns to 0 only at a core reset and is held through BIST
    int scrub_row [STAGES][NUM_BANKS];
    bit scrub_row_known;
    // banks scrub only once the zero sweep after a core reset has ended
    bit banks_enabled;
    // BIST stops the banks from the edge after the partitions sample its run bit until its sweep has ended,
    // which after a complete run is BIST_RUN_CYCLES + ROWS edges later (-1 while not known)
    longint banks_stopped_from;
    longint banks_restart;
    // edge and queue place of the last forced scrub of each bank
    longint forced_edge [STAGES][NUM_BANKS];
    int forced_place [STAGES][NUM_BANKS];

    // flow-state entries, with the count taken after every accepted notice
    bit f_bulk [FLOWS];
    int f_tag [FLOWS];
    int f_count [FLOWS];
    bit f_lost [FLOWS];
    bit f_unknown [FLOWS];
    int f_pending [FLOWS];
    longint f_last_accept [FLOWS];
    longint notice_edge [$];
    int notice_flow [$];

    // counters read over the register interface
    longint drops [STAGES];
    longint notice_errors;
    longint lost_count;
    bit drops_exact;
    bit errors_exact;

    // statistics
    longint stat_descriptors;
    longint stat_updates;
    longint stat_drops;
    longint stat_decisions;
    longint stat_bulk;
    longint stat_free_order;
    longint stat_notices;
    longint stat_lost;

    function new(string name = "scoreboard");
      this.name = name;
      errors = 0;
      reported = 0;
      verbose = 0;
      pkt_threshold = PKT_THRESHOLD_RESET;
      byte_threshold = BYTE_THRESHOLD_RESET;
      for (int s = 0; s < RING; s++)
        for (int k = 0; k < LANES; k++)
          d_valid[s][k] = 0;
      reset_scrub_rows();
      reset_tables();
      reset_counters();
      clear_statistics();
    endfunction

    function void fail(string text);
      errors++;
      if (reported < 40)
        $error("%s: %s", name, text);
      else if (reported == 40)
        $display("%s: further mismatches not printed", name);
      reported++;
    endfunction

    function void clear_statistics();
      stat_descriptors = 0;
      stat_updates = 0;
      stat_drops = 0;
      stat_decisions = 0;
      stat_bulk = 0;
      stat_free_order = 0;
      stat_notices = 0;
      stat_lost = 0;
    endfunction

    // the zero sweep after reset, BIST or a flow clear
    function void reset_buckets();
      for (int p = 0; p < STAGES; p++)
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int r = 0; r < ROWS; r++)
            bucket[p][b][r] = '0;
          q_count[p][b] = 0;
          busy_cycles[p][b] = 0;
          forced_edge[p][b] = -1;
          forced_place[p][b] = -1;
        end
    endfunction

    function void reset_flows();
      for (int f = 0; f < FLOWS; f++) begin
        f_bulk[f] = 0;
        f_tag[f] = 0;
        f_count[f] = 0;
        f_lost[f] = 0;
        f_unknown[f] = 0;
        f_pending[f] = 0;
        f_last_accept[f] = -1000000;
      end
      notice_edge.delete();
      notice_flow.delete();
    endfunction

    function void reset_tables();
      reset_buckets();
      reset_flows();
    endfunction

    function void reset_scrub_rows();
      for (int p = 0; p < STAGES; p++)
        for (int b = 0; b < NUM_BANKS; b++)
          scrub_row[p][b] = 0;
      scrub_row_known = 1;
      banks_stopped_from = -1;
      banks_restart = -1;
    endfunction

    function void reset_counters();
      for (int p = 0; p < STAGES; p++)
        drops[p] = 0;
      notice_errors = 0;
      lost_count = 0;
      drops_exact = 1;
      errors_exact = 1;
    endfunction

    // core reset of pipelines, tables, counters and configuration
    function void core_reset();
      for (int s = 0; s < RING; s++)
        for (int k = 0; k < LANES; k++)
          d_valid[s][k] = 0;
      reset_scrub_rows();
      reset_tables();
      reset_counters();
      pkt_threshold = PKT_THRESHOLD_RESET;
      byte_threshold = BYTE_THRESHOLD_RESET;
      for (int p = 0; p < STAGES; p++)
        for (int b = 0; b < NUM_BANKS; b++)
          q_head[p][b] = 0;
      banks_enabled = 0;
    endfunction

    // the edge at which the partitions sample the BIST run bit, which is their last scrub before the run
    function void bist_started(longint edge_number);
      banks_stopped_from = edge_number + 1;
      banks_restart = edge_number + BIST_RUN_CYCLES + ROWS;
    endfunction

    // An aborted run ends with the sweep at an edge that the ports do not show, so the banks' scrub rows are
    // not known again until a core reset.
    function void bist_aborted();
      banks_restart = -1;
      scrub_row_known = 0;
    endfunction

    // once the ready outputs are back after BIST
    function void bist_ended();
      banks_stopped_from = -1;
      banks_restart = -1;
    endfunction

    function bit banks_stopped(longint edge_number);
      return banks_stopped_from >= 0 && edge_number >= banks_stopped_from &&
             (banks_restart < 0 || edge_number < banks_restart);
    endfunction

    // the first scrub of every bank, an edge before the ready outputs rise
    function void enable_banks();
      banks_enabled = 1;
      for (int p = 0; p < STAGES; p++)
        for (int b = 0; b < NUM_BANKS; b++)
          scrub_row[p][b] = (scrub_row[p][b] + 1) % ROWS;
    endfunction

    // descriptors accepted in an uncertain window keep only their valid, flow and tag checks
    function void loosen_in_flight();
      for (int s = 0; s < RING; s++)
        for (int k = 0; k < LANES; k++)
          d_loose[s][k] = 1;
    endfunction

    function int slot(longint edge_number);
      return int'(((edge_number % RING) + RING) % RING);
    endfunction

    function void take_descriptors(longint edge_number, bit [3:0] accepted, bit [511:0] data,
                                   int epoch, bit loose);
      int s;
      s = slot(edge_number);
      epoch_ring[s] = epoch;
      for (int k = 0; k < LANES; k++) begin
        bit [127:0] word;
        d_valid[s][k] = accepted[k];
        if (accepted[k]) begin
          word = data[128*k +: 128];
          d_loose[s][k] = loose;
          d_edge[s][k] = edge_number;
          d_hash[s][k] = hash_key(word[103:0]);
          d_length[s][k] = int'(word[117:104]);
          d_tag[s][k] = int'(word[127:118]);
          d_epoch[s][k] = epoch & 255;
          d_pkt_over[s][k] = '0;
          d_byte_over[s][k] = '0;
          d_drop[s][k] = '0;
          d_done[s][k] = '0;
          f_last_accept[flow_of(k, d_hash[s][k])] = edge_number;
          stat_descriptors++;
        end
      end
    endfunction

    // a forced scrub that issues while BIST holds the bank writes nothing, but its row was taken at placement
    function void scrub(int p, int b, int epoch, bit stopped = 0);
      int r;
      r = scrub_row[p][b];
      if (!stopped && int'(bucket[p][b][r][63:56]) != epoch)
        bucket[p][b][r] = {8'(epoch), 56'b0};
      scrub_row[p][b] = (r + 1) % ROWS;
    endfunction

    function void read_modify_write(int p, int b, int e);
      int r;
      bit [63:0] row;
      longint packets;
      longint bytes;
      bit packet_over;
      bit byte_over;
      r = q_row[p][b][e];
      row = bucket[p][b][r];
      if (int'(row[63:56]) != q_epoch[p][b][e])
        row = '0;
      packets = longint'(row[55:32]) + q_updates[p][b][e];
      bytes = longint'(row[31:0]) + q_bytes[p][b][e];
      if (packets > 64'hFF_FFFF)
        packets = 64'hFF_FFFF;
      if (bytes > 64'hFFFF_FFFF)
        bytes = 64'hFFFF_FFFF;
      row = {8'(q_epoch[p][b][e]), 24'(packets), 32'(bytes)};
      bucket[p][b][r] = row;
      packet_over = packets > longint'(pkt_threshold);
      byte_over = bytes > longint'(byte_threshold);
      for (int u = 0; u < q_updates[p][b][e]; u++) begin
        int ref_slot;
        int ref_lane;
        ref_slot = q_ref[p][b][e][u] / LANES;
        ref_lane = q_ref[p][b][e][u] % LANES;
        d_pkt_over[ref_slot][ref_lane][p] = packet_over;
        d_byte_over[ref_slot][ref_lane][p] = byte_over;
        d_done[ref_slot][ref_lane][p] = 1'b1;
      end
    endfunction

    function void pop_head(int p, int b);
      for (int e = 0; e + 1 < q_count[p][b]; e++) begin
        q_scrub[p][b][e] = q_scrub[p][b][e+1];
        q_row[p][b][e] = q_row[p][b][e+1];
        q_updates[p][b][e] = q_updates[p][b][e+1];
        q_bytes[p][b][e] = q_bytes[p][b][e+1];
        q_epoch[p][b][e] = q_epoch[p][b][e+1];
        for (int u = 0; u < MERGE_LIMIT; u++)
          q_ref[p][b][e][u] = q_ref[p][b][e+1][u];
      end
      q_count[p][b]--;
    endfunction

    // one edge of every bank, with the issue, a due scrub, then lanes 0..3 of the updates sampled an edge before
    function void step_banks(longint edge_number);
      int s;
      int epoch;
      bit stopped;
      s = slot(edge_number - 4);
      epoch = epoch_ring[s] & 255;
      if (!banks_enabled)
        return;
      // entries still issue while BIST holds the banks, with results that are not specified
      stopped = banks_stopped(edge_number);
      for (int p = 0; p < STAGES; p++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (q_count[p][b] > 0) begin
            if (q_scrub[p][b][0])
              scrub(p, b, epoch, stopped);
            else if (!stopped)
              read_modify_write(p, b, 0);
            pop_head(p, b);
            q_head[p][b] = (q_head[p][b] + 1) % QUEUE_DEPTH;
            busy_cycles[p][b]++;
          end else if (!stopped) begin
            scrub(p, b, epoch);
            busy_cycles[p][b] = 0;
          end
          if (stopped)
            busy_cycles[p][b] = 0;
          if (busy_cycles[p][b] >= SCRUB_DUE_CYCLES) begin
            int e;
            e = q_count[p][b];
            if (verbose)
              $display("%s: edge %0d partition %0d bank %0d forced scrub behind %0d entries, head at %0d", name,
                       edge_number, p, b, e, q_head[p][b]);
            q_scrub[p][b][e] = 1;
            q_row[p][b][e] = -1;
            q_updates[p][b][e] = 0;
            q_bytes[p][b][e] = 0;
            q_epoch[p][b][e] = epoch;
            q_count[p][b]++;
            busy_cycles[p][b] = 0;
            forced_edge[p][b] = edge_number;
            forced_place[p][b] = (q_head[p][b] + e) % QUEUE_DEPTH;
          end
        end
        for (int k = 0; k < LANES; k++) begin
          if (d_valid[s][k] && d_edge[s][k] == edge_number - 4) begin
            bit [15:0] hash;
            int b;
            int r;
            int target;
            hash = stage_hash(d_hash[s][k], p);
            b = bank_of(hash);
            r = row_of(hash);
            target = -1;
            stat_updates++;
            for (int e = 0; e < q_count[p][b]; e++)
              if (target < 0 && !q_scrub[p][b][e] && q_row[p][b][e] == r &&
                  q_epoch[p][b][e] == d_epoch[s][k] && q_updates[p][b][e] < MERGE_LIMIT)
                target = e;
            if (target < 0 && q_count[p][b] < QUEUE_DEPTH) begin
              target = q_count[p][b];
              q_scrub[p][b][target] = 0;
              q_row[p][b][target] = r;
              q_updates[p][b][target] = 0;
              q_bytes[p][b][target] = 0;
              q_epoch[p][b][target] = d_epoch[s][k];
              q_count[p][b]++;
            end
            if (target < 0) begin
              if (verbose)
                $display("%s: edge %0d partition %0d bank %0d lane %0d row %0d dropped", name, edge_number, p, b,
                         k, r);
              d_drop[s][k][p] = 1'b1;
              d_done[s][k][p] = 1'b1;
              if (drops[p] < 64'hFFFF_FFFF)
                drops[p]++;
              stat_drops++;
            end else begin
              q_ref[p][b][target][q_updates[p][b][target]] = s * LANES + k;
              q_updates[p][b][target]++;
              q_bytes[p][b][target] += d_length[s][k];
            end
          end
        end
      end
    endfunction

    function void expire_notices(longint edge_number);
      while (notice_edge.size() > 0 && notice_edge[0] < edge_number - NOTICE_WINDOW) begin
        void'(notice_edge.pop_front());
        f_pending[notice_flow.pop_front()]--;
      end
    endfunction

    // notices of one flow accepted too late to be seen by the decision at the given edge
    function int unseen_notices(int flow, longint decision_edge);
      int count;
      count = 0;
      for (int i = notice_edge.size() - 1; i >= 0 && notice_edge[i] >= decision_edge; i--)
        if (notice_flow[i] == flow)
          count++;
      return count;
    endfunction

    function void take_notices(longint edge_number, bit [1:0] accepted, bit [23:0] flows);
      for (int j = 0; j < 2; j++) begin
        if (accepted[j]) begin
          int f;
          f = int'(flows[12*j +: 12]);
          stat_notices++;
          if (f_unknown[f] || f_lost[f]) begin
          end else if (f_count[f] > 0) begin
            f_count[f]--;
            f_pending[f]++;
            notice_edge.push_back(edge_number);
            notice_flow.push_back(f);
          end else begin
            // a notice that finds zero counts once, unless a decision of its flow can come between
            if (notice_errors < 64'hFFFF_FFFF)
              notice_errors++;
            if (f_pending[f] > 0 || f_last_accept[f] > edge_number - LATENCY - 2) begin
              errors_exact = 0;
              f_unknown[f] = 1;
            end
          end
        end
      end
    endfunction

    function bit heavy(int s, int k);
      return (&d_pkt_over[s][k]) || (&d_byte_over[s][k]);
    endfunction

    // returns the predicted queue, or 2 where the notice issue order leaves it free
    function int decide(int s, int k, bit dut_bulk);
      int f;
      int epoch_tag;
      bit recent;
      int low;
      int high;
      int result;
      f = flow_of(k, d_hash[s][k]);
      epoch_tag = d_epoch[s][k] & 3;
      recent = f_tag[f] == epoch_tag || f_tag[f] == ((epoch_tag + 3) & 3);
      stat_decisions++;
      if (f_unknown[f] || d_loose[s][k]) begin
        f_unknown[f] = 1;
        f_tag[f] = epoch_tag;
        return 2;
      end
      if (f_lost[f]) begin
        f_tag[f] = epoch_tag;
        return 0;
      end
      if (f_bulk[f] && recent) begin
        f_tag[f] = epoch_tag;
        return 1;
      end
      if (f_bulk[f]) begin
        if (f_pending[f] > 0)
          errors_exact = 0;
        f_bulk[f] = 0;
        f_count[f] = 0;
      end
      f_tag[f] = epoch_tag;
      low = f_count[f] + unseen_notices(f, d_edge[s][k] + NOTICE_UNSEEN);
      high = f_count[f] + f_pending[f];
      if (low < 0) begin
        f_unknown[f] = 1;
        errors_exact = 0;
        return 2;
      end
      if (heavy(s, k) && high == 0)
        result = 1;
      else if (heavy(s, k) && low == 0) begin
        result = dut_bulk;
        stat_free_order++;
      end else
        result = 0;
      if (result == 1) begin
        f_bulk[f] = 1;
        f_count[f] = 0;
      end else begin
        f_count[f]++;
        if (low + 1 >= COUNT_LOST) begin
          f_lost[f] = 1;
          if (lost_count < 64'hFFFF_FFFF)
            lost_count++;
          stat_lost++;
        end
      end
      return result;
    endfunction

    // steering outputs sampled at an edge belong to the descriptors accepted 15 edges before
    function void check_outputs(longint edge_number, bit [3:0] valid, bit [3:0] bulk, bit [47:0] flow,
                                bit [39:0] tag);
      int s;
      longint accepted_edge;
      accepted_edge = edge_number - LATENCY - 1;
      s = slot(accepted_edge);
      expire_notices(edge_number);
      for (int k = 0; k < LANES; k++) begin
        bit expected;
        expected = d_valid[s][k] && d_edge[s][k] == accepted_edge;
        if (valid[k] !== expected) begin
          fail($sformatf("edge %0d lane %0d: steer_valid %b, expected %b", edge_number, k, valid[k],
                         expected));
        end else if (expected) begin
          int f;
          int predicted;
          d_valid[s][k] = 0;
          f = flow_of(k, d_hash[s][k]);
          if (d_done[s][k] != 4'hF && !d_loose[s][k])
            fail($sformatf("edge %0d lane %0d: scoreboard left stages %b unresolved", edge_number, k,
                           ~d_done[s][k]));
          if (int'(flow[12*k +: 12]) != f)
            fail($sformatf("edge %0d lane %0d: steer_flow %03h, expected %03h", edge_number, k,
                           flow[12*k +: 12], f));
          if (int'(tag[10*k +: 10]) != d_tag[s][k])
            fail($sformatf("edge %0d lane %0d: steer_tag %03h, expected %03h", edge_number, k,
                           tag[10*k +: 10], d_tag[s][k]));
          predicted = decide(s, k, bulk[k]);
          if (predicted != 2 && bulk[k] != predicted[0])
            fail($sformatf("edge %0d lane %0d flow %03h: steer_bulk %b, expected %0d (heavy %b, drops %b)",
                           edge_number, k, f, bulk[k], predicted, heavy(s, k), d_drop[s][k]));
          if (bulk[k])
            stat_bulk++;
        end
      end
    endfunction

    // expected state of one flow for the bench's own probes
    function bit flow_is_bulk(int flow);
      return f_bulk[flow];
    endfunction

    function bit flow_is_lost(int flow);
      return f_lost[flow];
    endfunction

    function int flow_count(int flow);
      return f_count[flow];
    endfunction

    // priority with count 0 and no notice that could still arrive
    function bit flow_is_fresh(int flow);
      return !f_bulk[flow] && !f_lost[flow] && !f_unknown[flow] && f_count[flow] == 0 && f_pending[flow] == 0;
    endfunction
  endclass
endpackage
