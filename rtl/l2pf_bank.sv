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

  function automatic logic is_younger(input logic [9:0] epoch, input logic [9:0] reference);
    logic [9:0] distance;
    distance = epoch - reference;
    return (distance != 10'd0) && !distance[9];
  endfunction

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
  logic             b2_clk;

  logic [PAIRS-1:0] b3_valid;
  logic [6:0]       b3_index;
  logic             t1_follows_b2;
  logic             t1_follows_b3;

  assign t1_follows_b2 = |(t1_valid & b2_valid) && t1_index == b2_index;
  assign t1_follows_b3 = |(t1_valid & b3_valid) && t1_index == b3_index;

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
  end

  // Entry as the older records left it
  logic [PAIRS-1:0][63:0] table_read_data;
  logic [63:10]           macro_entry;
  logic [45:0]            b3_paddr;
  logic [12:0]            b3_tag;
  logic [12:0]            b3_stride;
  logic [2:0]             b3_confidence;
  logic [12:0]            written_tag;
  logic [22:0]            written_last;
  logic [12:0]            written_stride;
  logic [2:0]             written_confidence;

  logic        entry_valid;
  logic        entry_resync;
  logic [12:0] entry_tag;
  logic [22:0] entry_last;
  logic [12:0] entry_stride;
  logic [2:0]  entry_confidence;

  assign macro_entry = (PAIRS == 2 && b2_valid[PAIRS-1]) ? table_read_data[PAIRS-1][63:10] : table_read_data[0][63:10];

  // The macro data comes last, so the bypass side is settled first and the
  // macro select has a flop of its own.
  logic [12:0] bypass_tag;
  logic [22:0] bypass_last;
  logic [12:0] bypass_stride;
  logic [2:0]  bypass_confidence;

  always_comb begin
    if (b2_from_b3) begin
      bypass_tag = b3_tag;
      bypass_last = b3_paddr[22:0];
      bypass_stride = b3_stride;
      bypass_confidence = b3_confidence;
    end else begin
      bypass_tag = written_tag;
      bypass_last = written_last;
      bypass_stride = written_stride;
      bypass_confidence = written_confidence;
    end
  end

  always_comb begin
    if (b2_from_macro) begin
      entry_valid = macro_entry[63];
      entry_resync = macro_entry[62];
      entry_tag = macro_entry[61:49];
      entry_last = macro_entry[48:26];
      entry_stride = macro_entry[25:13];
      entry_confidence = macro_entry[12:10];
    end else begin
      entry_valid = 1'b1;
      entry_resync = 1'b0;
      entry_tag = bypass_tag;
      entry_last = bypass_last;
      entry_stride = bypass_stride;
      entry_confidence = bypass_confidence;
    end
  end

  // Stride compare
  // B2 only classifies the record, and B3 forms the new stride and
  // confidence from the class. That keeps the path from the macro short, and
  // the entry B3 hands back to B2 still comes early out of flops.
  logic [22:0] address_difference;
  logic        difference_fits;
  logic [12:0] observed_stride;
  logic        stride_repeats;
  logic        entry_hit;
  logic [2:0]  raised_confidence;
  logic        propose_allowed;

  assign address_difference = b2_paddr[22:0] - entry_last;
  assign difference_fits = address_difference[22:12] == {11{address_difference[22]}};
  assign observed_stride = difference_fits ? address_difference[12:0] : 13'd0;
  assign stride_repeats = address_difference == {{10{entry_stride[12]}}, entry_stride} || (!difference_fits && entry_stride == 13'd0);
  assign entry_hit = entry_valid && entry_tag == b2_tag;
  assign raised_confidence = (entry_confidence == 3'd7) ? 3'd7 : entry_confidence + 3'd1;
  assign propose_allowed = stride_enable && raised_confidence >= stride_threshold;

  // B3 record
  logic [9:0]  b3_epoch;
  logic        b3_hit;
  logic        b3_resync;
  logic        b3_repeats;
  logic        b3_allowed;
  logic [12:0] b3_observed_stride;
  logic [12:0] b3_old_tag;
  logic [12:0] b3_old_stride;
  logic [2:0]  b3_old_confidence;
  logic        b3_clk;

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
  end

  // New stride and confidence
  logic [2:0] b3_raised_confidence;
  logic       b3_propose;

  assign b3_raised_confidence = (b3_old_confidence == 3'd7) ? 3'd7 : b3_old_confidence + 3'd1;

  always_comb begin
    if (!b3_hit) begin
      b3_stride = 13'd0;
      b3_confidence = 3'd0;
    end else if (b3_resync) begin
      b3_stride = b3_old_stride;
      b3_confidence = b3_old_confidence;
    end else if (b3_repeats) begin
      b3_stride = b3_old_stride;
      b3_confidence = b3_raised_confidence;
    end else begin
      b3_stride = b3_observed_stride;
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
    written_last <= b3_paddr[22:0];
    written_stride <= b3_stride;
    written_confidence <= b3_confidence;
  end

  // Candidate address and page check
  // A record that proposes keeps its stride, so the product starts from the
  // stride flop and not from the new-entry select.
  logic signed [17:0] stride_step;
  logic signed [17:0] page_offset;
  logic               candidate_found;
  logic               candidate_clk;

  assign stride_step = $signed({14'd0, stride_distance}) * $signed({{5{b3_old_stride[12]}}, b3_old_stride});
  assign page_offset = $signed({6'd0, b3_paddr[11:0]}) + stride_step;
  assign candidate_found = |b3_write && b3_propose && stride_distance != 4'd0 && page_offset[17:12] == 6'd0;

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
    candidate_line <= {b3_paddr[45:12], page_offset[11:6]};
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
