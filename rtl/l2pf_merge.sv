// Merge of the bank and stream candidates into at most two picks a cycle.
// The round-robin pointer is kept as a mask of the sources at or after it.
// The second pick is the first candidate, counted from the pointer, whose
// line[1:0] differs from the first pick's; we search for it once per value of
// line[1:0] in parallel with the first pick and choose at the end. Each search
// picks within groups of four sources and then among the groups, so the line
// and epoch are selected in two short steps.
module l2pf_merge #(
  parameter int BANKS = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [BANKS-1:0]       bank_candidate_valid,
  input  logic [BANKS-1:0][39:0] bank_candidate_line,
  input  logic [BANKS-1:0][9:0]  bank_candidate_epoch,
  input  logic [3:0]             stream_candidate_valid,
  input  logic [3:0][39:0]       stream_candidate_line,
  input  logic [3:0][9:0]        stream_candidate_epoch,
  input  logic                   kill_valid,
  input  logic [9:0]             kill_epoch,
  output logic [1:0]             pick_valid,
  output logic [1:0][39:0]       pick_line,
  output logic [1:0][9:0]        pick_epoch,
  output logic [1:0]             pick_source,
  output logic [4:0]             merge_drop_events,
  output logic [4:0]             cancel_events
);

  localparam int SOURCES = BANKS + 4;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = SOURCES / GROUP_SIZE;
  localparam int SEARCHES = 5;

  // (epoch - reference) mod 1024 in 1 to 511, as two magnitude compares
  function automatic logic younger(input logic [9:0] epoch, input logic [9:0] reference);
    if (epoch[9] == reference[9]) begin
      return epoch[8:0] > reference[8:0];
    end
    return epoch[8:0] < reference[8:0];
  endfunction

  // Lowest set bit, within a group and among the groups
  function automatic logic [GROUP_SIZE-1:0] lowest_member(input logic [GROUP_SIZE-1:0] request);
    logic [GROUP_SIZE-1:0] below;
    below = request << 1;
    for (int span = 1; span < GROUP_SIZE; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] request);
    logic [GROUPS-1:0] below;
    below = request << 1;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  function automatic logic [4:0] population(input logic [SOURCES-1:0] request);
    logic [4:0] total;
    total = 5'd0;
    for (int source = 0; source < SOURCES; source++) begin
      total = total + {4'd0, request[source]};
    end
    return total;
  endfunction

  // Sources, banks first and stream lanes after them
  logic [SOURCES-1:0]       candidate_valid;
  logic [SOURCES-1:0][39:0] candidate_line;
  logic [SOURCES-1:0][9:0]  candidate_epoch;

  assign candidate_valid = {stream_candidate_valid, bank_candidate_valid};
  assign candidate_line = {stream_candidate_line, bank_candidate_line};
  assign candidate_epoch = {stream_candidate_epoch, bank_candidate_epoch};

  // Squash compare
  logic [SOURCES-1:0] cancel;
  logic [SOURCES-1:0] live;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      cancel[source] = candidate_valid[source] && kill_valid && younger(candidate_epoch[source], kill_epoch);
    end
  end

  assign live = candidate_valid & ~cancel;

  // Candidates by line[1:0]
  logic [3:0][SOURCES-1:0] other_class;
  logic [3:0]              class_present;

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      for (int source = 0; source < SOURCES; source++) begin
        other_class[value][source] = live[source] && (candidate_line[source][1:0] != 2'(value));
      end
      class_present[value] = |(live & ~other_class[value]);
    end
  end

  // A second pick exists when two values of line[1:0] are present
  logic two_classes;

  assign two_classes = (class_present[0] && (class_present[1] || class_present[2] || class_present[3]))
                    || (class_present[1] && (class_present[2] || class_present[3]))
                    || (class_present[2] && class_present[3]);

  // Searches, the first pick over every live candidate and the second once
  // per value of line[1:0] over the candidates of the other values. Within
  // the group that holds the pointer, the sources at or after it come first.
  logic [SOURCES-1:0]                    pointer_mask;
  logic [SEARCHES-1:0][SOURCES-1:0]      request;
  logic [SEARCHES-1:0][SOURCES-1:0]      member;
  logic [SEARCHES-1:0][GROUPS-1:0]       chosen_group;
  logic [SEARCHES-1:0][SOURCES-1:0]      chosen;
  logic [SEARCHES-1:0][GROUPS-1:0][39:0] group_line;
  logic [SEARCHES-1:0][GROUPS-1:0][9:0]  group_epoch;
  logic [SEARCHES-1:0][39:0]             found_line;
  logic [SEARCHES-1:0][9:0]              found_epoch;
  logic [SEARCHES-1:0]                   found_source;

  always_comb begin
    request[0] = live;
    for (int value = 0; value < 4; value++) begin
      request[value+1] = other_class[value];
    end

    for (int search = 0; search < SEARCHES; search++) begin
      logic [GROUPS-1:0] group_upper;
      logic [GROUPS-1:0] group_any;

      for (int group = 0; group < GROUPS; group++) begin
        logic [GROUP_SIZE-1:0] group_request;
        logic [GROUP_SIZE-1:0] upper_request;

        group_request = request[search][group*GROUP_SIZE +: GROUP_SIZE];
        upper_request = group_request & pointer_mask[group*GROUP_SIZE +: GROUP_SIZE];
        if (|upper_request) begin
          member[search][group*GROUP_SIZE +: GROUP_SIZE] = lowest_member(upper_request);
        end else begin
          member[search][group*GROUP_SIZE +: GROUP_SIZE] = lowest_member(group_request);
        end
        group_upper[group] = |upper_request;
        group_any[group] = |group_request;

        group_line[search][group] = '0;
        group_epoch[search][group] = '0;
        for (int offset = 0; offset < GROUP_SIZE; offset++) begin
          group_line[search][group] = group_line[search][group] | ({40{member[search][group*GROUP_SIZE + offset]}} & candidate_line[group*GROUP_SIZE + offset]);
          group_epoch[search][group] = group_epoch[search][group] | ({10{member[search][group*GROUP_SIZE + offset]}} & candidate_epoch[group*GROUP_SIZE + offset]);
        end
      end

      if (|group_upper) begin
        chosen_group[search] = lowest_group(group_upper);
      end else begin
        chosen_group[search] = lowest_group(group_any);
      end

      found_line[search] = '0;
      found_epoch[search] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        found_line[search] = found_line[search] | ({40{chosen_group[search][group]}} & group_line[search][group]);
        found_epoch[search] = found_epoch[search] | ({10{chosen_group[search][group]}} & group_epoch[search][group]);
        for (int offset = 0; offset < GROUP_SIZE; offset++) begin
          chosen[search][group*GROUP_SIZE + offset] = chosen_group[search][group] && member[search][group*GROUP_SIZE + offset];
        end
      end
      found_source[search] = |chosen[search][SOURCES-1:BANKS];
    end
  end

  // Picks, the second chosen by the first pick's line[1:0]
  logic [SOURCES-1:0] first;
  logic [3:0]         first_class;
  logic [1:0]         next_valid;
  logic [1:0][39:0]   next_line;
  logic [1:0][9:0]    next_epoch;
  logic [1:0]         next_source;

  assign first = chosen[0];

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      first_class[value] = found_line[0][1:0] == 2'(value);
    end

    next_line[0] = found_line[0];
    next_epoch[0] = found_epoch[0];
    next_source[0] = found_source[0];
    next_line[1] = '0;
    next_epoch[1] = '0;
    next_source[1] = 1'b0;
    for (int value = 0; value < 4; value++) begin
      next_line[1] = next_line[1] | ({40{first_class[value]}} & found_line[value+1]);
      next_epoch[1] = next_epoch[1] | ({10{first_class[value]}} & found_epoch[value+1]);
      next_source[1] = next_source[1] | (first_class[value] && found_source[value+1]);
    end
  end

  assign next_valid[0] = |live;
  assign next_valid[1] = two_classes;

  // Counts of drops and cancels
  logic [4:0] live_count;
  logic [4:0] picked_count;

  assign live_count = population(live);
  assign picked_count = {3'd0, two_classes, !two_classes && next_valid[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 2'd0;
      merge_drop_events <= 5'd0;
      cancel_events <= 5'd0;
    end else begin
      pick_valid <= next_valid;
      merge_drop_events <= live_count - picked_count;
      cancel_events <= population(cancel);
    end
  end

  // Round-robin pointer, moved to the source after the first pick
  logic pointer_clk;
  logic pointer_write;

  assign pointer_write = next_valid[0] || !reset_n;

  l2pf_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_write),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  logic [SOURCES-1:0] after_first;

  always_comb begin
    after_first = first << 1;
    for (int span = 1; span < SOURCES; span = span * 2) begin
      after_first = after_first | (after_first << span);
    end
  end

  // A mask of all zeros stands for pointer 0, the same as all ones
  always_ff @(posedge pointer_clk) begin
    if (!reset_n) begin
      pointer_mask <= '0;
    end else begin
      pointer_mask <= after_first;
    end
  end

  // F1 registers
  for (genvar pick = 0; pick < 2; pick++) begin : g_pick
    logic        pick_clk;
    logic [39:0] line_q;
    logic [9:0]  epoch_q;
    logic        source_q;

    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_valid[pick] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      line_q <= next_line[pick];
      epoch_q <= next_epoch[pick];
      source_q <= next_source[pick];
    end

    assign pick_line[pick] = line_q;
    assign pick_epoch[pick] = epoch_q;
    assign pick_source[pick] = source_q;
  end

endmodule
