module efd_bank (
  input         clk,
  input         rst_n,
  input         enable,
  input  [3:0]  arrival_hit,
  input  [27:0] arrival_row,
  input  [5:0]  arrival_same_row,
  input  [7:0]  epoch,
  input         epoch_changed,
  input         epoch_window,
  input         test_enable,
  input  [2:0]  stamp,
  input  [55:0] placed_length,
  output [3:0]  arrival_drop,
  input         sweep,
  input  [6:0]  sweep_row,
  input  [23:0] packet_threshold,
  input  [31:0] byte_threshold,
  output [31:0] result_slot,
  output [1:0]  result_over,
  input         bist_select,
  input         bist_read_enable,
  input  [6:0]  bist_read_address,
  input         bist_write_enable,
  input  [6:0]  bist_write_address,
  input  [63:0] bist_write_data,
  output [63:0] read_data
);

  integer lane;
  integer other;
  integer slot;
  integer age;

  // request queue, a ring of four entries
  reg  [3:0]  entry_valid;
  wire [3:0]  entry_scrub;
  wire [6:0]  entry_row [0:3];
  reg  [7:0]  entry_epoch [0:3];
  wire [3:0]  entry_stale;
  wire [2:0]  entry_count [0:3];
  wire [15:0] entry_bytes [0:3];
  wire [2:0]  entry_stamp [0:3];
  wire [1:0]  entry_age [0:3];
  wire [15:0] entry_lanes [0:3];
  reg  [1:0]  head;
  reg  [3:0]  joined_valid;
  reg  [7:0]  joined_slot;
  reg  [6:0]  scrub_row;
  reg  [7:0]  busy_slots;

  // issue and scrub
  wire [1:0] tail = head + {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, entry_valid[2]} + {1'b0, entry_valid[3]};
  wire       issue = entry_valid[head];
  wire [3:0] issuing = {3'b000, issue} << head;
  wire [3:0] waiting = entry_valid & ~issuing;
  wire       free_scrub = !issue && enable;
  wire       forced_scrub = &busy_slots && issue && enable;
  wire [3:0] forced_slot = {3'b000, forced_scrub} << tail;
  wire [1:0] first_new = tail + {1'b0, forced_scrub};

  // byte sums, adding the arrivals placed at the last edge
  reg  [15:0] bytes_total [0:3];

  always @* begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      bytes_total[slot] = entry_bytes[slot];
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (joined_valid[lane] && joined_slot[2*lane +: 2] == slot[1:0]) begin
          bytes_total[slot] = bytes_total[slot] + {2'b00, placed_length[14*lane +: 14]};
        end
      end
    end
  end

  // placement of the arrivals, in lane order
  reg  [3:0]  mergeable;
  reg  [15:0] same;
  reg  [15:0] candidate;
  reg  [15:0] join_old;
  reg  [3:0]  merged;
  reg  [3:0]  need_new;
  reg  [3:0]  creator;
  reg  [1:0]  create_index [0:3];
  reg  [3:0]  slot_open;
  reg  [1:0]  slot_index [0:3];
  reg  [15:0] assign_new;
  reg  [15:0] join_new;
  reg  [3:0]  new_entry;
  reg  [2:0]  new_count [0:3];
  reg  [6:0]  new_row [0:3];
  reg  [3:0]  new_lanes [0:3];
  reg  [2:0]  old_count [0:3];
  reg  [3:0]  old_lanes [0:3];
  reg  [3:0]  placed;
  reg  [1:0]  placed_slot [0:3];
  reg  [2:0]  rank;

  always @* begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      mergeable[slot] = waiting[slot] && !entry_scrub[slot] && !entry_stale[slot] && !epoch_changed;
      slot_open[slot] = !waiting[slot] && !forced_slot[slot];
      slot_index[slot] = slot[1:0] - first_new;
    end

    same = 16'd0;
    for (lane = 1; lane < 4; lane = lane + 1) begin
      for (other = 0; other < lane; other = other + 1) begin
        same[4*lane + other] = arrival_hit[lane] && arrival_hit[other] && arrival_same_row[lane*(lane-1)/2 + other];
      end
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin
      rank = 3'd0;
      for (other = 0; other < lane; other = other + 1) begin
        rank = rank + {2'b00, same[4*lane + other]};
      end
      for (slot = 0; slot < 4; slot = slot + 1) begin
        candidate[4*lane + slot] = arrival_hit[lane] && mergeable[slot] && entry_row[slot] == arrival_row[7*lane +: 7];
        join_old[4*lane + slot] = candidate[4*lane + slot] && entry_count[slot] + rank < 3'd4;
      end
      merged[lane] = |join_old[4*lane +: 4];
      need_new[lane] = arrival_hit[lane] && !merged[lane];
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin
      creator[lane] = need_new[lane];
      create_index[lane] = 2'd0;
      for (other = 0; other < lane; other = other + 1) begin
        if (same[4*lane + other] && need_new[other]) begin
          creator[lane] = 1'b0;
        end
        create_index[lane] = create_index[lane] + {1'b0, creator[other]};
      end
      for (slot = 0; slot < 4; slot = slot + 1) begin
        assign_new[4*lane + slot] = creator[lane] && slot_open[slot] && create_index[lane] == slot_index[slot];
      end
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        join_new[4*lane + slot] = assign_new[4*lane + slot];
        for (other = 0; other < lane; other = other + 1) begin
          if (need_new[lane] && same[4*lane + other] && assign_new[4*other + slot]) begin
            join_new[4*lane + slot] = 1'b1;
          end
        end
      end
      placed[lane] = merged[lane] || |join_new[4*lane +: 4];
    end

    for (slot = 0; slot < 4; slot = slot + 1) begin
      new_entry[slot] = 1'b0;
      new_count[slot] = 3'd0;
      new_row[slot] = 7'd0;
      new_lanes[slot] = 4'd0;
      old_count[slot] = entry_count[slot];
      old_lanes[slot] = 4'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        new_entry[slot] = new_entry[slot] || assign_new[4*lane + slot];
        new_count[slot] = new_count[slot] + {2'b00, join_new[4*lane + slot]};
        new_lanes[slot][lane] = join_new[4*lane + slot];
        old_count[slot] = old_count[slot] + {2'b00, join_old[4*lane + slot]};
        old_lanes[slot][lane] = join_old[4*lane + slot];
        if (assign_new[4*lane + slot]) begin
          new_row[slot] = arrival_row[7*lane +: 7];
        end
      end
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin
      placed_slot[lane] = 2'd0;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (join_old[4*lane + slot] || join_new[4*lane + slot]) begin
          placed_slot[lane] = slot[1:0];
        end
      end
    end
  end

  assign arrival_drop = arrival_hit & ~placed;

  // queue registers
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      head <= 2'd0;
      joined_valid <= 4'd0;
    end else begin
      entry_valid <= waiting | forced_slot | new_entry;
      head <= head + {1'b0, issue};
      joined_valid <= placed;
    end
  end

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      joined_slot[2*lane +: 2] <= placed_slot[lane];
    end
  end

  // a place is clocked while it holds an entry, for a forced scrub, and when its index among the free places
  // is below the number of arrivals, the only case in which an arrival can take it, and a free place keeps its
  // old contents, which nothing reads
  wire [2:0] hit_count = {2'b00, arrival_hit[0]} + {2'b00, arrival_hit[1]} + {2'b00, arrival_hit[2]} + {2'b00, arrival_hit[3]};

  genvar place;

  generate
    for (place = 0; place < 4; place = place + 1) begin : g_place
      wire        place_clk;
      reg         place_scrub;
      reg  [6:0]  place_row;
      reg         place_stale;
      reg  [2:0]  place_count;
      reg  [15:0] place_bytes;
      reg  [2:0]  place_stamp;
      reg  [1:0]  place_age;
      reg  [15:0] place_lanes;
      integer     column;

      efd_clock_gate u_gate_place (
        .clk         (clk),
        .enable      (entry_valid[place] || forced_slot[place] || {1'b0, slot_index[place]} < hit_count),
        .test_enable (test_enable),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        if (waiting[place]) begin
          place_stale <= place_stale || epoch_changed;
          place_count <= old_count[place];
          place_bytes <= bytes_total[place];
          if (place_age != 2'd3) begin
            place_age <= place_age + 2'd1;
          end
          for (column = 1; column < 4; column = column + 1) begin
            if (place_age == column[1:0]) begin
              place_lanes[4*column +: 4] <= place_lanes[4*column +: 4] | old_lanes[place];
            end
          end
        end else begin
          place_scrub <= forced_slot[place];
          place_row <= forced_slot[place] ? scrub_row : new_row[place];
          place_stale <= 1'b0;
          place_count <= new_count[place];
          place_bytes <= 16'd0;
          place_stamp <= stamp;
          place_age <= 2'd1;
          place_lanes <= {12'd0, new_lanes[place]};
        end
      end

      assign entry_scrub[place] = place_scrub;
      assign entry_row[place] = place_row;
      assign entry_stale[place] = place_stale;
      assign entry_count[place] = place_count;
      assign entry_bytes[place] = place_bytes;
      assign entry_stamp[place] = place_stamp;
      assign entry_age[place] = place_age;
      assign entry_lanes[place] = place_lanes;
    end
  endgenerate

  // scrub pointer, and the count of edges without a free read slot, a forced scrub taking the 256th
  always @(posedge clk) begin
    if (!rst_n) begin
      scrub_row <= 7'd0;
    end else if (free_scrub || forced_scrub) begin
      scrub_row <= scrub_row + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !enable || !issue || forced_scrub) begin
      busy_slots <= 8'd0;
    end else begin
      busy_slots <= busy_slots + 8'd1;
    end
  end

  // read stage
  wire        read_enable = issue || free_scrub;
  wire [6:0]  read_row = issue ? entry_row[head] : scrub_row;

  // Stages 1, 3 and 5 store the complement, because the kit's flops have only an inverted output: each
  // stage then loads the one before it without an inverter. Their valid bits keep their own polarity.
  reg         s1_valid;
  reg         s1_scrub_n;
  reg  [6:0]  s1_row_n;
  reg  [7:0]  s1_epoch_n;
  reg  [2:0]  s1_count_n;
  reg  [15:0] s1_bytes_n;
  reg  [2:0]  s1_stamp_n;
  reg  [15:0] s1_lanes_n;
  wire        s1_scrub = !s1_scrub_n;
  wire [6:0]  s1_row = ~s1_row_n;
  wire [7:0]  s1_epoch = ~s1_epoch_n;
  wire [2:0]  s1_count = ~s1_count_n;
  wire [15:0] s1_bytes = ~s1_bytes_n;
  wire [2:0]  s1_stamp = ~s1_stamp_n;
  wire [15:0] s1_lanes = ~s1_lanes_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read_enable;
    end
  end

  always @(posedge clk) begin
    s1_row_n <= ~read_row;
    if (issue) begin
      s1_scrub_n <= !entry_scrub[head];
      s1_count_n <= ~entry_count[head];
      s1_bytes_n <= ~bytes_total[head];
      s1_stamp_n <= ~entry_stamp[head];
      s1_lanes_n <= ~entry_lanes[head];
    end else begin
      s1_scrub_n <= 1'b0;
      s1_count_n <= 3'b111;
      s1_bytes_n <= 16'hFFFF;
      s1_stamp_n <= ~stamp;
      s1_lanes_n <= 16'hFFFF;
    end
  end

  // forwarding choice, made a cycle ahead so that the add loop stays short
  reg         s2_valid;
  reg         s2_scrub;
  reg  [6:0]  s2_row;
  reg  [7:0]  s2_epoch;
  reg  [2:0]  s2_count;
  reg  [15:0] s2_bytes;
  reg  [2:0]  s2_stamp;
  reg  [15:0] s2_lanes;
  reg  [55:0] s2_read;
  reg         s2_take_write;
  reg         s2_take_last;
  reg         s2_take_oldest;
  reg         s2_take_read;

  reg         s3_valid;
  reg         s3_dirty;
  reg  [6:0]  s3_row_n;
  reg  [7:0]  s3_epoch_n;
  reg  [55:0] s3_value_n;
  reg  [2:0]  s3_stamp_n;
  reg  [15:0] s3_lanes_n;
  wire [6:0]  s3_row = ~s3_row_n;
  wire [7:0]  s3_epoch = ~s3_epoch_n;
  wire [55:0] s3_value = ~s3_value_n;
  wire [2:0]  s3_stamp = ~s3_stamp_n;
  wire [15:0] s3_lanes = ~s3_lanes_n;

  reg         s4_valid;
  reg  [6:0]  s4_row;
  reg  [7:0]  s4_epoch;
  reg  [55:0] s4_value;

  reg  [55:0] s5_value_n;
  wire [55:0] s5_value = ~s5_value_n;

  wire hit_write = s2_valid && s2_row == s1_row;
  wire hit_last = s3_valid && s3_row == s1_row;
  wire hit_oldest = s4_valid && s4_row == s1_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always @(posedge clk) begin
    s2_scrub <= s1_scrub;
    s2_row <= s1_row;
    s2_count <= s1_count;
    s2_bytes <= s1_bytes;
    s2_stamp <= s1_stamp;
    s2_lanes <= s1_lanes;
    s2_read <= read_data[55:0];
    s2_take_write <= hit_write && s2_epoch == s1_epoch;
    s2_take_last <= !hit_write && hit_last && s3_epoch == s1_epoch;
    s2_take_oldest <= !hit_write && !hit_last && hit_oldest && s4_epoch == s1_epoch;
    s2_take_read <= !hit_write && !hit_last && !hit_oldest && read_data[63:56] == s1_epoch;
  end

  // add loop, from the count register back to itself
  wire [55:0] base = ({56{s2_take_write}} & s3_value)
                   | ({56{s2_take_last}} & s4_value)
                   | ({56{s2_take_oldest}} & s5_value)
                   | ({56{s2_take_read}} & s2_read);
  wire [24:0] packet_sum = {1'b0, base[55:32]} + {22'd0, s2_count};
  wire [32:0] byte_sum = {1'b0, base[31:0]} + {17'd0, s2_bytes};
  wire        fresh = s2_take_write || s2_take_last || s2_take_oldest || s2_take_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always @(posedge clk) begin
    s3_dirty <= !s2_scrub || !fresh;
    s3_row_n <= ~s2_row;
    s3_value_n[55:32] <= ~(packet_sum[24] ? 24'hFFFFFF : packet_sum[23:0]);
    s3_value_n[31:0] <= ~(byte_sum[32] ? 32'hFFFFFFFF : byte_sum[31:0]);
    s3_stamp_n <= ~s2_stamp;
    s3_lanes_n <= ~s2_lanes;
    s4_row <= s3_row;
    s4_value <= s3_value;
    s5_value_n <= ~s4_value;
  end

  // epoch copies, clocked only while a change of epoch can still be on its way through them
  wire epoch_clk;

  efd_clock_gate u_gate_epoch (
    .clk         (clk),
    .enable      (epoch_window),
    .test_enable (test_enable),
    .gated_clk   (epoch_clk)
  );

  always @(posedge epoch_clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (!waiting[slot]) begin
        entry_epoch[slot] <= epoch;
      end
    end
    if (issue) begin
      s1_epoch_n <= ~(entry_scrub[head] ? epoch : entry_epoch[head]);
    end else begin
      s1_epoch_n <= ~epoch;
    end
    s2_epoch <= s1_epoch;
    s3_epoch_n <= ~s2_epoch;
    s4_epoch <= s3_epoch;
  end

  // every copy holds the current epoch whenever the gate is closed
  always @(posedge clk) begin
    if (rst_n && !epoch_window) begin
      assert (entry_epoch[0] == epoch && entry_epoch[1] == epoch && entry_epoch[2] == epoch && entry_epoch[3] == epoch
              && s1_epoch == epoch && s2_epoch == epoch && s3_epoch == epoch && s4_epoch == epoch);
    end
  end

  // write stage, with the zero sweep
  wire        write_enable = sweep || (enable && s3_valid && s3_dirty);
  wire [6:0]  write_address = sweep ? sweep_row : s3_row;
  wire [63:0] write_data = sweep ? 64'd0 : {s3_epoch, s3_value};

  efd_sram u_sram (
    .clk                (clk),
    .read_enable        (read_enable),
    .read_address       (read_row),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  // results, by lane and arrival stamp
  reg [31:0] slot_mask;

  always @* begin
    slot_mask = 32'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (age = 0; age < 4; age = age + 1) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
          if (s3_lanes[4*age + lane] && s3_stamp + age[2:0] == slot[2:0]) begin
            slot_mask[8*lane + slot] = 1'b1;
          end
        end
      end
    end
  end

  assign result_slot = s3_valid ? slot_mask : 32'd0;
  assign result_over[0] = s3_value[55:32] > packet_threshold;
  assign result_over[1] = s3_value[31:0] > byte_threshold;

endmodule
