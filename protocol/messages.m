-- Squash recovery in l2pf as messages between the core, the squash unit's
-- two register stages, one bank and the issue queue. Each rule is one clock
-- cycle. Table contents are left out, so a record is its epoch and a
-- candidate carries the epoch of the record that formed it.

const
  EPOCHS: 8;
  WINDOW: 3;
  LOG_SIZE: 3;
  QUEUE_SIZE: 2;
  RECORDS: 3;
  SQUASHES: 2;
  RETIRES: 1;
  -- Assumptions the core's guarantee lacks, as in the bank model
  STALE_GUARD: true;
  PENDING_GUARD: true;
  -- Release 1.1 drops both and tracks retirement in the bank, as in the bank
  -- model.
  RETIRE_TRACKING: false;
  -- A variant that leaves out one part of it, numbered as in the bank model
  LEFT_OUT: 0;

type
  epoch_t: 0..EPOCHS-1;
  offset_t: 0..WINDOW;
  slot_t: 0..LOG_SIZE-1;
  count_t: 0..LOG_SIZE;
  queue_slot_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  doom_t: 0..2;
  sequence_t: 0..RECORDS;
  bank_state_t: enum { TRAINING, WALKING };
  slot_state_t: enum { EMPTY, WAITING, CANCELLED };

  -- doom, retired and sequence are checker state, not hardware
  message_t: record
    valid: boolean;
    epoch: epoch_t;
    doom: doom_t;
    retired: boolean;
  end;

  record_t: record
    valid: boolean;
    epoch: epoch_t;
    doom: doom_t;
    retired: boolean;
    stride: boolean;
    stream: boolean;
  end;

  undo_t: record
    epoch: epoch_t;
    wrong: boolean;
    retired: boolean;
    sequence: sequence_t;
  end;

  queue_entry_t: record
    state: slot_state_t;
    epoch: epoch_t;
    doom: doom_t;
    retired: boolean;
  end;

var
  t0: record_t;
  t1: record_t;
  b2: record_t;
  b3: record_t;
  merge_stride: message_t;
  merge_stream: message_t;
  f1: array[0..1] of message_t;
  f2: array[0..1] of message_t;
  queue: array[queue_slot_t] of queue_entry_t;
  queue_head: queue_slot_t;
  queue_count: queue_count_t;
  read_stage: message_t;
  output_stage: message_t;

  squash1_valid: boolean;
  squash1_epoch: epoch_t;
  squash2_valid: boolean;
  squash2_epoch: epoch_t;
  retire1_valid: boolean;
  retire1_epoch: epoch_t;
  retire2_valid: boolean;
  retire2_epoch: epoch_t;

  bank: bank_state_t;
  walk_epoch: epoch_t;
  walk_behind: boolean;
  newest_epoch: epoch_t;
  undo_log: array[slot_t] of undo_t;
  log_head: slot_t;
  log_count: count_t;
  retire_held: boolean;
  retire_epoch: epoch_t;
  scan_pending: boolean;
  scan_epoch: epoch_t;
  scan_stale: boolean;

  -- port history
  last_epoch: epoch_t;
  records_left: 0..RECORDS;
  squashes_left: 0..SQUASHES;
  retires_left: 0..RETIRES;
  writes: sequence_t;
  last_restored: sequence_t;
  walk_cycles: 0..LOG_SIZE+1;

function distance(a: epoch_t; b: epoch_t): epoch_t;
begin
  return (a + EPOCHS - b) % EPOCHS;
end;

function younger(a: epoch_t; b: epoch_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= WINDOW;
end;

function older(a: epoch_t; b: epoch_t): epoch_t;
begin
  if younger(a, b) then
    return b;
  end;
  return a;
end;

function slot(k: count_t): slot_t;
begin
  return (log_head + k) % LOG_SIZE;
end;

function queue_slot(k: queue_count_t): queue_slot_t;
begin
  return (queue_head + k) % QUEUE_SIZE;
end;

procedure clear_message(var m: message_t);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_record(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_queue_entry(var q: queue_entry_t);
begin
  undefine q;
  q.state := EMPTY;
end;

procedure shift_epoch(var e: epoch_t; d: offset_t);
begin
  if !isundefined(e) then
    e := (e + EPOCHS - d) % EPOCHS;
  end;
end;

-- Wrong-path marks, keeping the nearer compare of an earlier squash. With
-- retire tracking a retired candidate is not marked: its compare may cancel
-- it or not, since it only costs a prefetch.
procedure doom_record(var r: record_t; e: epoch_t);
begin
  if r.valid & isundefined(r.doom) then
    if !r.retired & younger(r.epoch, e) then
      r.doom := 2;
    end;
  end;
end;

procedure doom_message(var m: message_t; e: epoch_t);
begin
  if m.valid & isundefined(m.doom) then
    if !(RETIRE_TRACKING & m.retired) & younger(m.epoch, e) then
      m.doom := 2;
    end;
  end;
end;

procedure mark_squash(e: epoch_t);
begin
  doom_record(t0, e);
  doom_record(t1, e);
  doom_record(b2, e);
  doom_record(b3, e);
  doom_message(merge_stride, e);
  doom_message(merge_stream, e);
  for p: 0..1 do
    doom_message(f1[p], e);
    doom_message(f2[p], e);
  end;
  for q: queue_slot_t do
    if queue[q].state = WAITING & isundefined(queue[q].doom) then
      if !(RETIRE_TRACKING & queue[q].retired) & younger(queue[q].epoch, e) then
        queue[q].doom := 2;
      end;
    end;
  end;
  doom_message(read_stage, e);
  doom_message(output_stage, e);
  for k: 0..LOG_SIZE-1 do
    if k < log_count then
      if !undo_log[slot(k)].retired & younger(undo_log[slot(k)].epoch, e) then
        undo_log[slot(k)].wrong := true;
      end;
    end;
  end;
end;

-- A squashed record never retires: a later retire that reaches its epoch
-- belongs to the correct path, which reuses it.
procedure retire_record(var r: record_t; d: offset_t);
begin
  if r.valid & isundefined(r.doom) & !younger(r.epoch, d) then
    r.retired := true;
  end;
end;

procedure retire_message(var m: message_t; d: offset_t);
begin
  if m.valid & isundefined(m.doom) & !younger(m.epoch, d) then
    m.retired := true;
  end;
end;

procedure mark_retired(d: offset_t);
begin
  retire_record(t0, d);
  retire_record(t1, d);
  retire_record(b2, d);
  retire_record(b3, d);
  retire_message(merge_stride, d);
  retire_message(merge_stream, d);
  for p: 0..1 do
    retire_message(f1[p], d);
    retire_message(f2[p], d);
  end;
  for q: queue_slot_t do
    if queue[q].state = WAITING & isundefined(queue[q].doom) & !younger(queue[q].epoch, d) then
      queue[q].retired := true;
    end;
  end;
  retire_message(read_stage, d);
  retire_message(output_stage, d);
  for k: 0..LOG_SIZE-1 do
    if k < log_count then
      if !undo_log[slot(k)].wrong & !younger(undo_log[slot(k)].epoch, d) then
        undo_log[slot(k)].retired := true;
      end;
    end;
  end;
end;

function stale(epoch: epoch_t; retired: boolean; e: epoch_t; d: offset_t; retiring: boolean): boolean;
begin
  return (retired | retiring & !younger(epoch, d)) & younger(epoch, e);
end;

-- A retired record still held looks younger than e.
function stale_before(e: epoch_t; d: offset_t; retiring: boolean): boolean;
begin
  if (t0.valid & stale(t0.epoch, t0.retired, e, d, retiring))
   | (t1.valid & stale(t1.epoch, t1.retired, e, d, retiring))
   | (b2.valid & stale(b2.epoch, b2.retired, e, d, retiring))
   | (b3.valid & stale(b3.epoch, b3.retired, e, d, retiring)) then
    return true;
  end;
  for k: 0..LOG_SIZE-1 do
    if k < log_count then
      if stale(undo_log[slot(k)].epoch, undo_log[slot(k)].retired, e, d, retiring) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure rebase(d: offset_t);
begin
  shift_epoch(t0.epoch, d);
  shift_epoch(t1.epoch, d);
  shift_epoch(b2.epoch, d);
  shift_epoch(b3.epoch, d);
  shift_epoch(merge_stride.epoch, d);
  shift_epoch(merge_stream.epoch, d);
  for p: 0..1 do
    shift_epoch(f1[p].epoch, d);
    shift_epoch(f2[p].epoch, d);
  end;
  for q: queue_slot_t do
    shift_epoch(queue[q].epoch, d);
  end;
  shift_epoch(read_stage.epoch, d);
  shift_epoch(output_stage.epoch, d);
  shift_epoch(squash1_epoch, d);
  shift_epoch(squash2_epoch, d);
  shift_epoch(retire1_epoch, d);
  shift_epoch(retire2_epoch, d);
  shift_epoch(walk_epoch, d);
  shift_epoch(newest_epoch, d);
  for k: slot_t do
    shift_epoch(undo_log[k].epoch, d);
  end;
  shift_epoch(retire_epoch, d);
  shift_epoch(scan_epoch, d);
  if !isundefined(last_epoch) then
    if distance(last_epoch, d) > WINDOW then
      undefine last_epoch;
    else
      shift_epoch(last_epoch, d);
    end;
  end;
end;

-- Anything marked whose compare has passed must be gone.
procedure step_record(var r: record_t);
begin
  if r.valid & !isundefined(r.doom) then
    assert r.doom > 0 "squashed record survived its compare";
    r.doom := r.doom - 1;
  end;
end;

procedure step_message(var m: message_t);
begin
  if m.valid & !isundefined(m.doom) then
    assert m.doom > 0 "squashed candidate survived its compare";
    m.doom := m.doom - 1;
  end;
end;

-- The squash compare cancels a message younger than its epoch.
function cancels(compare: boolean; e: epoch_t; m: message_t): boolean;
begin
  if compare & m.valid then
    if younger(m.epoch, e) then
      return true;
    end;
  end;
  return false;
end;

-- A retired candidate may look younger once the epochs wrap round, and
-- losing it only costs a prefetch.
procedure check_cancel(cancel: boolean; m: message_t);
begin
  if m.valid then
    if cancel & RETIRE_TRACKING & isundefined(m.doom) then
      assert m.retired "compare cancelled a live correct-path candidate";
    elsif cancel then
      assert !isundefined(m.doom) "compare cancelled a correct-path candidate";
      assert m.doom = 0 "compare cancelled ahead of its squash";
    elsif !isundefined(m.doom) then
      assert m.doom > 0 "compare let a squashed candidate through";
    end;
  end;
end;

function candidate(r: record_t): message_t;
var m: message_t;
begin
  undefine m;
  m.valid := true;
  m.epoch := r.epoch;
  m.retired := r.retired;
  if !isundefined(r.doom) then
    m.doom := r.doom;
  end;
  return m;
end;

function request(q: queue_entry_t): message_t;
var m: message_t;
begin
  undefine m;
  m.valid := true;
  m.epoch := q.epoch;
  m.retired := q.retired;
  if !isundefined(q.doom) then
    m.doom := q.doom;
  end;
  return m;
end;

-- The log's newest record has retired, so every record in it has.
procedure free_log();
begin
  for k: 0..LOG_SIZE-1 do
    if k < log_count then
      assert undo_log[slot(k)].retired "log emptied of a live record";
      undefine undo_log[slot(k)];
    end;
  end;
  log_head := slot(log_count);
  log_count := 0;
  undefine newest_epoch;
end;

procedure cycle(record_choice: 0..2*(WINDOW+1); squash_choice: 0..WINDOW+1; retire_choice: 0..WINDOW+1; ready: boolean);
var compare: boolean;
var e: epoch_t;
var busy: boolean;
var written: boolean;
var overwrite: boolean;
var start_count: count_t;
var start_oldest: epoch_t;
var next_walking: boolean;
var effective: epoch_t;
var port: record_t;
var d: offset_t;
var next_b3: record_t;
var next_b2: record_t;
var next_merge_stride: message_t;
var next_merge_stream: message_t;
var next_f1: array[0..1] of message_t;
var next_f2: array[0..1] of message_t;
var next_read: message_t;
var next_output: message_t;
var picks: 0..2;
var cancel: boolean;
var load_output: boolean;
var load_read: boolean;
var found: boolean;
var start_tail: queue_slot_t;
var start_queue_count: queue_count_t;
var k: queue_count_t;
var enqueued: 0..2;
var written_retired: boolean;
var freed: boolean;
var behind_now: boolean;
var joined: boolean;
var live: boolean;
var retired_stop: boolean;
var next_behind: boolean;
begin
  -- port retire, rebasing every epoch on it
  if retire_choice > 0 then
    d := retire_choice - 1;
    mark_retired(d);
    rebase(d);
    retires_left := retires_left - 1;
  end;

  clear_record(port);
  if record_choice > 0 then
    port.valid := true;
    port.epoch := (record_choice - 1) / 2;
    port.stride := (record_choice - 1) % 2 = 0;
    port.stream := !port.stride;
    port.retired := retires_left < RETIRES & port.epoch = 0;
  end;

  if bank = TRAINING & !squash1_valid & !squash2_valid then
    for k2: 0..LOG_SIZE-1 do
      if k2 < log_count then
        assert !undo_log[slot(k2)].wrong "squashed record left in the log";
      end;
    end;
  end;

  if squash_choice > 0 then
    mark_squash(squash_choice - 1);
  end;

  compare := squash2_valid;
  e := 0;
  if compare then
    e := squash2_epoch;
  end;
  busy := bank = WALKING | compare;
  written := false;
  overwrite := false;
  freed := false;
  start_count := log_count;
  if log_count > 0 then
    start_oldest := undo_log[log_head].epoch;
  end;

  -- newest record against the retire epoch held
  if RETIRE_TRACKING & LEFT_OUT != 1 & retire_held & log_count > 0 & bank = TRAINING then
    if !younger(newest_epoch, retire_epoch) then
      free_log();
      freed := true;
    end;
  end;

  -- bank write from B3
  clear_message(next_merge_stride);
  if b3.valid then
    assert bank = TRAINING "bank walking got a write";
    if compare & younger(b3.epoch, e) then
      if RETIRE_TRACKING & isundefined(b3.doom) then
        assert b3.retired "compare cancelled a live correct-path record";
      else
        assert !isundefined(b3.doom) "compare cancelled a correct-path record";
        assert b3.doom = 0 "compare cancelled ahead of its squash";
      end;
    else
      if !isundefined(b3.doom) then
        assert b3.doom > 0 "squashed record written after its compare";
      end;
      written := true;
      written_retired := RETIRE_TRACKING & retire_held & !younger(b3.epoch, retire_epoch);
      if log_count = LOG_SIZE then
        overwrite := true;
        log_head := slot(1);
        log_count := log_count - 1;
      end;
      alias u: undo_log[slot(log_count)] do
        u.epoch := b3.epoch;
        u.wrong := !isundefined(b3.doom);
        u.retired := b3.retired;
        u.sequence := writes;
      end;
      log_count := log_count + 1;
      writes := writes + 1;
      if RETIRE_TRACKING then
        newest_epoch := b3.epoch;
      end;
      if written_retired then
        free_log();
        freed := true;
      end;
      if b3.stride then
        next_merge_stride := candidate(b3);
      end;
    end;
  end;

  -- bank walk
  next_walking := bank = WALKING;
  if bank = WALKING then
    effective := walk_epoch;
    joined := false;
    behind_now := false;
    if RETIRE_TRACKING then
      behind_now := walk_behind | retire2_valid & !younger(walk_epoch, retire2_epoch);
      if LEFT_OUT = 3 then
        behind_now := false;
      end;
      if compare & !behind_now & younger(walk_epoch, e) then
        effective := e;
        joined := true;
      end;
    elsif compare then
      effective := older(walk_epoch, e);
    end;
    assert log_count > 0 "walking an empty log";
    alias u: undo_log[slot(log_count - 1)] do
      live := younger(u.epoch, effective);
      retired_stop := false;
      if RETIRE_TRACKING & LEFT_OUT != 2 & live & !walk_behind then
        if retire_held & !younger(u.epoch, retire_epoch) then
          retired_stop := true;
        end;
        if retire2_valid & younger(walk_epoch, retire2_epoch) & !younger(u.epoch, retire2_epoch) then
          retired_stop := true;
        end;
      end;
      if retired_stop then
        live := false;
      end;
      if RETIRE_TRACKING & !live then
        newest_epoch := u.epoch;
      end;
      if live then
        assert u.wrong "walk undid a correct-path record";
        if !isundefined(last_restored) then
          assert u.sequence < last_restored "walk out of order";
        end;
        last_restored := u.sequence;
        undefine u;
        log_count := log_count - 1;
        if log_count = 0 then
          next_walking := false;
          undefine newest_epoch;
        end;
      else
        next_walking := false;
      end;
    end;
    next_behind := behind_now;
    if joined & LEFT_OUT != 3 then
      next_behind := retire2_valid & !younger(e, retire2_epoch);
    end;
    if next_walking then
      walk_epoch := effective;
      walk_cycles := walk_cycles + 1;
      assert walk_cycles <= LOG_SIZE "walk longer than the log";
      if RETIRE_TRACKING then
        walk_behind := next_behind;
      end;
    elsif log_count > 0 & (retired_stop | next_behind) then
      free_log();
      freed := true;
    end;
  elsif compare & !written & log_count > 0 & !freed then
    next_walking := true;
    walk_epoch := e;
    walk_cycles := 1;
    undefine last_restored;
    -- The newest epoch is not read while the bank walks.
    undefine newest_epoch;
    if RETIRE_TRACKING & LEFT_OUT != 3 then
      walk_behind := retire2_valid & !younger(e, retire2_epoch);
    end;
  end;
  if !next_walking then
    undefine walk_epoch;
    walk_cycles := 0;
    walk_behind := false;
  end;

  -- bank retire scan
  if scan_pending then
    if !busy & !scan_stale & !overwrite & !freed then
      if !younger(scan_epoch, retire_epoch) then
        assert undo_log[log_head].retired "scan freed a live record";
        undefine undo_log[log_head];
        log_head := slot(1);
        log_count := log_count - 1;
      end;
    end;
    scan_pending := false;
    undefine scan_epoch;
    scan_stale := false;
  elsif !busy & retire_held & start_count > 0 then
    scan_pending := true;
    scan_epoch := start_oldest;
    scan_stale := overwrite | freed;
  end;

  -- training stages
  clear_record(next_b3);
  if b2.valid & !compare then
    next_b3 := b2;
  end;
  clear_record(next_b2);
  clear_message(next_merge_stream);
  if t1.valid then
    if !busy then
      next_b2 := t1;
    end;
    -- A lane in S at the compare was presented in the squash cycle, so it is
    -- on the correct path even when the compare cancels it.
    if t1.stream then
      if !cancels(compare, e, candidate(t1)) then
        check_cancel(false, candidate(t1));
        next_merge_stream := candidate(t1);
      end;
    end;
  end;

  -- merge, filter and enqueue
  check_cancel(cancels(compare, e, merge_stride), merge_stride);
  check_cancel(cancels(compare, e, merge_stream), merge_stream);
  clear_message(next_f1[0]);
  clear_message(next_f1[1]);
  picks := 0;
  if merge_stride.valid & !cancels(compare, e, merge_stride) then
    next_f1[picks] := merge_stride;
    picks := picks + 1;
  end;
  if merge_stream.valid & !cancels(compare, e, merge_stream) then
    next_f1[picks] := merge_stream;
    picks := picks + 1;
  end;
  for p: 0..1 do
    check_cancel(cancels(compare, e, f1[p]), f1[p]);
    clear_message(next_f2[p]);
    if !cancels(compare, e, f1[p]) then
      next_f2[p] := f1[p];
    end;
  end;

  -- queue cancel
  for q: queue_slot_t do
    if queue[q].state = WAITING & compare then
      if younger(queue[q].epoch, e) then
        if RETIRE_TRACKING & isundefined(queue[q].doom) then
          assert queue[q].retired "compare cancelled a live correct-path request";
        else
          assert !isundefined(queue[q].doom) "compare cancelled a correct-path request";
          assert queue[q].doom = 0 "compare cancelled ahead of its squash";
        end;
        queue[q].state := CANCELLED;
      end;
    end;
    if queue[q].state = WAITING & !isundefined(queue[q].doom) then
      assert queue[q].doom > 0 "compare left a squashed request queued";
    end;
  end;

  -- output and read stages, pick of the oldest valid slot
  check_cancel(cancels(compare, e, read_stage), read_stage);
  check_cancel(cancels(compare, e, output_stage), output_stage);
  load_output := !output_stage.valid | ready;
  next_output := output_stage;
  if load_output then
    clear_message(next_output);
    if read_stage.valid & !cancels(compare, e, read_stage) then
      next_output := read_stage;
    end;
  elsif cancels(compare, e, output_stage) then
    clear_message(next_output);
  end;
  load_read := !read_stage.valid | load_output;
  next_read := read_stage;
  if cancels(compare, e, read_stage) then
    clear_message(next_read);
  end;
  start_tail := queue_slot(queue_count);
  start_queue_count := queue_count;
  found := false;
  if load_read then
    clear_message(next_read);
    k := 0;
    while !found & k < queue_count do
      if queue[queue_slot(k)].state = WAITING then
        found := true;
        next_read := request(queue[queue_slot(k)]);
        for j: 0..QUEUE_SIZE-1 do
          if j <= k then
            clear_queue_entry(queue[queue_slot(j)]);
          end;
        end;
        queue_head := queue_slot(k + 1);
        queue_count := queue_count - k - 1;
      else
        k := k + 1;
      end;
    end;
  end;
  if !found & !exists q: queue_slot_t do queue[q].state = WAITING end then
    for q: queue_slot_t do
      clear_queue_entry(queue[q]);
    end;
    queue_head := start_tail;
    queue_count := 0;
  end;

  -- F2 enqueue against the occupancy at the start of the cycle
  enqueued := 0;
  for p: 0..1 do
    check_cancel(cancels(compare, e, f2[p]), f2[p]);
    if f2[p].valid & !cancels(compare, e, f2[p]) then
      if start_queue_count + enqueued < QUEUE_SIZE then
        enqueued := enqueued + 1;
        alias q: queue[queue_slot(queue_count)] do
          q.state := WAITING;
          q.epoch := f2[p].epoch;
          q.retired := f2[p].retired;
          if !isundefined(f2[p].doom) then
            q.doom := f2[p].doom;
          end;
        end;
        queue_count := queue_count + 1;
      end;
    end;
  end;

  -- advance every stage
  b3 := next_b3;
  b2 := next_b2;
  t1 := t0;
  t0 := port;
  merge_stride := next_merge_stride;
  merge_stream := next_merge_stream;
  f1 := next_f1;
  f2 := next_f2;
  read_stage := next_read;
  output_stage := next_output;
  step_record(b3);
  step_record(b2);
  step_record(t1);
  step_message(merge_stride);
  step_message(merge_stream);
  for p: 0..1 do
    step_message(f1[p]);
    step_message(f2[p]);
  end;
  for q: queue_slot_t do
    if queue[q].state = WAITING & !isundefined(queue[q].doom) then
      assert queue[q].doom > 0 "squashed request survived its compare";
      queue[q].doom := queue[q].doom - 1;
    end;
  end;
  step_message(read_stage);
  step_message(output_stage);
  if next_walking then
    bank := WALKING;
  else
    bank := TRAINING;
  end;

  -- squash and retire register stages
  squash2_valid := squash1_valid;
  if squash1_valid then
    squash2_epoch := squash1_epoch;
  else
    undefine squash2_epoch;
  end;
  if retire2_valid then
    retire_held := true;
    retire_epoch := retire2_epoch;
  end;
  retire2_valid := retire1_valid;
  if retire1_valid then
    retire2_epoch := retire1_epoch;
  else
    undefine retire2_epoch;
  end;
  squash1_valid := squash_choice > 0;
  if squash1_valid then
    squash1_epoch := squash_choice - 1;
    last_epoch := squash_choice - 1;
    squashes_left := squashes_left - 1;
  else
    undefine squash1_epoch;
  end;
  retire1_valid := retire_choice > 0;
  if retire1_valid then
    retire1_epoch := 0;
  else
    undefine retire1_epoch;
  end;
  if port.valid then
    last_epoch := port.epoch;
    records_left := records_left - 1;
  end;
end;

-- A retire at d would pass a squash not yet fully recovered.
function passes_squash(d: epoch_t): boolean;
begin
  if squash1_valid then
    if younger(d, squash1_epoch) then return true; end;
  end;
  if squash2_valid then
    if younger(d, squash2_epoch) then return true; end;
  end;
  if !isundefined(walk_epoch) then
    if younger(d, walk_epoch) then return true; end;
  end;
  return false;
end;

function port_allowed(record_choice: 0..2*(WINDOW+1); squash_choice: 0..WINDOW+1; retire_choice: 0..WINDOW+1): boolean;
var d: offset_t;
var floor: offset_t;
begin
  d := 0;
  if retire_choice > 0 then
    if retires_left = 0 then return false; end;
    d := retire_choice - 1;
    if STALE_GUARD & stale_before(d, d, true) then return false; end;
    if PENDING_GUARD & passes_squash(d) then return false; end;
  end;
  if squash_choice > 0 then
    if squashes_left = 0 then return false; end;
    if STALE_GUARD & stale_before((d + squash_choice - 1) % EPOCHS, d, retire_choice > 0) then return false; end;
  end;
  if record_choice > 0 then
    if records_left = 0 then return false; end;
    floor := 0;
    if squash_choice > 0 then
      floor := squash_choice - 1;
    elsif !isundefined(last_epoch) then
      if distance(last_epoch, d) <= WINDOW then
        floor := distance(last_epoch, d);
      end;
    end;
    if (record_choice - 1) / 2 < floor then return false; end;
  end;
  return true;
end;

ruleset record_choice: 0..2*(WINDOW+1); squash_choice: 0..WINDOW+1; retire_choice: 0..WINDOW+1; ready: boolean do
  rule "cycle"
    port_allowed(record_choice, squash_choice, retire_choice)
  ==>
  begin
    cycle(record_choice, squash_choice, retire_choice, ready);
  end;
end;

startstate
begin
  clear_record(t0);
  clear_record(t1);
  clear_record(b2);
  clear_record(b3);
  clear_message(merge_stride);
  clear_message(merge_stream);
  for p: 0..1 do
    clear_message(f1[p]);
    clear_message(f2[p]);
  end;
  for q: queue_slot_t do
    clear_queue_entry(queue[q]);
  end;
  queue_head := 0;
  queue_count := 0;
  clear_message(read_stage);
  clear_message(output_stage);
  squash1_valid := false;
  undefine squash1_epoch;
  squash2_valid := false;
  undefine squash2_epoch;
  retire1_valid := false;
  undefine retire1_epoch;
  retire2_valid := false;
  undefine retire2_epoch;
  bank := TRAINING;
  undefine walk_epoch;
  walk_behind := false;
  undefine newest_epoch;
  undefine undo_log;
  log_head := 0;
  log_count := 0;
  retire_held := false;
  undefine retire_epoch;
  scan_pending := false;
  undefine scan_epoch;
  scan_stale := false;
  undefine last_epoch;
  records_left := RECORDS;
  squashes_left := SQUASHES;
  retires_left := RETIRES;
  writes := 0;
  undefine last_restored;
  walk_cycles := 0;
end;

invariant "walk only over a non-empty log"
  bank = WALKING -> log_count > 0;
