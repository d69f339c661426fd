const
  PARTITIONS: 2;
  UPD_DEPTH: 2;
  STAMP_DEPTH: 2;
  LOOKUPS: 2;

  -- release 1.1 stops updates on RETIRE_UNDERFLOW, release 1.0 does not
  UNDERFLOW_BLOCK: true;

  -- revision B1 clears the count of the idle epoch on a write to its
  -- INFLIGHT register, which software makes only after the wait-out
  COUNT_CLEAR: true;
  CLEAR_WAITS_OUT: true;

  -- design rules, set false only to see a check fail
  COUNT_WHILE_DISABLED: true;
  DISCARD_QUEUE_ON_PARITY: true;
  STOP_HOLDS_FLIP: true;
  STOP_FREES_BUFFER: true;
  STOP_DISCARDS_QUEUE: true;
  STOP_CLEARS_LOADED: true;

type
  part_t: scalarset(PARTITIONS);
  epoch_t: 0..1;
  word_t: 0..1;
  buffer_id_t: scalarset(2);
  lookup_id_t: scalarset(LOOKUPS);
  count_t: 0..LOOKUPS;
  table_t: array [word_t] of boolean;
  slots_t: array [epoch_t] of table_t;

  upd_op_t: enum { UPD_WRITE, UPD_FLIP, UPD_LANE_ENABLE };
  upd_t: record
    op: upd_op_t;
    slot: epoch_t;
    word: word_t;
    data: boolean;
    enable: boolean;
  end;
  upd_queue_t: record
    used: 0..UPD_DEPTH;
    item: array [0..UPD_DEPTH-1] of upd_t;
  end;

  stamp_op_t: enum { STAMP, EPOCH_REPORT };
  stamp_t: record
    op: stamp_op_t;
    epoch: epoch_t;
  end;
  stamp_queue_t: record
    used: 0..STAMP_DEPTH;
    item: array [0..STAMP_DEPTH-1] of stamp_t;
  end;

  batch_t: record
    writes: array [word_t] of boolean;
    data: table_t;
    parity_ok: boolean;
  end;
  buffer_state_t: enum { BUF_FREE, BUF_COMMITTED, BUF_APPLYING };
  seq_state_t: enum { SEQ_IDLE, SEQ_CHECK, SEQ_BROADCAST, SEQ_FLIP, SEQ_DRAIN, SEQ_REPLAY };
  outcome_t: enum { OUT_NONE, OUT_FINISHED, OUT_DROPPED_EARLY, OUT_DROPPED_LATE };
  reload_t: enum { RELOAD_NONE, RELOAD_FAILED, RELOAD_FULL };

  lookup_step_t: enum { READ_ADJ, READ_ENCAP, DELIVERED };
  lookup_t: record
    valid: boolean;
    partition: part_t;
    epoch: epoch_t;
    step: lookup_step_t;
    counted: boolean;
  end;

var
  -- staging and sequencer
  buffer: array [buffer_id_t] of buffer_state_t;
  staged: array [buffer_id_t] of batch_t;
  queue: array [0..1] of buffer_id_t;
  queue_used: 0..2;
  seq_state: seq_state_t;
  seq_epoch: epoch_t;
  seq_word: word_t;
  lane_request: boolean;

  -- status
  lanes_enabled: boolean;
  counting: boolean;
  err_stage_parity: boolean;
  err_apply_parity: boolean;
  err_underflow: boolean;
  tables_loaded: boolean;

  -- partitions
  upd: array [part_t] of upd_queue_t;
  part_epoch: array [part_t] of epoch_t;
  part_enabled: array [part_t] of boolean;
  slot: array [part_t] of slots_t;
  stamps: array [part_t] of stamp_queue_t;

  -- drain tracker, where a lost report leaves room for one more lookup
  count: array [epoch_t] of 0..LOOKUPS+1;
  reported: array [part_t] of epoch_t;

  -- reports lost in the egress path since the last clear, and counted
  -- lookups whose count a clear removed before they retired
  lost: array [epoch_t] of 0..1;
  written_off: array [epoch_t] of count_t;

  -- lookups and the egress side
  lookup: array [lookup_id_t] of lookup_t;
  stale: array [epoch_t] of count_t;

  -- reference and budgets
  golden: table_t;
  expected: slots_t;
  failed: batch_t;
  reload_due: reload_t;
  outcome: outcome_t;
  unusual_left: 0..1;

-- queues

procedure upd_push(var q: upd_queue_t; m: upd_t);
begin
  assert q.used < UPD_DEPTH "update queue overflow";
  q.item[q.used] := m;
  q.used := q.used + 1;
end;

procedure upd_pop(var q: upd_queue_t);
begin
  for i: 0..UPD_DEPTH-2 do
    q.item[i] := q.item[i+1];
  endfor;
  undefine q.item[UPD_DEPTH-1];
  q.used := q.used - 1;
end;

procedure stamp_push(var q: stamp_queue_t; m: stamp_t);
begin
  assert q.used < STAMP_DEPTH "stamp queue overflow";
  q.item[q.used] := m;
  q.used := q.used + 1;
end;

procedure stamp_pop(var q: stamp_queue_t);
begin
  for i: 0..STAMP_DEPTH-2 do
    q.item[i] := q.item[i+1];
  endfor;
  undefine q.item[STAMP_DEPTH-1];
  q.used := q.used - 1;
end;

function upd_room(): boolean;
begin
  return forall p: part_t do upd[p].used < UPD_DEPTH endforall;
end;

procedure broadcast(m: upd_t);
begin
  for p: part_t do
    upd_push(upd[p], m);
  endfor;
end;

-- batches

function table_after(t: table_t; b: batch_t): table_t;
var
  result: table_t;
begin
  result := t;
  for w: word_t do
    if b.writes[w] then
      result[w] := b.data[w];
    endif;
  endfor;
  return result;
end;

function next_word(b: batch_t; w: word_t): 0..2;
begin
  for i: word_t do
    if i > w & b.writes[i] then
      return i;
    endif;
  endfor;
  return 2;
end;

function first_word(b: batch_t): word_t;
begin
  if b.writes[0] then
    return 0;
  endif;
  return 1;
end;

procedure drop_queue();
begin
  for b: buffer_id_t do
    buffer[b] := BUF_FREE;
    undefine staged[b];
  endfor;
  undefine queue;
  queue_used := 0;
end;

procedure finish_batch();
begin
  buffer[queue[0]] := BUF_FREE;
  undefine staged[queue[0]];
  if queue_used = 2 then
    queue[0] := queue[1];
  else
    undefine queue[0];
  endif;
  undefine queue[1];
  queue_used := queue_used - 1;
  seq_state := SEQ_IDLE;
  undefine seq_word;
end;

procedure record_drop();
begin
  if seq_state = SEQ_DRAIN | seq_state = SEQ_REPLAY then
    if tables_loaded then
      error "batch dropped after its flip with the tables marked loaded";
    endif;
    outcome := OUT_DROPPED_LATE;
  else
    outcome := OUT_DROPPED_EARLY;
  endif;
end;

procedure apply_fault();
begin
  err_apply_parity := true;
  tables_loaded := false;
  record_drop();
  failed := staged[queue[0]];
  unusual_left := unusual_left - 1;
  if DISCARD_QUEUE_ON_PARITY then
    drop_queue();
  else
    finish_batch();
  endif;
  seq_state := SEQ_IDLE;
  undefine seq_word;
end;

procedure send_flip();
var
  m: upd_t;
begin
  m.op := UPD_FLIP;
  undefine m.slot;
  undefine m.word;
  undefine m.data;
  undefine m.enable;
  broadcast(m);
end;

-- underflow block, where a flip already sent stands
procedure stop_updates();
begin
  if seq_state != SEQ_IDLE then
    record_drop();
    if seq_state = SEQ_FLIP & !STOP_HOLDS_FLIP & upd_room() then
      send_flip();
    endif;
    if STOP_FREES_BUFFER then
      finish_batch();
    else
      seq_state := SEQ_IDLE;
      undefine seq_word;
    endif;
  endif;
  if STOP_DISCARDS_QUEUE then
    for b: buffer_id_t do
      if buffer[b] = BUF_COMMITTED then
        buffer[b] := BUF_FREE;
        undefine staged[b];
      endif;
    endfor;
    if queue_used > 0 & buffer[queue[0]] = BUF_FREE then
      undefine queue;
      queue_used := 0;
    elsif queue_used = 2 then
      undefine queue[1];
      queue_used := 1;
    endif;
  endif;
end;

procedure retire_underflow();
begin
  err_underflow := true;
  if UNDERFLOW_BLOCK then
    if STOP_CLEARS_LOADED then
      tables_loaded := false;
    endif;
    stop_updates();
  endif;
end;

function flip_on_way(p: part_t): boolean;
begin
  return exists k: 0..UPD_DEPTH-1 do
    k < upd[p].used & upd[p].item[k].op = UPD_FLIP
  endexists;
end;

function updates_on_way(): boolean;
begin
  return exists p: part_t do exists k: 0..UPD_DEPTH-1 do
    k < upd[p].used & upd[p].item[k].op != UPD_LANE_ENABLE
  endexists endexists;
end;

-- drain judgement
function drained(e: epoch_t): boolean;
begin
  return count[e] = 0 & forall p: part_t do reported[p] != e endforall;
end;

function in_flight_at(p: part_t; e: epoch_t): 0..LOOKUPS;
var
  n: 0..LOOKUPS;
begin
  n := 0;
  for i: lookup_id_t do
    if lookup[i].valid & lookup[i].partition = p & lookup[i].epoch = e
 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function counted(e: epoch_t): 0..LOOKUPS;
var
  n: 0..LOOKUPS;
begin
  n := 0;
  for i: lookup_id_t do
    if lookup[i].valid & lookup[i].epoch = e & lookup[i].counted then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight(): 0..2*LOOKUPS;
var
  n: 0..2*LOOKUPS;
begin
  n := stale[0] + stale[1];
  for i: lookup_id_t do
    if lookup[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- no partition stamps the epoch any more and none of its lookups is left
function waited_out(e: epoch_t): boolean;
begin
  return forall p: part_t do reported[p] != e endforall
    & forall i: lookup_id_t do !(lookup[i].valid & lookup[i].epoch = e) endforall;
end;

function fully_loaded(): boolean;
begin
  return forall e: epoch_t do forall w: word_t do !isundefined(expected[e][w]) endforall endforall;
end;

procedure check_read(p: part_t; e: epoch_t; w: word_t);
begin
  if isundefined(expected[e][w]) then
    error "lookup of a word that was never loaded";
  endif;
  if slot[p][e][w] != expected[e][w] then
    error "lookup read another version than its epoch holds";
  endif;
end;

function lane_op_in_flight(): boolean;
begin
  return !isundefined(lane_request)
    | exists p: part_t do exists k: 0..UPD_DEPTH-1 do
        k < upd[p].used & upd[p].item[k].op = UPD_LANE_ENABLE
      endexists endexists;
end;

-- tables loaded, lanes enabled, epoch 0, and at most one unusual event
-- (core reset, parity fault, upset or duplicate retire). Runs without the
-- event start on their own, because a reset or an abort ends a batch and
-- would otherwise satisfy the liveness property by itself.

ruleset unusual: 0..1 do
  startstate "loaded"
  begin
    for b: buffer_id_t do
      buffer[b] := BUF_FREE;
      undefine staged[b];
    endfor;
    undefine queue;
    queue_used := 0;
    seq_state := SEQ_IDLE;
    seq_epoch := 0;
    undefine seq_word;
    undefine lane_request;
    lanes_enabled := true;
    counting := true;
    err_stage_parity := false;
    err_apply_parity := false;
    err_underflow := false;
    tables_loaded := true;
    for p: part_t do
      upd[p].used := 0;
      undefine upd[p].item;
      part_epoch[p] := 0;
      part_enabled[p] := true;
      for e: epoch_t do
        for w: word_t do
          slot[p][e][w] := false;
        endfor;
      endfor;
      stamps[p].used := 0;
      undefine stamps[p].item;
      reported[p] := 0;
    endfor;
    for e: epoch_t do
      count[e] := 0;
      lost[e] := 0;
      written_off[e] := 0;
      stale[e] := 0;
      for w: word_t do
        expected[e][w] := false;
      endfor;
    endfor;
    for i: lookup_id_t do
      lookup[i].valid := false;
      undefine lookup[i].partition;
      undefine lookup[i].epoch;
      undefine lookup[i].step;
      undefine lookup[i].counted;
    endfor;
    for w: word_t do
      golden[w] := false;
    endfor;
    undefine failed;
    reload_due := RELOAD_NONE;
    outcome := OUT_FINISHED;
    unusual_left := unusual;
  end;
endruleset;

-- software over the ring

-- batches write the adjacency word alone (mask 1) or both words (mask 3)
ruleset b: buffer_id_t; mask: 1..3; good: boolean do
  rule "commit"
    buffer[b] = BUF_FREE & mask != 2
    & !err_stage_parity & !err_apply_parity
    & !(UNDERFLOW_BLOCK & err_underflow)
    & (good | unusual_left > 0)
    & (reload_due = RELOAD_NONE | (mask = 3 & good))
  ==>
  var
    plan: table_t;
    batch: batch_t;
  begin
    -- each write changes its word against the queued result
    plan := golden;
    for q: 0..1 do
      if q < queue_used then
        plan := table_after(plan, staged[queue[q]]);
      endif;
    endfor;
    if reload_due = RELOAD_FAILED then
      batch := failed;
      undefine failed;
    else
      for w: word_t do
        batch.writes[w] := (mask >> w) % 2 = 1;
        if !batch.writes[w] then
          undefine batch.data[w];
        elsif isundefined(plan[w]) then
          batch.data[w] := true;
        else
          batch.data[w] := !plan[w];
        endif;
      endfor;
      batch.parity_ok := good;
      if !good then
        unusual_left := unusual_left - 1;
      endif;
    endif;
    reload_due := RELOAD_NONE;

    buffer[b] := BUF_COMMITTED;
    staged[b] := batch;
    queue[queue_used] := b;
    queue_used := queue_used + 1;
  end;
endruleset;

-- software reloads both slots and waits out old retires before it
-- enables the lanes, and one lane operation is in flight at a time
ruleset enable: boolean do
  rule "write CONTROL.LANE_ENABLE"
    enable != lanes_enabled & !lane_op_in_flight()
    & (!enable | (fully_loaded() & stale[0] = 0 & stale[1] = 0))
  ==>
  begin
    lanes_enabled := enable;
    if enable | !COUNT_WHILE_DISABLED then
      counting := enable;
    endif;
    if enable then
      tables_loaded := true;
    endif;
    lane_request := enable;
  end;
endruleset;

rule "clear errors"
  err_stage_parity | err_apply_parity | err_underflow
==>
begin
  -- after an underflow the slots may differ, so software rewrites both
  -- words before anything else
  if err_apply_parity then
    reload_due := RELOAD_FAILED;
  elsif err_underflow & UNDERFLOW_BLOCK then
    reload_due := RELOAD_FULL;
  endif;
  err_stage_parity := false;
  err_apply_parity := false;
  err_underflow := false;
end;

-- the clear of the idle epoch after a lost report, which software makes
-- when two reads of the count across the wait-out agree
ruleset e: epoch_t do
  rule "write INFLIGHT of the idle epoch"
    COUNT_CLEAR & e != seq_epoch & count[e] > 0
    & (!CLEAR_WAITS_OUT | waited_out(e))
  ==>
  begin
    count[e] := 0;
    lost[e] := 0;
    written_off[e] := counted(e);
  end;
endruleset;

rule "core reset"
  unusual_left > 0
==>
begin
  unusual_left := unusual_left - 1;
  drop_queue();
  seq_state := SEQ_IDLE;
  seq_epoch := 0;
  undefine seq_word;
  undefine lane_request;
  lanes_enabled := false;
  counting := false;
  err_stage_parity := false;
  err_apply_parity := false;
  err_underflow := false;
  tables_loaded := false;
  for p: part_t do
    upd[p].used := 0;
    undefine upd[p].item;
    part_epoch[p] := 0;
    part_enabled[p] := false;
    stamps[p].used := 0;
    undefine stamps[p].item;
    reported[p] := 0;
  endfor;
  for e: epoch_t do
    count[e] := 0;
    lost[e] := 0;
    written_off[e] := 0;
  endfor;
  for i: lookup_id_t do
    if lookup[i].valid & lookup[i].step = DELIVERED then
      stale[lookup[i].epoch] := stale[lookup[i].epoch] + 1;
    endif;
    lookup[i].valid := false;
    undefine lookup[i].partition;
    undefine lookup[i].epoch;
    undefine lookup[i].step;
    undefine lookup[i].counted;
  endfor;

  -- slots may now differ, so nothing is known until a reload
  undefine golden;
  undefine expected;
  undefine failed;
  reload_due := RELOAD_NONE;
  outcome := OUT_NONE;
end;

-- sequencer

rule "start batch"
  seq_state = SEQ_IDLE & queue_used > 0
==>
begin
  buffer[queue[0]] := BUF_APPLYING;
  seq_state := SEQ_CHECK;
  outcome := OUT_NONE;
end;

rule "parity check and drain wait"
  seq_state = SEQ_CHECK
  & (!staged[queue[0]].parity_ok | drained(1 - seq_epoch))
==>
begin
  if !staged[queue[0]].parity_ok then
    err_stage_parity := true;
    outcome := OUT_DROPPED_EARLY;
    if DISCARD_QUEUE_ON_PARITY then
      drop_queue();
    else
      finish_batch();
    endif;
    seq_state := SEQ_IDLE;
  else
    seq_state := SEQ_BROADCAST;
    seq_word := first_word(staged[queue[0]]);
  endif;
end;

ruleset upset: boolean do
  rule "write entry"
    (seq_state = SEQ_BROADCAST | seq_state = SEQ_REPLAY) & upd_room()
    & (!upset | unusual_left > 0)
  ==>
  var
    m: upd_t;
    next: 0..2;
  begin
    if upset then
      apply_fault();
    else
      m.op := UPD_WRITE;
      m.slot := 1 - seq_epoch;
      m.word := seq_word;
      m.data := staged[queue[0]].data[seq_word];
      undefine m.enable;
      broadcast(m);

      next := next_word(staged[queue[0]], seq_word);
      if next < 2 then
        seq_word := next;
      elsif seq_state = SEQ_BROADCAST then
        seq_state := SEQ_FLIP;
        undefine seq_word;
      else
        expected[1 - seq_epoch] := golden;
        outcome := OUT_FINISHED;
        finish_batch();
      endif;
    endif;
  end;
endruleset;

rule "flip"
  seq_state = SEQ_FLIP & upd_room()
==>
begin
  send_flip();
  seq_epoch := 1 - seq_epoch;
  golden := table_after(golden, staged[queue[0]]);
  expected[seq_epoch] := golden;
  seq_state := SEQ_DRAIN;
end;

rule "old epoch drained"
  seq_state = SEQ_DRAIN & drained(1 - seq_epoch)
==>
begin
  seq_state := SEQ_REPLAY;
  seq_word := first_word(staged[queue[0]]);
end;

rule "send lane enable"
  !isundefined(lane_request) & upd_room()
==>
var
  m: upd_t;
begin
  m.op := UPD_LANE_ENABLE;
  undefine m.slot;
  undefine m.word;
  undefine m.data;
  m.enable := lane_request;
  broadcast(m);
  undefine lane_request;
end;

-- partitions

ruleset p: part_t do
  rule "take update"
    upd[p].used > 0
    & (upd[p].item[0].op != UPD_FLIP | stamps[p].used < STAMP_DEPTH)
  ==>
  var
    m: upd_t;
    report: stamp_t;
  begin
    m := upd[p].item[0];
    upd_pop(upd[p]);
    switch m.op
    case UPD_WRITE:
      if m.slot = part_epoch[p] then
        error "write to the slot that the partition stamps with";
      endif;
      assert in_flight_at(p, m.slot) = 0
        "write to a slot while a lookup of its epoch is in flight";
      slot[p][m.slot][m.word] := m.data;
    case UPD_FLIP:
      part_epoch[p] := 1 - part_epoch[p];
      report.op := EPOCH_REPORT;
      report.epoch := part_epoch[p];
      stamp_push(stamps[p], report);
    case UPD_LANE_ENABLE:
      part_enabled[p] := m.enable;
    endswitch;
  end;

  ruleset i: lookup_id_t do
    rule "accept lookup"
      part_enabled[p] & !lookup[i].valid & in_flight() < LOOKUPS
      & stamps[p].used < STAMP_DEPTH
    ==>
    var
      s: stamp_t;
    begin
      lookup[i].valid := true;
      lookup[i].partition := p;
      lookup[i].epoch := part_epoch[p];
      lookup[i].step := READ_ADJ;
      lookup[i].counted := false;
      s.op := STAMP;
      s.epoch := part_epoch[p];
      stamp_push(stamps[p], s);
    end;
  endruleset;

  -- drain tracker
  rule "take stamp stream"
    stamps[p].used > 0
  ==>
  var
    s: stamp_t;
    done: boolean;
  begin
    s := stamps[p].item[0];
    stamp_pop(stamps[p]);
    switch s.op
    case STAMP:
      if s.epoch != reported[p] then
        error "stamp with an epoch that its partition has not reported";
      endif;
      count[s.epoch] := count[s.epoch] + 1;
      done := false;
      for i: lookup_id_t do
        if !done & lookup[i].valid & lookup[i].partition = p
           & lookup[i].epoch = s.epoch & !lookup[i].counted then
          lookup[i].counted := true;
          done := true;
        endif;
      endfor;
      assert done "stamp without a lookup";
    case EPOCH_REPORT:
      if s.epoch = reported[p] then
        error "epoch reported twice";
      endif;
      if s.epoch != seq_epoch then
        error "partition reports an epoch that the sequencer has not sent";
      endif;
      reported[p] := s.epoch;
    endswitch;
  end;
endruleset;

ruleset i: lookup_id_t do
  rule "read adjacency"
    lookup[i].valid & lookup[i].step = READ_ADJ
  ==>
  begin
    check_read(lookup[i].partition, lookup[i].epoch, 0);
    lookup[i].step := READ_ENCAP;
  end;

  -- the stamp is counted before the descriptor leaves, which the cycle
  -- model checks against the pipeline timing
  rule "read encapsulation and deliver"
    lookup[i].valid & lookup[i].step = READ_ENCAP & lookup[i].counted
  ==>
  begin
    check_read(lookup[i].partition, lookup[i].epoch, 1);
    lookup[i].step := DELIVERED;
  end;

  rule "retire"
    lookup[i].valid & lookup[i].step = DELIVERED
  ==>
  var
    e: epoch_t;
  begin
    e := lookup[i].epoch;
    lookup[i].valid := false;
    undefine lookup[i].partition;
    undefine lookup[i].epoch;
    undefine lookup[i].step;
    undefine lookup[i].counted;
    if !counting then
      if COUNT_WHILE_DISABLED then
        error "retire of a counted lookup discarded";
      endif;
    elsif count[e] > 0 then
      count[e] := count[e] - 1;
    elsif written_off[e] > 0 then
      -- its count was cleared under it
      written_off[e] := written_off[e] - 1;
      retire_underflow();
    else
      error "retire found its count at zero";
    endif;
  end;

  rule "lose retire report"
    COUNT_CLEAR & counting & unusual_left > 0
    & lookup[i].valid & lookup[i].step = DELIVERED
  ==>
  begin
    unusual_left := unusual_left - 1;
    lost[lookup[i].epoch] := 1;
    lookup[i].valid := false;
    undefine lookup[i].partition;
    undefine lookup[i].epoch;
    undefine lookup[i].step;
    undefine lookup[i].counted;
  end;
endruleset;

-- egress side

ruleset e: epoch_t do
  rule "retire from before the reset"
    stale[e] > 0
  ==>
  begin
    stale[e] := stale[e] - 1;
    assert !counting "old retire counted";
  end;

  -- a duplicate that finds other lookups of its epoch counted cannot be
  -- seen, so only the visible case is offered
  rule "duplicate retire"
    unusual_left > 0 & count[e] = 0
  ==>
  begin
    unusual_left := unusual_left - 1;
    if counting then
      retire_underflow();
    endif;
  end;
endruleset;

invariant "count equals stamps less retires, lost and cleared reports"
  forall e: epoch_t do count[e] + written_off[e] = counted(e) + lost[e] endforall;

invariant "sequencer and partition epochs agree once no flip is on its way"
  forall p: part_t do
    (part_epoch[p] = seq_epoch) != flip_on_way(p)
  endforall;

invariant "a buffer is applying only while a batch is in progress"
  seq_state = SEQ_IDLE
  -> forall b: buffer_id_t do buffer[b] != BUF_APPLYING endforall;

invariant "no batch stays committed while updates are blocked"
  UNDERFLOW_BLOCK & err_underflow
  -> forall b: buffer_id_t do buffer[b] != BUF_COMMITTED endforall;

invariant "finished batch missing from a slot"
  outcome = OUT_FINISHED & !updates_on_way()
  -> forall p: part_t do forall e: epoch_t do forall w: word_t do
       isundefined(golden[w]) | slot[p][e][w] = golden[w]
     endforall endforall endforall;

invariant "batch dropped before its flip changed the live slot"
  outcome = OUT_DROPPED_EARLY & !updates_on_way()
  -> forall p: part_t do forall w: word_t do
       isundefined(golden[w]) | slot[p][seq_epoch][w] = golden[w]
     endforall endforall;

invariant "batch dropped after its flip looks finished"
  outcome = OUT_DROPPED_LATE & !updates_on_way()
  -> forall p: part_t do exists w: word_t do
       !isundefined(golden[w]) & slot[p][1 - seq_epoch][w] != golden[w]
     endexists endforall;

liveness "every committed batch completes"
  seq_state = SEQ_IDLE & queue_used = 0;
