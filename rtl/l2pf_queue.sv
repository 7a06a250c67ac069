// Request queue of 128 slots with the issue stages R and L. Lines live in two
// macros (slot s in the even or odd one by s[0], at word s[6:1]) so that two
// enqueues a cycle never meet in one write port; valid bits and epochs stay
// in flops for the squash compare. The pick of the oldest live slot is a
// two-level search of 8 groups of 16, counted from the head, and it sets the
// macro's read address in the same cycle.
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
  input  logic             kill_valid,
  input  logic [9:0]       kill_epoch,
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

  function automatic logic [4:0] population16(input logic [15:0] request);
    logic [4:0] total;
    total = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      total = total + {4'd0, request[bit_index]};
    end
    return total;
  endfunction

  // State
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0][9:0] slot_epoch;
  logic [7:0]            head;
  logic [7:0]            tail;
  logic                  r_valid;
  logic                  r_odd;
  logic [9:0]            r_epoch;

  // Enqueue by occupancy at the start of the cycle
  logic [7:0] occupancy;
  logic       room_one;
  logic       room_two;
  logic [6:0] second_slot;

  assign occupancy = tail - head;
  assign room_one = occupancy != 8'd128;
  assign room_two = occupancy < 8'd127;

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
      free_slot[slot] = (tail_slot[slot] && room_one) || ((tail[6:0] + 7'd1 == 7'(slot)) && room_two);
      write_first[slot] = enqueue_taken[0] && tail_slot[slot];
      write_second[slot] = enqueue_taken[1] && (second_slot == 7'(slot));
    end
  end

  // Squash compare on every slot
  logic [SLOTS-1:0] slot_cancel;
  logic [SLOTS-1:0] live;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_cancel[slot] = slot_valid[slot] && kill_valid && younger(slot_epoch[slot], kill_epoch);
    end
  end

  assign live = slot_valid & ~slot_cancel;

  // Oldest live slot, first within each group, then across groups
  logic [2:0]                  head_group;
  logic [15:0]                 head_mask;
  logic [GROUPS-1:0][15:0]     group_select;
  logic [GROUPS-1:0]           group_any;
  logic [GROUPS-1:0]           group_upper;
  logic [GROUPS-1:0][3:0]      group_offset;
  logic [GROUPS-1:0][9:0]      group_epoch;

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
      group_epoch[group] = 10'd0;
      for (int offset = 0; offset < GROUP_SLOTS; offset++) begin
        group_offset[group] = group_offset[group] | ({4{group_select[group][offset]}} & 4'(offset));
        group_epoch[group] = group_epoch[group] | ({10{group_select[group][offset]}} & slot_epoch[group*GROUP_SLOTS + offset]);
      end
    end
  end

  logic [GROUPS-1:0] pick_group;
  logic              found;
  logic              wrapped;
  logic [6:0]        pick_slot;
  logic [6:0]        after_pick;
  logic [9:0]        pick_epoch;
  logic [SLOTS-1:0]  picked;

  assign pick_group = (|group_upper) ? lowest8(group_upper) : lowest8(group_any);
  assign found = |group_any;
  assign wrapped = !(|group_upper);

  // The slot after the pick is formed in each group before the group is known
  always_comb begin
    pick_slot = 7'd0;
    after_pick = 7'd0;
    pick_epoch = 10'd0;
    for (int group = 0; group < GROUPS; group++) begin
      pick_slot = pick_slot | ({7{pick_group[group]}} & {3'(group), group_offset[group]});
      after_pick = after_pick | ({7{pick_group[group]}} & ({3'(group), group_offset[group]} + 7'd1));
      pick_epoch = pick_epoch | ({10{pick_group[group]}} & group_epoch[group]);
      for (int offset = 0; offset < GROUP_SLOTS; offset++) begin
        picked[group*GROUP_SLOTS + offset] = pick_group[group] && group_select[group][offset];
      end
    end
  end

  // Issue stages
  logic r_cancel;
  logic l_cancel;
  logic l_load;
  logic r_load;
  logic pick_now;

  assign r_cancel = r_valid && kill_valid && younger(r_epoch, kill_epoch);
  assign l_cancel = l2req_valid && kill_valid && younger(l2req_epoch, kill_epoch);
  assign l_load = !l2req_valid || l2req_ready;
  assign r_load = !r_valid || l_load;
  assign pick_now = r_load && found;

  // Valid bits, head and tail
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      head <= 8'd0;
      tail <= 8'd0;
    end else begin
      slot_valid <= (live & ~({SLOTS{pick_now}} & picked)) | write_first | write_second;
      tail <= tail + {7'd0, enqueue_taken[0]} + {7'd0, enqueue_taken[1]};
      if (pick_now) begin
        head <= {head[7] ^ wrapped ^ (after_pick == 7'd0), after_pick};
      end else if (!found) begin
        head <= tail;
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

  // Line macros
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
    .read_enable   (pick_now && !pick_slot[0]),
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
    .read_enable   (pick_now && pick_slot[0]),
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
    r_odd <= pick_slot[0];
    r_epoch <= pick_epoch;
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
    l2req_line <= r_odd ? odd_data[39:0] : even_data[39:0];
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
        cancel_events[group] <= population16(slot_cancel[group*GROUP_SLOTS +: GROUP_SLOTS]);
      end
      request_cancel_events <= {1'b0, r_cancel} + {1'b0, l_cancel && !l2req_ready};
    end
  end

endmodule
