`timescale 1ns/1ps
// Self-checking bench of l2pf against the cycle reference model
module l2pf_tb;
  import l2pf_model_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [3:0]   train_valid;
  logic [183:0] train_paddr;
  logic [95:0]  train_pc_hash;
  logic [39:0]  train_epoch;
  logic [19:0]  train_type;
  logic         squash_valid;
  logic [9:0]   squash_epoch;
  logic         retire_valid;
  logic [9:0]   retire_epoch;
  logic         l2req_valid;
  logic         l2req_ready;
  logic [39:0]  l2req_line;
  logic [9:0]   l2req_epoch;
  logic         cfg_in_valid;
  logic [63:0]  cfg_in_data;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [63:0]  cfg_out_data;
  logic         cfg_out_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  l2pf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .train_valid   (train_valid),
    .train_paddr   (train_paddr),
    .train_pc_hash (train_pc_hash),
    .train_epoch   (train_epoch),
    .train_type    (train_type),
    .squash_valid  (squash_valid),
    .squash_epoch  (squash_epoch),
    .retire_valid  (retire_valid),
    .retire_epoch  (retire_epoch),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_line    (l2req_line),
    .l2req_epoch   (l2req_epoch),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_MIX = 2;
  localparam int TRAFFIC_DISTINCT = 3;
  localparam int TRAFFIC_STREAMS = 4;
  localparam int POOL = 128;
  localparam int CURSORS = 8;
  localparam int DISTINCT_PCS = 64;
  localparam int RECENT = 257;

  l2pf_model model;
  bit        running = 1'b0;
  string     test_name;
  int        seed;
  bit        figures;
  bit [63:0] random_state;
  longint    cycle;
  longint    cycle_limit;
  int        since_reset;
  int        errors;
  string     case_name;
  int        case_errors;
  string     break_rule;
  bit        refused;
  int        reset_left;

  // stimulus of the current cycle
  bit        next_rst_n;
  bit        lane_valid [4];
  bit [45:0] lane_address [4];
  bit [23:0] lane_pc [4];
  bit [9:0]  lane_epoch [4];
  int        lane_epoch_full [4];
  bit [4:0]  lane_type [4];
  bit        squash_now;
  int        squash_full;
  bit [9:0]  squash_now_epoch;
  bit        retire_now;
  bit [9:0]  retire_now_epoch;
  bit        l2_ready_now;
  bit        cfg_ready_now;

  // outputs of the current and the previous cycle
  bit        seen_l2_valid;
  bit [39:0] seen_l2_line;
  bit [9:0]  seen_l2_epoch;
  bit        seen_cfg_in_ready;
  bit        seen_cfg_out_valid;
  bit [63:0] seen_cfg_out_data;
  bit        previous_rst_n;
  bit        previous_l2_valid;
  bit        previous_l2_ready;
  bit [39:0] previous_l2_line;
  bit [9:0]  previous_l2_epoch;
  bit        previous_cfg_out_valid;
  bit        previous_cfg_ready;
  bit [63:0] previous_cfg_out_data;

  // ready policies: percent high, and the longest stretch one value is held
  int        l2_ready_percent;
  int        l2_ready_stretch;
  int        l2_ready_left;
  bit        l2_ready_held;
  int        cfg_ready_percent;
  int        cfg_ready_stretch;
  int        cfg_ready_left;
  bit        cfg_ready_held;

  // squashes seen at the ports
  bit        squash_ring [8];
  bit [9:0]  squash_ring_epoch [8];
  longint    recent_squash_cycle [$];
  bit [9:0]  recent_squash_epoch [$];
  int        squash_worst;

  // control channel
  bit [63:0] send_queue [$];
  int        send_ids [$];
  bit        presenting;
  int        cfg_gap_percent;
  bit [63:0] wait_data [$];
  int        wait_ids [$];
  longint    wait_accepted [$];
  bit [63:0] reply_of [int];
  longint    reply_cycle_of [int];
  bit        done_of [int];
  int        next_id;
  int        reply_id;
  bit        reply_shown;
  bit        cfg_clean;
  int        background_reads;

  // transfers
  longint    sent_at [bit [39:0]];
  bit        distinct_section;
  bit        sent_in_section [bit [39:0]];
  int        section_transfers;

  // core side
  int        traffic;
  int        epoch_now;
  int        retired;
  int        retire_lag;
  longint    retire_start;
  int        epoch_step_percent;
  int        epoch_at [1024];
  int        oldest_at [RECENT];
  int        last_record_epoch;
  int        retire_before;
  bit        retire_seen;
  longint    last_squash_cycle;
  int        last_squash_epoch;
  bit [23:0] pool_pc [POOL];
  bit [45:0] pool_address [POOL];
  bit [12:0] pool_stride [POOL];
  bit [33:0] cursor_page [CURSORS];
  int        cursor_line [CURSORS];
  bit        cursor_up [CURSORS];
  bit [23:0] distinct_pc [DISTINCT_PCS];
  bit [33:0] distinct_page [DISTINCT_PCS];
  int        distinct_line [DISTINCT_PCS];
  bit [33:0] fresh_page;
  int        distinct_turn;
  int        stream_pages;
  bit [33:0] stream_page_base;

  // random numbers
  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit [23:0] pc_of(int bank, int index, int tag);
    return {13'(tag), 7'(index), 4'(bank)};
  endfunction

  // errors
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("MISMATCH cycle %0d (after reset %0d): %s", cycle, since_reset, text);
  endfunction

  // A stimulus that breaks a guarantee of the core ends the run, since the block owes nothing then.
  function automatic void refuse(string text);
    if (refused) return;
    refused = 1;
    $display("STIMULUS cycle %0d (after reset %0d): %s", cycle, since_reset, text);
    $display("BENCH FAIL: the stimulus breaks a guarantee of the core");
    $finish;
  endfunction

  // directed cases
  function automatic void case_begin(string name);
    case_name = name;
    case_errors = errors;
  endfunction

  function automatic void case_end(string what);
    $display("CASE %s %s: %s", case_name, errors == case_errors ? "pass" : "fail", what);
  endfunction

  function automatic bit policy(int percent, int stretch, ref int left, ref bit held);
    if (stretch <= 1) return random_below(100) < percent;
    if (left == 0) begin
      held = random_below(100) < percent;
      left = 1 + random_below(stretch);
    end
    left--;
    return held;
  endfunction

  // control commands
  function automatic int cfg_send(bit [1:0] opcode, bit [11:0] address, bit [31:0] data);
    int id;
    id = next_id;
    next_id++;
    send_queue.push_back({opcode, 6'(random64()), 8'(id), 4'(random64()), address, data});
    send_ids.push_back(id);
    return id;
  endfunction

  task automatic cfg_wait(int id);
    while (!done_of.exists(id)) tick();
  endtask

  task automatic cfg_read(bit [11:0] address, output bit [31:0] value);
    int id;
    id = cfg_send(0, address, 0);
    cfg_wait(id);
    value = reply_of[id][31:0];
  endtask

  task automatic cfg_write(bit [11:0] address, bit [31:0] value);
    int id;
    id = cfg_send(1, address, value);
    cfg_wait(id);
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] value);
    bit [31:0] seen;
    cfg_read(address, seen);
    if (seen != value) fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, seen, value));
  endtask

  task automatic expect_error(bit [1:0] opcode, bit [11:0] address, bit [31:0] data);
    int id;
    id = cfg_send(opcode, address, data);
    cfg_wait(id);
    if (reply_of[id][63:62] != 2'd1 || reply_of[id][31:0] != 0)
      fail($sformatf("command %0d at 0x%03h gave 0x%016h, expected an error", opcode, address, reply_of[id]));
  endtask

  task automatic cfg_drain();
    while (send_queue.size() != 0 || wait_ids.size() != 0) tick();
  endtask

  // core-side helpers
  function automatic void put(int lane, bit [45:0] address, bit [23:0] pc, bit [4:0] kind = 0);
    lane_valid[lane] = 1;
    lane_address[lane] = address;
    lane_pc[lane] = pc;
    lane_epoch[lane] = epoch_now[9:0];
    lane_epoch_full[lane] = epoch_now;
    lane_type[lane] = kind;
  endfunction

  function automatic void squash(int epoch);
    squash_full = epoch;
    squash_now = 1;
    squash_now_epoch = epoch[9:0];
    epoch_now = epoch;
    for (int i = 0; i < 4; i++) begin
      lane_epoch[i] = epoch[9:0];
      lane_epoch_full[i] = epoch;
    end
    for (int c = 0; c < 1024; c++) begin
      if (epoch_at[c] > epoch) epoch_at[c] = epoch;
    end
  endfunction

  function automatic void retire(int epoch);
    retire_now = 1;
    retire_now_epoch = epoch[9:0];
    retired = epoch;
  endfunction

  function automatic void advance_epoch();
    if (random_below(100) < epoch_step_percent && epoch_now - retired < 480) epoch_now++;
  endfunction

  function automatic bit [4:0] training_kind();
    return 5'(random_below(3));
  endfunction

  function automatic bit [4:0] mixed_kind();
    if (random_below(100) < 85) return 5'(random_below(3));
    return 5'(3 + random_below(29));
  endfunction

  function automatic void pool_record(int lane, bit [4:0] kind);
    int j;
    j = random_below(POOL);
    pool_address[j] = pool_address[j] + {{33{pool_stride[j][12]}}, pool_stride[j]};
    advance_epoch();
    put(lane, pool_address[j], pool_pc[j], kind);
  endfunction

  function automatic void random_record(int lane, bit [4:0] kind);
    advance_epoch();
    put(lane, 46'(random64()), 24'(random64()), kind);
  endfunction

  function automatic void cursor_record(int lane, bit [4:0] kind);
    int c;
    c = random_below(CURSORS);
    if (random_below(100) < 4 || cursor_line[c] < 0 || cursor_line[c] > 63) begin
      cursor_page[c] = 34'(random64());
      cursor_line[c] = random_below(64);
      cursor_up[c] = random_below(2);
    end
    advance_epoch();
    put(lane, {cursor_page[c], 6'(cursor_line[c]), 6'(random64())}, 24'(random64()), kind);
    cursor_line[c] += cursor_up[c] ? 1 : -1;
  endfunction

  function automatic void generate_traffic();
    case (traffic)
      TRAFFIC_WORKLOAD: begin
        for (int i = 0; i < 4; i++) begin
          if (random_below(2) == 0) pool_record(i, training_kind());
          else random_record(i, training_kind());
        end
      end
      TRAFFIC_MIX: begin
        for (int i = 0; i < 4; i++) begin
          int choice;
          choice = random_below(100);
          if (choice < 40) pool_record(i, mixed_kind());
          else if (choice < 65) cursor_record(i, mixed_kind());
          else if (choice < 90) random_record(i, mixed_kind());
        end
      end
      TRAFFIC_DISTINCT: begin
        for (int i = 0; i < 4; i++) begin
          int j;
          j = (4 * distinct_turn + i) % DISTINCT_PCS;
          advance_epoch();
          put(i, {distinct_page[j], 6'(distinct_line[j]), 6'd0}, distinct_pc[j], training_kind());
          distinct_line[j]++;
          if (distinct_line[j] == 64) begin
            distinct_line[j] = 0;
            distinct_page[j] = fresh_page;
            fresh_page++;
          end
        end
        distinct_turn++;
      end
      TRAFFIC_STREAMS: begin
        for (int i = 0; i < 4; i++) begin
          int c;
          c = random_below(CURSORS);
          if (random_below(100) < 10) begin
            cursor_page[c] = stream_page_base + 34'(random_below(stream_pages));
            cursor_line[c] = random_below(64);
            cursor_up[c] = random_below(2);
          end
          if (cursor_line[c] < 0) cursor_line[c] = 0;
          if (cursor_line[c] > 63) cursor_line[c] = 63;
          advance_epoch();
          put(i, {cursor_page[c], 6'(cursor_line[c]), 6'(random64())}, 24'(random64()), mixed_kind());
          if (random_below(100) < 85) cursor_line[c] += cursor_up[c] ? 1 : -1;
          else cursor_line[c] += random_below(5) - 2;
        end
      end
      default: ;
    endcase
  endfunction

  // outputs of the current cycle against the model and the protocol
  function automatic void check_outputs();
    bit quiet;
    quiet = !previous_rst_n;

    if (seen_l2_valid != model.out_stage.valid) begin
      fail($sformatf("l2req_valid %0d, expected %0d (line 0x%010h epoch %0d)", seen_l2_valid,
                     model.out_stage.valid, model.out_stage.line, model.out_stage.epoch));
    end else if (seen_l2_valid && (seen_l2_line != model.out_stage.line || seen_l2_epoch != model.out_stage.epoch)) begin
      fail($sformatf("l2req line 0x%010h epoch %0d, expected line 0x%010h epoch %0d", seen_l2_line, seen_l2_epoch,
                     model.out_stage.line, model.out_stage.epoch));
    end

    if (quiet && (seen_l2_valid || seen_cfg_out_valid || seen_cfg_in_ready)) begin
      fail($sformatf("outputs not quiet in reset: l2req_valid %0d cfg_out_valid %0d cfg_in_ready %0d",
                     seen_l2_valid, seen_cfg_out_valid, seen_cfg_in_ready));
    end

    // held request
    if (previous_rst_n && previous_l2_valid && !previous_l2_ready) begin
      if (!(seen_l2_valid && seen_l2_line == previous_l2_line && seen_l2_epoch == previous_l2_epoch)) begin
        int h;
        h = int'((cycle - 3) % 8);
        if (!(squash_ring[h] && younger(previous_l2_epoch, squash_ring_epoch[h])))
          fail("l2req changed while held without a squash");
      end
    end

    // squash figure
    while (recent_squash_cycle.size() != 0 && cycle - recent_squash_cycle[0] > 7) begin
      void'(recent_squash_cycle.pop_front());
      void'(recent_squash_epoch.pop_front());
    end
    foreach (recent_squash_cycle[k]) begin
      if (seen_l2_valid && younger(seen_l2_epoch, recent_squash_epoch[k]) && cycle - recent_squash_cycle[k] > squash_worst)
        squash_worst = int'(cycle - recent_squash_cycle[k]);
    end

    // replies
    reply_shown = 0;
    if (previous_rst_n && previous_cfg_out_valid && !previous_cfg_ready) begin
      if (!seen_cfg_out_valid || seen_cfg_out_data != previous_cfg_out_data) fail("cfg_out changed while held");
      reply_shown = seen_cfg_out_valid;
    end else if (seen_cfg_out_valid && !quiet) begin
      if (wait_ids.size() == 0) begin
        fail($sformatf("reply 0x%016h without a command", seen_cfg_out_data));
      end else begin
        bit [63:0] command;
        bit [63:0] expected;
        longint    accepted;
        command = wait_data.pop_front();
        reply_id = wait_ids.pop_front();
        accepted = wait_accepted.pop_front();
        if (cycle < accepted + 2) fail($sformatf("reply %0d cycles after its command", cycle - accepted));
        if (cfg_clean && cycle != accepted + 2) fail($sformatf("reply %0d cycles after its command with cfg_out_ready high", cycle - accepted));
        expected = model.command(command);
        if (seen_cfg_out_data != expected)
          fail($sformatf("reply 0x%016h to command 0x%016h, expected 0x%016h", seen_cfg_out_data, command, expected));
        reply_of[reply_id] = seen_cfg_out_data;
        reply_cycle_of[reply_id] = cycle;
        reply_shown = 1;
      end
    end
    // The reply cycle is fixed only while cfg_out_ready has stayed high since reset.
    if (cfg_clean && since_reset >= 1 && previous_rst_n) begin
      if (!seen_cfg_in_ready) fail("cfg_in_ready low with cfg_out_ready held high");
      if (wait_ids.size() != 0 && wait_accepted[0] + 2 <= cycle) fail("reply missing two cycles after its command");
    end
  endfunction

  function automatic void begin_cycle();
    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, test_name);
      $finish;
    end
    seen_l2_valid = l2req_valid;
    seen_l2_line = l2req_line;
    seen_l2_epoch = l2req_epoch;
    seen_cfg_in_ready = cfg_in_ready;
    seen_cfg_out_valid = cfg_out_valid;
    seen_cfg_out_data = cfg_out_data;
    if (model.started) check_outputs();

    // default stimulus
    next_rst_n = 1;
    if (reset_left > 0) begin
      next_rst_n = 0;
      reset_left--;
    end
    for (int i = 0; i < 4; i++) begin
      lane_valid[i] = 0;
      lane_address[i] = 0;
      lane_pc[i] = 0;
      lane_epoch[i] = 0;
      lane_type[i] = 0;
    end
    squash_now = 0;
    squash_now_epoch = 0;
    retire_now = 0;
    retire_now_epoch = 0;
    l2_ready_now = policy(l2_ready_percent, l2_ready_stretch, l2_ready_left, l2_ready_held);
    cfg_ready_now = policy(cfg_ready_percent, cfg_ready_stretch, cfg_ready_left, cfg_ready_held);
    if (traffic != TRAFFIC_NONE) generate_traffic();
    if (retire_lag > 0 && cycle - retire_start > retire_lag) begin
      int epoch;
      epoch = epoch_at[int'((cycle - retire_lag) % 1024)];
      if (epoch > retired) retire(epoch);
    end
    if (background_reads == 1 && send_queue.size() < 2) begin
      void'(cfg_send(random_below(100) < 3 ? 2'(2 + random_below(2)) : 2'd0, random_register(), 32'(random64())));
    end
    if (background_reads == 2 && send_queue.size() < 2) begin
      void'(cfg_send(0, random_below(2) == 0 ? ADDRESS_STATUS : 12'(ADDRESS_RESTORE_LAST + 4 * random_below(2)), 0));
    end
  endfunction

  function automatic bit [11:0] random_register();
    int pick;
    pick = random_below(22);
    if (pick < 12) return ADDRESS_COUNTERS + 12'(4 * pick);
    if (pick < 20) return 12'(4 * (pick - 12));
    return pick == 20 ? ADDRESS_STATUS : 12'(ADDRESS_RESTORE_LAST + 4 * random_below(2));
  endfunction

  function automatic void finish_cycle();
    bit accepted;
    bit [183:0] paddr;
    bit [95:0]  pc;
    bit [39:0]  epochs;
    bit [19:0]  kinds;
    bit [3:0]   valids;

    if (!presenting && send_queue.size() != 0 && random_below(100) >= cfg_gap_percent) presenting = 1;
    accepted = presenting && seen_cfg_in_ready;

    for (int i = 0; i < 4; i++) begin
      valids[i] = lane_valid[i];
      paddr[46*i +: 46] = lane_address[i];
      pc[24*i +: 24] = lane_pc[i];
      epochs[10*i +: 10] = lane_epoch[i];
      kinds[5*i +: 5] = lane_type[i];
    end
    rst_n = next_rst_n;
    train_valid = valids;
    train_paddr = paddr;
    train_pc_hash = pc;
    train_epoch = epochs;
    train_type = kinds;
    squash_valid = squash_now;
    squash_epoch = squash_now_epoch;
    retire_valid = retire_now;
    retire_epoch = retire_now_epoch;
    l2req_ready = l2_ready_now;
    cfg_in_valid = presenting;
    cfg_in_data = presenting ? send_queue[0] : 64'(random64());
    cfg_out_ready = cfg_ready_now;
    scan_en = 0;
    scan_in = 0;

    // control channel bookkeeping
    if (seen_cfg_out_valid && cfg_ready_now && reply_shown) done_of[reply_id] = 1;
    if (accepted) begin
      bit [63:0] command;
      int id;
      command = send_queue.pop_front();
      id = send_ids.pop_front();
      presenting = 0;
      if (next_rst_n) begin
        wait_data.push_back(command);
        wait_ids.push_back(id);
        wait_accepted.push_back(cycle);
        if (wait_ids.size() > 3) fail($sformatf("%0d commands accepted without a reply taken", wait_ids.size()));
      end else begin
        done_of[id] = 1;
        reply_of[id] = '1;
      end
    end
    if (!next_rst_n) begin
      while (wait_ids.size() != 0) begin
        int id;
        id = wait_ids.pop_front();
        void'(wait_data.pop_front());
        void'(wait_accepted.pop_front());
        done_of[id] = 1;
        reply_of[id] = '1;
      end
    end

    // transfers
    if (model.trace && seen_l2_valid) $display("bench %0d: l2req 0x%010h epoch %0d ready %0d", cycle, seen_l2_line, seen_l2_epoch, l2_ready_now);
    if (model.started && seen_l2_valid && l2_ready_now) begin
      sent_at[seen_l2_line] = cycle;
      if (distinct_section) begin
        if (sent_in_section.exists(seen_l2_line)) fail($sformatf("line 0x%010h sent twice", seen_l2_line));
        sent_in_section[seen_l2_line] = 1;
        section_transfers++;
      end
    end
    if (distinct_section && !(seen_l2_valid && l2_ready_now)) fail("no transfer in a cycle of the steady section");

    // squashes at the port
    squash_ring[int'(cycle % 8)] = squash_now && next_rst_n;
    squash_ring_epoch[int'(cycle % 8)] = squash_now_epoch;
    if (!next_rst_n) begin
      for (int k = 0; k < 8; k++) squash_ring[k] = 0;
    end
    if (squash_now && next_rst_n) begin
      recent_squash_cycle.push_back(cycle);
      recent_squash_epoch.push_back(squash_now_epoch);
    end

    // the core's guarantees
    if (!next_rst_n) begin
      last_record_epoch = -1;
      last_squash_cycle = -1000;
      retire_seen = 0;
      for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
    end else begin
      int oldest;
      if (retire_now && retire_seen && (retired < retire_before || retired - retire_before > 511))
        refuse($sformatf("retire %0d outside the window after the retire %0d", retired, retire_before));
      if (squash_now) begin
        if (squash_full < retired || squash_full - retired > 511)
          refuse($sformatf("squash %0d outside the window after the retire %0d", squash_full, retired));
        last_record_epoch = squash_full;
      end
      oldest = 32'h7FFF_FFFF;
      for (int i = 0; i < 4; i++) begin
        if (!lane_valid[i]) continue;
        if (lane_epoch_full[i] < last_record_epoch)
          refuse($sformatf("lane %0d epoch %0d before the epoch %0d that came first", i, lane_epoch_full[i],
                           last_record_epoch));
        if (lane_epoch_full[i] < retired || lane_epoch_full[i] - retired > 511)
          refuse($sformatf("lane %0d epoch %0d outside the window after the retire %0d", i, lane_epoch_full[i],
                           retired));
        last_record_epoch = lane_epoch_full[i];
        if (lane_epoch_full[i] < oldest) oldest = lane_epoch_full[i];
      end
      oldest_at[int'(cycle % RECENT)] = oldest;
      foreach (oldest_at[c]) begin
        if (squash_now && squash_full - oldest_at[c] >= 512)
          refuse($sformatf("squash %0d is 512 or more after the record %0d of the last 256 cycles", squash_full,
                           oldest_at[c]));
        if (retire_now && retired - oldest_at[c] >= 512)
          refuse($sformatf("retire %0d is 512 or more after the record %0d of the last 256 cycles", retired,
                           oldest_at[c]));
      end
      if (retire_now && cycle - last_squash_cycle <= 40 && retired > last_squash_epoch)
        refuse($sformatf("retire %0d younger than the squash %0d presented %0d cycles before", retired,
                         last_squash_epoch, cycle - last_squash_cycle));
      if (squash_now) begin
        last_squash_cycle = cycle;
        last_squash_epoch = squash_full;
      end
      if (retire_now) retire_seen = 1;
    end
    retire_before = retired;

    model.step(next_rst_n, valids, paddr, pc, epochs, kinds, squash_now, squash_now_epoch, retire_now,
               retire_now_epoch, l2_ready_now);

    epoch_at[int'(cycle % 1024)] = epoch_now;
    previous_rst_n = next_rst_n;
    previous_l2_valid = seen_l2_valid;
    previous_l2_ready = l2_ready_now;
    previous_l2_line = seen_l2_line;
    previous_l2_epoch = seen_l2_epoch;
    previous_cfg_out_valid = seen_cfg_out_valid;
    previous_cfg_ready = cfg_ready_now;
    previous_cfg_out_data = seen_cfg_out_data;
    if (!next_rst_n) begin
      cfg_clean = 1;
      since_reset = 0;
    end else begin
      if (!cfg_ready_now) cfg_clean = 0;
      since_reset++;
    end
  endfunction

  // Each cycle begins at the falling edge, where the outputs are checked and the default stimulus is set.
  // The scenario then adjusts the stimulus, and a quarter period later it is driven and the model steps.
  always @(negedge clk) begin
    if (running && model != null) begin_cycle();
  end

  always @(negedge clk) begin
    if (running && model != null) begin
      #(period_ns / 4.0);
      finish_cycle();
    end
  end

  task automatic tick();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic reset_for(int cycles);
    reset_left = cycles;
    next_rst_n = 0;
    reset_left--;
    idle(cycles);
    retired = epoch_now;
    retire_start = cycle;
    for (int c = 0; c < 1024; c++) epoch_at[c] = epoch_now;
    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
  endtask

  task automatic wait_sweep();
    bit [31:0] status;
    status = 1;
    while (status[0]) cfg_read(ADDRESS_STATUS, status);
    while (since_reset <= SWEEP_CYCLES + 2) tick();
  endtask

  task automatic start_run();
    epoch_now = 50;
    reset_for(6);
    wait_sweep();
  endtask

  task automatic read_counters();
    bit [31:0] value;
    for (int i = 0; i < COUNTERS; i++) cfg_read(ADDRESS_COUNTERS + 12'(4 * i), value);
  endtask

  task automatic quiet_down(int cycles);
    traffic = TRAFFIC_NONE;
    l2_ready_percent = 100;
    l2_ready_stretch = 0;
    idle(cycles);
  endtask

  task automatic expect_sent(bit [39:0] line, longint after, string what);
    if (!sent_at.exists(line) || sent_at[line] < after) fail($sformatf("line 0x%010h (%s) was not sent", line, what));
  endtask

  task automatic expect_not_sent(bit [39:0] line, longint after, string what);
    if (sent_at.exists(line) && sent_at[line] >= after) fail($sformatf("line 0x%010h (%s) was sent", line, what));
  endtask

  // 1. sustained workload
  task automatic run_workload();
    bit [31:0] offered0;
    bit [31:0] trained0;
    bit [31:0] offered1;
    bit [31:0] trained1;
    int        tenths;
    start_run();
    case_begin("R12");
    expect_read(ADDRESS_STATUS, 32'h0);
    cfg_read(ADDRESS_COUNTERS + 4 * OFFERED, offered0);
    cfg_read(ADDRESS_COUNTERS + 4 * TRAINED, trained0);
    if (since_reset <= SWEEP_CYCLES + 2) fail("counter snapshot taken before the sweep ended");
    traffic = TRAFFIC_WORKLOAD;
    epoch_step_percent = 25;
    retire_lag = 150;
    retire_start = cycle;
    l2_ready_percent = 90;
    idle(3000);
    quiet_down(30);
    cfg_read(ADDRESS_COUNTERS + 4 * OFFERED, offered1);
    cfg_read(ADDRESS_COUNTERS + 4 * TRAINED, trained1);
    read_counters();
    if (offered1 == offered0) begin
      fail("no record offered");
    end else begin
      tenths = int'((64'(trained1 - trained0) * 1000 + 64'(offered1 - offered0) / 2) / 64'(offered1 - offered0));
      $display("training rate %0d.%0d%%", tenths / 10, tenths % 10);
      case_end("training rate measured between two counter snapshots taken after the sweep");
      if (figures) $display("FIGURE train_pct %0d.%0d", tenths / 10, tenths % 10);
    end
  endtask

  // 2. squashes in every stage, full logs and the double squash
  task automatic run_squash();
    bit [23:0] pc_p;
    bit [45:0] base;
    bit [45:0] resumed;
    bit [31:0] value;
    longint    mark;
    int        low;
    bit        held;
    int        withdrawals;
    int        transfers;
    int        restores;
    string     stages [10];
    longint    start;
    int        probe_id [7];
    int        probe_cycle [7] = '{2, 3, 4, 34, 35, 36, 37};
    bit [11:0] probe_address [7] = '{ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_STATUS,
                                     ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_RESTORE_LAST};
    bit [31:0] probe_value [7] = '{0, 2, 2, 2, 2, 0, 35};
    int        cancels [string];
    start_run();

    // double squash: epochs 90, 95, 105 and 110 in bank 5
    case_begin("R9");
    pc_p = pc_of(5, 17, 13'h0A5);
    base = {34'h0_1234_5678, 12'h000};
    retire(50);
    tick();
    for (int k = 0; k < 10; k++) begin
      epoch_now = 60 + k;
      put(0, base + 46'(64 * k), pc_p);
      tick();
    end
    epoch_now = 90;
    put(0, base + 46'd640, pc_p);
    tick();
    epoch_now = 95;
    put(0, base + 46'd1664, pc_p);
    tick();
    epoch_now = 105;
    put(0, 46'(random64()), pc_of(5, 40, 13'h111));
    tick();
    epoch_now = 110;
    put(0, 46'(random64()), pc_of(5, 41, 13'h222));
    tick();
    idle(6);
    restores = model.restores;
    squash(100);
    idle(3);

    // The walk examines 110, 105 and then 95 in the compare cycle of this second squash.
    squash(92);
    idle(10);
    if (model.restores - restores != 3) fail($sformatf("%0d records undone by the double squash, expected 3",
                                                       model.restores - restores));
    epoch_now = 96;
    resumed = base + 46'd2048;
    put(0, resumed, pc_p);
    idle(3);
    mark = cycle;
    put(0, resumed + 46'd64, pc_p);
    idle(25);
    expect_sent(46'(resumed + 46'd320) >> 6, mark, "stride restored by the second squash");
    cfg_read(ADDRESS_RESTORE_LAST, value);
    $display("restore after the double squash: %0d cycles", value);
    if (value != 4) fail($sformatf("RESTORE_LAST %0d after the double squash, expected 4", value));
    case_end("records 90, 95, 105 and 110, squash at 100, then at 92 as the walk reaches 95");

    // a second squash younger than the walk's epoch leaves the walk as it is
    retire(epoch_now);
    idle(80);
    begin
      int epoch;
      epoch = epoch_now;
      for (int k = 0; k < 12; k++) begin
        epoch_now = epoch + 1 + k;
        put(0, 46'(random64()), pc_of(11, random_below(128), random_below(8192)));
        tick();
      end
      idle(4);
      squash(epoch + 2);
      idle(4);
      squash(epoch + 6);
      idle(30);
    end

    // full log: 40 younger records in bank 9
    retire(epoch_now);
    idle(80);
    begin
      int epoch;
      epoch = epoch_now;
      for (int k = 0; k < 40; k++) begin
        epoch_now = epoch + 1 + k;
        put(k % 4, 46'(random64()), pc_of(9, random_below(128), random_below(8192)));
        tick();
      end
      idle(4);
      case_begin("W1");
      cfg_gap_percent = 0;
      squash(epoch);
      start = cycle;
      foreach (probe_cycle[k]) begin
        while (cycle < start + probe_cycle[k] - 1) tick();
        probe_id[k] = cfg_send(0, probe_address[k], 0);
      end
      idle(12);
      foreach (probe_cycle[k]) begin
        if (reply_cycle_of[probe_id[k]] != start + probe_cycle[k] + 1)
          fail($sformatf("read for cycle s+%0d replied to in cycle s+%0d", probe_cycle[k],
                         reply_cycle_of[probe_id[k]] - start));
        else if (reply_of[probe_id[k]][31:0] != probe_value[k])
          fail($sformatf("register 0x%03h read 0x%0h in cycle s+%0d, expected 0x%0h", probe_address[k],
                         reply_of[probe_id[k]][31:0], probe_cycle[k], probe_value[k]));
      end
      cfg_gap_percent = 10;
    end
    cfg_read(ADDRESS_RESTORE_LAST, value);
    if (value != 35) fail($sformatf("restore of a full log took %0d cycles, expected 35", value));
    case_end("STATUS and RESTORE_LAST around the walk of a full log");

    // A held younger request is withdrawn while R holds an older one, which then loads into L. In the last
    // two rounds l2req_ready rises in the compare cycle, so the younger request goes out instead.
    case_begin("R6");
    cancels = model.stage_cancels;
    withdrawals = 0;
    transfers = 0;
    for (int round = 0; round < 6; round++) begin
      bit [23:0] pc_w;
      bit [45:0] w;
      bit [33:0] page;
      int        first;
      int        delay;
      longint    start;
      delay = round < 4 ? round : 3;
      pc_w = pc_of(6, 70 + round, 13'h0777);
      w = {34'h3_0000_0200 + 34'(round), 12'h000};
      page = 34'h3_0000_0300 + 34'(round);
      for (int k = 0; k < 4; k++) begin
        epoch_now++;
        put(0, w + 46'(128 * k), pc_w);
        put(1, {page, 6'(10 + k), 6'd0}, pc_of(12, 3, round));
        tick();
      end
      quiet_down(20);
      first = epoch_now;
      l2_ready_percent = 0;
      epoch_now = first + 1;
      put(0, w + 46'd512, pc_w);
      start = cycle;
      tick();
      epoch_now = first + 2;
      put(0, {page, 6'd14, 6'd0}, pc_of(13, 4, round));
      tick();
      while (cycle < start + 8 + delay) tick();
      squash(first + 1);
      while (cycle < start + 10 + delay) tick();
      held = seen_l2_valid && younger(seen_l2_epoch, 10'(first + 1));
      if (round >= 4) l2_ready_now = 1;
      tick();
      if (held && round >= 4) begin
        transfers++;
      end else if (held) begin
        withdrawals++;
        if (seen_l2_valid) fail("withdrawn request still offered in s+3");
        tick();
      end
      if (!(seen_l2_valid && seen_l2_line == 46'(w + 46'd1024) >> 6))
        fail("the older request in R did not follow the younger one");
      idle(4);
      quiet_down(20);
    end

    // a younger stride candidate met by the compare in each stage from B3 to L, with l2req_ready high
    for (int stage = 0; stage < 7; stage++) begin
      bit [23:0] pc_c;
      bit [45:0] c;
      int        first;
      longint    start;
      pc_c = pc_of(8, 80 + stage, 13'h0888);
      c = {34'h3_0000_0400 + 34'(stage), 12'h000};
      for (int k = 0; k < 4; k++) begin
        epoch_now++;
        put(0, c + 46'(128 * k), pc_c);
        idle(3);
      end
      quiet_down(20);
      first = epoch_now;
      epoch_now = first + 1;
      put(0, c + 46'd512, pc_c);
      start = cycle;
      while (cycle < start + 2 + stage) tick();
      squash(first);
      quiet_down(20);
    end

    // squashes with candidates in every stage
    traffic = TRAFFIC_MIX;
    epoch_step_percent = 30;
    retire_lag = 150;
    retire_start = cycle;
    l2_ready_percent = 85;
    background_reads = 2;
    cfg_gap_percent = 0;
    for (int round = 0; round < 24; round++) begin
      int back;
      low = round % 2;
      idle(30 + random_below(40));
      if (low) begin
        l2_ready_percent = 0;
        idle(20 + random_below(10));
      end
      back = 1 + random_below(16);
      squash(epoch_now - back < retired ? retired : epoch_now - back);

      // Records of the squash cycle may carry a younger epoch, and the compare then hides them from the tracker.
      if (round % 4 >= 2) begin
        epoch_now++;
        for (int i = 0; i < 4; i++) begin
          lane_epoch[i] = epoch_now[9:0];
          lane_epoch_full[i] = epoch_now;
        end
      end
      idle(low ? 6 : 1);
      l2_ready_percent = 85;
    end
    background_reads = 0;
    cfg_gap_percent = 10;
    quiet_down(60);
    read_counters();
    if (withdrawals == 0) fail("no held request was withdrawn");
    if (transfers == 0) fail("no younger request was transferred in its compare cycle");
    stages = '{"S", "B3", "M bank", "M stream", "F1", "F2", "queue", "R", "L", "L sent"};
    foreach (stages[k]) begin
      if (!model.stage_cancels.exists(stages[k])
          || (cancels.exists(stages[k]) && cancels[stages[k]] == model.stage_cancels[stages[k]]))
        fail($sformatf("no candidate cancelled in stage %s", stages[k]));
    end
    case_end("squashes with candidates in every stage and l2req_ready high and low");
    cfg_read(ADDRESS_RESTORE_MAX, value);
    $display("squash %0d cycles, restore %0d cycles at most", squash_worst, value);
    if (figures) begin
      $display("FIGURE squash_cycles %0d", squash_worst);
      $display("FIGURE restore_cycles %0d", value);
    end
  endtask

  // 3. reset in mid-traffic
  task automatic run_reset();
    bit [31:0] value;
    bit        fired;
    int        id;
    start_run();
    cfg_write(ADDRESS_CTRL, 32'h1);
    cfg_write(ADDRESS_DISTANCE, 32'h503);
    cfg_write(ADDRESS_THRESHOLD, 32'h103);
    traffic = TRAFFIC_MIX;
    epoch_step_percent = 30;
    retire_lag = 140;
    retire_start = cycle;
    l2_ready_percent = 70;
    idle(200);
    squash(epoch_now - 5);
    idle(150);

    // reset with a command and a transfer in its first cycle
    case_begin("R7");
    fired = 0;
    background_reads = 1;
    cfg_gap_percent = 0;
    while (!fired) begin
      if (seen_l2_valid && seen_cfg_in_ready && send_queue.size() != 0 && cycle > 400) begin
        next_rst_n = 0;
        reset_left = 4;
        l2_ready_now = 1;
        presenting = 1;
        fired = 1;
        background_reads = 0;
      end
      tick();
    end
    while (send_queue.size() != 0) begin
      void'(send_queue.pop_front());
      done_of[send_ids.pop_front()] = 1;
    end
    presenting = 0;
    traffic = TRAFFIC_NONE;
    retire_lag = 0;
    while (reset_left > 0 || !next_rst_n) tick();

    // cycle 0: records, squash and retire
    epoch_now = 300;
    retired = 290;
    for (int c = 0; c < 1024; c++) epoch_at[c] = epoch_now;
    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
    for (int i = 0; i < 4; i++) put(i, 46'(random64()), pc_of(i, random_below(128), random_below(8192)), training_kind());
    squash(296);
    retire(290);
    for (int i = 0; i < 4; i++) begin
      lane_epoch[i] = 10'd300;
      lane_epoch_full[i] = 300;
    end
    epoch_now = 300;
    cfg_gap_percent = 0;
    tick();

    // cycle 1: the command is presented and must be taken
    id = cfg_send(0, ADDRESS_ID, 0);
    if (since_reset != 1 || !seen_cfg_in_ready) fail("command not taken in cycle 1 after reset");
    cfg_wait(id);
    if (reply_of[id][31:0] != ID_VALUE) fail("ID read after reset");
    expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
    expect_read(ADDRESS_CTRL, 32'h3);
    expect_read(ADDRESS_DISTANCE, 32'h204);
    expect_read(ADDRESS_THRESHOLD, 32'h202);
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_read(ADDRESS_COUNTERS + 4 * ISSUED, 0);
    expect_read(ADDRESS_COUNTERS + 4 * ENQUEUED, 0);
    expect_read(ADDRESS_COUNTERS + 4 * OVERWRITE, 0);
    expect_read(ADDRESS_COUNTERS + 4 * OFFERED, 4);
    case_end("command and transfer in the cycle rst_n falls, records in cycle 0 and a command in cycle 1");
    read_counters();
    cfg_read(ADDRESS_RESTORE_LAST, value);
    cfg_read(ADDRESS_RESTORE_MAX, value);
    wait_sweep();
    expect_read(ADDRESS_STATUS, 32'h0);

    // traffic after reset, then a single-cycle reset
    traffic = TRAFFIC_MIX;
    retire_lag = 140;
    retire_start = cycle;
    l2_ready_percent = 80;
    idle(400);
    next_rst_n = 0;
    tick();
    traffic = TRAFFIC_NONE;
    retire_lag = 0;
    retired = epoch_now;
    for (int c = 0; c < 1024; c++) epoch_at[c] = epoch_now;
    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
    wait_sweep();
    read_counters();
    traffic = TRAFFIC_MIX;
    retire_lag = 140;
    retire_start = cycle;
    idle(300);
    quiet_down(30);
    read_counters();
  endtask

  // 4. backpressure on both outputs, then a steady section
  task automatic run_backpressure();
    start_run();
    traffic = TRAFFIC_MIX;
    epoch_step_percent = 30;
    retire_lag = 150;
    retire_start = cycle;
    l2_ready_percent = 50;
    l2_ready_stretch = 120;
    cfg_ready_percent = 55;
    cfg_ready_stretch = 60;
    background_reads = 1;
    cfg_gap_percent = 20;
    idle(2600);
    background_reads = 0;
    cfg_ready_percent = 100;
    cfg_ready_stretch = 0;
    cfg_drain();
    quiet_down(200);
    read_counters();

    // steady supply of distinct lines with both readies high
    case_begin("R3");
    cfg_write(ADDRESS_CTRL, 32'h1);
    traffic = TRAFFIC_DISTINCT;
    epoch_step_percent = 30;
    idle(300);
    distinct_section = 1;
    idle(600);
    distinct_section = 0;
    if (section_transfers != 600) fail($sformatf("%0d transfers in 600 cycles", section_transfers));
    case_end("one transfer in every cycle with l2req_ready held high, no line twice");
    quiet_down(200);
    read_counters();
  endtask

  // Seven records of one PC with a 64-byte stride, the last three in successive cycles, and a write whose
  // reply appears in cycle t + offset, where t is the cycle of record 4.
  task automatic stride_edge(int index, bit [11:0] address, bit [31:0] value, int offset, output bit [39:0] line);
    bit [23:0] pc;
    bit [45:0] a;
    longint    t;
    int        id;
    pc = pc_of(3, 40 + index, 13'h0C00 + 13'(index));
    a = {34'h3_0000_0A00 + 34'(index), 12'h000};
    line = a[45:6];
    t = 0;
    id = -1;
    for (int k = 0; k < 7; k++) begin
      epoch_now++;
      put(0, a + 46'(64 * k), pc);
      if (k == 4) t = cycle;
      if (k >= 4 && cycle == t + offset - 2) id = cfg_send(1, address, value);
      idle(k < 4 ? 3 : 1);
    end
    cfg_wait(id);
    if (reply_cycle_of[id] != t + offset)
      fail($sformatf("write replied to in cycle %0d, not in cycle %0d", reply_cycle_of[id], t + offset));
    idle(20);
  endtask

  // Lines 10 to 13 of one page in successive cycles, and a write whose reply appears in the S cycle of line 12
  task automatic stream_edge(int index, bit [11:0] address, bit [31:0] value, output bit [39:0] line);
    bit [33:0] page;
    longint    t;
    int        id;
    page = 34'h2_0000_0A00 + 34'(index);
    line = {page, 6'd0};
    t = 0;
    id = -1;
    for (int k = 10; k < 14; k++) begin
      epoch_now++;
      put(0, {page, 6'(k), 6'd0}, pc_of(k, 100, 13'h1000 + 13'(index)));
      if (k == 12) begin
        t = cycle;
        id = cfg_send(1, address, value);
      end
      tick();
    end
    cfg_wait(id);
    if (reply_cycle_of[id] != t + 2)
      fail($sformatf("write replied to in cycle %0d, not in cycle %0d", reply_cycle_of[id], t + 2));
    idle(20);
  endtask

  // 5. every register, errors and writes in mid-traffic
  task automatic run_control();
    bit [11:0] bad [10];
    bit [11:0] fixed [11];
    bit [39:0] line;
    longint    mark;
    bit [23:0] sweep_pc [32];
    int        sweep_stride [32];
    bit [45:0] sweep_address [32];
    start_run();
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
    expect_read(ADDRESS_CTRL, 32'h3);
    expect_read(ADDRESS_DISTANCE, 32'h204);
    expect_read(ADDRESS_THRESHOLD, 32'h202);
    expect_read(ADDRESS_STATUS, 32'h0);
    expect_read(ADDRESS_RESTORE_LAST, 0);
    expect_read(ADDRESS_RESTORE_MAX, 0);
    for (int i = 0; i < COUNTERS; i++) expect_read(ADDRESS_COUNTERS + 12'(4 * i), 0);

    cfg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    cfg_write(ADDRESS_DISTANCE, 32'hFFFF_FFFF);
    cfg_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    expect_read(ADDRESS_CTRL, 32'h3);
    expect_read(ADDRESS_DISTANCE, 32'hF0F);
    expect_read(ADDRESS_THRESHOLD, 32'h307);
    cfg_write(ADDRESS_CTRL, 32'hFFFF_FFFC);
    cfg_write(ADDRESS_DISTANCE, 32'h0000_F0F0);
    cfg_write(ADDRESS_THRESHOLD, 32'hFFFF_FCF8);
    expect_read(ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_DISTANCE, 32'h0);
    expect_read(ADDRESS_THRESHOLD, 32'h0);

    // error replies
    bad = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h0FC, 12'h130, 12'h200, 12'hFFC, 12'h011, 12'h102};
    foreach (bad[k]) begin
      expect_error(0, bad[k], 0);
      expect_error(1, bad[k], 32'hFFFF_FFFF);
    end
    expect_error(2, ADDRESS_ID, 0);
    expect_error(3, ADDRESS_CTRL, 32'h3);
    expect_error(2, ADDRESS_CTRL, 32'h3);
    expect_error(3, ADDRESS_DISTANCE, 32'h3);
    fixed = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_RESTORE_LAST, ADDRESS_RESTORE_MAX,
              12'h100, 12'h104, 12'h110, 12'h120, 12'h124, 12'h12C};
    foreach (fixed[k]) expect_error(1, fixed[k], 32'h1234_5678);
    expect_read(ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_DISTANCE, 32'h0);
    expect_read(ADDRESS_THRESHOLD, 32'h0);
    expect_read(ADDRESS_ID, ID_VALUE);
    cfg_write(ADDRESS_CTRL, 32'h3);
    cfg_write(ADDRESS_DISTANCE, 32'h204);
    cfg_write(ADDRESS_THRESHOLD, 32'h202);

    // The datapath takes a written value from the cycle after the reply, so a record in its B2, B3 or S
    // cycle at the reply still works with the old one.
    case_begin("C1");
    cfg_gap_percent = 0;
    cfg_write(ADDRESS_CTRL, 32'h1);
    mark = cycle;
    stride_edge(0, ADDRESS_CTRL, 32'h0, 3, line);
    expect_sent(line + 8, mark, "stride enable cleared in the B2 cycle");
    expect_not_sent(line + 9, mark, "stride enable cleared before the B2 cycle");

    cfg_write(ADDRESS_CTRL, 32'h1);
    cfg_write(ADDRESS_THRESHOLD, 32'h207);
    mark = cycle;
    stride_edge(1, ADDRESS_THRESHOLD, 32'h201, 3, line);
    expect_not_sent(line + 8, mark, "stride threshold lowered in the B2 cycle");
    expect_sent(line + 9, mark, "stride threshold lowered before the B2 cycle");

    cfg_write(ADDRESS_THRESHOLD, 32'h202);
    mark = cycle;
    stride_edge(2, ADDRESS_DISTANCE, 32'h207, 4, line);
    expect_sent(line + 8, mark, "stride distance changed in the B3 cycle");
    expect_not_sent(line + 11, mark, "new stride distance in the B3 cycle");
    expect_sent(line + 12, mark, "stride distance changed before the B3 cycle");

    cfg_write(ADDRESS_DISTANCE, 32'h204);
    cfg_write(ADDRESS_CTRL, 32'h2);
    mark = cycle;
    stream_edge(3, ADDRESS_CTRL, 32'h0, line);
    expect_sent(line + 14, mark, "stream enable cleared in the S cycle");
    expect_not_sent(line + 15, mark, "stream enable cleared before the S cycle");

    cfg_write(ADDRESS_CTRL, 32'h3);
    mark = cycle;
    stream_edge(4, ADDRESS_DISTANCE, 32'h504, line);
    expect_sent(line + 14, mark, "stream distance changed in the S cycle");
    expect_not_sent(line + 17, mark, "new stream distance in the S cycle");
    expect_sent(line + 18, mark, "stream distance changed before the S cycle");
    cfg_write(ADDRESS_DISTANCE, 32'h204);
    cfg_gap_percent = 10;
    case_end("stride and stream settings written in the B2, B3 or S cycle of a record");

    // Every stride distance in every bank. The odd strides carry into the line bits, and the whole-line
    // strides start at byte 63 of a line, so that a stray low bit moves the candidate to the next line.
    case_begin("C2");
    cfg_write(ADDRESS_CTRL, 32'h1);
    for (int j = 0; j < 32; j++) begin
      int bank;
      bank = j % 16;
      sweep_pc[j] = pc_of(bank, 110 + j / 16, 13'h0D00 + 13'(j));
      if (j < 16) begin
        sweep_stride[j] = bank % 2 == 0 ? 5 + 4 * bank : -5 - 4 * bank;
        sweep_address[j] = {34'h3_0000_0D00 + 34'(j), bank % 2 == 0 ? 12'h400 : 12'hC00} + 46'(7 * bank);
      end else begin
        sweep_stride[j] = bank % 2 == 0 ? 64 : -64;
        sweep_address[j] = {34'h3_0000_0D00 + 34'(j), bank % 2 == 0 ? 12'h43F : 12'hC3F};
      end
    end
    for (int distance = 0; distance < 20; distance++) begin
      if (distance >= 4) cfg_write(ADDRESS_DISTANCE, 32'h200 + 32'(distance - 4));
      retire(epoch_now);
      for (int j = 0; j < 32; j++) begin
        epoch_now++;
        put(0, sweep_address[j], sweep_pc[j]);
        sweep_address[j] = sweep_address[j] + 46'(sweep_stride[j]);
        tick();
      end
      idle(4);
    end
    quiet_down(20);
    expect_read(ADDRESS_COUNTERS + 4 * CANDIDATES, model.counter[CANDIDATES]);
    cfg_write(ADDRESS_DISTANCE, 32'h204);
    case_end("stride distances 0 to 15 in every bank");

    // writes while records flow
    traffic = TRAFFIC_MIX;
    epoch_step_percent = 30;
    retire_lag = 150;
    retire_start = cycle;
    l2_ready_percent = 90;
    cfg_ready_percent = 97;
    for (int round = 0; round < 120; round++) begin
      int choice;
      choice = random_below(6);
      case (choice)
        0: void'(cfg_send(1, ADDRESS_CTRL, 32'(random64())));
        1: void'(cfg_send(1, ADDRESS_DISTANCE, random_below(4) == 0 ? 32'h0 : 32'(random64())));
        2: void'(cfg_send(1, ADDRESS_THRESHOLD, 32'(random64())));
        3: void'(cfg_send(1, ADDRESS_DISTANCE, {20'd0, 4'(1 + random_below(4)), 4'd0, 4'(1 + random_below(8))}));
        4: void'(cfg_send(1, ADDRESS_CTRL, 32'h3));
        default: void'(cfg_send(random_below(10) == 0 ? 2'd1 : 2'd0, random_register(), 32'(random64())));
      endcase
      if (random_below(3) == 0) void'(cfg_send(0, random_register(), 0));
      idle(5 + random_below(20));
    end
    cfg_ready_percent = 100;
    cfg_drain();

    // large stride distances over small strides of both signs
    for (int j = 0; j < POOL; j++) pool_stride[j] = 13'(random_below(2) == 0 ? 8 + random_below(250) : -8 - random_below(250));
    cfg_write(ADDRESS_CTRL, 32'h1);
    traffic = TRAFFIC_WORKLOAD;
    for (int distance = 8; distance < 16; distance++) begin
      cfg_write(ADDRESS_DISTANCE, 32'h200 + 32'(distance));
      idle(100);
    end
    cfg_write(ADDRESS_CTRL, 32'h3);
    quiet_down(40);
    read_counters();
  endtask

  // 6. resync after a restore
  task automatic run_resync();
    start_run();
    case_begin("R2");
    cfg_write(ADDRESS_CTRL, 32'h1);
    for (int round = 0; round < 6; round++) begin
      bit [23:0] pc;
      bit [45:0] a;
      int        good;
      longint    mark;
      pc = pc_of(3 + round, 9 + round, 13'h1C0 + round);
      a = {34'(random64()), 12'h400};
      for (int k = 9; k >= 0; k--) begin
        epoch_now++;
        put(0, a - 46'(64 * k), pc);
        idle(2);
      end
      retire(epoch_now);
      idle(30);
      good = epoch_now;

      // wrong path at A+64, then the squash
      epoch_now = good + 1;
      put(0, a + 46'd64, pc);
      mark = cycle;
      idle(round >= 4 ? round - 3 : 3);
      squash(good);
      idle(12);
      if (round >= 4) begin
        // squash compared while the wrong-path record is in B2 or B3: nothing was written
        put(0, a + 46'd64, pc);
        idle(20);
        expect_sent(46'(a + 46'd320) >> 6, mark, "hit without a restore");
        continue;
      end

      // correct path: A+64 resyncs, A+128 proposes
      put(0, a + 46'd64, pc);
      idle(3);
      put(0, a + 46'd128, pc);
      idle(20);
      expect_not_sent(46'(a + 46'd320) >> 6, mark, "wrong-path or resync proposal");
      expect_sent(46'(a + 46'd384) >> 6, mark, "proposal after the resync");
    end
    quiet_down(20);
    case_end("prefetching resumes on the second correct-path access after a restore");
    read_counters();
  endtask

  // 7. merge conflicts, filter hits and full drops
  task automatic run_filter();
    bit [23:0] pc_x;
    bit [23:0] pc_y;
    bit [23:0] pc_z;
    bit [23:0] pc_s;
    bit [45:0] x;
    bit [45:0] y;
    bit [45:0] z;
    bit [45:0] g;
    bit [31:0] drops0;
    bit [31:0] drops1;
    bit [31:0] hits;
    bit [39:0] target;
    longint    mark;
    int        found;
    start_run();
    cfg_write(ADDRESS_CTRL, 32'h1);

    // two 256-byte strides in one cycle with equal line[1:0]
    pc_x = pc_of(1, 20, 13'h0111);
    pc_y = pc_of(2, 21, 13'h0222);
    x = {34'h3_0000_0001, 12'h040};
    y = {34'h3_0000_0002, 12'h040};
    case_begin("R4");
    cfg_read(ADDRESS_COUNTERS + 4 * MERGE_DROP, drops0);
    for (int k = 0; k < 11; k++) begin
      epoch_now++;
      put(0, x + 46'(256 * k), pc_x);
      put(1, y + 46'(256 * k), pc_y);
      tick();
    end
    quiet_down(20);
    cfg_read(ADDRESS_COUNTERS + 4 * MERGE_DROP, drops1);
    if (drops1 - drops0 < 7) fail($sformatf("only %0d merge drops for two equal line[1:0] strides", drops1 - drops0));
    case_end("two PCs with a 256-byte stride in one cycle");

    // one line from two sources: same cycle, then two cycles apart
    cfg_write(ADDRESS_CTRL, 32'h3);
    cfg_read(ADDRESS_COUNTERS + 4 * FILTER_HIT, hits);
    for (int spacing = 1; spacing <= 2; spacing++) begin
      pc_s = pc_of(7, 30 + spacing, 13'h0333);
      g = {34'h3_0000_0010 + 34'(spacing), 12'h000};
      for (int k = 0; k < 24; k++) begin
        epoch_now++;
        put(0, g + 46'(64 * k), pc_s);
        idle(spacing);
      end
      quiet_down(20);
    end
    expect_read(ADDRESS_COUNTERS + 4 * FILTER_HIT, model.counter[FILTER_HIT]);
    if (model.counter[FILTER_HIT] == hits) fail("no filter hit from two sources");

    // back-to-back and one-apart records on one entry in every bank
    begin
      int steps [12];
      steps = '{64, 64, 64, 128, 128, 64, 64, -64, -64, 192, 192, 192};
      for (int spacing = 1; spacing <= 2; spacing++) begin
        for (int group = 0; group < 4; group++) begin
          bit [45:0] address [4];
          for (int i = 0; i < 4; i++) address[i] = {34'h3_0000_0800 + 34'(8 * group + 4 * spacing + i), 12'h400};
          for (int k = 0; k < 12; k++) begin
            epoch_now++;
            for (int i = 0; i < 4; i++) begin
              address[i] = address[i] + 46'(steps[(k + i) % 12]);
              put(i, address[i], pc_of(4 * group + i, 90 + spacing, 13'h0123 + group));
            end
            idle(spacing);
          end
          quiet_down(12);
        end
      end
    end

    // lines that differ only in bit 39 share a filter tag
    cfg_write(ADDRESS_CTRL, 32'h1);
    mark = cycle;
    for (int k = 0; k < 19; k++) begin
      epoch_now++;
      if (k < 16) put(0, {34'h1_0000_0400, 12'h000} + 46'(64 * k), pc_of(5, 60, 13'h0555));
      if (k >= 3) put(1, {34'h3_0000_0400, 12'h000} + 46'(64 * (k - 3)), pc_of(9, 61, 13'h0666));
      tick();
    end
    quiet_down(20);
    for (int k = 7; k < 20; k++) begin
      expect_sent({34'h1_0000_0400, 6'(k)}, mark, "first of two aliased lines");
      expect_not_sent({34'h3_0000_0400, 6'(k)}, mark, "aliased line");
    end

    // full queue: candidates dropped, then proposed again and sent
    case_begin("R5");
    cfg_write(ADDRESS_CTRL, 32'h1);
    pc_z = pc_of(0, 50, 13'h0444);
    z = {34'h3_0000_0100, 12'h000};
    l2_ready_percent = 0;
    traffic = TRAFFIC_DISTINCT;
    epoch_step_percent = 30;
    retire_lag = 150;
    retire_start = cycle;
    idle(200);
    model.full_dropped.delete();
    for (int k = 0; k < 40; k++) begin
      lane_valid[0] = 0;
      lane_valid[1] = 0;
      lane_valid[2] = 0;
      lane_valid[3] = 0;
      put(0, z + 46'(64 * k), pc_z);
      idle(2);
    end
    found = 0;
    foreach (model.full_dropped[k]) begin
      if (model.full_dropped[k][39:6] == z[45:12]) begin
        target = model.full_dropped[k];
        found = 1;
      end
    end
    if (!found) fail("no line of the walked page was dropped as full");
    traffic = TRAFFIC_NONE;
    l2_ready_percent = 100;
    idle(200);
    mark = cycle;
    for (int k = 0; k < 40; k++) begin
      epoch_now++;
      put(0, z + 46'(64 * k), pc_z);
      idle(2);
    end
    idle(20);
    if (found) expect_sent(target, mark, "line dropped as full, proposed again");
    quiet_down(20);
    case_end("a line dropped by the full queue is proposed again and sent");
    read_counters();
  endtask

  // 8. stream detection
  task automatic run_stream();
    bit [33:0] page;
    bit [33:0] pages [4];
    longint    mark;
    bit [39:0] allocated [$];
    start_run();
    cfg_write(ADDRESS_CTRL, 32'h2);

    // sequential copy, four lines a cycle
    case_begin("S3");
    page = 34'h2_0000_0001;
    mark = cycle;
    for (int k = 0; k < 16; k++) begin
      epoch_now++;
      for (int i = 0; i < 4; i++) put(i, {page, 6'(4 * k + i), 6'd0}, pc_of(random_below(16), random_below(128), random_below(8192)));
      tick();
    end
    quiet_down(20);
    for (int k = 2; k < 15; k++) expect_sent({page, 6'(4 * k + 5)}, mark, "sequential copy");
    case_end("sequential lines on lanes 0 to 3 of one page");

    // several pages missing in one cycle
    for (int i = 0; i < 4; i++) pages[i] = 34'h2_0000_0100 + 34'(i);
    mark = cycle;
    for (int k = 0; k < 6; k++) begin
      epoch_now++;
      for (int i = 0; i < 4; i++) put(i, {pages[i], 6'(10 + k), 6'd0}, pc_of(random_below(16), random_below(128), random_below(8192)));
      tick();
    end
    quiet_down(20);
    expect_sent({pages[0], 6'd14}, mark, "first allocated page");
    expect_not_sent({pages[3], 6'd14}, mark, "page not yet tracked");

    // Lanes alternate between two pages that differ in one bit. The entry takes the line of the highest lane
    // on its own page, and two more steps from that line propose.
    case_begin("A1");
    mark = cycle;
    for (int trial = 0; trial < 204; trial++) begin
      int bit_index;
      int lowest;
      bit_index = trial % 34;
      lowest = trial / 68;
      begin
        bit [33:0] near;
        int        last;
        retire(epoch_now);
        page = 34'(random64());
        page[bit_index] = trial % 68 >= 34;
        near = page ^ (34'd1 << bit_index);
        epoch_now++;
        for (int i = lowest; i < 4; i++) begin
          put(i, {(i - lowest) % 2 == 0 ? page : near, 6'(10 + 10 * (i - lowest)), 6'd0},
              pc_of(random_below(16), random_below(128), random_below(8192)));
        end
        last = lowest < 2 ? 30 : 10;
        tick();
        for (int k = 1; k <= 2; k++) begin
          epoch_now++;
          put(0, {page, 6'(last + k), 6'd0}, pc_of(random_below(16), random_below(128), random_below(8192)));
          tick();
        end
        allocated.push_back({page, 6'(last + 4)});
      end
    end
    quiet_down(20);
    foreach (allocated[k]) expect_sent(allocated[k], mark, "stream of a page beside a near page");
    case_end("lanes on two pages that differ in one bit, every bit and every lowest lane");

    // descending, edges and direction changes
    page = 34'h2_0000_0200;
    for (int k = 0; k < 12; k++) begin
      epoch_now++;
      put(0, {page, 6'(8 - k < 0 ? 0 : 8 - k), 6'd0}, pc_of(1, 2, 3));
      put(2, {page + 34'd1, 6'(52 + k > 63 ? 63 : 52 + k), 6'd0}, pc_of(4, 5, 6));
      tick();
    end
    for (int k = 0; k < 10; k++) begin
      epoch_now++;
      put(1, {page + 34'd2, 6'(20 + ((k % 4 < 2) ? k % 4 : 4 - k % 4)), 6'd0}, pc_of(4, 5, 6));
      tick();
    end
    quiet_down(20);

    // random streams over more pages than entries, both paths on
    cfg_write(ADDRESS_CTRL, 32'h3);
    traffic = TRAFFIC_STREAMS;
    stream_pages = 40;
    stream_page_base = 34'h2_0000_1000;
    epoch_step_percent = 30;
    retire_lag = 150;
    retire_start = cycle;
    l2_ready_percent = 90;
    idle(800);
    cfg_write(ADDRESS_THRESHOLD, 32'h103);
    cfg_write(ADDRESS_DISTANCE, 32'h502);
    idle(400);
    cfg_write(ADDRESS_THRESHOLD, 32'h302);
    cfg_write(ADDRESS_DISTANCE, 32'hF04);
    idle(400);
    cfg_write(ADDRESS_THRESHOLD, 32'h000);
    idle(300);
    quiet_down(30);
    read_counters();
  endtask

  // 9. the epoch window
  task automatic run_epochs();
    longint    mark;
    int        base;
    int        first;
    int        restores;
    longint    start;
    bit [23:0] old_pc;
    bit [23:0] kept_pc;
    bit [23:0] walk_pc;
    bit [45:0] old_address;
    bit [45:0] kept_address;
    bit [45:0] walk_address;
    start_run();

    // retire at 99, records 100 to 610 in flight, squash at 99
    case_begin("S1");
    retire(99);
    tick();
    l2_ready_percent = 0;
    epoch_now = 99;
    for (int k = 0; k < 128; k++) begin
      for (int i = 0; i < 4; i++) begin
        int j;
        j = (4 * distinct_turn + i) % DISTINCT_PCS;
        epoch_now = epoch_now < 610 ? epoch_now + 1 : 610;
        put(i, {distinct_page[j], 6'(distinct_line[j]), 6'd0}, distinct_pc[j]);
        distinct_line[j] = (distinct_line[j] + 1) % 64;
      end
      distinct_turn++;
      tick();
    end
    if (epoch_now != 610) fail("epoch walk did not reach 610");
    squash(99);

    // correct-path records of the squash cycle may be younger, and the compare hides them from the tracker
    epoch_now = 600;
    for (int i = 0; i < 4; i++) put(i, {34'h3_0000_0900, 6'(20 + i), 6'd0}, pc_of(i, 99, 13'h0999));
    mark = cycle;
    l2_ready_percent = 100;
    idle(3);
    for (int k = 0; k < 8; k++) begin
      if (seen_l2_valid) fail("request after a squash that cancels every epoch");
      tick();
    end
    idle(40);
    read_counters();

    // epochs across the wrap, retire at 900, squash 511 after it
    idle(260);
    traffic = TRAFFIC_MIX;
    epoch_step_percent = 25;
    retire_lag = 20;
    retire_start = cycle;
    l2_ready_percent = 90;
    while (epoch_now < 880) tick();
    traffic = TRAFFIC_NONE;
    retire_lag = 0;
    idle(260);
    epoch_now = 900;
    retire(900);
    tick();
    l2_ready_percent = 20;
    for (int k = 0; k < 128; k++) begin
      for (int i = 0; i < 4; i++) begin
        int j;
        j = (4 * distinct_turn + i) % DISTINCT_PCS;
        epoch_now = epoch_now < 1411 ? epoch_now + 1 : 1411;
        put(i, {distinct_page[j], 6'(distinct_line[j]), 6'd0}, distinct_pc[j]);
        distinct_line[j] = (distinct_line[j] + 1) % 64;
      end
      distinct_turn++;
      tick();
    end
    base = model.counter[CANCELLED];
    squash(1411);
    idle(40);
    if (model.counter[CANCELLED] != base) fail("model cancelled requests for a squash 511 after the retire");
    case_end("squash at 99 with epochs 100 to 610 in flight, then a squash 511 after a retire at 900");
    for (int k = 0; k < 20; k++) begin
      put(k % 4, {distinct_page[k], 6'(distinct_line[k]), 6'd0}, distinct_pc[k]);
      tick();
    end
    retire(1411);
    tick();
    l2_ready_percent = 100;
    idle(10);
    squash(1411);
    idle(60);
    read_counters();
    cfg_read(ADDRESS_RESTORE_LAST, base);

    // retire at R and a squash at R + 511, with records of more than 256 cycles before still logged
    case_begin("P1");
    first = epoch_now;
    old_pc = pc_of(13, 5, 13'h0AAA);
    kept_pc = pc_of(13, 6, 13'h0BBB);
    old_address = {34'h3_0000_0B00, 12'h000};
    kept_address = {34'h3_0000_0B01, 12'h000};
    for (int k = 0; k < 10; k++) begin
      epoch_now = first + 1 + k;
      put(0, old_address + 46'(64 * k), old_pc);
      idle(3);
    end
    for (int k = 0; k < 6; k++) begin
      epoch_now = first + 11 + k;
      put(0, kept_address + 46'(128 * k), kept_pc);
      idle(3);
    end
    retire(first + 10);
    idle(break_rule == "recent_record" ? 200 : 300);
    if (model.log_count[13] != 6) fail($sformatf("%0d records logged in bank 13 before the squash, expected 6",
                                                 model.log_count[13]));
    restores = model.restores;
    squash(break_rule == "squash_window" ? first + 522 : first + 521);
    idle(40);
    if (model.restores != restores) fail("records not younger than the squash were undone");
    expect_read(ADDRESS_RESTORE_LAST, 4);

    // Both entries kept their confidence, so their next records propose at once.
    mark = cycle;
    put(0, kept_address + 46'(128 * 6), kept_pc);
    idle(3);
    put(0, old_address + 46'(64 * 10), old_pc);
    idle(20);
    expect_sent(46'(kept_address + 46'(128 * 10)) >> 6, mark, "entry logged before the squash");
    expect_sent(46'(old_address + 46'(64 * 14)) >> 6, mark, "entry retired before the squash");
    case_end("retire at R, squash at R + 511, records of 300 cycles before still in the log");

    // squash at E, a retire younger than E 41 cycles later, then a second squash after the walk
    case_begin("P2");
    idle(50);
    first = epoch_now;
    retire(first);
    idle(80);
    walk_pc = pc_of(12, 7, 13'h0CCC);
    walk_address = {34'h3_0000_0C00, 12'h000};
    for (int k = 0; k < 8; k++) begin
      epoch_now = first + 1 + k;
      put(0, walk_address + 46'(64 * k), walk_pc);
      idle(3);
    end
    base = epoch_now;
    retire(base);
    idle(230);

    // wrong path: a full log in bank 12, the first record changing the stride of the entry
    for (int k = 0; k < 32; k++) begin
      epoch_now = base + 3 + k;
      if (k == 0) put(0, walk_address + 46'(64 * 8 + 8), walk_pc);
      else put(k % 4, 46'(random64()), pc_of(12, 20 + k, random_below(8192)));
      tick();
    end
    idle(4);
    restores = model.restores;
    squash(base);
    start = cycle;
    while (cycle < start + 35) tick();
    if (model.restores - restores != 32) fail($sformatf("%0d records undone by the first squash, expected 32",
                                                        model.restores - restores));

    // The correct path reuses the epochs of the undone records.
    epoch_now = base + 3;
    for (int k = 8; k < 11; k++) begin
      put(0, walk_address + 46'(64 * k), walk_pc);
      idle(k < 10 ? 2 : 1);
    end
    while (cycle < start + (break_rule == "retire_after_squash" ? 40 : 41)) tick();
    if (cycle - start != 41 && break_rule == "") fail($sformatf("retire %0d cycles after the squash, not 41", cycle - start));
    retire(base + 3);
    tick();
    squash(base + 514);
    idle(40);
    expect_read(ADDRESS_RESTORE_LAST, 4);
    mark = cycle;
    put(0, walk_address + 46'(64 * 11), walk_pc);
    idle(20);
    expect_sent(46'(walk_address + 46'(64 * 15)) >> 6, mark, "entry trained on the correct path");
    case_end("squash at E, retire at E + 3 41 cycles later, squash at E + 514 after the walk");
    idle(50);
    retire(epoch_now);
    idle(20);
    read_counters();
  endtask

  // 10. retire lag, overwrites and retire held during a walk
  task automatic run_retire();
    int     first;
    int     older_end;
    longint mark;
    start_run();

    // 50 records in bank 2 without a retire
    first = epoch_now + 1;
    for (int k = 0; k < 50; k++) begin
      epoch_now++;
      put(0, 46'(random64()), pc_of(2, random_below(128), random_below(8192)));
      tick();
    end
    idle(10);
    expect_read(ADDRESS_COUNTERS + 4 * OVERWRITE, 18);

    // retire up to the 41st record, then 30 more
    retire(first + 40);
    idle(100);
    for (int k = 0; k < 30; k++) begin
      epoch_now++;
      put(0, 46'(random64()), pc_of(2, random_below(128), random_below(8192)));
      tick();
    end
    idle(10);
    expect_read(ADDRESS_COUNTERS + 4 * OVERWRITE, 25);

    // retire arriving during a walk of bank 4
    retire(epoch_now);
    idle(100);
    for (int k = 0; k < 12; k++) begin
      epoch_now++;
      put(0, 46'(random64()), pc_of(4, random_below(128), random_below(8192)));
      tick();
    end
    older_end = epoch_now;
    for (int k = 0; k < 18; k++) begin
      epoch_now++;
      put(0, 46'(random64()), pc_of(4, random_below(128), random_below(8192)));
      tick();
    end
    idle(5);
    squash(older_end);
    tick();
    retire(older_end);
    idle(10);
    mark = cycle;
    while (cycle < mark + 14) begin
      epoch_now++;
      put(0, 46'(random64()), pc_of(4, random_below(128), random_below(8192)));
      tick();
    end
    for (int k = 0; k < 40; k++) begin
      epoch_now++;
      put(0, 46'(random64()), pc_of(4, random_below(128), random_below(8192)));
      tick();
    end
    idle(10);
    read_counters();

    // lagging retires under load
    traffic = TRAFFIC_WORKLOAD;
    epoch_step_percent = 20;
    retire_lag = 300;
    retire_start = cycle;
    l2_ready_percent = 95;
    idle(700);
    retire_lag = 128;
    idle(700);
    quiet_down(30);
    read_counters();
  endtask

  task automatic finish_run();
    cfg_ready_percent = 100;
    cfg_ready_stretch = 0;
    background_reads = 0;
    cfg_drain();
    idle(5);
    $display("counters: offered %0d trained %0d conflict %0d busy %0d candidates %0d merge drop %0d filter hit %0d",
             model.counter[OFFERED], model.counter[TRAINED], model.counter[CONFLICT], model.counter[BUSY],
             model.counter[CANDIDATES], model.counter[MERGE_DROP], model.counter[FILTER_HIT]);
    $display("counters: enqueued %0d full drop %0d issued %0d cancelled %0d overwrite %0d; restores %0d, resync hits %0d",
             model.counter[ENQUEUED], model.counter[FULL_DROP], model.counter[ISSUED], model.counter[CANCELLED],
             model.counter[OVERWRITE], model.restores, model.resync_hits);
    if (model.stage_cancels.size() != 0) begin
      string text;
      text = "";
      foreach (model.stage_cancels[stage]) text = {text, $sformatf(" %s %0d", stage, model.stage_cancels[stage])};
      $display("cancelled by stage:%s", text);
    end
    if (errors == 0) begin
      $display("%s: %0d cycles, no mismatch", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    rst_n = 0;
    train_valid = 0;
    train_paddr = 0;
    train_pc_hash = 0;
    train_epoch = 0;
    train_type = 0;
    squash_valid = 0;
    squash_epoch = 0;
    retire_valid = 0;
    retire_epoch = 0;
    l2req_ready = 0;
    cfg_in_valid = 0;
    cfg_in_data = 0;
    cfg_out_ready = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // Only the unseeded runs report figures, so that each figure comes from one run.
    figures = !$value$plusargs("seed=%d", seed);
    if (figures) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state ^ 64'(test_name[i])) * 64'h100_0000_01B3;
    if (random_state == 0) random_state = 1;

    model = new();
    model.trace = $test$plusargs("trace");
    running = 0;
    cycle = 0;
    cycle_limit = 40000;
    since_reset = 0;
    errors = 0;
    reset_left = 0;
    next_rst_n = 0;
    previous_rst_n = 0;
    previous_l2_valid = 0;
    previous_l2_ready = 0;
    previous_l2_line = 0;
    previous_l2_epoch = 0;
    previous_cfg_out_valid = 0;
    previous_cfg_ready = 0;
    previous_cfg_out_data = 0;
    l2_ready_percent = 100;
    l2_ready_stretch = 0;
    l2_ready_left = 0;
    l2_ready_held = 1;
    cfg_ready_percent = 100;
    cfg_ready_stretch = 0;
    cfg_ready_left = 0;
    cfg_ready_held = 1;
    for (int k = 0; k < 8; k++) begin
      squash_ring[k] = 0;
      squash_ring_epoch[k] = 0;
    end
    squash_worst = 0;
    presenting = 0;
    cfg_gap_percent = 10;
    next_id = 0;
    reply_id = 0;
    reply_shown = 0;
    cfg_clean = 0;
    background_reads = 0;
    distinct_section = 0;
    section_transfers = 0;
    traffic = TRAFFIC_NONE;
    epoch_now = 50;
    retired = 50;
    retire_lag = 0;
    retire_start = 0;
    epoch_step_percent = 25;
    for (int c = 0; c < 1024; c++) epoch_at[c] = 50;
    for (int c = 0; c < RECENT; c++) oldest_at[c] = 32'h7FFF_FFFF;
    last_squash_cycle = -1000;
    last_squash_epoch = 0;
    last_record_epoch = -1;
    retire_before = retired;
    retire_seen = 0;
    if (!$value$plusargs("break=%s", break_rule)) break_rule = "";
    squash_full = 0;
    for (int j = 0; j < POOL; j++) begin
      bit [12:0] strides [10];
      strides = '{13'd64, -13'sd64, 13'd128, 13'd192, 13'd256, 13'd8, 13'd320, -13'sd128, 13'd448, 13'd72};
      pool_pc[j] = 24'(random64());
      pool_address[j] = 46'(random64());
      pool_stride[j] = strides[random_below(10)];
    end
    for (int c = 0; c < CURSORS; c++) begin
      cursor_page[c] = 34'(random64());
      cursor_line[c] = random_below(64);
      cursor_up[c] = random_below(2);
    end
    fresh_page = {2'b01, 32'(random64())} & 34'h1_FFFF_0000;
    for (int j = 0; j < DISTINCT_PCS; j++) begin
      distinct_pc[j] = pc_of(j % 16, 64 + j / 16 + 4 * random_below(15), random_below(8192));
      distinct_page[j] = fresh_page;
      fresh_page++;
      distinct_line[j] = (5 * j) % 64;
    end
    distinct_turn = 0;
    stream_pages = 40;
    stream_page_base = 0;

    running = 1;
    tick();
    case (test_name)
      "workload":     run_workload();
      "squash":       run_squash();
      "reset":        run_reset();
      "backpressure": run_backpressure();
      "control":      run_control();
      "resync":       run_resync();
      "filter":       run_filter();
      "stream":       run_stream();
      "epochs":       run_epochs();
      "retire":       run_retire();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
