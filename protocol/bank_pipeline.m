-- One stride bank of l2pf, cycle by cycle, through squash recovery.
-- Each rule is one clock cycle. It picks what the core presents at the port
-- and computes every flop of the bank for the next cycle, at two table
-- entries, a three-record log and 3-bit epochs.
--
-- Epochs are kept relative to the latest retire epoch seen at the port, so
-- that states that differ only by a rotation of every epoch are stored once.

const
  EPOCHS: 8;
  WINDOW: 3;
  ENTRIES: 2;
  LOG_SIZE: 3;
  CONF_MAX: 1;
  ADDRESSES: 2;
  STRIDES: 2;
  NO_FIT: STRIDES;
  KINDS: 3;
  CHOICES: ENTRIES * KINDS * (WINDOW + 1);
  RECORDS: 5;
  SQUASHES: 2;
  RETIRES: 2;
  -- The core's guarantee allows both of these, and each breaks recovery.
  -- We rule out a squash or retire that makes a retired record still held
  -- look younger, and a retire that passes a squash still being recovered.
  STALE_GUARD: true;
  PENDING_GUARD: true;
  -- Release 1.1 drops both and tracks retirement in the bank instead: the
  -- log empties once its newest record has retired, the walk also stops at
  -- a retired record, and a retire at or past the walk epoch keeps it.
  RETIRE_TRACKING: false;
  -- A variant that leaves out one part of it: 1 the newest-record check, 2 the
  -- walk's retire test, 3 the behind flag.
  LEFT_OUT: 0;

type
  epoch_t: 0..EPOCHS-1;
  offset_t: 0..WINDOW;
  index_t: 0..ENTRIES-1;
  tag_t: 0..1;
  address_t: 0..ADDRESSES-1;
  stride_t: 0..STRIDES-1;
  confidence_t: 0..CONF_MAX;
  slot_t: 0..LOG_SIZE-1;
  count_t: 0..LOG_SIZE;
  doom_t: 0..2;

  value_t: record
    tag: tag_t;
    stride: stride_t;
    confidence: confidence_t;
  end;

  entry_t: record
    valid: boolean;
    resync: boolean;
    tag: tag_t;
    last: address_t;
    stride: stride_t;
    confidence: confidence_t;
  end;

  -- doom and retired are checker state, not hardware
  record_t: record
    valid: boolean;
    index: index_t;
    tag: tag_t;
    address: address_t;
    epoch: epoch_t;
    doom: doom_t;
    retired: boolean;
  end;

  undo_t: record
    index: index_t;
    epoch: epoch_t;
    old: value_t;
    wrong: boolean;
    retired: boolean;
  end;

var
  table: array[index_t] of entry_t;
  undo_log: array[slot_t] of undo_t;
  log_head: slot_t;
  log_count: count_t;

  t0: record_t;
  t1: record_t;
  b2: record_t;
  b2_read: entry_t;
  b3: record_t;
  b3_next: entry_t;
  b3_old: value_t;
  last_write_valid: boolean;
  last_write_index: index_t;
  last_write: entry_t;

  squash1_valid: boolean;
  squash1_epoch: epoch_t;
  squash2_valid: boolean;
  squash2_epoch: epoch_t;
  walking: boolean;
  walk_epoch: epoch_t;
  walk_behind: boolean;
  newest_epoch: epoch_t;

  retire1_valid: boolean;
  retire1_epoch: epoch_t;
  retire2_valid: boolean;
  retire2_epoch: epoch_t;
  retire_held: boolean;
  retire_epoch: epoch_t;
  scan_pending: boolean;
  scan_epoch: epoch_t;
  scan_stale: boolean;

  -- port history and expected results
  last_epoch: epoch_t;
  records_left: 0..RECORDS;
  squashes_left: 0..SQUASHES;
  retires_left: 0..RETIRES;
  expect: array[index_t] of value_t;
  exempt: array[index_t] of boolean;
  lost_epoch: array[index_t] of epoch_t;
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

function undo_value(e: entry_t): value_t;
var v: value_t;
begin
  v.tag := e.tag;
  v.stride := e.stride;
  v.confidence := e.confidence;
  return v;
end;

function train(e: entry_t; tag: tag_t; address: address_t): entry_t;
var n: entry_t;
var stride: stride_t;
begin
  n := e;
  n.valid := true;
  if !e.valid | e.tag != tag then
    n.tag := tag;
    n.last := address;
    n.stride := 0;
    n.confidence := 0;
    n.resync := false;
  elsif e.resync then
    n.last := address;
    n.resync := false;
  else
    stride := (address + ADDRESSES - e.last) % STRIDES;
    if stride = NO_FIT then
      stride := 0;
    end;
    if stride = e.stride then
      if e.confidence < CONF_MAX then
        n.confidence := e.confidence + 1;
      end;
    else
      n.stride := stride;
      n.confidence := 0;
    end;
    n.last := address;
  end;
  return n;
end;

function slot(k: count_t): slot_t;
begin
  return (log_head + k) % LOG_SIZE;
end;

procedure clear_record(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure shift_epoch(var e: epoch_t; d: offset_t);
begin
  if !isundefined(e) then
    e := (e + EPOCHS - d) % EPOCHS;
  end;
end;

-- An earlier squash already marked a record with a nearer compare.
procedure doom(var r: record_t; e: epoch_t);
begin
  if r.valid & isundefined(r.doom) then
    if !r.retired & younger(r.epoch, e) then
      r.doom := 2;
    end;
  end;
end;

-- Mark everything a squash at e puts on the wrong path.
procedure mark_squash(e: epoch_t);
var first: array[index_t] of boolean;
begin
  for i: index_t do
    first[i] := true;
    if !isundefined(lost_epoch[i]) then
      if younger(lost_epoch[i], e) then
        exempt[i] := true;
      end;
    end;
  end;
  for k2: 0..LOG_SIZE-1 do
    if k2 < log_count then
      alias u: undo_log[slot(k2)] do
        if !u.retired & younger(u.epoch, e) then
          u.wrong := true;
        end;
        if u.wrong & first[u.index] then
          expect[u.index] := u.old;
          first[u.index] := false;
        end;
      end;
    end;
  end;
  doom(t0, e);
  doom(t1, e);
  doom(b2, e);
  doom(b3, e);
end;

-- A squashed record never retires: a later retire that reaches its epoch
-- belongs to the correct path, which reuses it.
procedure retire_record(var r: record_t; e: epoch_t);
begin
  if r.valid & isundefined(r.doom) & !younger(r.epoch, e) then
    r.retired := true;
  end;
end;

procedure mark_retired(r: epoch_t);
begin
  retire_record(t0, r);
  retire_record(t1, r);
  retire_record(b2, r);
  retire_record(b3, r);
  for k: 0..LOG_SIZE-1 do
    if k < log_count then
      if !undo_log[slot(k)].wrong & !younger(undo_log[slot(k)].epoch, r) then
        undo_log[slot(k)].retired := true;
      end;
    end;
  end;
  for i: index_t do
    if !isundefined(lost_epoch[i]) then
      if !younger(lost_epoch[i], r) then
        undefine lost_epoch[i];
      end;
    end;
  end;
end;

-- A record the bank still holds has retired, counting a retire at d
-- presented in this cycle, and yet looks younger than e.
function stale(epoch: epoch_t; retired: boolean; e: epoch_t; d: offset_t; retiring: boolean): boolean;
begin
  return (retired | retiring & !younger(epoch, d)) & younger(epoch, e);
end;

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
  for k: slot_t do
    shift_epoch(undo_log[k].epoch, d);
  end;
  shift_epoch(squash1_epoch, d);
  shift_epoch(squash2_epoch, d);
  shift_epoch(walk_epoch, d);
  shift_epoch(newest_epoch, d);
  shift_epoch(retire1_epoch, d);
  shift_epoch(retire2_epoch, d);
  shift_epoch(retire_epoch, d);
  shift_epoch(scan_epoch, d);
  for i: index_t do
    shift_epoch(lost_epoch[i], d);
  end;
  if !isundefined(last_epoch) then
    if distance(last_epoch, d) > WINDOW then
      undefine last_epoch;
    else
      shift_epoch(last_epoch, d);
    end;
  end;
end;

-- Check the restored table once the bank trains again with no squash pending.
procedure settle_check();
begin
  for k: 0..LOG_SIZE-1 do
    if k < log_count then
      assert !undo_log[slot(k)].wrong "squashed update left in the log";
    end;
  end;
  for i: index_t do
    if !isundefined(expect[i].tag) & !exempt[i] then
      assert table[i].valid & table[i].resync "restored entry not marked";
      assert undo_value(table[i]) = expect[i] "entry not restored to its value before the squash";
    end;
    undefine expect[i];
    exempt[i] := false;
  end;
end;

procedure doom_step(var r: record_t);
begin
  if r.valid & !isundefined(r.doom) then
    assert r.doom > 0 "squashed record survived its compare";
    r.doom := r.doom - 1;
  end;
end;

-- The log's newest record has retired, so every record in it has.
procedure free_log();
begin
  for k: 0..LOG_SIZE-1 do
    if k < log_count then
      assert undo_log[slot(k)].retired "log emptied of a live update";
      undefine undo_log[slot(k)];
    end;
  end;
  log_head := slot(log_count);
  log_count := 0;
  undefine newest_epoch;
end;

procedure cycle(record_choice: 0..CHOICES; squash_choice: 0..WINDOW+1; retire_choice: 0..WINDOW+1);
var compare: boolean;
var compare_epoch: epoch_t;
var busy: boolean;
var written: boolean;
var cancelled: boolean;
var overwrite: boolean;
var seen: entry_t;
var next_b3: record_t;
var next_b3_next: entry_t;
var next_b3_old: value_t;
var next_b2: record_t;
var next_b2_read: entry_t;
var next_walking: boolean;
var effective: epoch_t;
var newest: slot_t;
var dropped: undo_t;
var port: record_t;
var d: offset_t;
var start_count: count_t;
var kind: 0..KINDS-1;
var start_oldest: epoch_t;
var newest_retired: boolean;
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

  -- port record
  clear_record(port);
  if record_choice > 0 then
    port.valid := true;
    port.index := (record_choice - 1) % ENTRIES;
    kind := ((record_choice - 1) / ENTRIES) % KINDS;
    port.tag := kind / ADDRESSES;
    port.address := kind % ADDRESSES;
    port.epoch := (record_choice - 1) / (ENTRIES * KINDS);
    port.retired := retires_left < RETIRES & port.epoch = 0;
  end;

  if !walking & !squash1_valid & !squash2_valid then
    settle_check();
  end;

  if squash_choice > 0 then
    mark_squash(squash_choice - 1);
  end;

  compare := squash2_valid;
  if compare then
    compare_epoch := squash2_epoch;
  end;
  busy := walking | compare;
  start_count := log_count;
  if log_count > 0 then
    start_oldest := undo_log[log_head].epoch;
  end;
  written := false;
  cancelled := false;
  overwrite := false;
  freed := false;

  -- newest record against the retire epoch held
  newest_retired := false;
  if RETIRE_TRACKING & LEFT_OUT != 1 & retire_held & log_count > 0 & !walking then
    newest_retired := !younger(newest_epoch, retire_epoch);
  end;
  if newest_retired then
    free_log();
    freed := true;
  end;

  -- B3 table and log write
  if b3.valid then
    if compare & younger(b3.epoch, compare_epoch) then
      -- A retired record may look younger once the epochs wrap round. Losing
      -- it only costs training.
      if RETIRE_TRACKING & isundefined(b3.doom) then
        assert b3.retired "compare cancelled a live correct-path record";
      else
        assert !isundefined(b3.doom) "compare cancelled a correct-path record";
        assert b3.doom = 0 "compare cancelled a record before its own squash";
      end;
      cancelled := true;
    else
      if !isundefined(b3.doom) then
        assert b3.doom > 0 "squashed record written after its compare";
      end;
      assert b3_next = train(table[b3.index], b3.tag, b3.address) "B2 saw a stale entry";
      assert b3_old = undo_value(table[b3.index]) "log took a stale old value";
      written := true;
      table[b3.index] := b3_next;
      written_retired := RETIRE_TRACKING & retire_held & !younger(b3.epoch, retire_epoch);
      if log_count = LOG_SIZE then
        overwrite := true;
        dropped := undo_log[log_head];
        if !dropped.retired then
          lost_epoch[dropped.index] := dropped.epoch;
        end;
        if dropped.wrong then
          exempt[dropped.index] := true;
        end;
        log_head := slot(1);
        log_count := log_count - 1;
      end;
      alias u: undo_log[slot(log_count)] do
        u.index := b3.index;
        u.epoch := b3.epoch;
        u.old := b3_old;
        u.wrong := !isundefined(b3.doom);
        u.retired := b3.retired;
        if u.wrong & isundefined(expect[b3.index].tag) then
          expect[b3.index] := b3_old;
        end;
      end;
      log_count := log_count + 1;
      if RETIRE_TRACKING then
        newest_epoch := b3.epoch;
      end;
      if written_retired then
        free_log();
        freed := true;
      end;
    end;
  end;

  -- walk, one record per cycle
  next_walking := walking;
  if walking then
    effective := walk_epoch;
    joined := false;
    behind_now := false;
    if RETIRE_TRACKING then
      behind_now := walk_behind | retire2_valid & !younger(walk_epoch, retire2_epoch);
      if LEFT_OUT = 3 then
        behind_now := false;
      end;
      if compare & !behind_now & younger(walk_epoch, compare_epoch) then
        effective := compare_epoch;
        joined := true;
      end;
    elsif compare then
      effective := older(walk_epoch, compare_epoch);
    end;
    assert log_count > 0 "walking an empty log";
    newest := slot(log_count - 1);
    alias u: undo_log[newest] do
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
        assert u.wrong "walk restored a correct-path update";
        table[u.index].tag := u.old.tag;
        table[u.index].stride := u.old.stride;
        table[u.index].confidence := u.old.confidence;
        table[u.index].valid := true;
        table[u.index].resync := true;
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
      next_behind := retire2_valid & !younger(compare_epoch, retire2_epoch);
    end;
    if next_walking then
      walk_epoch := effective;
      walk_cycles := walk_cycles + 1;
      assert walk_cycles <= LOG_SIZE "walk longer than the log";
      if RETIRE_TRACKING then
        walk_behind := next_behind;
      end;
    else
      undefine walk_epoch;
      walk_cycles := 0;
      walk_behind := false;
      if log_count > 0 & (retired_stop | next_behind) then
        free_log();
        freed := true;
      end;
    end;
  elsif compare & !written & log_count > 0 & !freed then
    next_walking := true;
    walk_epoch := compare_epoch;
    walk_cycles := 1;
    -- The newest epoch is not read while the bank walks.
    undefine newest_epoch;
    if RETIRE_TRACKING & LEFT_OUT != 3 then
      walk_behind := retire2_valid & !younger(compare_epoch, retire2_epoch);
    end;
  end;

  -- retire scan
  if scan_pending then
    if !busy & !scan_stale & !overwrite & !freed then
      if !younger(scan_epoch, retire_epoch) then
        assert undo_log[log_head].retired "scan freed a live update";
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

  -- B2 decision, bypassing B3 and the last write
  clear_record(next_b3);
  undefine next_b3_next;
  undefine next_b3_old;
  if b2.valid & !compare then
    if written & b3.index = b2.index then
      seen := b3_next;
    elsif last_write_valid & last_write_index = b2.index then
      seen := last_write;
    else
      seen := b2_read;
    end;
    next_b3 := b2;
    next_b3_next := train(seen, b2.tag, b2.address);
    next_b3_old := undo_value(seen);
  end;

  -- T1 busy test and table read
  clear_record(next_b2);
  undefine next_b2_read;
  if t1.valid & !busy then
    next_b2 := t1;
    next_b2_read := table[t1.index];
  end;

  if written then
    last_write_valid := true;
    last_write_index := b3.index;
    last_write := b3_next;
  else
    last_write_valid := false;
    undefine last_write_index;
    undefine last_write;
  end;

  b3 := next_b3;
  b3_next := next_b3_next;
  b3_old := next_b3_old;
  b2 := next_b2;
  b2_read := next_b2_read;
  t1 := t0;
  t0 := port;
  doom_step(b3);
  doom_step(b2);
  doom_step(t1);
  walking := next_walking;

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

-- The port choices, each epoch given relative to the retire epoch of the cycle.
function port_allowed(record_choice: 0..CHOICES; squash_choice: 0..WINDOW+1; retire_choice: 0..WINDOW+1): boolean;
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
    if (record_choice - 1) / (ENTRIES * KINDS) < floor then return false; end;
  end;
  return true;
end;

ruleset record_choice: 0..CHOICES; squash_choice: 0..WINDOW+1; retire_choice: 0..WINDOW+1 do
  rule "cycle"
    port_allowed(record_choice, squash_choice, retire_choice)
  ==>
  begin
    cycle(record_choice, squash_choice, retire_choice);
  end;
end;

startstate
begin
  for i: index_t do
    table[i].valid := false;
    table[i].resync := false;
    table[i].tag := 0;
    table[i].last := 0;
    table[i].stride := 0;
    table[i].confidence := 0;
    undefine expect[i];
    exempt[i] := false;
    undefine lost_epoch[i];
  end;
  undefine undo_log;
  log_head := 0;
  log_count := 0;
  clear_record(t0);
  clear_record(t1);
  clear_record(b2);
  undefine b2_read;
  clear_record(b3);
  undefine b3_next;
  undefine b3_old;
  last_write_valid := false;
  undefine last_write_index;
  undefine last_write;
  squash1_valid := false;
  undefine squash1_epoch;
  squash2_valid := false;
  undefine squash2_epoch;
  walking := false;
  undefine walk_epoch;
  walk_behind := false;
  undefine newest_epoch;
  retire1_valid := false;
  undefine retire1_epoch;
  retire2_valid := false;
  undefine retire2_epoch;
  retire_held := false;
  undefine retire_epoch;
  scan_pending := false;
  undefine scan_epoch;
  scan_stale := false;
  undefine last_epoch;
  records_left := RECORDS;
  squashes_left := SQUASHES;
  retires_left := RETIRES;
  walk_cycles := 0;
end;

invariant "walk only over a non-empty log"
  walking -> log_count > 0;
