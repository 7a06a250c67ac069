// L2 stride and stream prefetcher, one per core
module l2pf #(
  parameter int BANKS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   train_valid,
  input  logic [183:0] train_paddr,
  input  logic [95:0]  train_pc_hash,
  input  logic [39:0]  train_epoch,
  input  logic [19:0]  train_type,
  input  logic         squash_valid,
  input  logic [9:0]   squash_epoch,
  input  logic         retire_valid,
  input  logic [9:0]   retire_epoch,
  output logic         l2req_valid,
  input  logic         l2req_ready,
  output logic [39:0]  l2req_line,
  output logic [9:0]   l2req_epoch,
  input  logic         cfg_in_valid,
  input  logic [63:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [63:0]  cfg_out_data,
  input  logic         cfg_out_ready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Internal reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Ingress and crossbar
  logic [BANKS-1:0]       bank_valid;
  logic [BANKS-1:0][45:0] bank_paddr;
  logic [BANKS-1:0][23:0] bank_pc_hash;
  logic [BANKS-1:0][9:0]  bank_epoch;
  logic [3:0]             lane_valid;
  logic [3:0][45:0]       lane_paddr;
  logic [3:0][9:0]        lane_epoch;
  logic [2:0]             offered_events;
  logic [1:0]             conflict_events;

  l2pf_ingress #(
    .BANKS (BANKS)
  ) u_ingress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .train_valid     (train_valid),
    .train_paddr     (train_paddr),
    .train_pc_hash   (train_pc_hash),
    .train_epoch     (train_epoch),
    .train_type      (train_type),
    .bank_valid      (bank_valid),
    .bank_paddr      (bank_paddr),
    .bank_pc_hash    (bank_pc_hash),
    .bank_epoch      (bank_epoch),
    .lane_valid      (lane_valid),
    .lane_paddr      (lane_paddr),
    .lane_epoch      (lane_epoch),
    .offered_events  (offered_events),
    .conflict_events (conflict_events)
  );

  // Squash and retire distribution
  logic [BANKS-1:0]      bank_kill_valid;
  logic [BANKS-1:0][9:0] bank_kill_epoch;
  logic [BANKS-1:0]      bank_retire_valid;
  logic [BANKS-1:0][9:0] bank_retire_epoch;
  logic                  stream_kill_valid;
  logic [9:0]            stream_kill_epoch;
  logic                  east_kill_valid;
  logic [9:0]            east_kill_epoch;
  logic [8:0]            queue_kill_valid;
  logic [8:0][9:0]       queue_kill_epoch;
  logic                  squash_arrived;

  l2pf_squash #(
    .BANKS (BANKS)
  ) u_squash (
    .clk               (clk),
    .reset_n           (reset_n),
    .squash_valid      (squash_valid),
    .squash_epoch      (squash_epoch),
    .retire_valid      (retire_valid),
    .retire_epoch      (retire_epoch),
    .bank_kill_valid   (bank_kill_valid),
    .bank_kill_epoch   (bank_kill_epoch),
    .bank_retire_valid (bank_retire_valid),
    .bank_retire_epoch (bank_retire_epoch),
    .stream_kill_valid (stream_kill_valid),
    .stream_kill_epoch (stream_kill_epoch),
    .east_kill_valid   (east_kill_valid),
    .east_kill_epoch   (east_kill_epoch),
    .queue_kill_valid  (queue_kill_valid),
    .queue_kill_epoch  (queue_kill_epoch),
    .squash_arrived    (squash_arrived)
  );

  // Settings and sweep from the control unit
  logic       stride_enable;
  logic       stream_enable;
  logic [3:0] stride_distance;
  logic [3:0] stream_distance;
  logic [2:0] stride_threshold;
  logic [1:0] stream_threshold;
  logic       sweep_active;
  logic [6:0] sweep_index;

  // Stride banks
  logic [BANKS-1:0]       bank_candidate_valid;
  logic [BANKS-1:0][39:0] bank_candidate_line;
  logic [BANKS-1:0][9:0]  bank_candidate_epoch;
  logic [BANKS-1:0][1:0]  bank_busy_events;
  logic [BANKS-1:0]       bank_trained_events;
  logic [BANKS-1:0]       bank_candidate_events;
  logic [BANKS-1:0]       bank_overwrite_events;
  logic [BANKS-1:0]       walking;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    l2pf_bank #(
      .BANKS (BANKS)
    ) u_bank (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .record_valid     (bank_valid[b]),
      .record_paddr     (bank_paddr[b]),
      .record_pc_hash   (bank_pc_hash[b]),
      .record_epoch     (bank_epoch[b]),
      .kill_valid       (bank_kill_valid[b]),
      .kill_epoch       (bank_kill_epoch[b]),
      .retire_valid     (bank_retire_valid[b]),
      .retire_epoch     (bank_retire_epoch[b]),
      .sweep_active     (sweep_active),
      .sweep_index      (sweep_index),
      .stride_enable    (stride_enable),
      .stride_threshold (stride_threshold),
      .stride_distance  (stride_distance),
      .candidate_valid  (bank_candidate_valid[b]),
      .candidate_line   (bank_candidate_line[b]),
      .candidate_epoch  (bank_candidate_epoch[b]),
      .busy_events      (bank_busy_events[b]),
      .trained_event    (bank_trained_events[b]),
      .candidate_event  (bank_candidate_events[b]),
      .overwrite_event  (bank_overwrite_events[b]),
      .walking          (walking[b])
    );
  end

  // Stream tracker
  logic [3:0]       stream_candidate_valid;
  logic [3:0][39:0] stream_candidate_line;
  logic [3:0][9:0]  stream_candidate_epoch;
  logic [2:0]       stream_candidate_events;

  l2pf_stream u_stream (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_paddr       (lane_paddr),
    .lane_epoch       (lane_epoch),
    .kill_valid       (stream_kill_valid),
    .kill_epoch       (stream_kill_epoch),
    .sweep_active     (sweep_active),
    .stream_enable    (stream_enable),
    .stream_threshold (stream_threshold),
    .stream_distance  (stream_distance),
    .candidate_valid  (stream_candidate_valid),
    .candidate_line   (stream_candidate_line),
    .candidate_epoch  (stream_candidate_epoch),
    .candidate_events (stream_candidate_events)
  );

  // Merge
  logic [1:0]       pick_valid;
  logic [1:0][39:0] pick_line;
  logic [1:0][9:0]  pick_epoch;
  logic [1:0]       pick_source;
  logic [4:0]       merge_drop_events;
  logic [4:0]       merge_cancel_events;

  l2pf_merge #(
    .BANKS (BANKS)
  ) u_merge (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .bank_candidate_valid   (bank_candidate_valid),
    .bank_candidate_line    (bank_candidate_line),
    .bank_candidate_epoch   (bank_candidate_epoch),
    .stream_candidate_valid (stream_candidate_valid),
    .stream_candidate_line  (stream_candidate_line),
    .stream_candidate_epoch (stream_candidate_epoch),
    .kill_valid             (east_kill_valid),
    .kill_epoch             (east_kill_epoch),
    .pick_valid             (pick_valid),
    .pick_line              (pick_line),
    .pick_epoch             (pick_epoch),
    .pick_source            (pick_source),
    .merge_drop_events      (merge_drop_events),
    .cancel_events          (merge_cancel_events)
  );

  // Filter
  logic [1:0]       enqueue_valid;
  logic [1:0][39:0] enqueue_line;
  logic [1:0][9:0]  enqueue_epoch;
  logic [1:0]       enqueue_source;
  logic [1:0]       enqueue_taken;
  logic [1:0]       filter_hit_events;
  logic [1:0]       enqueue_events;
  logic [1:0]       full_drop_events;
  logic [2:0]       filter_cancel_events;

  l2pf_filter u_filter (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .pick_valid        (pick_valid),
    .pick_line         (pick_line),
    .pick_epoch        (pick_epoch),
    .pick_source       (pick_source),
    .kill_valid        (east_kill_valid),
    .kill_epoch        (east_kill_epoch),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .enqueue_taken     (enqueue_taken),
    .enqueue_valid     (enqueue_valid),
    .enqueue_line      (enqueue_line),
    .enqueue_epoch     (enqueue_epoch),
    .enqueue_source    (enqueue_source),
    .filter_hit_events (filter_hit_events),
    .enqueue_events    (enqueue_events),
    .full_drop_events  (full_drop_events),
    .cancel_events     (filter_cancel_events)
  );

  // Queue and issue
  logic            issued_events;
  logic [7:0][4:0] queue_cancel_events;
  logic [1:0]      request_cancel_events;

  l2pf_queue u_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .enqueue_valid         (enqueue_valid),
    .enqueue_line          (enqueue_line),
    .enqueue_epoch         (enqueue_epoch),
    .enqueue_source        (enqueue_source),
    .enqueue_taken         (enqueue_taken),
    .kill_valid            (queue_kill_valid),
    .kill_epoch            (queue_kill_epoch),
    .l2req_valid           (l2req_valid),
    .l2req_ready           (l2req_ready),
    .l2req_line            (l2req_line),
    .l2req_epoch           (l2req_epoch),
    .issued_events         (issued_events),
    .cancel_events         (queue_cancel_events),
    .request_cancel_events (request_cancel_events)
  );

  // Control, registers and counters
  l2pf_cfg #(
    .BANKS (BANKS)
  ) u_cfg (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .cfg_in_valid            (cfg_in_valid),
    .cfg_in_data             (cfg_in_data),
    .cfg_in_ready            (cfg_in_ready),
    .cfg_out_valid           (cfg_out_valid),
    .cfg_out_data            (cfg_out_data),
    .cfg_out_ready           (cfg_out_ready),
    .offered_events          (offered_events),
    .conflict_events         (conflict_events),
    .bank_busy_events        (bank_busy_events),
    .bank_trained_events     (bank_trained_events),
    .bank_candidate_events   (bank_candidate_events),
    .bank_overwrite_events   (bank_overwrite_events),
    .stream_candidate_events (stream_candidate_events),
    .merge_drop_events       (merge_drop_events),
    .merge_cancel_events     (merge_cancel_events),
    .filter_hit_events       (filter_hit_events),
    .enqueue_events          (enqueue_events),
    .full_drop_events        (full_drop_events),
    .filter_cancel_events    (filter_cancel_events),
    .issued_events           (issued_events),
    .queue_cancel_events     (queue_cancel_events),
    .request_cancel_events   (request_cancel_events),
    .walking                 (walking),
    .squash_arrived          (squash_arrived),
    .stride_enable           (stride_enable),
    .stream_enable           (stream_enable),
    .stride_distance         (stride_distance),
    .stream_distance         (stream_distance),
    .stride_threshold        (stride_threshold),
    .stream_threshold        (stream_threshold),
    .sweep_active            (sweep_active),
    .sweep_index             (sweep_index)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
