module efd_flow_notice (
  input clk,
  input rst_n,
  input test_enable,
  input flush,
  input accept,

  input [1:0] deq_valid,
  input [23:0] deq_flow,
  output [1:0] deq_ready,

  input [7:0] stage_valid,
  input [55:0] stage_row,
  input [7:0] compute_valid,
  input [55:0] compute_row,
  input [7:0] issue_valid,
  input [55:0] issue_row,
  output [7:0] pending,
  output reg [55:0] pending_row,
  output reg [287:0] fold_count,

  output reg [3:0] starve_hold
);

  localparam ENTRIES = 16;

  function [15:0] lowest;
    input [15:0] bits;
    integer index;
    reg found;
    begin
      found = 1'b0;
      for (index = 0; index < 16; index = index + 1) begin
        lowest[index] = bits[index] & ~found;
        found = found | bits[index];
      end
    end
  endfunction

  function [15:0] highest;
    input [15:0] bits;
    integer index;
    reg found;
    begin
      found = 1'b0;
      for (index = 15; index >= 0; index = index - 1) begin
        highest[index] = bits[index] & ~found;
        found = found | bits[index];
      end
    end
  endfunction

  function [4:0] population;
    input [15:0] bits;
    integer index;
    begin
      population = 5'd0;
      for (index = 0; index < 16; index = index + 1) begin
        population = population + {4'd0, bits[index]};
      end
    end
  endfunction

  reg [1:0] arrival_valid;
  reg [11:0] arrival_flow0;
  reg [11:0] arrival_flow1;

  reg [15:0] held;
  reg [15:0] folding;
  wire [11:0] flow [0:ENTRIES-1];
  wire [8:0] count [0:ENTRIES-1];
  reg [7:0] age [0:ENTRIES-1];

  reg [1:0] ready;
  reg turn;

  // arrivals merge into the entry of their flow
  wire pair = &arrival_valid && arrival_flow0 == arrival_flow1;
  wire [15:0] hit0;
  wire [15:0] hit1;
  wire place0 = arrival_valid[0] & ~|hit0;
  wire place1 = arrival_valid[1] & ~pair & ~|hit1;
  wire [15:0] take0 = place0 ? lowest(~held) : 16'd0;
  wire [15:0] take1 = place1 ? highest(~held) : 16'd0;

  wire [15:0] fold_now;
  wire [15:0] issuing;
  reg [15:0] passed_over;
  reg [7:0] chosen;
  wire [15:0] starved;
  wire [15:0] nearly_full;
  wire [15:0] hold_pulse;
  wire [15:0] of_macro [0:7];
  wire [15:0] of_lane [0:3];

  genvar item;
  generate
    for (item = 0; item < ENTRIES; item = item + 1) begin : g_item
      wire [2:0] macro = flow[item][11:9];
      wire [6:0] row = flow[item][8:2];

      assign hit0[item] = held[item] && flow[item] == arrival_flow0;
      assign hit1[item] = held[item] && flow[item] == arrival_flow1;
      assign fold_now[item] = held[item] && stage_valid[macro] && stage_row[7*macro +: 7] == row;
      assign issuing[item] = issue_valid[macro] && issue_row[7*macro +: 7] == row;
      assign starved[item] = age[item][7];
      assign nearly_full[item] = held[item] && &count[item][8:3];
      assign hold_pulse[item] = held[item] && !fold_now[item] && age[item][7] && age[item][3:0] == 4'd0;

      wire [1:0] step = (arrival_valid[0] & hit0[item]) ? (pair ? 2'd2 : 2'd1)
                      : (arrival_valid[1] & ~pair & hit1[item]) ? 2'd1 : 2'd0;

      // flow and count are clocked only when an arrival takes the entry or merges into it
      wire entry_clk;
      reg [11:0] entry_flow;
      reg [8:0] entry_count;

      efd_clock_gate u_gate_entry (
        .clk(clk),
        .enable(take0[item] || take1[item] || arrival_valid[0] && hit0[item] || arrival_valid[1] && hit1[item]),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        if (take0[item]) begin
          entry_flow <= arrival_flow0;
          entry_count <= pair ? 9'd2 : 9'd1;
        end else if (take1[item]) begin
          entry_flow <= arrival_flow1;
          entry_count <= 9'd1;
        end else if (held[item]) begin
          entry_count <= entry_count + {7'd0, step};
        end
      end

      assign flow[item] = entry_flow;
      assign count[item] = entry_count;

      always @(posedge clk) begin
        if (take0[item]) begin
          age[item] <= 8'd0;
        end else if (take1[item]) begin
          age[item] <= 8'd0;
        end else if (held[item]) begin
          age[item] <= &age[item] ? 8'd128 : age[item] + 8'd1;
        end
      end
    end

    for (item = 0; item < 8; item = item + 1) begin : g_macro
      genvar other;
      for (other = 0; other < ENTRIES; other = other + 1) begin : g_of
        assign of_macro[item][other] = flow[other][11:9] == item;
      end
    end

    for (item = 0; item < 4; item = item + 1) begin : g_lane
      assign of_lane[item] = of_macro[2*item] | of_macro[2*item + 1];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      held <= 16'd0;
      folding <= 16'd0;
      arrival_valid <= 2'd0;
    end else begin
      held <= (held & ~fold_now) | take0 | take1;
      folding <= fold_now;
      arrival_valid <= deq_valid & deq_ready;
    end
  end

  always @(posedge clk) begin
    if (deq_valid[0]) begin
      arrival_flow0 <= deq_flow[11:0];
    end
    if (deq_valid[1]) begin
      arrival_flow1 <= deq_flow[23:12];
    end
  end

  // choice for the next edge
  wire [15:0] choices [0:7];

  // Starved entries issue oldest first. Entry i before entry j (i < j) is kept for every pair, set when j is
  // taken and cleared when i is taken; at one edge, port 0's entry is the lower and counts as the older.
  wire [15:0] taken_now = take0 | take1;
  wire [255:0] ahead;

  genvar first;
  genvar second;
  generate
    for (first = 0; first < ENTRIES; first = first + 1) begin : g_order
      assign ahead[17*first] = 1'b0;
      for (second = first + 1; second < ENTRIES; second = second + 1) begin : g_pair
        reg first_older;

        always @(posedge clk) begin
          if (taken_now[second]) begin
            first_older <= 1'b1;
          end else if (taken_now[first]) begin
            first_older <= 1'b0;
          end
        end

        assign ahead[16*first + second] = first_older;
        assign ahead[16*second + first] = ~first_older;
      end
    end
  endgenerate

  // An entry whose row an op issues on now, or has in its stage now, is being applied already and is not
  // chosen again: in a second gap of its lane, the choice is then another notice.
  wire [15:0] urgent_all = held & ~fold_now & ~issuing & ~passed_over & starved;
  wire [15:0] eldest;

  generate
    for (first = 0; first < ENTRIES; first = first + 1) begin : g_eldest
      wire [15:0] rivals;

      for (second = 0; second < ENTRIES; second = second + 1) begin : g_rival
        assign rivals[second] = urgent_all[second] && ahead[16*second + first]
                              && flow[second][11:9] == flow[first][11:9];
      end

      assign eldest[first] = urgent_all[first] && ~|rivals;
    end
  endgenerate

  genvar macro;
  generate
    for (macro = 0; macro < 8; macro = macro + 1) begin : g_issue
      wire [15:0] candidate = held & ~fold_now & ~issuing & ~passed_over & of_macro[macro];
      wire [15:0] urgent = candidate & starved;
      wire [15:0] choice = |urgent ? urgent & eldest : lowest(candidate);
      reg [6:0] row;
      integer index;

      always @* begin
        row = 7'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
          row = row | ({7{choice[index]}} & flow[index][8:2]);
        end
      end

      always @(posedge clk) begin
        if (!rst_n || flush) begin
          chosen[macro] <= 1'b0;
        end else begin
          chosen[macro] <= |candidate;
        end
        pending_row[7*macro +: 7] <= row;
      end

      // an op on the chosen row issued at one of the last two edges folds it already
      wire [6:0] chosen_row = pending_row[7*macro +: 7];
      wire folded = (stage_valid[macro] && stage_row[7*macro +: 7] == chosen_row)
                  || (compute_valid[macro] && compute_row[7*macro +: 7] == chosen_row);

      assign pending[macro] = chosen[macro] && !folded;
      assign choices[macro] = |urgent ? 16'd0 : choice;
    end
  endgenerate

  // The next choice passes over a choice that is not starved once, so that the others take turns while
  // decisions hold the macro. A starved choice stays until it issues, to meet its gap.
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      passed_over <= 16'd0;
    end else begin
      passed_over <= choices[0] | choices[1] | choices[2] | choices[3]
                   | choices[4] | choices[5] | choices[6] | choices[7];
    end
  end

  // counts folded at the previous edge, routed to their macro and entry
  integer target;
  integer source;

  always @* begin
    fold_count = 288'd0;
    for (target = 0; target < 32; target = target + 1) begin
      for (source = 0; source < ENTRIES; source = source + 1) begin
        if (folding[source] && flow[source][11:9] == target[4:2] && flow[source][1:0] == target[1:0]) begin
          fold_count[9*target +: 9] = fold_count[9*target +: 9] | count[source];
        end
      end
    end
  end

  // starvation hold for the lane that owns the macro
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      starve_hold <= 4'd0;
    end else begin
      starve_hold[0] <= |(hold_pulse & of_lane[0]);
      starve_hold[1] <= |(hold_pulse & of_lane[1]);
      starve_hold[2] <= |(hold_pulse & of_lane[2]);
      starve_hold[3] <= |(hold_pulse & of_lane[3]);
    end
  end

  // room two edges ahead, counting every arrival as a new entry and no entry freed
  wire [4:0] open = population(~held);
  wire [1:0] arriving = {1'b0, arrival_valid[0]} + {1'b0, arrival_valid[1]};
  wire [5:0] room = {1'b0, open} - {4'd0, arriving};
  wire [4:1] room_at_least;
  assign room_at_least[1] = !room[5] && room >= 6'd1;
  assign room_at_least[2] = !room[5] && room >= 6'd2;
  assign room_at_least[3] = !room[5] && room >= 6'd3;
  assign room_at_least[4] = !room[5] && room >= 6'd4;

  // the notices accepted at this edge come off last, because deq_valid arrives late
  wire [1:0] accepting = deq_valid & deq_ready;
  wire room_two = &accepting ? room_at_least[4] : |accepting ? room_at_least[3] : room_at_least[2];
  wire room_one = &accepting ? room_at_least[3] & ~room_at_least[4]
                : |accepting ? room_at_least[2] & ~room_at_least[3]
                : room_at_least[1] & ~room_at_least[2];
  wire allowed = accept && !flush && ~|nearly_full;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 2'd0;
      turn <= 1'b0;
    end else begin
      ready[0] <= allowed && (room_two || (room_one && !turn));
      ready[1] <= allowed && (room_two || (room_one && turn));
      turn <= ~turn;
    end
  end

  assign deq_ready = ready;

endmodule
