// Recent-request filter of 4 macros, each 64 sets of two ways, chosen by
// line[1:0] and line[7:2]. Picks read their set in F1 and compare in F2. The
// read of F1 misses a write made at the same edge, so we keep the words
// written at the end of the previous cycle and use them in F2 in place of the
// macro's data when macro and set agree. A pick's tag is written only if the
// queue takes it in F2.
module l2pf_filter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       pick_valid,
  input  logic [1:0][39:0] pick_line,
  input  logic [1:0][9:0]  pick_epoch,
  input  logic [1:0]       pick_source,
  input  logic             kill_valid,
  input  logic [9:0]       kill_epoch,
  input  logic             sweep_active,
  input  logic [6:0]       sweep_index,
  input  logic [1:0]       enqueue_taken,
  output logic [1:0]       enqueue_valid,
  output logic [1:0][39:0] enqueue_line,
  output logic [1:0][9:0]  enqueue_epoch,
  output logic [1:0]       enqueue_source,
  output logic [1:0]       filter_hit_events,
  output logic [1:0]       enqueue_events,
  output logic [1:0]       full_drop_events,
  output logic [2:0]       cancel_events
);

  // (epoch - reference) mod 1024 in 1 to 511, as two magnitude compares
  function automatic logic younger(input logic [9:0] epoch, input logic [9:0] reference);
    if (epoch[9] == reference[9]) begin
      return epoch[8:0] > reference[8:0];
    end
    return epoch[8:0] < reference[8:0];
  endfunction

  // F1 squash compare
  logic [1:0] f1_cancel;
  logic [1:0] f1_live;

  always_comb begin
    for (int pick = 0; pick < 2; pick++) begin
      f1_cancel[pick] = pick_valid[pick] && kill_valid && younger(pick_epoch[pick], kill_epoch);
    end
  end

  assign f1_live = pick_valid & ~f1_cancel;

  // F2 registers
  logic [1:0]       f2_valid;
  logic [1:0][39:0] f2_line;
  logic [1:0][9:0]  f2_epoch;
  logic [1:0]       f2_source;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f2_valid <= 2'd0;
    end else begin
      f2_valid <= f1_live;
    end
  end

  for (genvar pick = 0; pick < 2; pick++) begin : g_f2
    logic        f2_clk;
    logic [39:0] line_q;
    logic [9:0]  epoch_q;
    logic        source_q;

    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (f1_live[pick] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (f2_clk)
    );

    always_ff @(posedge f2_clk) begin
      line_q <= pick_line[pick];
      epoch_q <= pick_epoch[pick];
      source_q <= pick_source[pick];
    end

    assign f2_line[pick] = line_q;
    assign f2_epoch[pick] = epoch_q;
    assign f2_source[pick] = source_q;
  end

  // Words written at the end of the previous cycle
  logic [1:0]       written_valid;
  logic [1:0][7:0]  written_set;
  logic [1:0][62:0] written_word;

  // F2 compare
  logic [3:0][63:0] read_data;
  logic [1:0][63:0] set_word;
  logic [1:0]       f2_cancel;
  logic [1:0]       hit;
  logic [1:0][63:0] write_word;

  always_comb begin
    for (int pick = 0; pick < 2; pick++) begin
      set_word[pick] = read_data[f2_line[pick][1:0]];
      for (int older = 0; older < 2; older++) begin
        if (written_valid[older] && (written_set[older] == f2_line[pick][7:0])) begin
          set_word[pick] = {1'b1, written_word[older]};
        end
      end

      f2_cancel[pick] = f2_valid[pick] && kill_valid && younger(f2_epoch[pick], kill_epoch);
      hit[pick] = (set_word[pick][63] && (set_word[pick][62:32] == f2_line[pick][38:8]))
               || (set_word[pick][31] && (set_word[pick][30:0] == f2_line[pick][38:8]));
      enqueue_valid[pick] = f2_valid[pick] && !f2_cancel[pick] && !hit[pick];
      write_word[pick] = {1'b1, f2_line[pick][38:8], set_word[pick][63:32]};
    end
  end

  assign enqueue_line = f2_line;
  assign enqueue_epoch = f2_epoch;
  assign enqueue_source = f2_source;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 2'd0;
    end else begin
      written_valid <= enqueue_taken;
    end
  end

  for (genvar pick = 0; pick < 2; pick++) begin : g_written
    logic        written_clk;
    logic [7:0]  set_q;
    logic [62:0] word_q;

    // Loaded for every pick in F2, because enqueue_taken settles too late for
    // the gate; written_valid tells whether the word went into the macro
    l2pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (f2_valid[pick] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
      set_q <= f2_line[pick][7:0];
      word_q <= write_word[pick][62:0];
    end

    assign written_set[pick] = set_q;
    assign written_word[pick] = word_q;
  end

  // Macros, one per value of line[1:0]
  logic sweep_clear;

  assign sweep_clear = sweep_active && !sweep_index[6];

  for (genvar k = 0; k < 4; k++) begin : g_ram
    logic        read_first;
    logic        read_enable;
    logic [5:0]  read_address;
    logic        write_first;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;

    // Two valid picks never share a macro, so a valid first pick decides
    assign read_first = pick_valid[0] && (pick_line[0][1:0] == 2'(k));
    assign read_enable = read_first || (pick_valid[1] && (pick_line[1][1:0] == 2'(k)));
    assign read_address = read_first ? pick_line[0][7:2] : pick_line[1][7:2];

    assign write_first = f2_valid[0] && (f2_line[0][1:0] == 2'(k));
    assign write_enable = sweep_clear || (enqueue_taken[0] && write_first) || (enqueue_taken[1] && (f2_line[1][1:0] == 2'(k)));
    assign write_address = sweep_clear ? sweep_index[5:0] : (write_first ? f2_line[0][7:2] : f2_line[1][7:2]);
    assign write_data = sweep_clear ? 64'd0 : (write_first ? write_word[0] : write_word[1]);

    l2pf_ram_1r1w #(
      .WORDS (64),
      .BITS  (64)
    ) u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[k]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    ({64{1'b1}})
    );
  end

  // Events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_hit_events <= 2'd0;
      enqueue_events <= 2'd0;
      full_drop_events <= 2'd0;
      cancel_events <= 3'd0;
    end else begin
      filter_hit_events <= 2'({1'b0, f2_valid[0] && !f2_cancel[0] && hit[0]} + {1'b0, f2_valid[1] && !f2_cancel[1] && hit[1]});
      enqueue_events <= 2'({1'b0, enqueue_taken[0]} + {1'b0, enqueue_taken[1]});
      full_drop_events <= 2'({1'b0, enqueue_valid[0] && !enqueue_taken[0]} + {1'b0, enqueue_valid[1] && !enqueue_taken[1]});
      cancel_events <= 3'({2'd0, f1_cancel[0]} + {2'd0, f1_cancel[1]} + {2'd0, f2_cancel[0]} + {2'd0, f2_cancel[1]});
    end
  end

endmodule
