// Release 1.1's bank against its copy with the behind flag's squash term held
`define ORIGINAL u_original
`define MUTANT u_mutant
`define SAME(name) (`ORIGINAL.name == `MUTANT.name)

module l2pf_bank_miter (
  input logic        reset_n,
  input logic        record_valid,
  input logic [45:0] record_paddr,
  input logic [23:0] record_pc_hash,
  input logic [9:0]  record_epoch,
  input logic        kill_valid,
  input logic [9:0]  kill_epoch,
  input logic        retire_valid,
  input logic [9:0]  retire_epoch,
  input logic        sweep_active,
  input logic [6:0]  sweep_index,
  input logic        stride_enable,
  input logic [2:0]  stride_threshold,
  input logic [3:0]  stride_distance,
  input logic [9:0]  window_start
);

  function automatic logic is_younger(input logic [9:0] epoch, input logic [9:0] reference);
    logic [9:0] distance;
    distance = epoch - reference;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // Clock
  // The gates are latch cells, so the proof runs on the solver's own time
  // step and the clock toggles once a step.
  (* gclk *) logic timestep;
  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge timestep) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Two copies
  // scan_en is held at 0. It only opens the clock gates, and with it high the
  // retire gate loads retire_epoch in every cycle, which no normal cycle does.
  // In a real scan shift the chains overwrite every flop anyway.
  logic        original_candidate_valid;
  logic [39:0] original_candidate_line;
  logic [9:0]  original_candidate_epoch;
  logic [1:0]  original_busy_events;
  logic        original_trained_event;
  logic        original_candidate_event;
  logic        original_overwrite_event;
  logic        original_walking;
  logic        mutant_candidate_valid;
  logic [39:0] mutant_candidate_line;
  logic [9:0]  mutant_candidate_epoch;
  logic [1:0]  mutant_busy_events;
  logic        mutant_trained_event;
  logic        mutant_candidate_event;
  logic        mutant_overwrite_event;
  logic        mutant_walking;

  l2pf_bank #(
    .BANKS (16)
  ) u_original (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .record_valid     (record_valid),
    .record_paddr     (record_paddr),
    .record_pc_hash   (record_pc_hash),
    .record_epoch     (record_epoch),
    .kill_valid       (kill_valid),
    .kill_epoch       (kill_epoch),
    .retire_valid     (retire_valid),
    .retire_epoch     (retire_epoch),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .stride_enable    (stride_enable),
    .stride_threshold (stride_threshold),
    .stride_distance  (stride_distance),
    .candidate_valid  (original_candidate_valid),
    .candidate_line   (original_candidate_line),
    .candidate_epoch  (original_candidate_epoch),
    .busy_events      (original_busy_events),
    .trained_event    (original_trained_event),
    .candidate_event  (original_candidate_event),
    .overwrite_event  (original_overwrite_event),
    .walking          (original_walking)
  );

  l2pf_bank_mutant #(
    .BANKS (16)
  ) u_mutant (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .record_valid     (record_valid),
    .record_paddr     (record_paddr),
    .record_pc_hash   (record_pc_hash),
    .record_epoch     (record_epoch),
    .kill_valid       (kill_valid),
    .kill_epoch       (kill_epoch),
    .retire_valid     (retire_valid),
    .retire_epoch     (retire_epoch),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .stride_enable    (stride_enable),
    .stride_threshold (stride_threshold),
    .stride_distance  (stride_distance),
    .candidate_valid  (mutant_candidate_valid),
    .candidate_line   (mutant_candidate_line),
    .candidate_epoch  (mutant_candidate_epoch),
    .busy_events      (mutant_busy_events),
    .trained_event    (mutant_trained_event),
    .candidate_event  (mutant_candidate_event),
    .overwrite_event  (mutant_overwrite_event),
    .walking          (mutant_walking)
  );

  // Register file read words
  // Both copies write their files alike up to the first write port mismatch,
  // which fails the proof, so until then one address read in one cycle gives
  // both copies one word. Any other read may return anything.
  always_comb begin
    if (`ORIGINAL.g_single.u_table.read_enable && `MUTANT.g_single.u_table.read_enable
        && `SAME(g_single.u_table.read_address)) begin
      assume (`SAME(g_single.u_table.read_word));
    end
    if (`ORIGINAL.g_single.u_log.read_enable && `MUTANT.g_single.u_log.read_enable
        && `SAME(g_single.u_log.read_address)) begin
      assume (`SAME(g_single.u_log.read_word));
    end
  end

`ifdef LOG_CONTENTS
  // Log contents for the self-test
  // Its counterexample must be one the real log could give, so the words are
  // kept here from the original's write port, which the mutant's matches up
  // to the first mismatch, and each log read returns the word at its address.
  logic [45:0] log_words [32];

  always_ff @(posedge clk) begin
    if (`ORIGINAL.g_single.u_log.write_enable) begin
      log_words[`ORIGINAL.g_single.u_log.write_address] <= `ORIGINAL.g_single.u_log.write_data;
    end
  end

  always_comb begin
    if (`ORIGINAL.g_single.u_log.read_enable) begin
      assume (`ORIGINAL.g_single.u_log.read_word == log_words[`ORIGINAL.g_single.u_log.read_address]);
    end
    if (`MUTANT.g_single.u_log.read_enable) begin
      assume (`MUTANT.g_single.u_log.read_word == log_words[`MUTANT.g_single.u_log.read_address]);
    end
  end
`endif

  // Retire window
  // The port and register interface, What the core guarantees, second rule.
  // With R the latest retire epoch, a retire lies within 511 after the retire
  // before it, and a squash within 511 after R, counting a retire in the
  // squash's own cycle as the bench does. Before the first retire after a
  // reset all epochs lie in one window of 512, which starts at a free value
  // taken in each reset cycle. The squash unit delays squashes and retires by
  // two cycles alike, so cycles and order at the bank are those at the port,
  // and it clears both valid flops when the internal reset was low in the
  // cycle before. A squash or retire in the bank's first reset cycle was
  // therefore presented before the reset and keeps to the rule. Records, the
  // sweep and the settings stay free.
  logic       reset_before;
  logic       retire_seen;
  logic [9:0] retire_last;
  logic [9:0] window_base;
  logic [9:0] retire_reference;
  logic [9:0] squash_reference;
  logic [9:0] retire_step;
  logic [9:0] squash_step;

  always_ff @(posedge clk) begin
    reset_before <= !reset_n;
    if (!reset_n) begin
      retire_seen <= 1'b0;
      window_base <= window_start;
    end else if (retire_valid) begin
      retire_seen <= 1'b1;
      retire_last <= retire_epoch;
    end
  end

  assign retire_reference = retire_seen ? retire_last : window_base;
  assign squash_reference = retire_valid ? retire_epoch : retire_reference;
  assign retire_step = retire_epoch - retire_reference;
  assign squash_step = kill_epoch - squash_reference;

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    if (started && reset_before) begin
      assume (!kill_valid && !retire_valid);
    end
    if (started && retire_valid) begin
      assume (!retire_step[9]);
    end
    if (started && kill_valid) begin
      assume (!squash_step[9]);
    end
  end

  // Same start
  // Both copies start from one state, with the internal reset low in the
  // first cycle. The registers that never differ are tied below.
  always_comb begin
    if (!started) begin
      assume (`SAME(walk_behind));
      assume (`SAME(log_head));
      assume (`SAME(log_count));
      assume (`SAME(scan_pending));
      assume (`SAME(scan_head_kept));
      assume (`SAME(g_single.u_log.read_data));
    end
  end

  // Ports
  always_comb begin
    port_candidate_valid: assert (original_candidate_valid == mutant_candidate_valid);
    port_candidate_line: assert (original_candidate_line == mutant_candidate_line);
    port_candidate_epoch: assert (original_candidate_epoch == mutant_candidate_epoch);
    port_busy_events: assert (original_busy_events == mutant_busy_events);
    port_trained_event: assert (original_trained_event == mutant_trained_event);
    port_candidate_event: assert (original_candidate_event == mutant_candidate_event);
    port_overwrite_event: assert (original_overwrite_event == mutant_overwrite_event);
    port_walking: assert (original_walking == mutant_walking);
    port_table_write_enable: assert (`SAME(g_single.u_table.write_enable));
    port_table_write_address: assert (`SAME(g_single.u_table.write_address));
    port_table_write_data: assert (`SAME(g_single.u_table.write_data));
    port_table_write_mask: assert (`SAME(g_single.u_table.write_mask));
    port_log_write_enable: assert (`SAME(g_single.u_log.write_enable));
    port_log_write_address: assert (`SAME(g_single.u_log.write_address));
    port_log_write_data: assert (`SAME(g_single.u_log.write_data));
    port_log_write_mask: assert (`SAME(g_single.u_log.write_mask));
  end

  // Registers that never differ
  // Assumed in the first step and asserted after it, which gives induction
  // related copies to start from. The self-test keeps only the ports.
`ifdef PORTS_ONLY
  `define KEEP(name) if (!started) assume (`SAME(name));
`else
  `define KEEP(name) if (!started) assume (`SAME(name)); else assert (`SAME(name));
`endif

  always_comb begin
    `KEEP(enable_setting)
    `KEEP(threshold_setting)
    `KEEP(low_setting)
    `KEEP(high_setting)
    `KEEP(t1_valid)
    `KEEP(t1_paddr)
    `KEEP(t1_tag)
    `KEEP(t1_index)
    `KEEP(t1_epoch)
    `KEEP(b2_valid)
    `KEEP(b2_paddr)
    `KEEP(b2_tag)
    `KEEP(b2_index)
    `KEEP(b2_epoch)
    `KEEP(b2_from_b3)
    `KEEP(b2_from_macro)
    `KEEP(b2_bypass_stride)
    `KEEP(b3_valid)
    `KEEP(b3_paddr)
    `KEEP(b3_tag)
    `KEEP(b3_index)
    `KEEP(b3_epoch)
    `KEEP(b3_hit)
    `KEEP(b3_resync)
    `KEEP(b3_repeats)
    `KEEP(b3_allowed)
    `KEEP(b3_observed_stride)
    `KEEP(b3_old_tag)
    `KEEP(b3_old_stride)
    `KEEP(b3_old_confidence)
    `KEEP(b3_triple_stride)
    `KEEP(written_tag)
    `KEEP(written_stride)
    `KEEP(written_triple)
    `KEEP(written_confidence)
    `KEEP(candidate_valid)
    `KEEP(candidate_line)
    `KEEP(candidate_epoch)
    `KEEP(log_tail)
    `KEEP(retire_held)
    `KEEP(retire_limit)
    `KEEP(walk_active)
    `KEEP(walk_epoch)
    `KEEP(newest_epoch)
    `KEEP(busy_events)
    `KEEP(trained_event)
    `KEEP(overwrite_event)
    `KEEP(walking)
    `KEEP(g_single.u_table.read_data)
  end

`ifndef PORTS_ONLY

  // Registers that differ for a while
  // A walk that the original made behind at its start or join may not be
  // behind in the mutant until the next retire. Its walk epoch is then the
  // held retire epoch. Where the original empties the log as such a walk
  // stops, the mutant keeps the stopped record as the newest and its newest
  // check empties the log in the next cycle. A head read that the mutant
  // issues in that cycle is thrown away after it.
  logic walk_state;
  logic pointers_same;
  logic log_emptying;
  logic scan_same;
  logic scan_dropped;

  assign walk_state = `ORIGINAL.walk_active && !`ORIGINAL.b2_valid && !`ORIGINAL.b3_valid
                      && `ORIGINAL.log_count != 6'd0 && `MUTANT.log_count != 6'd0;
  assign pointers_same = `SAME(log_head) && `SAME(log_count);
  assign log_emptying = !`ORIGINAL.walk_active && !`ORIGINAL.b2_valid && !`ORIGINAL.b3_valid
                        && `ORIGINAL.log_count == 6'd0 && `ORIGINAL.log_head == `ORIGINAL.log_tail
                        && `MUTANT.log_count != 6'd0 && `ORIGINAL.retire_held
                        && !is_younger(`ORIGINAL.newest_epoch, `ORIGINAL.retire_limit)
                        && !`ORIGINAL.scan_pending && !`MUTANT.scan_pending
                        && !`ORIGINAL.walk_behind && !`MUTANT.walk_behind;
  assign scan_same = `SAME(scan_pending) && (!`ORIGINAL.scan_pending || `SAME(scan_head_kept));
  assign scan_dropped = `MUTANT.scan_pending && !`ORIGINAL.scan_pending && !`MUTANT.scan_head_kept
                        && `ORIGINAL.log_count == 6'd0 && `MUTANT.log_count == 6'd0 && !`ORIGINAL.b3_valid;

  always_comb begin
    if (started) begin
      assert (!`MUTANT.walk_behind || `ORIGINAL.walk_behind);
      assert (!`ORIGINAL.walk_behind || `ORIGINAL.walk_active);
      assert (!(`ORIGINAL.walk_behind && !`MUTANT.walk_behind)
              || (`ORIGINAL.retire_held && `ORIGINAL.retire_limit == `ORIGINAL.walk_epoch));
      assert (!`ORIGINAL.walk_active || walk_state);
      assert (pointers_same || log_emptying);
      assert (scan_same || scan_dropped);
      assert (!(`ORIGINAL.walk_active || (`ORIGINAL.scan_pending && `MUTANT.scan_pending))
              || `SAME(g_single.u_log.read_data));
      assert (`ORIGINAL.retire_held == retire_seen);
      assert (!retire_seen || `ORIGINAL.retire_limit == retire_last);
    end
  end

  // Reach checks
  // Each claims that one of the states above never occurs, and must fail,
  // so that the proof is known to pass through them.
`ifdef REACH_BEHIND
  always_comb begin
    if (started) begin
      reach_behind: assert (!(`ORIGINAL.walk_behind && !`MUTANT.walk_behind));
    end
  end
`endif
`ifdef REACH_EMPTYING
  always_comb begin
    if (started) begin
      reach_emptying: assert (pointers_same);
    end
  end
`endif
`endif

endmodule
