// One stride-table bank and its undo log.
// T1 registers a record and reads the table, B2 classifies the record against
// the entry as older records left it, and B3 writes the entry and its undo
// record from flops and forms the candidate. After a squash the bank walks its
// log from the newest record to undo younger training, and retires free the
// log from its oldest end.
module l2pf_bank #(
  parameter int BANKS = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [45:0] record_paddr,
  input  logic [23:0] record_pc_hash,
  input  logic [9:0]  record_epoch,
  input  logic        kill_valid,
  input  logic [9:0]  kill_epoch,
  input  logic        retire_valid,
  input  logic [9:0]  retire_epoch,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_index,
  input  logic        stride_enable,
  input  logic [2:0]  stride_threshold,
  input  logic [3:0]  stride_distance,
  output logic        candidate_valid,
  output logic [39:0] candidate_line,
  output logic [9:0]  candidate_epoch,
  output logic [1:0]  busy_events,
  output logic        trained_event,
  output logic        candidate_event,
  output logic        overwrite_event,
  output logic        walking
);

  // With eight banks, pc_hash[3] splits a bank into two table and log pairs.
  // The record pipeline is shared and carries one valid bit per pair.
  localparam int PAIRS = (BANKS == 8) ? 2 : 1;

  // Stride from the last address to a new one, with a flag that it fits in
  // 13 bits. The difference is split at bit 12, and while the lower part
  // settles the upper part is tested for both borrows, since all we need of
  // it is whether the stride fits.
  function automatic logic [13:0] stride_between(input logic [22:0] address, input logic [22:0] last);
    logic [12:0] low;
    logic [10:0] high;
    logic        fits;
    low = {1'b0, address[11:0]} - {1'b0, last[11:0]};
    high = address[22:12] - last[22:12];
    if (low[12]) begin
      fits = high == 11'd0 || high == 11'd1;
    end else begin
      fits = high == 11'd0 || high == 11'h7ff;
    end
    return {fits, high[0] ^ low[12], low[11:0]};
  endfunction

  function automatic logic [14:0] triple(input logic [12:0] stride);
    return {{2{stride[12]}}, stride} + {stride[12], stride, 1'b0};
  endfunction

  function automatic logic is_younger(input logic [9:0] epoch, input logic [9:0] reference);
    logic [9:0] distance;
    distance = epoch - reference;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // Settings copy
  // The control registers sit at the east edge, so we load a copy here every
  // cycle and use only the copy. A write therefore reaches the bank one cycle
  // after it reads back. The distance is kept as two one-hot bit pairs that
  // drive the multiple selects of the candidate adder directly, one copy for
  // each 6-bit slice of the adder to keep their fanout low.
  logic            enable_setting;
  logic [2:0]      threshold_setting;
  logic [2:0][3:1] low_setting;
  logic [2:0][3:1] high_setting;

  always_ff @(posedge clk) begin
    enable_setting <= stride_enable;
    threshold_setting <= stride_threshold;
    for (int slice = 0; slice < 3; slice++) begin
      for (int k = 1; k < 4; k++) begin
        low_setting[slice][k] <= stride_distance[1:0] == 2'(k);
        high_setting[slice][k] <= stride_distance[3:2] == 2'(k);
      end
    end
  end

  // Busy pairs
  logic [PAIRS-1:0] walk_active;
  logic [PAIRS-1:0] pair_busy;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_busy[p] = sweep_active || kill_valid || walk_active[p];
    end
  end

  // T1 record
  logic [PAIRS-1:0] record_to_pair;
  logic [PAIRS-1:0] t1_valid;
  logic [45:0]      t1_paddr;
  logic [12:0]      t1_tag;
  logic [6:0]       t1_index;
  logic [9:0]       t1_epoch;
  logic             t1_clk;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      record_to_pair[p] = record_valid && (PAIRS == 1 || record_pc_hash[3] == (p == 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t1_valid <= '0;
    end else begin
      t1_valid <= record_to_pair;
    end
  end

  l2pf_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (record_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_paddr <= record_paddr;
    t1_tag <= record_pc_hash[23:11];
    t1_index <= record_pc_hash[10:4];
    t1_epoch <= record_epoch;
  end

  logic [PAIRS-1:0] t1_take;
  logic             t1_drop;

  assign t1_take = t1_valid & ~pair_busy;
  assign t1_drop = |(t1_valid & pair_busy);

  // B2 record
  // The bypass selects are compared one stage early, so B2 starts its entry
  // mux from flops. Only a squash compare can make a select stale, and that
  // compare drops this record as well.
  logic [PAIRS-1:0] b2_valid;
  logic [45:0]      b2_paddr;
  logic [12:0]      b2_tag;
  logic [6:0]       b2_index;
  logic [9:0]       b2_epoch;
  logic             b2_from_b3;
  logic             b2_from_macro;
  logic [12:0]      b2_bypass_stride;
  logic             b2_clk;

  logic [PAIRS-1:0] b3_valid;
  logic [45:0]      b3_paddr;
  logic [12:0]      b3_tag;
  logic [6:0]       b3_index;
  logic [9:0]       b3_epoch;
  logic             b3_hit;
  logic             b3_resync;
  logic             b3_repeats;
  logic             b3_allowed;
  logic [12:0]      b3_observed_stride;
  logic [12:0]      b3_old_tag;
  logic [12:0]      b3_old_stride;
  logic [2:0]       b3_old_confidence;
  logic [14:0]      b3_triple_stride;
  logic             t1_follows_b2;
  logic             t1_follows_b3;

  assign t1_follows_b2 = |(t1_valid & b2_valid) && t1_index == b2_index;
  assign t1_follows_b3 = |(t1_valid & b3_valid) && t1_index == b3_index;

  // Stride against a bypassed entry
  // The last address of a bypassed entry is the address of the record ahead,
  // which T1 already holds, so we subtract here, from both records ahead at
  // once, and the index compare selects.
  logic [13:0] step_from_b2;
  logic [13:0] step_from_b3;
  logic [12:0] stride_from_b2;
  logic [12:0] stride_from_b3;
  logic [12:0] t1_bypass_stride;

  assign step_from_b2 = stride_between(t1_paddr[22:0], b2_paddr[22:0]);
  assign step_from_b3 = stride_between(t1_paddr[22:0], b3_paddr[22:0]);
  assign stride_from_b2 = step_from_b2[13] ? step_from_b2[12:0] : 13'd0;
  assign stride_from_b3 = step_from_b3[13] ? step_from_b3[12:0] : 13'd0;
  assign t1_bypass_stride = t1_follows_b2 ? stride_from_b2 : stride_from_b3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b2_valid <= '0;
    end else begin
      b2_valid <= t1_take;
    end
  end

  l2pf_clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (|t1_take || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_paddr <= t1_paddr;
    b2_tag <= t1_tag;
    b2_index <= t1_index;
    b2_epoch <= t1_epoch;
    b2_from_b3 <= t1_follows_b2;
    b2_from_macro <= !t1_follows_b2 && !t1_follows_b3;
    b2_bypass_stride <= t1_bypass_stride;
  end

  // Entry as the older records left it
  logic [PAIRS-1:0][63:0] table_read_data;
  logic [63:10]           macro_entry;
  logic [12:0]            b3_stride;
  logic [14:0]            b3_triple;
  logic [2:0]             b3_confidence;
  logic [12:0]            written_tag;
  logic [12:0]            written_stride;
  logic [14:0]            written_triple;
  logic [2:0]             written_confidence;

  assign macro_entry = (PAIRS == 2 && b2_valid[PAIRS-1]) ? table_read_data[PAIRS-1][63:10] : table_read_data[0][63:10];

  // Macro side
  logic [13:0] macro_step;
  logic [12:0] macro_observed_stride;
  logic        macro_repeats;
  logic [14:0] macro_triple;

  assign macro_step = stride_between(b2_paddr[22:0], macro_entry[48:26]);
  assign macro_observed_stride = macro_step[13] ? macro_step[12:0] : 13'd0;
  assign macro_repeats = macro_step[13] ? macro_step[12:0] == macro_entry[25:13] : macro_entry[25:13] == 13'd0;
  assign macro_triple = triple(macro_entry[25:13]);

  // Bypass side
  // The stride that B3 writes is chosen by its class flops, so we compare the
  // observed stride with each choice and let the class select the result. Its
  // triple is kept beside it for the same reason.
  logic [12:0] bypass_tag;
  logic [12:0] bypass_stride;
  logic [14:0] bypass_triple;
  logic [2:0]  bypass_confidence;
  logic        b3_class_repeats;
  logic        bypass_repeats;

  always_comb begin
    if (b2_from_b3) begin
      bypass_tag = b3_tag;
      bypass_stride = b3_stride;
      bypass_triple = b3_triple;
      bypass_confidence = b3_confidence;
    end else begin
      bypass_tag = written_tag;
      bypass_stride = written_stride;
      bypass_triple = written_triple;
      bypass_confidence = written_confidence;
    end
  end

  always_comb begin
    if (!b3_hit) begin
      b3_class_repeats = b2_bypass_stride == 13'd0;
    end else if (b3_resync || b3_repeats) begin
      b3_class_repeats = b2_bypass_stride == b3_old_stride;
    end else begin
      b3_class_repeats = b2_bypass_stride == b3_observed_stride;
    end
  end

  assign bypass_repeats = b2_from_b3 ? b3_class_repeats : b2_bypass_stride == written_stride;

  // Stride compare
  // B2 only classifies the record, and B3 forms the new stride and
  // confidence from the class. The macro data comes last, so both sides are
  // worked out apart and the macro select has a flop of its own.
  logic        entry_valid;
  logic        entry_resync;
  logic [12:0] entry_tag;
  logic [12:0] entry_stride;
  logic [2:0]  entry_confidence;
  logic [12:0] observed_stride;
  logic        stride_repeats;
  logic        entry_hit;
  logic [2:0]  raised_confidence;
  logic        propose_allowed;
  logic [14:0] triple_stride;

  always_comb begin
    if (b2_from_macro) begin
      entry_valid = macro_entry[63];
      entry_resync = macro_entry[62];
      entry_tag = macro_entry[61:49];
      entry_stride = macro_entry[25:13];
      entry_confidence = macro_entry[12:10];
      observed_stride = macro_observed_stride;
      stride_repeats = macro_repeats;
      triple_stride = macro_triple;
    end else begin
      entry_valid = 1'b1;
      entry_resync = 1'b0;
      entry_tag = bypass_tag;
      entry_stride = bypass_stride;
      entry_confidence = bypass_confidence;
      observed_stride = b2_bypass_stride;
      stride_repeats = bypass_repeats;
      triple_stride = bypass_triple;
    end
  end

  assign entry_hit = entry_valid && entry_tag == b2_tag;
  assign raised_confidence = (entry_confidence == 3'd7) ? 3'd7 : entry_confidence + 3'd1;
  assign propose_allowed = enable_setting && raised_confidence >= threshold_setting;

  // B3 record
  logic b3_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b3_valid <= '0;
    end else begin
      b3_valid <= kill_valid ? '0 : b2_valid;
    end
  end

  l2pf_clock_gate u_b3_gate (
    .clk         (clk),
    .enable      (|b2_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_paddr <= b2_paddr;
    b3_tag <= b2_tag;
    b3_index <= b2_index;
    b3_epoch <= b2_epoch;
    b3_hit <= entry_hit;
    b3_resync <= entry_resync;
    b3_repeats <= stride_repeats;
    b3_allowed <= propose_allowed;
    b3_observed_stride <= observed_stride;
    b3_old_tag <= entry_tag;
    b3_old_stride <= entry_stride;
    b3_old_confidence <= entry_confidence;
    b3_triple_stride <= triple_stride;
  end

  // New stride and confidence
  logic [2:0] b3_raised_confidence;
  logic       b3_propose;

  assign b3_raised_confidence = (b3_old_confidence == 3'd7) ? 3'd7 : b3_old_confidence + 3'd1;

  always_comb begin
    if (!b3_hit) begin
      b3_stride = 13'd0;
      b3_triple = 15'd0;
      b3_confidence = 3'd0;
    end else if (b3_resync) begin
      b3_stride = b3_old_stride;
      b3_triple = b3_triple_stride;
      b3_confidence = b3_old_confidence;
    end else if (b3_repeats) begin
      b3_stride = b3_old_stride;
      b3_triple = b3_triple_stride;
      b3_confidence = b3_raised_confidence;
    end else begin
      b3_stride = b3_observed_stride;
      b3_triple = triple(b3_observed_stride);
      b3_confidence = 3'd0;
    end
  end

  assign b3_propose = b3_hit && !b3_resync && b3_repeats && b3_old_stride != 13'd0 && b3_allowed;

  // B3 write or cancel
  logic             b3_cancel;
  logic [PAIRS-1:0] b3_write;

  assign b3_cancel = |b3_valid && kill_valid && is_younger(b3_epoch, kill_epoch);
  assign b3_write = b3_cancel ? '0 : b3_valid;

  // Entry written at the last edge
  logic written_clk;

  l2pf_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (|b3_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_tag <= b3_tag;
    written_stride <= b3_stride;
    written_triple <= b3_triple;
    written_confidence <= b3_confidence;
  end

  // Candidate address and page check
  // A record that proposes keeps its stride, so the product starts from the
  // old stride and its triple, which B2 formed. Each distance bit pair
  // selects a multiple, and one three-input add remains.
  logic [17:0]        step_1;
  logic [17:0]        step_2;
  logic [17:0]        step_3;
  logic [17:0]        step_4;
  logic [17:0]        step_8;
  logic [17:0]        step_12;
  logic [17:0]        low_step;
  logic [17:0]        high_step;
  logic [13:0]        low_sum;
  logic [5:0]         high_sum;
  logic               in_page;
  logic               candidate_found;
  logic               candidate_clk;

  assign step_1 = {{5{b3_old_stride[12]}}, b3_old_stride};
  assign step_2 = {step_1[16:0], 1'b0};
  assign step_3 = {{3{b3_triple_stride[14]}}, b3_triple_stride};
  assign step_4 = {step_1[15:0], 2'b0};
  assign step_8 = {step_1[14:0], 3'b0};
  assign step_12 = {step_3[15:0], 2'b0};

  always_comb begin
    for (int slice = 0; slice < 3; slice++) begin
      low_step[6*slice +: 6] = ({6{low_setting[slice][1]}} & step_1[6*slice +: 6]) | ({6{low_setting[slice][2]}} & step_2[6*slice +: 6]) | ({6{low_setting[slice][3]}} & step_3[6*slice +: 6]);
      high_step[6*slice +: 6] = ({6{high_setting[slice][1]}} & step_4[6*slice +: 6]) | ({6{high_setting[slice][2]}} & step_8[6*slice +: 6]) | ({6{high_setting[slice][3]}} & step_12[6*slice +: 6]);
    end
  end

  // The sum stays in the page when its bits 17 to 12 are zero. We add the
  // upper bits apart and let the carry out of the lower 12 bits (0 to 2)
  // select which upper sum that is.
  assign low_sum = {2'd0, b3_paddr[11:0]} + {2'd0, low_step[11:0]} + {2'd0, high_step[11:0]};
  assign high_sum = low_step[17:12] + high_step[17:12];

  always_comb begin
    case (low_sum[13:12])
      2'd0: in_page = high_sum == 6'd0;
      2'd1: in_page = high_sum == 6'h3f;
      default: in_page = high_sum == 6'h3e;
    endcase
  end

  assign candidate_found = |b3_write && b3_propose && (|low_setting[2] || |high_setting[2]) && in_page;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_found;
    end
  end

  l2pf_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      ((|b3_valid && b3_propose) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_line <= {b3_paddr[45:12], low_sum[11:6]};
    candidate_epoch <= b3_epoch;
  end

  assign candidate_event = candidate_valid;

  // Log pointers
  logic [PAIRS-1:0][4:0] log_head;
  logic [PAIRS-1:0][4:0] log_tail;
  logic [PAIRS-1:0][5:0] log_count;
  logic [PAIRS-1:0]      log_overwrite;
  logic [PAIRS-1:0]      log_grow;
  logic [PAIRS-1:0]      log_shrink;
  logic [PAIRS-1:0]      restore;
  logic [PAIRS-1:0]      retire_free;
  logic [PAIRS-1:0]      scan_pending;
  logic [PAIRS-1:0]      scan_head_kept;
  logic                  pointer_clk;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      log_overwrite[p] = b3_write[p] && log_count[p] == 6'd32;
      log_grow[p] = b3_write[p] && log_count[p] != 6'd32;
      log_shrink[p] = retire_free[p] || restore[p];
    end
  end

  l2pf_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (|b3_valid || |walk_active || |scan_pending || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (!reset_n) begin
        log_head[p] <= 5'd0;
        log_tail[p] <= 5'd0;
        log_count[p] <= 6'd0;
      end else begin
        log_head[p] <= (log_overwrite[p] || retire_free[p]) ? log_head[p] + 5'd1 : log_head[p];
        log_tail[p] <= restore[p] ? log_tail[p] - 5'd1 : b3_write[p] ? log_tail[p] + 5'd1 : log_tail[p];
        log_count[p] <= log_grow[p] == log_shrink[p] ? log_count[p] : log_grow[p] ? log_count[p] + 6'd1 : log_count[p] - 6'd1;
      end
    end
  end

  // Log read: newest records for the walk, the oldest for the retire scan
  logic [PAIRS-1:0][45:0] log_read_data;
  logic [PAIRS-1:0]       log_read_enable;
  logic [PAIRS-1:0][4:0]  log_read_address;
  logic [PAIRS-1:0]       scan_read;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      log_read_enable[p] = kill_valid || walk_active[p] || scan_read[p];
      if (walk_active[p]) begin
        log_read_address[p] = log_tail[p] - 5'd2;
      end else if (kill_valid) begin
        log_read_address[p] = log_tail[p] - 5'd1;
      end else begin
        log_read_address[p] = log_head[p];
      end
    end
  end

  // Restore walk
  // The epoch compared in this cycle joins the walk before the examined
  // record is tested, so a record between the two squash epochs is undone.
  // Both compares run beside the log read and the older epoch only selects.
  logic [PAIRS-1:0][9:0] walk_epoch;
  logic [PAIRS-1:0]      kill_is_older;
  logic [PAIRS-1:0]      record_younger;
  logic [PAIRS-1:0]      walk_start;
  logic [PAIRS-1:0]      walk_continue;
  logic                  walk_epoch_clk;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      kill_is_older[p] = kill_valid && is_younger(walk_epoch[p], kill_epoch);
      if (kill_is_older[p]) begin
        record_younger[p] = is_younger(log_read_data[p][38:29], kill_epoch);
      end else begin
        record_younger[p] = is_younger(log_read_data[p][38:29], walk_epoch[p]);
      end
      restore[p] = walk_active[p] && record_younger[p];
      walk_continue[p] = restore[p] && log_count[p] != 6'd1;
      walk_start[p] = kill_valid && !walk_active[p] && !b3_write[p] && log_count[p] != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= '0;
    end else begin
      walk_active <= walk_start | walk_continue;
    end
  end

  l2pf_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (kill_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (walk_epoch_clk)
  );

  always_ff @(posedge walk_epoch_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      walk_epoch[p] <= (walk_active[p] && !kill_is_older[p]) ? walk_epoch[p] : kill_epoch;
    end
  end

  // Retire epoch
  logic       retire_held;
  logic [9:0] retire_limit;
  logic       retire_clk;

  l2pf_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_held <= reset_n;
    retire_limit <= retire_epoch;
  end

  // Retire scan of the log head
  // A read result is thrown away when the head moved at the read edge, when
  // the pair is busy, or when a write overwrites the head in the same cycle.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      scan_read[p] = !pair_busy[p] && retire_held && log_count[p] != 6'd0 && !scan_pending[p];
      retire_free[p] = scan_pending[p] && scan_head_kept[p] && !pair_busy[p] && !log_overwrite[p] && !is_younger(log_read_data[p][38:29], retire_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_pending <= '0;
    end else begin
      scan_pending <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    scan_head_kept <= ~log_overwrite;
  end

  // Table and log ports
  logic [PAIRS-1:0]       table_read_enable;
  logic [PAIRS-1:0]       table_write_enable;
  logic [PAIRS-1:0][6:0]  table_write_address;
  logic [PAIRS-1:0][63:0] table_write_data;
  logic [PAIRS-1:0][63:0] table_write_mask;
  logic [63:0]            b3_word;
  logic [45:0]            b3_log_record;

  localparam logic [63:0] RESTORE_MASK = {2'b11, 13'h1fff, 23'd0, 13'h1fff, 3'h7, 10'd0};

  assign b3_word = {1'b1, 1'b0, b3_tag, b3_paddr[22:0], b3_stride, b3_confidence, b3_epoch};
  assign b3_log_record = {b3_index, b3_epoch, b3_old_tag, b3_old_stride, b3_old_confidence};

  // The sweep clears the entry at sweep_index. No record trains and no log
  // holds a record while it runs, so it never meets a walk or a B3 write.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      table_read_enable[p] = t1_valid[p];
      table_write_enable[p] = sweep_active || b3_write[p] || restore[p];
      if (walk_active[p]) begin
        table_write_address[p] = log_read_data[p][45:39];
        table_write_data[p] = {2'b11, log_read_data[p][28:16], 23'd0, log_read_data[p][15:3], log_read_data[p][2:0], 10'd0};
        table_write_mask[p] = RESTORE_MASK;
      end else if (sweep_active) begin
        table_write_address[p] = sweep_index;
        table_write_data[p] = 64'd0;
        table_write_mask[p] = '1;
      end else begin
        table_write_address[p] = b3_index;
        table_write_data[p] = b3_word;
        table_write_mask[p] = '1;
      end
    end
  end

  if (PAIRS == 1) begin : g_single
    l2pf_ram_1r1w #(
      .WORDS (128),
      .BITS  (64)
    ) u_table (
      .clk           (clk),
      .read_enable   (table_read_enable[0]),
      .read_address  (t1_index),
      .read_data     (table_read_data[0]),
      .write_enable  (table_write_enable[0]),
      .write_address (table_write_address[0]),
      .write_data    (table_write_data[0]),
      .write_mask    (table_write_mask[0])
    );

    l2pf_ram_1r1w #(
      .WORDS (32),
      .BITS  (46)
    ) u_log (
      .clk           (clk),
      .read_enable   (log_read_enable[0]),
      .read_address  (log_read_address[0]),
      .read_data     (log_read_data[0]),
      .write_enable  (b3_write[0]),
      .write_address (log_tail[0]),
      .write_data    (b3_log_record),
      .write_mask    ('1)
    );
  end else begin : g_pair
    l2pf_ram_1r1w #(
      .WORDS (128),
      .BITS  (64)
    ) u_table0 (
      .clk           (clk),
      .read_enable   (table_read_enable[0]),
      .read_address  (t1_index),
      .read_data     (table_read_data[0]),
      .write_enable  (table_write_enable[0]),
      .write_address (table_write_address[0]),
      .write_data    (table_write_data[0]),
      .write_mask    (table_write_mask[0])
    );

    l2pf_ram_1r1w #(
      .WORDS (128),
      .BITS  (64)
    ) u_table1 (
      .clk           (clk),
      .read_enable   (table_read_enable[PAIRS-1]),
      .read_address  (t1_index),
      .read_data     (table_read_data[PAIRS-1]),
      .write_enable  (table_write_enable[PAIRS-1]),
      .write_address (table_write_address[PAIRS-1]),
      .write_data    (table_write_data[PAIRS-1]),
      .write_mask    (table_write_mask[PAIRS-1])
    );

    l2pf_ram_1r1w #(
      .WORDS (32),
      .BITS  (46)
    ) u_log0 (
      .clk           (clk),
      .read_enable   (log_read_enable[0]),
      .read_address  (log_read_address[0]),
      .read_data     (log_read_data[0]),
      .write_enable  (b3_write[0]),
      .write_address (log_tail[0]),
      .write_data    (b3_log_record),
      .write_mask    ('1)
    );

    l2pf_ram_1r1w #(
      .WORDS (32),
      .BITS  (46)
    ) u_log1 (
      .clk           (clk),
      .read_enable   (log_read_enable[PAIRS-1]),
      .read_address  (log_read_address[PAIRS-1]),
      .read_data     (log_read_data[PAIRS-1]),
      .write_enable  (b3_write[PAIRS-1]),
      .write_address (log_tail[PAIRS-1]),
      .write_data    (b3_log_record),
      .write_mask    ('1)
    );
  end

  // Events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_events <= 2'd0;
      trained_event <= 1'b0;
      overwrite_event <= 1'b0;
      walking <= 1'b0;
    end else begin
      busy_events <= 2'(t1_drop) + 2'(|b2_valid && kill_valid) + 2'(b3_cancel);
      trained_event <= |b3_write;
      overwrite_event <= |log_overwrite;
      walking <= kill_valid || |walk_active;
    end
  end

endmodule
