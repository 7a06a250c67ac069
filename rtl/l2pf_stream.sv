// Stream tracker of 32 entries held in flops. Matching entries take the line
// of their highest matching lane and step their confidence, and the lowest
// lane that matches nothing allocates the entry at the round-robin pointer.
// We compare the T0 lanes with the entry pages a cycle ahead and register the
// result into S, where only the entry allocated at the end of the previous
// cycle needs its matches taken from a compare against the previous S lanes.
// Valid entries never share a page, so each lane feeds at most one proposal,
// and the proposal is built from that lane's own page and line.
module l2pf_stream (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][45:0] lane_paddr,
  input  logic [3:0][9:0]  lane_epoch,
  input  logic             kill_valid,
  input  logic [9:0]       kill_epoch,
  input  logic             sweep_active,
  input  logic             stream_enable,
  input  logic [1:0]       stream_threshold,
  input  logic [3:0]       stream_distance,
  output logic [3:0]       candidate_valid,
  output logic [3:0][39:0] candidate_line,
  output logic [3:0][9:0]  candidate_epoch,
  output logic [2:0]       candidate_events
);

  localparam int ENTRIES = 32;

  // (epoch - reference) mod 1024 in 1 to 511, as two magnitude compares
  function automatic logic younger(input logic [9:0] epoch, input logic [9:0] reference);
    if (epoch[9] == reference[9]) begin
      return epoch[8:0] > reference[8:0];
    end
    return epoch[8:0] < reference[8:0];
  endfunction

  // S register
  logic [3:0]       s_valid;
  logic [3:0][33:0] s_page;
  logic [3:0][5:0]  s_line;
  logic [3:0][9:0]  s_epoch;
  logic [3:0][5:0]  s_line_below;
  logic [3:0][5:0]  s_line_above;
  logic [3:0]       s_has_below;
  logic [3:0]       s_has_above;

  // The neighbouring lines are formed in T0, so that an entry is adjacent
  // when its last line equals one of them
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s_valid[lane] <= lane_valid[lane];
      s_page[lane] <= lane_paddr[lane][45:12];
      s_line[lane] <= lane_paddr[lane][11:6];
      s_epoch[lane] <= lane_epoch[lane];
      s_line_below[lane] <= lane_paddr[lane][11:6] - 6'd1;
      s_line_above[lane] <= lane_paddr[lane][11:6] + 6'd1;
      s_has_below[lane] <= lane_paddr[lane][11:6] != 6'd0;
      s_has_above[lane] <= lane_paddr[lane][11:6] != 6'd63;
    end
  end

  // Settings copy, used in S
  logic       enable_q;
  logic [1:0] threshold_q;
  logic [3:0] distance_q;

  always_ff @(posedge clk) begin
    enable_q <= stream_enable;
    threshold_q <= stream_threshold;
    distance_q <= stream_distance;
  end

  // Lanes taken this cycle
  logic [3:0] taken;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      taken[lane] = s_valid[lane] && !sweep_active && !(kill_valid && younger(s_epoch[lane], kill_epoch));
    end
  end

  // Entry state
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][33:0] entry_page;
  logic [ENTRIES-1:0][5:0]  entry_last;
  logic [ENTRIES-1:0]       entry_up;
  logic [ENTRIES-1:0][1:0]  entry_confidence;
  logic [4:0]               pointer;

  // Page compares one cycle ahead, on the T0 lanes
  logic [ENTRIES-1:0][3:0] page_equal_q;
  logic [3:0][3:0]         fresh_equal_q;
  logic [3:0][3:0]         lane_equal_q;
  logic [3:0]              allocating_lane_q;
  logic [ENTRIES-1:0]      fresh_entry_q;
  logic [33:0]             allocated_page_q;

  // An allocated entry loads its page flops a cycle late, so until then we
  // compare with allocated_page_q in its place
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (fresh_entry_q[entry]) begin
          page_equal_q[entry][lane] <= lane_paddr[lane][45:12] == allocated_page_q;
        end else begin
          page_equal_q[entry][lane] <= lane_paddr[lane][45:12] == entry_page[entry];
        end
      end
      for (int other = 0; other < 4; other++) begin
        fresh_equal_q[lane][other] <= lane_paddr[lane][45:12] == s_page[other];
        lane_equal_q[lane][other] <= lane_paddr[lane][45:12] == lane_paddr[other][45:12];
      end
    end
  end

  // The entry allocated at the end of the last cycle holds the page of the
  // lane that allocated it, so its matches come from the lane compares
  logic [3:0]              fresh_match;
  logic [ENTRIES-1:0][3:0] page_match;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fresh_match[lane] = |(fresh_equal_q[lane] & allocating_lane_q);
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (fresh_entry_q[entry]) begin
          page_match[entry][lane] = entry_valid[entry] && fresh_match[lane];
        end else begin
          page_match[entry][lane] = entry_valid[entry] && page_equal_q[entry][lane];
        end
      end
    end
  end

  // Lookup
  logic [ENTRIES-1:0][3:0] match;
  logic [ENTRIES-1:0][3:0] adjacent_up;
  logic [ENTRIES-1:0][3:0] adjacent_down;
  logic [ENTRIES-1:0][3:0] highest_match;
  logic [ENTRIES-1:0]      any_match;
  logic [ENTRIES-1:0]      any_adjacent;
  logic [ENTRIES-1:0]      step_up;
  logic [ENTRIES-1:0][5:0] match_line;
  logic [ENTRIES-1:0]      update_up;
  logic [ENTRIES-1:0][1:0] raised_confidence;
  logic [ENTRIES-1:0][1:0] update_confidence;
  logic [ENTRIES-1:0]      propose;
  logic                    proposals_allowed;

  assign proposals_allowed = enable_q && (distance_q != 4'd0);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        match[entry][lane] = page_match[entry][lane] && taken[lane];
        adjacent_up[entry][lane] = match[entry][lane] && s_has_below[lane] && (s_line_below[lane] == entry_last[entry]);
        adjacent_down[entry][lane] = match[entry][lane] && s_has_above[lane] && (s_line_above[lane] == entry_last[entry]);
      end

      highest_match[entry][3] = match[entry][3];
      highest_match[entry][2] = match[entry][2] && !match[entry][3];
      highest_match[entry][1] = match[entry][1] && !match[entry][3] && !match[entry][2];
      highest_match[entry][0] = match[entry][0] && !match[entry][3] && !match[entry][2] && !match[entry][1];
      any_match[entry] = |match[entry];
      any_adjacent[entry] = |(adjacent_up[entry] | adjacent_down[entry]);

      // Direction towards the highest adjacent lane
      if (adjacent_up[entry][3] || adjacent_down[entry][3]) begin
        step_up[entry] = adjacent_up[entry][3];
      end else if (adjacent_up[entry][2] || adjacent_down[entry][2]) begin
        step_up[entry] = adjacent_up[entry][2];
      end else if (adjacent_up[entry][1] || adjacent_down[entry][1]) begin
        step_up[entry] = adjacent_up[entry][1];
      end else begin
        step_up[entry] = adjacent_up[entry][0];
      end

      match_line[entry] = 6'd0;
      for (int lane = 0; lane < 4; lane++) begin
        match_line[entry] = match_line[entry] | ({6{highest_match[entry][lane]}} & s_line[lane]);
      end

      // Both outcomes are tested against the threshold before the direction
      // is known
      raised_confidence[entry] = (entry_confidence[entry] == 2'd3) ? 2'd3 : entry_confidence[entry] + 2'd1;
      update_up[entry] = step_up[entry];
      if (step_up[entry] == entry_up[entry]) begin
        update_confidence[entry] = raised_confidence[entry];
        propose[entry] = any_adjacent[entry] && proposals_allowed && (raised_confidence[entry] >= threshold_q);
      end else begin
        update_confidence[entry] = 2'd1;
        propose[entry] = any_adjacent[entry] && proposals_allowed && (threshold_q <= 2'd1);
      end
    end
  end

  // Allocation
  logic [3:0]      missing;
  logic [3:0]      allocating_lane;
  logic            allocate;
  logic [3:0][5:0] page_last_line;
  logic [33:0]     allocate_page;
  logic [5:0]      allocate_line;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic known;
      known = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        known = known || page_match[entry][lane];
      end
      missing[lane] = taken[lane] && !known;
    end

    allocating_lane[0] = missing[0];
    allocating_lane[1] = missing[1] && !missing[0];
    allocating_lane[2] = missing[2] && !missing[1] && !missing[0];
    allocating_lane[3] = missing[3] && !missing[2] && !missing[1] && !missing[0];
    allocate = |missing;

    // Line of the highest lane on each lane's page
    for (int lane = 0; lane < 4; lane++) begin
      page_last_line[lane] = s_line[lane];
      for (int other = lane + 1; other < 4; other++) begin
        if (taken[other] && lane_equal_q[lane][other]) begin
          page_last_line[lane] = s_line[other];
        end
      end
    end

    allocate_page = 34'd0;
    allocate_line = 6'd0;
    for (int lane = 0; lane < 4; lane++) begin
      allocate_page = allocate_page | ({34{allocating_lane[lane]}} & s_page[lane]);
      allocate_line = allocate_line | ({6{allocating_lane[lane]}} & page_last_line[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 5'd0;
    end else if (allocate) begin
      pointer <= pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    allocating_lane_q <= allocating_lane;
    allocated_page_q <= allocate_page;
  end

  // Entry update, one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        allocate_here;
    logic        entry_write;
    logic        entry_clk;
    logic        page_clk;
    logic        valid_q;
    logic [33:0] page_q;
    logic [5:0]  last_q;
    logic        up_q;
    logic [1:0]  confidence_q;

    assign allocate_here = allocate && (pointer == entry);
    assign entry_write = allocate_here || any_match[entry] || !reset_n;

    always_ff @(posedge clk) begin
      fresh_entry_q[entry] <= allocate_here;
    end

    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    l2pf_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (fresh_entry_q[entry] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      page_q <= allocated_page_q;
    end

    logic [5:0]  last_next;
    logic        up_next;
    logic [1:0]  confidence_next;

    always_comb begin
      last_next = match_line[entry];
      up_next = up_q;
      confidence_next = confidence_q;
      if (allocate_here) begin
        last_next = allocate_line;
        up_next = 1'b1;
        confidence_next = 2'd0;
      end else if (any_adjacent[entry]) begin
        up_next = update_up[entry];
        confidence_next = update_confidence[entry];
      end
    end

    always_ff @(posedge entry_clk) begin
      valid_q <= reset_n;
      last_q <= last_next;
      up_q <= up_next;
      confidence_q <= confidence_next;
    end

    assign entry_valid[entry] = valid_q;
    assign entry_page[entry] = page_q;
    assign entry_last[entry] = last_q;
    assign entry_up[entry] = up_q;
    assign entry_confidence[entry] = confidence_q;
  end

  // Proposals by lane. A lane's page matches at most one entry, so the line
  // is chosen by that entry's new direction before the proposal is known.
  logic [3:0]      lane_proposes;
  logic [3:0]      heading_up;
  logic [3:0][6:0] line_ahead;
  logic [3:0][6:0] line_behind;
  logic [3:0]      slot_valid;
  logic [3:0][5:0] slot_line;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_proposes[lane] = 1'b0;
      heading_up[lane] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lane_proposes[lane] = lane_proposes[lane] || (propose[entry] && highest_match[entry][lane]);
        heading_up[lane] = heading_up[lane] || (page_match[entry][lane] && update_up[entry]);
      end

      line_ahead[lane] = {1'b0, s_line[lane]} + {3'd0, distance_q};
      line_behind[lane] = {1'b0, s_line[lane]} - {3'd0, distance_q};
      if (heading_up[lane]) begin
        slot_valid[lane] = lane_proposes[lane] && !line_ahead[lane][6];
        slot_line[lane] = line_ahead[lane][5:0];
      end else begin
        slot_valid[lane] = lane_proposes[lane] && !line_behind[lane][6];
        slot_line[lane] = line_behind[lane][5:0];
      end
    end
  end

  // Candidate registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 4'd0;
      candidate_events <= 3'd0;
    end else begin
      candidate_valid <= slot_valid;
      candidate_events <= 3'({2'd0, slot_valid[0]} + {2'd0, slot_valid[1]} + {2'd0, slot_valid[2]} + {2'd0, slot_valid[3]});
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_slot
    logic        slot_clk;
    logic [39:0] line_q;
    logic [9:0]  epoch_q;

    // Opened for every lane taken, since the proposal itself settles too late
    // for the gate
    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken[lane] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_q <= {s_page[lane], slot_line[lane]};
      epoch_q <= s_epoch[lane];
    end

    assign candidate_line[lane] = line_q;
    assign candidate_epoch[lane] = epoch_q;
  end

endmodule
