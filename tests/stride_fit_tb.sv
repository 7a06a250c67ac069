`timescale 1ns/1ps
// Directed cases on the bank's stride fit test, at its edges and beyond
module l2pf_stride_fit_tb;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h010;
  localparam bit [11:0] ADDRESS_DISTANCE = 12'h014;
  localparam bit [11:0] ADDRESS_THRESHOLD = 12'h018;
  localparam bit [11:0] ADDRESS_STATUS = 12'h020;
  localparam bit [11:0] ADDRESS_RESTORE_LAST = 12'h024;
  localparam bit [11:0] ADDRESS_COUNTERS = 12'h100;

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
  localparam int COUNTERS = 12;

  localparam int FIT_BANK = 9;
  localparam int STRIDE_SPAN = 8192;
  localparam longint CYCLE_LIMIT = 40000;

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

  // clock and period
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // cycle count and watchdog
  longint cycle;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL: watchdog after %0d cycles", cycle);
      $error("stride fit bench stalled");
      $finish;
    end
  end

  // requests taken from l2req
  bit        watching;
  longint    sent_cycle [$];
  bit [39:0] sent_line [$];
  bit [9:0]  sent_epoch [$];

  always @(negedge clk) begin
    if (watching && l2req_valid && l2req_ready) begin
      sent_cycle.push_back(cycle);
      sent_line.push_back(l2req_line);
      sent_epoch.push_back(l2req_epoch);
    end
  end

  // requests the rules give
  longint    due_cycle [$];
  bit [39:0] due_line [$];
  bit [9:0]  due_epoch [$];

  // settings as written
  bit        stride_enable;
  int        stride_threshold;
  int        stride_distance;

  // The entry under test, kept with plain integer arithmetic by the rules of
  // the interface, section Stride table update.
  bit        entry_valid;
  bit        entry_resync;
  bit [12:0] entry_tag;
  bit [22:0] entry_last;
  int        entry_stride;
  int        entry_confidence;
  bit        entry_repeated;

  // bench state
  int        errors;
  int        failed_cases;
  int        case_count;
  int        requests_checked;
  string     case_name;
  int        case_errors;
  int        case_records;
  int        case_restores;
  int        case_trained_requests;
  longint    last_record_cycle;
  longint    last_squash_cycle;
  longint    reset_cycle;
  int        epoch_now;
  int        record_count;
  int        next_index;
  int        next_region;
  bit [21:0] region;
  bit [23:0] entry_pc;
  bit [45:0] cursor;
  bit [7:0]  command_tag;
  bit [31:0] counter_before [COUNTERS];

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    train_valid = '0;
    squash_valid = 1'b0;
    retire_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Control channel
  task automatic command(bit [1:0] opcode, bit [11:0] address, bit [31:0] data, output bit [31:0] value);
    bit [7:0] tag;
    longint   accepted;
    int       waited;

    tag = command_tag;
    command_tag++;
    cfg_in_valid = 1'b1;
    cfg_in_data = {opcode, 6'd0, tag, 4'd0, address, data};
    waited = 0;
    while (!cfg_in_ready && waited < 20) begin
      next_cycle();
      waited++;
    end
    if (!cfg_in_ready) fail($sformatf("command at 0x%03h never taken", address));
    accepted = cycle;
    next_cycle();
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;

    waited = 0;
    while (!cfg_out_valid && waited < 20) begin
      next_cycle();
      waited++;
    end
    value = cfg_out_data[31:0];
    if (!cfg_out_valid) begin
      fail($sformatf("no reply to the command at 0x%03h", address));
    end else begin
      if (cycle != accepted + 2) fail($sformatf("reply %0d cycles after its command", cycle - accepted));
      if (cfg_out_data[63:62] != 2'd0 || cfg_out_data[55:48] != tag || cfg_out_data[43:32] != address)
        fail($sformatf("reply 0x%016h to command %0d at 0x%03h with tag %0d", cfg_out_data, opcode, address, tag));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    command(2'd0, address, 32'd0, value);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] ignored;
    command(2'd1, address, value, ignored);
    if (address == ADDRESS_CTRL) stride_enable = value[0];
    if (address == ADDRESS_DISTANCE) stride_distance = int'(value[3:0]);
    if (address == ADDRESS_THRESHOLD) stride_threshold = int'(value[2:0]);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected);
    bit [31:0] value;
    read_register(address, value);
    if (value != expected) fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic read_counters(output bit [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++) read_register(ADDRESS_COUNTERS + 12'(4 * i), values[i]);
  endtask

  // Reset and sweep
  task automatic reset_block();
    bit [31:0] status;

    watching = 1'b0;
    rst_n = 1'b0;
    idle(6);
    rst_n = 1'b1;
    reset_cycle = cycle;
    next_cycle();
    status = 32'd1;
    while (status[0]) read_register(ADDRESS_STATUS, status);
    while (cycle < reset_cycle + 132) next_cycle();
    watching = 1'b1;
  endtask

  // Rule prediction
  function automatic void expect_request(longint due, bit [39:0] line, bit [9:0] epoch);
    due_cycle.push_back(due);
    due_line.push_back(line);
    due_epoch.push_back(epoch);
  endfunction

  // A request leaves on l2req ten cycles after its record with the queue
  // empty and l2req_ready high (the interface, sections Training and Queue
  // and issue).
  function automatic void predict(bit [45:0] address, bit [23:0] pc, int epoch, longint presented);
    bit [22:0] raw;
    int        difference;
    int        observed;
    int        raised;
    bit [45:0] target;

    entry_repeated = 1'b0;
    if (!entry_valid || entry_tag != pc[23:11]) begin
      entry_stride = 0;
      entry_confidence = 0;
      entry_resync = 1'b0;
    end else if (entry_resync) begin
      entry_resync = 1'b0;
    end else begin
      raw = address[22:0] - entry_last;
      difference = raw[22] ? int'(raw) - (1 << 23) : int'(raw);
      observed = (difference >= -4096 && difference <= 4095) ? difference : 0;
      if (observed == entry_stride) begin
        entry_repeated = 1'b1;
        raised = entry_confidence == 7 ? 7 : entry_confidence + 1;
        if (entry_stride != 0 && raised >= stride_threshold && stride_enable && stride_distance != 0) begin
          target = 46'(longint'(address) + longint'(stride_distance) * longint'(entry_stride));
          if (target[45:12] == address[45:12]) expect_request(presented + 10, target[45:6], epoch[9:0]);
        end
        entry_confidence = raised;
      end else begin
        entry_stride = observed;
        entry_confidence = 0;
      end
    end
    entry_valid = 1'b1;
    entry_tag = pc[23:11];
    entry_last = address[22:0];
  endfunction

  // Records
  task automatic drive_lane(bit [45:0] address, int epoch);
    int lane;
    lane = record_count % 4;
    train_valid[lane] = 1'b1;
    train_paddr[46*lane +: 46] = address;
    train_pc_hash[24*lane +: 24] = entry_pc;
    train_epoch[10*lane +: 10] = 10'(epoch);
    train_type[5*lane +: 5] = 5'(record_count % 3);
    record_count++;
    case_records++;
    last_record_cycle = cycle;
  endtask

  task automatic present(bit [45:0] address);
    epoch_now++;
    drive_lane(address, epoch_now);
    predict(address, entry_pc, epoch_now, cycle);
    cursor = address;
  endtask

  function automatic bit [45:0] offset(bit [45:0] address, longint distance);
    return 46'(longint'(address) + distance);
  endfunction

  function automatic void fresh_entry(int bank);
    bit [6:0] index;
    index = 7'(next_index);
    next_index++;
    region = 22'(next_region);
    next_region += 4;
    entry_pc = {13'h0A5 + 13'(index), index, 4'(bank)};
    entry_valid = 1'b0;
    entry_resync = 1'b0;
    entry_stride = 0;
    entry_confidence = 0;
  endfunction

  function automatic bit [45:0] place(bit [10:0] high, bit [11:0] low);
    return {1'b0, region, high, low};
  endfunction

  // Relocation
  // A wrong-path record at the last address, squashed back to the last
  // correct epoch, restores the entry with resync set. The next record then
  // only reloads the address, and the stride and confidence carry over to
  // wherever it lands. The wrong-path step is 0, which never proposes.
  task automatic relocate(bit [45:0] address);
    idle(4);
    drive_lane(cursor, epoch_now + 1);
    idle(4);
    squash_valid = 1'b1;
    squash_epoch = 10'(epoch_now);
    last_squash_cycle = cycle;
    entry_resync = 1'b1;
    case_restores++;

    idle(8);
    present(address);
  endtask

  // Cases
  task automatic case_begin(string name);
    longint settle;

    case_name = name;
    case_errors = errors;
    case_records = 0;
    case_restores = 0;
    case_trained_requests = 0;
    due_cycle.delete();
    due_line.delete();
    due_epoch.delete();
    sent_cycle.delete();
    sent_line.delete();
    sent_epoch.delete();

    // retire everything so far
    settle = last_squash_cycle + 41;
    while (cycle < settle) next_cycle();
    retire_valid = 1'b1;
    retire_epoch = 10'(epoch_now);
    idle(4);
    read_counters(counter_before);
  endtask

  task automatic case_end(string what);
    bit [31:0] counter_after [COUNTERS];
    int        requests;

    while (cycle < last_record_cycle + 16) next_cycle();

    // requests at the port
    requests = due_line.size();
    if (sent_line.size() != requests) fail($sformatf("%0d requests, the rules give %0d", sent_line.size(), requests));
    for (int i = 0; i < requests && i < sent_line.size(); i++) begin
      if (sent_cycle[i] != due_cycle[i] || sent_line[i] != due_line[i] || sent_epoch[i] != due_epoch[i])
        fail($sformatf("request %0d: line 0x%010h epoch %0d in cycle %0d, expected line 0x%010h epoch %0d in cycle %0d",
                       i, sent_line[i], sent_epoch[i], sent_cycle[i], due_line[i], due_epoch[i], due_cycle[i]));
    end
    for (int i = requests; i < sent_line.size(); i++)
      fail($sformatf("extra request: line 0x%010h epoch %0d in cycle %0d", sent_line[i], sent_epoch[i], sent_cycle[i]));
    for (int i = sent_line.size(); i < requests; i++)
      fail($sformatf("missing request: line 0x%010h epoch %0d in cycle %0d", due_line[i], due_epoch[i], due_cycle[i]));

    // counters
    read_counters(counter_after);
    if (counter_after[OFFERED] - counter_before[OFFERED] != 32'(case_records))
      fail($sformatf("OFFERED rose by %0d, expected %0d", counter_after[OFFERED] - counter_before[OFFERED], case_records));
    if (counter_after[TRAINED] - counter_before[TRAINED] != 32'(case_records))
      fail($sformatf("TRAINED rose by %0d, expected %0d", counter_after[TRAINED] - counter_before[TRAINED], case_records));
    if (counter_after[CANDIDATES] - counter_before[CANDIDATES] != 32'(requests))
      fail($sformatf("CANDIDATES rose by %0d, expected %0d", counter_after[CANDIDATES] - counter_before[CANDIDATES],
                     requests));
    if (counter_after[ENQUEUED] - counter_before[ENQUEUED] != 32'(requests))
      fail($sformatf("ENQUEUED rose by %0d, expected %0d", counter_after[ENQUEUED] - counter_before[ENQUEUED], requests));
    if (counter_after[ISSUED] - counter_before[ISSUED] != 32'(requests))
      fail($sformatf("ISSUED rose by %0d, expected %0d", counter_after[ISSUED] - counter_before[ISSUED], requests));
    foreach (counter_after[i]) begin
      if ((i == CONFLICT || i == BUSY || i == MERGE_DROP || i == FILTER_HIT || i == FULL_DROP || i == CANCELLED) &&
          counter_after[i] != counter_before[i])
        fail($sformatf("counter 0x%03h rose by %0d", ADDRESS_COUNTERS + 12'(4 * i), counter_after[i] - counter_before[i]));
    end

    // One younger log record to undo: the walk ends in s+4, so 5 cycles.
    if (case_restores != 0) expect_register(ADDRESS_RESTORE_LAST, 32'd5);

    if (case_trained_requests == 0) fail("the training before the step gave no request, so the case shows nothing");

    case_count++;
    requests_checked += requests;
    if (errors != case_errors) failed_cases++;
    $display("CASE %s %s: %s", case_name, errors == case_errors ? "pass" : "fail", what);
  endtask

  // Training and one step
  task automatic train(int stride, bit [10:0] high, bit [11:0] low, int count, int gap);
    cursor = place(high, low);
    for (int i = 0; i < count; i++) begin
      next_cycle();
      present(i == 0 ? cursor : offset(cursor, stride));
      if (i + 1 < count) idle(gap - 1);
    end
    case_trained_requests = due_line.size();
  endtask

  task automatic step(longint jump, bit repeats, int gap, output string shape);
    bit [45:0] from;
    int        high;

    from = cursor;
    idle(gap - 1);
    next_cycle();
    present(offset(from, jump));
    high = int'(cursor[22:12]) - int'(from[22:12]);
    if (high > 1023) high -= 2048;
    if (high < -1024) high += 2048;
    shape = $sformatf("step %0d (high %s, %s)", jump, signed_text(high),
                      cursor[11:0] < from[11:0] ? "borrow" : "no borrow");
    if (entry_repeated != repeats)
      fail($sformatf("case table: the rules make the %s %s", shape, entry_repeated ? "repeat" : "break the stride"));
  endtask

  task automatic follow(int stride, int count, int gap);
    for (int i = 0; i < count; i++) begin
      idle(gap - 1);
      next_cycle();
      present(offset(cursor, stride));
    end
  endtask

  // Steps of the stride plus a multiple of 8192: the low 13 bits of the
  // difference equal the stride, so only the fit test tells them apart.
  task automatic jump_case(string name, int stride, bit [10:0] high, bit [11:0] low, int count, longint jump,
                           bit repeats, int gap);
    string shape;

    case_begin(name);
    fresh_entry(FIT_BANK);
    train(stride, high, low, count, gap);
    step(jump, repeats, gap, shape);
    follow(stride, 5, gap);
    case_end($sformatf("stride %0d, %s %s%s", stride, shape,
                       repeats ? "repeats: requests go on" : "breaks it: no request from it, confidence cleared",
                       gap < 3 ? $sformatf(", records %0d cycle(s) apart", gap) : ""));
  endtask

  task automatic run_far_steps();
    // no borrow, even high distance
    jump_case("up2_no_borrow", 64, 11'h155, 12'h100, 5, 64 + STRIDE_SPAN, 0, 4);
    jump_case("down2_no_borrow", 64, 11'h155, 12'h100, 5, 64 - STRIDE_SPAN, 0, 4);
    jump_case("up4_no_borrow", 64, 11'h155, 12'h100, 5, 64 + 2 * STRIDE_SPAN, 0, 4);
    jump_case("down4_no_borrow", 64, 11'h155, 12'h100, 5, 64 - 2 * STRIDE_SPAN, 0, 4);
    jump_case("far_up_no_borrow", 64, 11'h155, 12'h100, 5, 64 + 511 * STRIDE_SPAN, 0, 4);
    jump_case("far_down_no_borrow", 64, 11'h155, 12'h100, 5, 64 - 511 * STRIDE_SPAN, 0, 4);
    jump_case("half_no_borrow", 64, 11'h155, 12'h100, 5, 64 + 512 * STRIDE_SPAN, 0, 4);
    jump_case("stride448_no_borrow", 448, 11'h2AA, 12'h000, 5, 448 + STRIDE_SPAN, 0, 4);

    // no borrow, odd high distance
    jump_case("up1_no_borrow", -64, 11'h155, 12'h200, 9, -64 + STRIDE_SPAN, 0, 4);
    jump_case("up3_no_borrow", -64, 11'h155, 12'h200, 9, -64 + 2 * STRIDE_SPAN, 0, 4);
    jump_case("down3_no_borrow", -64, 11'h155, 12'h200, 9, -64 - STRIDE_SPAN, 0, 4);
    jump_case("far_odd_no_borrow", -64, 11'h155, 12'h200, 9, -64 + 512 * STRIDE_SPAN, 0, 4);
    jump_case("stride_minus320_no_borrow", -320, 11'h2AA, 12'hAC0, 9, -320 + STRIDE_SPAN, 0, 4);

    // with a borrow
    jump_case("down1_borrow", 64, 11'h155, 12'hDC0, 9, 64 - STRIDE_SPAN, 0, 4);
    jump_case("up3_borrow", 64, 11'h155, 12'hDC0, 9, 64 + STRIDE_SPAN, 0, 4);
    jump_case("up2_borrow", -64, 11'h155, 12'h600, 5, -64 + STRIDE_SPAN, 0, 4);
    jump_case("down2_borrow", -64, 11'h155, 12'h600, 5, -64 - STRIDE_SPAN, 0, 4);
    jump_case("far_borrow", -64, 11'h155, 12'h600, 5, -64 + 512 * STRIDE_SPAN, 0, 4);

    // 23-bit wrap of the high parts
    jump_case("top_up2_no_borrow", 64, 11'h7FF, 12'h100, 5, 64 + STRIDE_SPAN, 0, 4);
    jump_case("bottom_down2_no_borrow", 64, 11'h000, 12'h100, 5, 64 - STRIDE_SPAN, 0, 4);
  endtask

  task automatic run_fitting_steps();
    // one page up or down
    jump_case("cross_up_borrow", 64, 11'h155, 12'hDC0, 9, 64, 1, 4);
    jump_case("cross_down_no_borrow", -64, 11'h155, 12'h200, 9, -64, 1, 4);
    jump_case("top_cross_up_borrow", 64, 11'h7FF, 12'hDC0, 9, 64, 1, 4);
    jump_case("bottom_cross_down_no_borrow", -64, 11'h000, 12'h200, 9, -64, 1, 4);

    // Only paddr[22:0] is kept, so a step that also changes the bits above
    // is the stride to the table.
    jump_case("alias_above_bit22", 64, 11'h155, 12'h100, 5, 64 + 64'h80_0000, 1, 4);
  endtask

  // records on the bypass
  task automatic run_bypass_steps();
    jump_case("up2_no_borrow_gap1", 64, 11'h155, 12'h100, 5, 64 + STRIDE_SPAN, 0, 1);
    jump_case("up2_no_borrow_gap2", 64, 11'h155, 12'h100, 5, 64 + STRIDE_SPAN, 0, 2);
    jump_case("up1_no_borrow_gap1", -64, 11'h155, 12'h200, 9, -64 + STRIDE_SPAN, 0, 1);
    jump_case("up1_no_borrow_gap2", -64, 11'h155, 12'h200, 9, -64 + STRIDE_SPAN, 0, 2);
    jump_case("down1_borrow_gap1", 64, 11'h155, 12'hDC0, 9, 64 - STRIDE_SPAN, 0, 1);
    jump_case("down1_borrow_gap2", 64, 11'h155, 12'hDC0, 9, 64 - STRIDE_SPAN, 0, 2);
    jump_case("cross_up_borrow_gap1", 64, 11'h155, 12'hDC0, 9, 64, 1, 1);
    jump_case("cross_down_no_borrow_gap2", -64, 11'h155, 12'h200, 9, -64, 1, 2);
  endtask

  task automatic run_all_banks();
    string shape;

    case_begin("all_banks");
    for (int bank = 0; bank < 16; bank++) begin
      fresh_entry(bank);
      train(64, 11'h155, 12'h100, 5, 4);
      step(64 + STRIDE_SPAN, 0, 4, shape);
      follow(64, 4, 4);
    end
    case_end($sformatf("stride 64, %s breaks it in each of the 16 banks", shape));
  endtask

  // Fit edges
  // A stride of 4095 proposes only with distance 1 from an address at the
  // bottom of its page, so these cases relocate the entry to reach that
  // address after the step under test. A 4 KB stride never proposes inside
  // the page, so whether +4096 or -4096 fits can't show at the ports; those
  // cases only check that the step ends a stride that does propose.
  task automatic run_edges();
    string shape;

    write_register(ADDRESS_DISTANCE, 32'h201);
    idle(4);

    case_begin("fit_4095_borrow");
    fresh_entry(FIT_BANK);
    train(4095, 11'h321, 12'h004, 5, 4);
    case_end("stride 4095 by steps with a borrow (high +1) reaches confidence 3 and proposes the top line of the page");

    case_begin("fit_4095_no_borrow");
    fresh_entry(FIT_BANK);
    train(4095, 11'h321, 12'h004, 5, 4);
    step(4095, 1, 4, shape);
    relocate(place(11'h400, 12'h001));
    follow(4095, 1, 4);
    case_end($sformatf("stride 4095, %s repeats: after relocation the next 4095 proposes", shape));

    case_begin("nofit_minus4097_borrow");
    fresh_entry(FIT_BANK);
    train(4095, 11'h321, 12'h004, 5, 4);
    relocate(place(11'h400, 12'h001));
    step(-4097, 0, 4, shape);
    relocate(place(11'h500, 12'h001));
    follow(4095, 1, 4);
    case_end($sformatf("stride 4095, %s breaks it: no request from it, none after relocation", shape));

    case_begin("nofit_minus4097_no_borrow");
    fresh_entry(FIT_BANK);
    train(4095, 11'h321, 12'h004, 5, 4);
    step(-4097, 0, 4, shape);
    relocate(place(11'h400, 12'h001));
    follow(4095, 1, 4);
    case_end($sformatf("stride 4095, %s breaks it: no request after relocation", shape));

    case_begin("fit_minus4096");
    fresh_entry(FIT_BANK);
    train(64, 11'h321, 12'h100, 5, 4);
    step(-4096, 0, 4, shape);
    follow(-4096, 2, 4);
    follow(64, 5, 4);
    case_end($sformatf("stride 64, %s ends it, 4 KB steps propose nothing, 64 proposes again from the third", shape));

    case_begin("nofit_4096");
    fresh_entry(FIT_BANK);
    train(64, 11'h321, 12'h100, 5, 4);
    step(4096, 0, 4, shape);
    follow(4096, 2, 4);
    follow(64, 5, 4);
    case_end($sformatf("stride 64, %s ends it, 4 KB steps propose nothing, 64 proposes again from the third", shape));

    write_register(ADDRESS_DISTANCE, 32'h204);
    idle(4);
  endtask

  // Setup
  task automatic run_setup();
    case_begin("setup");
    expect_register(ADDRESS_ID, 32'h4C32_5046);
    write_register(ADDRESS_CTRL, 32'h1);
    write_register(ADDRESS_DISTANCE, 32'h204);
    write_register(ADDRESS_THRESHOLD, 32'h202);
    expect_register(ADDRESS_CTRL, 32'h1);
    expect_register(ADDRESS_DISTANCE, 32'h204);
    expect_register(ADDRESS_THRESHOLD, 32'h202);
    idle(4);
    case_trained_requests = 1;
    case_end("identifier read, stream off, stride distance 4 and threshold 2 read back");
  endtask

  initial begin
    rst_n = 1'b0;
    train_valid = '0;
    train_paddr = '0;
    train_pc_hash = '0;
    train_epoch = '0;
    train_type = '0;
    squash_valid = 1'b0;
    squash_epoch = '0;
    retire_valid = 1'b0;
    retire_epoch = '0;
    l2req_ready = 1'b1;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    watching = 1'b0;
    errors = 0;
    failed_cases = 0;
    case_count = 0;
    requests_checked = 0;
    case_errors = 0;
    case_records = 0;
    case_restores = 0;
    case_trained_requests = 0;
    last_record_cycle = 0;
    last_squash_cycle = -100;
    reset_cycle = 0;
    epoch_now = 20;
    record_count = 0;
    next_index = 0;
    next_region = 6;
    region = '0;
    entry_pc = '0;
    cursor = '0;
    command_tag = 8'd1;
    stride_enable = 1'b1;
    stride_threshold = 2;
    stride_distance = 4;
    entry_valid = 1'b0;
    entry_resync = 1'b0;
    entry_tag = '0;
    entry_last = '0;
    entry_stride = 0;
    entry_confidence = 0;
    entry_repeated = 1'b0;
    foreach (counter_before[i]) counter_before[i] = '0;

    reset_block();
    run_setup();
    run_far_steps();
    run_fitting_steps();
    run_bypass_steps();
    run_all_banks();
    run_edges();

    idle(4);
    $display("stride fit: %0d cases, %0d failed, %0d requests checked, %0d cycles", case_count, failed_cases,
             requests_checked, cycle);
    if (errors == 0 && failed_cases == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("stride fit bench: %0d case(s) failed", failed_cases);
    end
    $finish;
  end

endmodule
