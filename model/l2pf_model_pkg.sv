// Cycle reference model of the l2pf ports and registers
package l2pf_model_pkg;

  localparam int BANKS = 16;
  localparam int LANES = 4;
  localparam int SOURCES = BANKS + LANES;
  localparam int TABLE_ENTRIES = 128;
  localparam int LOG_RECORDS = 32;
  localparam int STREAM_ENTRIES = 32;
  localparam int QUEUE_SLOTS = 128;
  localparam int SWEEP_CYCLES = 128;
  localparam int HISTORY = 16;

  // Counter numbers, in address order from 0x100
  localparam int OFFERED = 0;
  localparam int TRAINED = 1;
  localparam int CONFLICT = 2;
  localparam int BUSY = 3;
  localparam int CANDIDATES = 4;
  localparam int MERGE_DROP = 5;
  localparam int FILTER_HIT = 6;
  localparam int ENQUEUED = 7;
  localparam int FULL_DROP = 8;
  localparam int ISSUED = 9;
  localparam int CANCELLED = 10;
  localparam int OVERWRITE = 11;
  localparam int COUNTERS = 12;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h004;
  localparam bit [11:0] ADDRESS_CTRL = 12'h010;
  localparam bit [11:0] ADDRESS_DISTANCE = 12'h014;
  localparam bit [11:0] ADDRESS_THRESHOLD = 12'h018;
  localparam bit [11:0] ADDRESS_STATUS = 12'h020;
  localparam bit [11:0] ADDRESS_RESTORE_LAST = 12'h024;
  localparam bit [11:0] ADDRESS_RESTORE_MAX = 12'h028;
  localparam bit [11:0] ADDRESS_COUNTERS = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4C32_5046;
  localparam bit [31:0] CONFIG_VALUE = {16'd1, 8'd32, 8'(BANKS)};

  typedef struct packed {
    bit        valid;
    bit [45:0] address;
    bit [23:0] pc_hash;
    bit [9:0]  epoch;
  } record_t;

  typedef struct packed {
    bit        valid;
    bit        resync;
    bit [12:0] tag;
    bit [22:0] last;
    bit [12:0] stride;
    bit [2:0]  confidence;
    bit [9:0]  epoch;
  } entry_t;

  typedef struct packed {
    record_t   record;
    entry_t    old_entry;
    entry_t    new_entry;
    bit        propose;
  } update_t;

  typedef struct packed {
    bit [31:0] id;
    bit [6:0]  index;
    bit [9:0]  epoch;
    bit [12:0] tag;
    bit [12:0] stride;
    bit [2:0]  confidence;
  } log_t;

  typedef struct packed {
    bit        valid;
    bit [33:0] page;
    bit [5:0]  last;
    bit        up;
    bit [1:0]  confidence;
  } stream_t;

  typedef struct packed {
    bit        valid;
    bit [39:0] line;
    bit [9:0]  epoch;
  } request_t;

  function automatic bit younger(bit [9:0] a, bit [9:0] b);
    bit [9:0] difference;
    difference = a - b;
    return difference != 0 && difference <= 10'd511;
  endfunction

  function automatic bit [9:0] older(bit [9:0] a, bit [9:0] b);
    return younger(a, b) ? b : a;
  endfunction

  function automatic bit is_training(bit [4:0] kind);
    return kind <= 5'd2;
  endfunction

  class l2pf_model;

    // control registers, and the copies the datapath uses a cycle later
    bit [31:0] ctrl_register;
    bit [31:0] distance_register;
    bit [31:0] threshold_register;
    bit        stride_enable;
    bit        stream_enable;
    bit [3:0]  stride_distance;
    bit [3:0]  stream_distance;
    bit [2:0]  stride_threshold;
    bit [1:0]  stream_threshold;
    bit [31:0] restore_last;
    bit [31:0] restore_max;
    bit        restore_pending;
    longint    restore_squash_cycle;
    bit        restore_waiting;
    bit        restore_found;
    bit [31:0] restore_value;
    longint    restore_visible;
    bit        walked_previous;

    // cycle bookkeeping
    longint    cycle;
    int        since_reset;
    bit        started;

    bit [31:0] counter [COUNTERS];
    bit [31:0] counter_history [HISTORY][COUNTERS];
    bit [31:0] register_history [HISTORY][6];

    // pipeline
    record_t   t0 [LANES];
    record_t   s_stage [LANES];
    record_t   t1 [BANKS];
    record_t   b2 [BANKS];
    update_t   b3 [BANKS];
    bit        squash_valid_1;
    bit        squash_valid_2;
    bit [9:0]  squash_epoch_1;
    bit [9:0]  squash_epoch_2;
    bit        retire_valid_1;
    bit        retire_valid_2;
    bit [9:0]  retire_epoch_1;
    bit [9:0]  retire_epoch_2;

    // banks
    entry_t    table_entry [BANKS][TABLE_ENTRIES];
    log_t      log_record [BANKS][LOG_RECORDS];
    int        log_head [BANKS];
    int        log_count [BANKS];
    bit [31:0] log_next_id [BANKS];
    bit        walking [BANKS];
    bit [9:0]  walk_epoch [BANKS];
    bit        retire_held;
    bit [9:0]  retire_epoch_held;
    bit        scan_pending [BANKS];
    bit [31:0] scan_id [BANKS];

    // stream tracker
    stream_t   stream [STREAM_ENTRIES];
    int        stream_pointer;

    // merge, filter, queue and output
    request_t  merge_in [SOURCES];
    int        merge_pointer;
    request_t  f1 [2];
    request_t  f2 [2];
    bit        filter_valid [4][64][2];
    bit [30:0] filter_tag [4][64][2];
    request_t  queue_slot [QUEUE_SLOTS];
    int        queue_head;
    int        queue_occupancy;
    request_t  read_stage;
    request_t  out_stage;

    // observations for the scenarios
    bit        trace;
    bit [39:0] full_dropped [$];
    int        restores;
    int        resync_hits;
    int        stage_cancels [string];

    function new();
      started = 0;
      cycle = 0;
      reset();
    endfunction

    function void reset();
      ctrl_register = 32'h3;
      distance_register = 32'h204;
      threshold_register = 32'h202;
      copy_settings();
      restore_last = 0;
      restore_max = 0;
      restore_pending = 0;
      restore_squash_cycle = 0;
      restore_waiting = 0;
      restore_found = 0;
      restore_value = 0;
      restore_visible = 0;
      walked_previous = 0;
      since_reset = 0;
      for (int i = 0; i < COUNTERS; i++) counter[i] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        for (int i = 0; i < COUNTERS; i++) counter_history[h][i] = 0;
        for (int i = 0; i < 6; i++) register_history[h][i] = 0;
      end
      for (int i = 0; i < LANES; i++) begin
        t0[i] = '0;
        s_stage[i] = '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        t1[b] = '0;
        b2[b] = '0;
        b3[b] = '0;
        for (int e = 0; e < TABLE_ENTRIES; e++) table_entry[b][e] = '0;
        log_head[b] = 0;
        log_count[b] = 0;
        walking[b] = 0;
        walk_epoch[b] = 0;
        scan_pending[b] = 0;
        scan_id[b] = 0;
      end
      squash_valid_1 = 0;
      squash_valid_2 = 0;
      squash_epoch_1 = 0;
      squash_epoch_2 = 0;
      retire_valid_1 = 0;
      retire_valid_2 = 0;
      retire_epoch_1 = 0;
      retire_epoch_2 = 0;
      retire_held = 0;
      retire_epoch_held = 0;
      for (int e = 0; e < STREAM_ENTRIES; e++) stream[e] = '0;
      stream_pointer = 0;
      for (int s = 0; s < SOURCES; s++) merge_in[s] = '0;
      merge_pointer = 0;
      f1[0] = '0;
      f1[1] = '0;
      f2[0] = '0;
      f2[1] = '0;
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 64; s++) begin
          for (int w = 0; w < 2; w++) begin
            filter_valid[b][s][w] = 0;
            filter_tag[b][s][w] = 0;
          end
        end
      end
      for (int q = 0; q < QUEUE_SLOTS; q++) queue_slot[q] = '0;
      queue_head = 0;
      queue_occupancy = 0;
      read_stage = '0;
      out_stage = '0;
    endfunction

    function int slot_of(longint at);
      return int'(((at % HISTORY) + HISTORY) % HISTORY);
    endfunction

    function void copy_settings();
      stride_enable = ctrl_register[0];
      stream_enable = ctrl_register[1];
      stride_distance = distance_register[3:0];
      stream_distance = distance_register[11:8];
      stride_threshold = threshold_register[2:0];
      stream_threshold = threshold_register[9:8];
    endfunction

    function bit any_walking();
      for (int b = 0; b < BANKS; b++) begin
        if (walking[b]) return 1;
      end
      return 0;
    endfunction

    function bit sweeping();
      return since_reset >= 1 && since_reset <= SWEEP_CYCLES;
    endfunction

    // Registers as they stand at the start of the current cycle
    function void save_registers();
      int h;
      h = slot_of(cycle);
      register_history[h][0] = ctrl_register;
      register_history[h][1] = distance_register;
      register_history[h][2] = threshold_register;
      register_history[h][3] = {30'b0, walked_previous, sweeping()};
      register_history[h][4] = restore_last;
      register_history[h][5] = restore_max;
    endfunction

    function void save_counters();
      int h;
      h = slot_of(cycle);
      for (int i = 0; i < COUNTERS; i++) counter_history[h][i] = counter[i];
    endfunction

    // Control command taking effect in the cycle just stepped
    function bit [63:0] command(bit [63:0] data);
      bit [1:0]  opcode;
      bit [11:0] address;
      bit [31:0] value;
      bit        known;
      bit        writable;
      int        h;
      int        h2;
      opcode = data[63:62];
      address = data[43:32];
      h = slot_of(cycle);
      h2 = slot_of(cycle - 2);
      value = 0;
      known = 1;
      writable = 0;
      case (address)
        ADDRESS_ID:           value = ID_VALUE;
        ADDRESS_CONFIG:       value = CONFIG_VALUE;
        ADDRESS_CTRL:         begin value = register_history[h][0]; writable = 1; end
        ADDRESS_DISTANCE:     begin value = register_history[h][1]; writable = 1; end
        ADDRESS_THRESHOLD:    begin value = register_history[h][2]; writable = 1; end
        ADDRESS_STATUS:       value = register_history[h][3];
        ADDRESS_RESTORE_LAST: value = register_history[h][4];
        ADDRESS_RESTORE_MAX:  value = register_history[h][5];
        default: begin
          if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS && address[1:0] == 0) begin
            value = counter_history[h2][(address - ADDRESS_COUNTERS) >> 2];
          end else begin
            known = 0;
          end
        end
      endcase

      if (opcode > 1 || !known || (opcode == 1 && !writable)) begin
        return {2'd1, 6'd0, data[55:48], 4'd0, address, 32'd0};
      end
      if (opcode == 0) begin
        return {2'd0, 6'd0, data[55:48], 4'd0, address, value};
      end

      // write, read back from the next cycle and used by the datapath a cycle later
      if (trace) $display("model %0d: write 0x%03h = 0x%08h", cycle, address, data[31:0]);
      case (address)
        ADDRESS_CTRL:     ctrl_register = {30'b0, data[1:0]};
        ADDRESS_DISTANCE: distance_register = {20'b0, data[11:8], 4'b0, data[3:0]};
        default:          threshold_register = {22'b0, data[9:8], 5'b0, data[2:0]};
      endcase
      return {2'd0, 6'd0, data[55:48], 4'd0, address, 32'd0};
    endfunction

    // Stride table read-modify-write decision of one record
    function update_t decide(int bank, record_t record);
      update_t   update;
      entry_t    entry;
      bit [22:0] difference;
      bit [12:0] stride;
      bit [2:0]  confidence;
      entry = table_entry[bank][record.pc_hash[10:4]];
      update.record = record;
      update.old_entry = entry;
      update.new_entry = entry;
      update.propose = 0;
      if (!entry.valid || entry.tag != record.pc_hash[23:11]) begin
        update.new_entry.tag = record.pc_hash[23:11];
        update.new_entry.last = record.address[22:0];
        update.new_entry.stride = 0;
        update.new_entry.confidence = 0;
        update.new_entry.resync = 0;
      end else if (entry.resync) begin
        update.new_entry.last = record.address[22:0];
        update.new_entry.resync = 0;
        resync_hits++;
      end else begin
        difference = record.address[22:0] - entry.last;
        if (difference[22:12] == 11'h000 || difference[22:12] == 11'h7FF) stride = difference[12:0];
        else stride = 0;
        if (stride == entry.stride) begin
          confidence = entry.confidence == 3'd7 ? 3'd7 : entry.confidence + 3'd1;
          update.new_entry.confidence = confidence;
          update.propose = stride != 0 && confidence >= stride_threshold && stride_enable;
        end else begin
          update.new_entry.stride = stride;
          update.new_entry.confidence = 0;
        end
        update.new_entry.last = record.address[22:0];
      end
      update.new_entry.valid = 1;
      update.new_entry.epoch = record.epoch;
      return update;
    endfunction

    function bit log_append(int bank, update_t update);
      int slot;
      log_t entry;
      bit overwrote;
      overwrote = 0;
      if (log_count[bank] == LOG_RECORDS) begin
        log_head[bank] = (log_head[bank] + 1) % LOG_RECORDS;
        log_count[bank]--;
        counter_event(OVERWRITE);
        overwrote = 1;
      end
      entry.id = log_next_id[bank];
      entry.index = update.record.pc_hash[10:4];
      entry.epoch = update.record.epoch;
      entry.tag = update.old_entry.tag;
      entry.stride = update.old_entry.stride;
      entry.confidence = update.old_entry.confidence;
      log_next_id[bank]++;
      slot = (log_head[bank] + log_count[bank]) % LOG_RECORDS;
      log_record[bank][slot] = entry;
      log_count[bank]++;
      return overwrote;
    endfunction

    bit [31:0] cycle_events [COUNTERS];

    function void counter_event(int which, int amount = 1);
      cycle_events[which] += amount;
    endfunction

    function void step(bit rst_n, bit [3:0] train_valid, bit [183:0] train_paddr, bit [95:0] train_pc_hash,
                       bit [39:0] train_epoch, bit [19:0] train_type, bit squash_valid, bit [9:0] squash_epoch,
                       bit retire_valid, bit [9:0] retire_epoch, bit l2req_ready);
      bit        compare;
      bit [9:0]  compare_epoch;
      bit        busy [BANKS];
      bit        written [BANKS];
      bit        overwrote [BANKS];
      int        oldest_count [BANKS];
      bit [31:0] oldest_id [BANKS];
      request_t  next_merge [SOURCES];
      request_t  next_f1 [2];
      request_t  next_f2 [2];
      request_t  next_out;
      request_t  next_read;
      record_t   next_t1 [BANKS];
      record_t   next_b2 [BANKS];
      update_t   next_b3 [BANKS];
      int        occupancy_start;
      bit        walked;

      cycle++;
      if (!rst_n) begin
        reset();
        started = 1;
        save_registers();
        save_counters();
        return;
      end
      if (!started) return;

      // RESTORE_LAST reads back two cycles after the first cycle without a walk
      if (restore_waiting && cycle >= restore_visible) begin
        restore_last = restore_value;
        if (restore_last > restore_max) restore_max = restore_last;
        restore_waiting = 0;
      end
      save_registers();
      walked = any_walking() || squash_valid_2;
      for (int i = 0; i < COUNTERS; i++) cycle_events[i] = 0;
      compare = squash_valid_2;
      compare_epoch = squash_epoch_2;
      if (trace && compare) $display("model %0d: squash compare at %0d", cycle, compare_epoch);
      for (int b = 0; b < BANKS; b++) begin
        busy[b] = sweeping() || walking[b] || compare;
        written[b] = 0;
        overwrote[b] = 0;
        oldest_count[b] = log_count[b];
        oldest_id[b] = log_record[b][log_head[b]].id;
      end

      // queue cancellations
      occupancy_start = queue_occupancy;
      if (compare) begin
        for (int k = 0; k < queue_occupancy; k++) begin
          int slot;
          slot = (queue_head + k) % QUEUE_SLOTS;
          if (queue_slot[slot].valid && younger(queue_slot[slot].epoch, compare_epoch)) begin
            queue_slot[slot].valid = 0;
            counter_event(CANCELLED);
            stage_cancels["queue"]++;
          end
        end
      end

      // output and read stages
      begin
        bit out_cancel;
        bit out_load;
        bit read_cancel;
        bit read_available;
        bit read_load;
        bit picked;
        bit remaining;
        out_cancel = compare && out_stage.valid && younger(out_stage.epoch, compare_epoch);
        // A cancelled request that goes out in the compare cycle counts as issued, not cancelled.
        if (out_stage.valid && l2req_ready) counter_event(ISSUED);
        else if (out_cancel) counter_event(CANCELLED);
        if (out_cancel) stage_cancels[l2req_ready ? "L sent" : "L"]++;

        // A withdrawn request still counts as full in the compare cycle, so R keeps its request a cycle longer.
        out_load = !out_stage.valid || l2req_ready;
        read_cancel = compare && read_stage.valid && younger(read_stage.epoch, compare_epoch);
        if (read_cancel) begin
          counter_event(CANCELLED);
          stage_cancels["R"]++;
        end
        read_available = read_stage.valid && !read_cancel;
        read_load = !read_available || out_load;
        next_out = out_stage;
        if (out_load) next_out = read_available ? read_stage : '0;
        else if (out_cancel) next_out = '0;
        next_read = read_stage;
        picked = 0;
        if (read_load) begin
          next_read = '0;
          for (int k = 0; k < queue_occupancy; k++) begin
            int slot;
            slot = (queue_head + k) % QUEUE_SLOTS;
            if (queue_slot[slot].valid) begin
              next_read = queue_slot[slot];
              queue_slot[slot].valid = 0;
              queue_head = (slot + 1) % QUEUE_SLOTS;
              queue_occupancy -= k + 1;
              picked = 1;
              break;
            end
          end
        end
        if (!picked) begin
          remaining = 0;
          for (int k = 0; k < queue_occupancy; k++) begin
            if (queue_slot[(queue_head + k) % QUEUE_SLOTS].valid) remaining = 1;
          end
          if (!remaining) begin
            queue_head = (queue_head + queue_occupancy) % QUEUE_SLOTS;
            queue_occupancy = 0;
          end
        end
      end

      // F2: filter compare, filter write and enqueue
      begin
        int enqueued;
        enqueued = 0;
        for (int p = 0; p < 2; p++) begin
          bit [1:0]  filter_bank;
          bit [5:0]  filter_set;
          bit [30:0] tag;
          bit        hit;
          if (!f2[p].valid) continue;
          if (compare && younger(f2[p].epoch, compare_epoch)) begin
            counter_event(CANCELLED);
            stage_cancels["F2"]++;
            continue;
          end
          filter_bank = f2[p].line[1:0];
          filter_set = f2[p].line[7:2];
          tag = f2[p].line[38:8];
          hit = (filter_valid[filter_bank][filter_set][0] && filter_tag[filter_bank][filter_set][0] == tag)
             || (filter_valid[filter_bank][filter_set][1] && filter_tag[filter_bank][filter_set][1] == tag);
          if (trace) $display("model %0d: F2 0x%010h hit %0d occupancy %0d", cycle, f2[p].line, hit, occupancy_start + enqueued);
          if (hit) begin
            counter_event(FILTER_HIT);
            continue;
          end
          if (occupancy_start + enqueued < QUEUE_SLOTS) begin
            queue_slot[(queue_head + queue_occupancy) % QUEUE_SLOTS] = f2[p];
            queue_occupancy++;
            enqueued++;
            counter_event(ENQUEUED);
            filter_valid[filter_bank][filter_set][1] = filter_valid[filter_bank][filter_set][0];
            filter_tag[filter_bank][filter_set][1] = filter_tag[filter_bank][filter_set][0];
            filter_valid[filter_bank][filter_set][0] = 1;
            filter_tag[filter_bank][filter_set][0] = tag;
          end else begin
            counter_event(FULL_DROP);
            full_dropped.push_back(f2[p].line);
          end
        end
      end

      // F1
      for (int p = 0; p < 2; p++) begin
        next_f2[p] = f1[p];
        if (f1[p].valid && compare && younger(f1[p].epoch, compare_epoch)) begin
          counter_event(CANCELLED);
          stage_cancels["F1"]++;
          next_f2[p] = '0;
        end
      end

      // merge
      begin
        request_t candidate [SOURCES];
        int first;
        int second;
        int waiting;
        first = -1;
        second = -1;
        waiting = 0;
        for (int s = 0; s < SOURCES; s++) begin
          candidate[s] = merge_in[s];
          if (candidate[s].valid && compare && younger(candidate[s].epoch, compare_epoch)) begin
            candidate[s].valid = 0;
            counter_event(CANCELLED);
            stage_cancels[s < BANKS ? "M bank" : "M stream"]++;
          end
          if (candidate[s].valid) waiting++;
        end
        for (int k = 0; k < SOURCES; k++) begin
          int s;
          s = (merge_pointer + k) % SOURCES;
          if (candidate[s].valid) begin
            first = s;
            break;
          end
        end
        if (first >= 0) begin
          for (int k = 1; k < SOURCES; k++) begin
            int s;
            s = (first + k) % SOURCES;
            if (candidate[s].valid && candidate[s].line[1:0] != candidate[first].line[1:0]) begin
              second = s;
              break;
            end
          end
          merge_pointer = (first + 1) % SOURCES;
        end
        if (trace && first >= 0) $display("model %0d: merge picks %0d and %0d, pointer %0d", cycle, first, second, merge_pointer);
        next_f1[0] = first >= 0 ? candidate[first] : '0;
        next_f1[1] = second >= 0 ? candidate[second] : '0;
        counter_event(MERGE_DROP, waiting - (first >= 0 ? 1 : 0) - (second >= 0 ? 1 : 0));
      end

      for (int s = 0; s < SOURCES; s++) next_merge[s] = '0;

      // banks: B3, B2 and T1
      for (int b = 0; b < BANKS; b++) begin
        next_b3[b] = '0;
        next_b2[b] = '0;
        if (b3[b].record.valid) begin
          if (compare && younger(b3[b].record.epoch, compare_epoch)) begin
            counter_event(BUSY);
            stage_cancels["B3"]++;
          end else begin
            update_t u;
            u = b3[b];
            table_entry[b][u.record.pc_hash[10:4]] = u.new_entry;
            overwrote[b] = log_append(b, u);
            counter_event(TRAINED);
            written[b] = 1;
            if (u.propose && stride_distance != 0) begin
              bit [45:0] offset;
              bit [45:0] target;
              offset = {{33{u.new_entry.stride[12]}}, u.new_entry.stride};
              target = u.record.address + offset * 46'(stride_distance);

              // A candidate that leaves the page is never formed, so no counter sees it.
              if (target[45:12] == u.record.address[45:12]) begin
                next_merge[b] = '{valid: 1, line: target[45:6], epoch: u.record.epoch};
                counter_event(CANDIDATES);
                if (trace) $display("model %0d: bank %0d candidate 0x%010h epoch %0d", cycle, b, target[45:6], u.record.epoch);
              end
            end
          end
        end
        if (b2[b].valid) begin
          if (compare) counter_event(BUSY);
          else next_b3[b] = decide(b, b2[b]);
        end
        if (t1[b].valid) begin
          if (busy[b]) counter_event(BUSY);
          else next_b2[b] = t1[b];
        end
      end

      // restore walk and squash compare
      for (int b = 0; b < BANKS; b++) begin
        if (walking[b]) begin
          int newest;
          log_t record;
          if (compare) walk_epoch[b] = older(walk_epoch[b], compare_epoch);
          newest = (log_head[b] + log_count[b] - 1) % LOG_RECORDS;
          record = log_record[b][newest];
          if (trace) $display("model %0d: bank %0d walk examines epoch %0d against %0d", cycle, b, record.epoch,
                              walk_epoch[b]);
          if (younger(record.epoch, walk_epoch[b])) begin
            table_entry[b][record.index].tag = record.tag;
            table_entry[b][record.index].stride = record.stride;
            table_entry[b][record.index].confidence = record.confidence;
            table_entry[b][record.index].valid = 1;
            table_entry[b][record.index].resync = 1;
            log_count[b]--;
            restores++;
            if (log_count[b] == 0) walking[b] = 0;
          end else begin
            walking[b] = 0;
          end
        end else if (compare && !written[b] && log_count[b] != 0) begin
          walking[b] = 1;
          walk_epoch[b] = compare_epoch;
        end
      end

      // retire scan of the log heads
      for (int b = 0; b < BANKS; b++) begin
        if (scan_pending[b]) begin
          scan_pending[b] = 0;
          if (!busy[b] && oldest_count[b] != 0 && oldest_id[b] == scan_id[b] && !overwrote[b]
              && !younger(log_record[b][log_head[b]].epoch, retire_epoch_held)) begin
            log_head[b] = (log_head[b] + 1) % LOG_RECORDS;
            log_count[b]--;
          end
        end else if (!busy[b] && retire_held && oldest_count[b] != 0) begin
          scan_pending[b] = 1;
          scan_id[b] = oldest_id[b];
        end
      end

      // stream tracker
      if (since_reset > SWEEP_CYCLES) begin
        bit       active [LANES];
        bit       matched [LANES];
        bit [5:0] line [LANES];
        int       missing;
        for (int i = 0; i < LANES; i++) begin
          active[i] = s_stage[i].valid && !(compare && younger(s_stage[i].epoch, compare_epoch));
          if (s_stage[i].valid && !active[i]) stage_cancels["S"]++;
          matched[i] = 0;
          line[i] = s_stage[i].address[11:6];
        end
        for (int e = 0; e < STREAM_ENTRIES; e++) begin
          int highest_match;
          int highest_adjacent;
          if (!stream[e].valid) continue;
          highest_match = -1;
          highest_adjacent = -1;
          for (int i = 0; i < LANES; i++) begin
            if (active[i] && s_stage[i].address[45:12] == stream[e].page) begin
              matched[i] = 1;
              highest_match = i;
              if ((stream[e].last != 6'd63 && line[i] == stream[e].last + 6'd1)
                  || (stream[e].last != 6'd0 && line[i] == stream[e].last - 6'd1)) begin
                highest_adjacent = i;
              end
            end
          end
          if (highest_adjacent >= 0) begin
            bit up;
            up = line[highest_adjacent] > stream[e].last;
            if (up == stream[e].up) begin
              if (stream[e].confidence != 2'd3) stream[e].confidence++;
            end else begin
              stream[e].up = up;
              stream[e].confidence = 1;
            end
          end
          if (highest_match >= 0) stream[e].last = line[highest_match];
          if (highest_adjacent >= 0 && stream[e].confidence >= stream_threshold && stream_enable
              && stream_distance != 0) begin
            int target;
            target = stream[e].up ? int'(stream[e].last) + int'(stream_distance)
                                  : int'(stream[e].last) - int'(stream_distance);
            if (target >= 0 && target <= 63) begin
              next_merge[BANKS + highest_match] = '{valid: 1, line: {stream[e].page, 6'(target)},
                                                    epoch: s_stage[highest_match].epoch};
              counter_event(CANDIDATES);
              if (trace) $display("model %0d: stream %0d lane %0d candidate 0x%010h", cycle, e, highest_match,
                                  next_merge[BANKS + highest_match].line);
            end
          end
        end
        missing = -1;
        for (int i = 0; i < LANES; i++) begin
          if (active[i] && !matched[i]) begin
            missing = i;
            break;
          end
        end
        if (missing >= 0) begin
          bit [5:0] last;
          for (int i = 0; i < LANES; i++) begin
            if (active[i] && s_stage[i].address[45:12] == s_stage[missing].address[45:12]) last = line[i];
          end
          if (trace) $display("model %0d: stream %0d allocated, lane %0d", cycle, stream_pointer, missing);
          stream[stream_pointer] = '{valid: 1, page: s_stage[missing].address[45:12], last: last, up: 1,
                                     confidence: 0};
          stream_pointer = (stream_pointer + 1) % STREAM_ENTRIES;
        end
      end

      // T0: offered and bank conflicts
      for (int b = 0; b < BANKS; b++) next_t1[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        int bank;
        if (!t0[i].valid) continue;
        counter_event(OFFERED);
        bank = t0[i].pc_hash[3:0];
        if (next_t1[bank].valid) counter_event(CONFLICT);
        else next_t1[bank] = t0[i];
      end

      // restore measurement, restarted by every squash at the port up to the
      // first cycle without a walk, which also drops a value found a cycle ago
      if (squash_valid) begin
        restore_pending = 1;
        restore_squash_cycle = cycle;
        restore_found = 0;
      end else if (restore_found) begin
        restore_waiting = 1;
        restore_found = 0;
      end else if (restore_pending && cycle + 1 >= restore_squash_cycle + 3 && !any_walking()) begin
        restore_found = 1;
        restore_value = 32'(cycle + 1 - restore_squash_cycle);
        restore_visible = cycle + 3;
        if (trace) $display("model %0d: restore took %0d cycles", cycle, restore_value);
        restore_pending = 0;
      end

      // retire epoch
      if (retire_valid_2) begin
        retire_held = 1;
        retire_epoch_held = retire_epoch_2;
      end

      // advance
      s_stage = t0;
      for (int i = 0; i < LANES; i++) begin
        t0[i].valid = train_valid[i] && is_training(train_type[5*i +: 5]);
        t0[i].address = train_paddr[46*i +: 46];
        t0[i].pc_hash = train_pc_hash[24*i +: 24];
        t0[i].epoch = train_epoch[10*i +: 10];
      end
      t1 = next_t1;
      b2 = next_b2;
      b3 = next_b3;
      merge_in = next_merge;
      f1 = next_f1;
      f2 = next_f2;
      read_stage = next_read;
      out_stage = next_out;
      squash_valid_2 = squash_valid_1;
      squash_epoch_2 = squash_epoch_1;
      squash_valid_1 = squash_valid;
      squash_epoch_1 = squash_epoch;
      retire_valid_2 = retire_valid_1;
      retire_epoch_2 = retire_epoch_1;
      retire_valid_1 = retire_valid;
      retire_epoch_1 = retire_epoch;
      for (int i = 0; i < COUNTERS; i++) counter[i] += cycle_events[i];
      save_counters();
      copy_settings();
      walked_previous = walked;
      since_reset++;
    endfunction

  endclass

endpackage
