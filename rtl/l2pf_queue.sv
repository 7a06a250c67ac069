// Request queue of 128 slots with the issue stages R and L. Lines live in two
// macros (slot s in the even or odd one by s[0], at word s[6:1]) so that two
// enqueues a cycle never meet in one write port; valid bits and epochs stay
// in flops for the squash compare. The pick of the oldest live slot is a
// two-level search of 8 groups of 16, counted from the head, and it sets the
// macro's read address in the same cycle. R keeps the picked slot number and
// reads that slot's epoch flops in its own cycle.
module l2pf_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       enqueue_valid,
  input  logic [1:0][39:0] enqueue_line,
  input  logic [1:0][9:0]  enqueue_epoch,
  input  logic [1:0]       enqueue_source,
  output logic [1:0]       enqueue_taken,
  input  logic [8:0]       kill_valid,
  input  logic [8:0][9:0]  kill_epoch,
  output logic             l2req_valid,
  input  logic             l2req_ready,
  output logic [39:0]      l2req_line,
  output logic [9:0]       l2req_epoch,
  output logic             issued_events,
  output logic [7:0][4:0]  cancel_events,
  output logic [1:0]       request_cancel_events
);

  localparam int SLOTS = 128;
  localparam int GROUPS = 8;
  localparam int GROUP_SLOTS = 16;

  // (epoch - reference) mod 1024 in 1 to 511, as two magnitude compares
  function automatic logic younger(input logic [9:0] epoch, input logic [9:0] reference);
    if (epoch[9] == reference[9]) begin
      return epoch[8:0] > reference[8:0];
    end
    return epoch[8:0] < reference[8:0];
  endfunction

  // Lowest set bit, through a prefix OR of logarithmic depth
  function automatic logic [15:0] lowest16(input logic [15:0] request);
    logic [15:0] below;
    below = request << 1;
    for (int span = 1; span < 16; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  function automatic logic [7:0] lowest8(input logic [7:0] request);
    logic [7:0] below;
    below = request << 1;
    for (int span = 1; span < 8; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  // Population count as a balanced tree of small adders
  function automatic logic [4:0] population16(input logic [15:0] request);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int index = 0; index < 8; index++) begin
      pairs[index] = {1'b0, request[2*index]} + {1'b0, request[2*index+1]};
    end
    for (int index = 0; index < 4; index++) begin
      quads[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      octets[index] = {1'b0, quads[2*index]} + {1'b0, quads[2*index+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // State
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0][9:0] slot_epoch;
  logic [7:0]            head_q;
  logic [7:0]            tail;
  logic                  r_valid;
  logic                  r_fresh;
  logic [6:0]            r_slot;
  logic                  r_turn;
  logic [9:0]            r_epoch;

  // The pick of the last cycle is applied here rather than at the end of its
  // own cycle, which keeps the search off the valid bits and the head: the
  // picked slot reads as invalid and the head sits just after it.
  logic [SLOTS-1:0] slot_picked;
  logic [7:0]       head;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_picked[slot] = r_fresh && (r_slot == 7'(slot));
    end
  end

  assign head = r_fresh ? {r_turn ^ (r_slot == 7'd127), r_slot + 7'd1} : head_q;

  // Enqueue by occupancy at the start of the cycle. The queue is full when
  // the tail is a whole turn ahead of the head, and one short of full when
  // tail + 1 is, so we test equality rather than subtract.
  logic [7:0] head_turn;
  logic [7:0] tail_next;
  logic       room_one;
  logic       room_two;
  logic [6:0] second_slot;

  assign head_turn = {!head[7], head[6:0]};
  assign tail_next = tail + 8'd1;
  assign room_one = tail != head_turn;
  assign room_two = room_one && (tail_next != head_turn);

  assign enqueue_taken[0] = enqueue_valid[0] && room_one;
  assign enqueue_taken[1] = enqueue_valid[1] && (enqueue_taken[0] ? room_two : room_one);
  assign second_slot = tail[6:0] + {6'd0, enqueue_taken[0]};

  logic [SLOTS-1:0] tail_slot;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] write_first;
  logic [SLOTS-1:0] write_second;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      tail_slot[slot] = tail[6:0] == 7'(slot);
      free_slot[slot] = (tail_slot[slot] && room_one) || ((tail_next[6:0] == 7'(slot)) && room_two);
      write_first[slot] = enqueue_taken[0] && tail_slot[slot];
      write_second[slot] = enqueue_taken[1] && (second_slot == 7'(slot));
    end
  end

  // Squash compare on every slot
  logic [SLOTS-1:0] slot_younger;
  logic [SLOTS-1:0] slot_cancel;
  logic [SLOTS-1:0] live;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_younger[slot] = slot_valid[slot] && !slot_picked[slot] && younger(slot_epoch[slot], kill_epoch[slot / GROUP_SLOTS]);
      slot_cancel[slot] = slot_younger[slot] && kill_valid[slot / GROUP_SLOTS];
    end
  end

  assign live = slot_valid & ~slot_picked & ~slot_cancel;

  // Oldest live slot, first within each group, then across groups
  logic [2:0]                  head_group;
  logic [15:0]                 head_mask;
  logic [GROUPS-1:0][15:0]     group_select;
  logic [GROUPS-1:0]           group_any;
  logic [GROUPS-1:0]           group_upper;
  logic [GROUPS-1:0][3:0]      group_offset;

  assign head_group = head[6:4];

  always_comb begin
    for (int offset = 0; offset < GROUP_SLOTS; offset++) begin
      head_mask[offset] = 4'(offset) >= head[3:0];
    end

    for (int group = 0; group < GROUPS; group++) begin
      logic [15:0] group_live;
      logic [15:0] upper_live;

      group_live = live[group*GROUP_SLOTS +: GROUP_SLOTS];
      upper_live = (3'(group) == head_group) ? (group_live & head_mask) : group_live;
      group_select[group] = (|upper_live) ? lowest16(upper_live) : lowest16(group_live);
      group_any[group] = |group_live;
      group_upper[group] = (3'(group) >= head_group) && (|upper_live);

      group_offset[group] = 4'd0;
      for (int offset = 0; offset < GROUP_SLOTS; offset++) begin
        group_offset[group] = group_offset[group] | ({4{group_select[group][offset]}} & 4'(offset));
      end
    end
  end

  logic [GROUPS-1:0] pick_group;
  logic              found;
  logic              wrapped;
  logic [6:0]        pick_slot;

  assign pick_group = (|group_upper) ? lowest8(group_upper) : lowest8(group_any);
  assign found = |group_any;
  assign wrapped = !(|group_upper);

  always_comb begin
    pick_slot = 7'd0;
    for (int group = 0; group < GROUPS; group++) begin
      pick_slot = pick_slot | ({7{pick_group[group]}} & {3'(group), group_offset[group]});
    end
  end

  // Epoch of the request in R. The picked slot's epoch flops cannot change in
  // the cycle after the pick, since the tail reaches that slot only once the
  // head has passed it, so we read them then and hold a copy while R stalls.
  logic [9:0] r_epoch_held;

  assign r_epoch = r_fresh ? slot_epoch[r_slot] : r_epoch_held;

  // Issue stages
  logic r_cancel;
  logic l_cancel;
  logic l_load;
  logic r_load;
  logic pick_now;

  assign r_cancel = r_valid && kill_valid[GROUPS] && younger(r_epoch, kill_epoch[GROUPS]);
  assign l_cancel = l2req_valid && kill_valid[GROUPS] && younger(l2req_epoch, kill_epoch[GROUPS]);
  assign l_load = !l2req_valid || l2req_ready;
  assign r_load = !r_valid || l_load;
  assign pick_now = r_load && found;

  // Valid bits, head and tail
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      head_q <= 8'd0;
      tail <= 8'd0;
    end else begin
      slot_valid <= live | write_first | write_second;
      tail <= tail + {7'd0, enqueue_taken[0]} + {7'd0, enqueue_taken[1]};
      if (found) begin
        head_q <= head;
      end else begin
        head_q <= tail;
      end
    end
  end

  // Slot epochs, one clock gate per slot. enqueue_taken settles too late for
  // a gate, so we open the gates of the free slots at the tail and tail + 1;
  // a slot loaded but not taken stays invalid.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       slot_clk;
    logic [9:0] epoch_q;

    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (free_slot[slot] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      epoch_q <= write_first[slot] ? enqueue_epoch[0] : enqueue_epoch[1];
    end

    assign slot_epoch[slot] = epoch_q;
  end

  // Line macros. Both read on every pick, since the address bit that names
  // the macro settles too late for its read enable, and R takes the word of
  // the picked one.
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        even_from_first;
  logic        odd_from_first;
  logic [63:0] first_word;
  logic [63:0] second_word;

  assign first_word = {23'd0, enqueue_source[0], enqueue_line[0]};
  assign second_word = {23'd0, enqueue_source[1], enqueue_line[1]};
  assign even_from_first = enqueue_taken[0] && !tail[0];
  assign odd_from_first = enqueue_taken[0] && tail[0];

  l2pf_ram_1r1w #(
    .WORDS (64),
    .BITS  (64)
  ) u_ram_even (
    .clk           (clk),
    .read_enable   (pick_now),
    .read_address  (pick_slot[6:1]),
    .read_data     (even_data),
    .write_enable  (even_from_first || (enqueue_taken[1] && !second_slot[0])),
    .write_address (even_from_first ? tail[6:1] : second_slot[6:1]),
    .write_data    (even_from_first ? first_word : second_word),
    .write_mask    ({64{1'b1}})
  );

  l2pf_ram_1r1w #(
    .WORDS (64),
    .BITS  (64)
  ) u_ram_odd (
    .clk           (clk),
    .read_enable   (pick_now),
    .read_address  (pick_slot[6:1]),
    .read_data     (odd_data),
    .write_enable  (odd_from_first || (enqueue_taken[1] && second_slot[0])),
    .write_address (odd_from_first ? tail[6:1] : second_slot[6:1]),
    .write_data    (odd_from_first ? first_word : second_word),
    .write_mask    ({64{1'b1}})
  );

  // R stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else if (r_load) begin
      r_valid <= found;
    end else begin
      r_valid <= r_valid && !r_cancel;
    end
  end

  logic r_clk;

  l2pf_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (pick_now || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_slot <= pick_slot;
    r_turn <= head[7] ^ wrapped;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_fresh <= 1'b0;
    end else begin
      r_fresh <= pick_now;
    end
  end

  logic held_clk;

  l2pf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (r_fresh || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    r_epoch_held <= r_epoch;
  end

  // L stage, the l2req port
  logic l_valid_next;

  assign l_valid_next = l_load ? (r_valid && !r_cancel) : (l2req_valid && !l_cancel);

  always_ff @(posedge clk) begin
    l2req_valid <= l_valid_next && rst_n && reset_n;
  end

  logic l_clk;

  l2pf_clock_gate u_l_gate (
    .clk         (clk),
    .enable      ((l_load && r_valid) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (l_clk)
  );

  always_ff @(posedge l_clk) begin
    l2req_line <= r_slot[0] ? odd_data[39:0] : even_data[39:0];
    l2req_epoch <= r_epoch;
  end

  // Events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_events <= 1'b0;
      cancel_events <= '0;
      request_cancel_events <= 2'd0;
    end else begin
      issued_events <= l2req_valid && l2req_ready;
      for (int group = 0; group < GROUPS; group++) begin
        if (kill_valid[group]) begin
          cancel_events[group] <= population16(slot_younger[group*GROUP_SLOTS +: GROUP_SLOTS]);
        end else begin
          cancel_events[group] <= 5'd0;
        end
      end
      request_cancel_events <= {1'b0, r_cancel} + {1'b0, l_cancel && !l2req_ready};
    end
  end

endmodule
