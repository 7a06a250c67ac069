// Merge of the bank and stream candidates into at most two picks a cycle.
// The round-robin pointer is kept as a mask of the sources at or after it,
// so the first pick is a plain find-first over two masked vectors. The second
// pick is the first candidate, again counted from the pointer, whose line[1:0]
// differs from the first pick's; we search for it once per value of line[1:0]
// in parallel and choose with the first pick's value at the end.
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

  // (epoch - reference) mod 1024 in 1 to 511, as two magnitude compares
  function automatic logic younger(input logic [9:0] epoch, input logic [9:0] reference);
    if (epoch[9] == reference[9]) begin
      return epoch[8:0] > reference[8:0];
    end
    return epoch[8:0] < reference[8:0];
  endfunction

  // Lowest set bit, through a prefix OR of logarithmic depth
  function automatic logic [SOURCES-1:0] lowest(input logic [SOURCES-1:0] request);
    logic [SOURCES-1:0] below;
    below = request << 1;
    for (int span = 1; span < SOURCES; span = span * 2) begin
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

  // First pick
  logic [SOURCES-1:0] pointer_mask;
  logic [SOURCES-1:0] live_upper;
  logic [SOURCES-1:0] first;

  assign live_upper = live & pointer_mask;
  assign first = (|live_upper) ? lowest(live_upper) : lowest(live);

  // Second pick, searched for each value of line[1:0]
  logic [3:0][SOURCES-1:0] second_for;
  logic [SOURCES-1:0]      second;
  logic [1:0]              first_class;

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      if (|(other_class[value] & pointer_mask)) begin
        second_for[value] = lowest(other_class[value] & pointer_mask);
      end else begin
        second_for[value] = lowest(other_class[value]);
      end
    end

    first_class = 2'd0;
    for (int source = 0; source < SOURCES; source++) begin
      first_class = first_class | ({2{first[source]}} & candidate_line[source][1:0]);
    end
  end

  assign second = second_for[first_class];

  // Pick data
  logic [1:0]       next_valid;
  logic [1:0][39:0] next_line;
  logic [1:0][9:0]  next_epoch;
  logic [1:0]       next_source;

  always_comb begin
    next_line = '0;
    next_epoch = '0;
    for (int source = 0; source < SOURCES; source++) begin
      next_line[0] = next_line[0] | ({40{first[source]}} & candidate_line[source]);
      next_epoch[0] = next_epoch[0] | ({10{first[source]}} & candidate_epoch[source]);
      next_line[1] = next_line[1] | ({40{second[source]}} & candidate_line[source]);
      next_epoch[1] = next_epoch[1] | ({10{second[source]}} & candidate_epoch[source]);
    end
  end

  assign next_valid[0] = |live;
  assign next_valid[1] = two_classes;
  assign next_source[0] = |first[SOURCES-1:BANKS];
  assign next_source[1] = |second[SOURCES-1:BANKS];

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
    logic seen;
    seen = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      after_first[source] = seen;
      seen = seen || first[source];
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
