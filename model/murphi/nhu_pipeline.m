const
  PARTITIONS: 2;
  STAGES: 8;
  TRUNK: 6;
  BANKS_MAX: 2;
  PIPE_LOOKUPS: 1;
  UNRETIRED: 2;
  DRAIN_LATENCY: 12;
  COUNT_STOP: 4;
  COUNT_TOP: 24;

  -- count limit run: lanes at full rate, no retires, no batches
  LIMIT_RUN: false;
  COUNT_LIMIT: COUNT_STOP + 17;

  -- release 1.1 stops updates on RETIRE_UNDERFLOW, release 1.0 does not
  UNDERFLOW_BLOCK: true;

  -- revision B1 clears the count of the idle epoch on a write to its
  -- INFLIGHT register, which software makes only after the wait-out
  COUNT_CLEAR: true;
  CLEAR_WAITS_OUT: true;

  -- design rules, set true only to see a check fail
  JUDGE_AT_EVENTS: false;
  NET_DELTA: false;
  REPORT_NEXT_EPOCH: false;
  STOP_SENDS_FLIP: false;

type
  part_t: 0..PARTITIONS-1;
  epoch_t: 0..1;
  buffer_id_t: scalarset(2);
  count_t: 0..COUNT_TOP;
  slots_t: array [epoch_t] of boolean;

  upd_op_t: enum { UPD_NONE, UPD_WRITE, UPD_FLIP, UPD_LANE_ENABLE };
  upd_t: record
    op: upd_op_t;
    slot: epoch_t;
    data: boolean;
    enable: boolean;
  end;

  stage_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

  -- the epoch is meaningful with or without a stamp
  stamp_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

  retire_kind_t: enum { RET_LEGAL, RET_OLD, RET_FALSE };
  retire_t: record
    valid: boolean;
    epoch: epoch_t;
    kind: retire_kind_t;
  end;
  -- legal retires name the partition that delivered the descriptor
  port_t: enum {
    PORT_NONE,
    PORT_LEGAL0_FROM0, PORT_LEGAL0_FROM1, PORT_LEGAL1_FROM0, PORT_LEGAL1_FROM1,
    PORT_OLD0, PORT_OLD1, PORT_FALSE0, PORT_FALSE1
  };

  buffer_state_t: enum { BUF_FREE, BUF_COMMITTED, BUF_APPLYING };
  seq_state_t: enum { SEQ_IDLE, SEQ_CHECK, SEQ_WAIT, SEQ_BROADCAST, SEQ_FLIP, SEQ_DRAIN, SEQ_REPLAY };
  outcome_t: enum { OUT_NONE, OUT_FINISHED, OUT_DROPPED_EARLY, OUT_DROPPED_LATE };

var
  -- staging and sequencer
  buffer: array [buffer_id_t] of buffer_state_t;
  staged: array [buffer_id_t] of boolean;
  queue: array [0..1] of buffer_id_t;
  queue_used: 0..2;
  seq_state: seq_state_t;
  seq_epoch: epoch_t;
  lane_request: boolean;

  -- status, with the ring writes of the current cycle
  lanes_enabled: boolean;
  counting: boolean;
  tables_loaded: boolean;
  err_underflow: boolean;
  write_loaded: boolean;
  write_clear: boolean;
  write_inflight: array [epoch_t] of boolean;

  -- update trunk, trunk[1] is the sequencer output register
  trunk: array [1..TRUNK] of upd_t;

  -- partitions
  part_epoch: array [part_t] of epoch_t;
  lane_enable: array [part_t] of boolean;
  stamp_hold: array [part_t] of boolean;
  ready: array [part_t] of boolean;
  stamp_out: array [part_t] of stamp_t;
  pipe: array [part_t] of array [1..STAGES] of stage_t;
  slot: array [part_t] of slots_t;

  -- stamp return and tracker
  stamp_bank: array [part_t] of array [1..BANKS_MAX] of stamp_t;
  event_stamp: array [part_t] of stamp_t;
  event_retire: retire_t;
  total_stamps: array [epoch_t] of 0..PARTITIONS;
  total_retires: array [epoch_t] of 0..1;
  total_epoch: array [part_t] of epoch_t;
  count: array [epoch_t] of count_t;
  underflow_event: boolean;
  stop: array [0..BANKS_MAX-1] of boolean;
  count_clear: array [epoch_t] of boolean;

  -- reference
  total_legal: array [epoch_t] of 0..1;
  owed: array [epoch_t] of count_t;
  lost: array [epoch_t] of 0..1;
  written_off: array [epoch_t] of 0..UNRETIRED;
  delivered: array [part_t] of array [epoch_t] of count_t;
  stale: array [epoch_t] of count_t;
  golden: boolean;
  expected: slots_t;
  software_acted: boolean;
  hidden_false_retire: boolean;
  outcome: outcome_t;
  wait_cycles: 0..DRAIN_LATENCY+1;
  unusual_left: 0..1;

-- model partition 0 sits where u_replica1 does and partition 1 where
-- u_replica3 does

function upd_tap(p: part_t): 1..TRUNK;
begin
  if p = 0 then
    return 4;
  endif;
  return 6;
end;

function stamp_banks(p: part_t): 1..BANKS_MAX;
begin
  if p = 0 then
    return 1;
  endif;
  return 2;
end;

procedure no_upd(var m: upd_t);
begin
  m.op := UPD_NONE;
  undefine m.slot;
  undefine m.data;
  undefine m.enable;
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
end;

procedure drop_committed();
begin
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
end;

function flip_on_way(p: part_t): boolean;
begin
  return exists k: 1..TRUNK do k <= upd_tap(p) & trunk[k].op = UPD_FLIP endexists;
end;

function updates_on_way(): boolean;
begin
  return exists k: 1..TRUNK do trunk[k].op = UPD_WRITE | trunk[k].op = UPD_FLIP endexists;
end;

function in_pipe(p: part_t): 0..STAGES;
var
  n: 0..STAGES;
begin
  n := 0;
  for k: 1..STAGES do
    if pipe[p][k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function unretired(): 0..4*COUNT_TOP;
var
  n: 0..4*COUNT_TOP;
begin
  n := 0;
  for p: part_t do
    n := n + in_pipe(p) + delivered[p][0] + delivered[p][1];
  endfor;
  return n;
end;

function in_flight_at(p: part_t; e: epoch_t): boolean;
begin
  return delivered[p][e] > 0
    | exists k: 1..STAGES do pipe[p][k].valid & pipe[p][k].epoch = e endexists;
end;

-- a lost report keeps the drain waiting until software clears the count
function awaited_clear(): boolean;
begin
  return (seq_state = SEQ_WAIT | seq_state = SEQ_DRAIN)
    & lost[1 - seq_epoch] = 0
    & forall p: part_t do !in_flight_at(p, 1 - seq_epoch) endforall;
end;

-- every partition has flipped past the epoch, and none of its lookups,
-- stamps or retires is left on the way to the count
function waited_out(e: epoch_t): boolean;
begin
  return total_stamps[e] = 0 & total_retires[e] = 0
    & !(event_retire.valid & event_retire.epoch = e)
    & forall p: part_t do part_epoch[p] != e & !in_flight_at(p, e) endforall;
end;

function fully_loaded(): boolean;
begin
  return forall e: epoch_t do !isundefined(expected[e]) endforall;
end;

function lane_op_in_flight(): boolean;
begin
  return !isundefined(lane_request)
    | exists k: 1..TRUNK do trunk[k].op = UPD_LANE_ENABLE endexists;
end;

procedure check_read(p: part_t; e: epoch_t);
begin
  if isundefined(expected[e]) then
    error "lookup of an entry that was never loaded";
  endif;
  if slot[p][e] != expected[e] then
    error "lookup read another version than its epoch holds";
  endif;
end;

-- drain judgement on the count register and on the epochs that came
-- with the totals of the popcount stage
function drained(e: epoch_t): boolean;
begin
  if count[e] != 0 then
    return false;
  endif;
  for p: part_t do
    if JUDGE_AT_EVENTS then
      if event_stamp[p].epoch = e then
        return false;
      endif;
    elsif total_epoch[p] = e then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_core();
begin
  for b: buffer_id_t do
    buffer[b] := BUF_FREE;
    undefine staged[b];
  endfor;
  undefine queue;
  queue_used := 0;
  seq_state := SEQ_IDLE;
  seq_epoch := 0;
  undefine lane_request;
  err_underflow := false;
  write_loaded := false;
  write_clear := false;
  underflow_event := false;
  outcome := OUT_NONE;
  for k: 1..TRUNK do
    no_upd(trunk[k]);
  endfor;
  for p: part_t do
    part_epoch[p] := 0;
    stamp_hold[p] := false;
    stamp_out[p].valid := false;
    stamp_out[p].epoch := 0;
    for k: 1..STAGES do
      pipe[p][k].valid := false;
      undefine pipe[p][k].epoch;
    endfor;
    for k: 1..BANKS_MAX do
      if k <= stamp_banks(p) then
        stamp_bank[p][k].valid := false;
        stamp_bank[p][k].epoch := 0;
      else
        undefine stamp_bank[p][k];
      endif;
    endfor;
    event_stamp[p].valid := false;
    event_stamp[p].epoch := 0;
    total_epoch[p] := 0;
  endfor;
  event_retire.valid := false;
  undefine event_retire.epoch;
  undefine event_retire.kind;
  for e: epoch_t do
    total_stamps[e] := 0;
    total_retires[e] := 0;
    total_legal[e] := 0;
    count[e] := 0;
    owed[e] := 0;
    lost[e] := 0;
    written_off[e] := 0;
    write_inflight[e] := false;
    count_clear[e] := false;
  endfor;
  for k: 0..BANKS_MAX-1 do
    stop[k] := false;
  endfor;
  wait_cycles := 0;
end;

-- tables loaded, lanes enabled, epoch 0, and one unusual event to come
-- (a core reset or a false retire)
startstate "loaded"
begin
  clear_core();
  lanes_enabled := true;
  counting := true;
  tables_loaded := true;
  outcome := OUT_FINISHED;
  for p: part_t do
    lane_enable[p] := true;
    ready[p] := true;
    for e: epoch_t do
      slot[p][e] := false;
      delivered[p][e] := 0;
    endfor;
  endfor;
  for e: epoch_t do
    stale[e] := 0;
    expected[e] := false;
  endfor;
  golden := false;
  software_acted := false;
  hidden_false_retire := false;
  if LIMIT_RUN then
    unusual_left := 0;
    for p: part_t do
      undefine pipe[p];
    endfor;
  else
    unusual_left := 1;
  endif;
end;

-- software over the ring, landing at a clock edge

ruleset b: buffer_id_t do
  rule "commit"
    !LIMIT_RUN & !software_acted & buffer[b] = BUF_FREE
    & !(UNDERFLOW_BLOCK & err_underflow)
  ==>
  var
    plan: boolean;
  begin
    software_acted := true;
    if isundefined(golden) then
      undefine plan;
    else
      plan := golden;
    endif;
    for q: 0..1 do
      if q < queue_used then
        plan := staged[queue[q]];
      endif;
    endfor;
    buffer[b] := BUF_COMMITTED;
    if isundefined(plan) then
      staged[b] := true;
    else
      staged[b] := !plan;
    endif;
    queue[queue_used] := b;
    queue_used := queue_used + 1;
  end;
endruleset;

-- software reloads both slots and waits out old retires before it
-- enables the lanes
ruleset enable: boolean do
  rule "write CONTROL.LANE_ENABLE"
    !LIMIT_RUN & !software_acted
    & enable != lanes_enabled & !lane_op_in_flight()
    & (!enable | (fully_loaded() & stale[0] = 0 & stale[1] = 0))
  ==>
  begin
    software_acted := true;
    lanes_enabled := enable;
    if enable then
      counting := true;
      write_loaded := true;
    endif;
    lane_request := enable;
  end;
endruleset;

-- the clearing write may meet a new underflow event
rule "clear errors"
  !software_acted & (err_underflow | underflow_event)
==>
begin
  software_acted := true;
  write_clear := true;
end;

-- the clear of the idle epoch after a lost report, which software makes
-- when two reads of the count across the wait-out agree
ruleset e: epoch_t do
  rule "write INFLIGHT of the idle epoch"
    COUNT_CLEAR & !LIMIT_RUN & !software_acted
    & e != seq_epoch & count[e] > 0 & !count_clear[e]
    & (!CLEAR_WAITS_OUT | waited_out(e))
  ==>
  begin
    software_acted := true;
    write_inflight[e] := true;
  end;
endruleset;

-- every core register is reset at the same edge, and lookups in the
-- pipeline are lost without a response
rule "core reset"
  !software_acted & unusual_left > 0
==>
begin
  software_acted := true;
  unusual_left := unusual_left - 1;
  clear_core();
  lanes_enabled := false;
  counting := false;
  tables_loaded := false;
  for p: part_t do
    lane_enable[p] := false;
    ready[p] := false;
  endfor;
  for e: epoch_t do
    for p: part_t do
      stale[e] := stale[e] + delivered[p][e];
      delivered[p][e] := 0;
    endfor;
  endfor;
  undefine golden;
  undefine expected;
end;

-- a report lost in the egress pipelines
ruleset p: part_t; e: epoch_t do
  rule "lose retire report"
    COUNT_CLEAR & unusual_left > 0 & delivered[p][e] > 0
  ==>
  begin
    unusual_left := unusual_left - 1;
    delivered[p][e] := delivered[p][e] - 1;
    lost[e] := 1;
  end;
endruleset;

-- one core clock cycle

ruleset offer0: boolean; offer1: boolean; retire: port_t do
  rule "cycle"
    (LIMIT_RUN -> retire = PORT_NONE)
    & (!LIMIT_RUN -> (
        (!offer0 | in_pipe(0) < PIPE_LOOKUPS)
      & (!offer1 | in_pipe(1) < PIPE_LOOKUPS)
      & unretired() + (offer0 ? 1 : 0) + (offer1 ? 1 : 0) <= UNRETIRED
      & (retire != PORT_LEGAL0_FROM0 | delivered[0][0] > 0)
      & (retire != PORT_LEGAL0_FROM1 | delivered[1][0] > 0)
      & (retire != PORT_LEGAL1_FROM0 | delivered[0][1] > 0)
      & (retire != PORT_LEGAL1_FROM1 | delivered[1][1] > 0)
      & (retire != PORT_OLD0 | stale[0] > 0)
      & (retire != PORT_OLD1 | stale[1] > 0)
      & ((retire != PORT_FALSE0 & retire != PORT_FALSE1) | unusual_left > 0)))
  ==>
  var
    offer: array [part_t] of boolean;
    accept: boolean;
    stamped: epoch_t;
    m: upd_t;
    port: retire_t;
    next_count: array [epoch_t] of 0..COUNT_TOP+PARTITIONS;
    sum: array [epoch_t] of 0..PARTITIONS;
    legal: array [epoch_t] of 0..1;
    retires: array [epoch_t] of 0..1;
    stop_level: boolean;
    source: part_t;
    underflow: boolean;
    blocked: boolean;
    late: 0..1;
    clear_request: array [epoch_t] of boolean;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    software_acted := false;
    for e: epoch_t do
      clear_request[e] := write_inflight[e] & e != seq_epoch;
    endfor;

    -- retire port
    port.valid := retire != PORT_NONE;
    switch retire
    case PORT_LEGAL0_FROM0, PORT_LEGAL0_FROM1, PORT_OLD0, PORT_FALSE0:
      port.epoch := 0;
    case PORT_LEGAL1_FROM0, PORT_LEGAL1_FROM1, PORT_OLD1, PORT_FALSE1:
      port.epoch := 1;
    else
      undefine port.epoch;
    endswitch;
    switch retire
    case PORT_LEGAL0_FROM0, PORT_LEGAL0_FROM1, PORT_LEGAL1_FROM0, PORT_LEGAL1_FROM1:
      port.kind := RET_LEGAL;
      source := 0;
      if retire = PORT_LEGAL0_FROM1 | retire = PORT_LEGAL1_FROM1 then
        source := 1;
      endif;
      delivered[source][port.epoch] := delivered[source][port.epoch] - 1;
      if !counting then
        error "retire of a counted lookup discarded";
      endif;
    case PORT_OLD0, PORT_OLD1:
      port.kind := RET_OLD;
      stale[port.epoch] := stale[port.epoch] - 1;
      if counting then
        error "retire from before the core reset counted";
      endif;
    case PORT_FALSE0, PORT_FALSE1:
      port.kind := RET_FALSE;
      unusual_left := unusual_left - 1;
    else
      undefine port.kind;
    endswitch;

    -- count update, retires first
    underflow := false;
    for e: epoch_t do
      -- a retire whose stamp a clear removed finds its count at zero
      late := 0;
      if total_legal[e] > count[e] then
        if written_off[e] = 0 then
          error "retire reached the count before its stamp";
        endif;
        written_off[e] := written_off[e] - 1;
        late := 1;
      endif;
      if NET_DELTA then
        if count[e] + total_stamps[e] >= total_retires[e] then
          next_count[e] := count[e] + total_stamps[e] - total_retires[e];
        else
          next_count[e] := 0;
          underflow := true;
        endif;
      elsif count[e] >= total_retires[e] then
        next_count[e] := count[e] - total_retires[e] + total_stamps[e];
      else
        next_count[e] := total_stamps[e];
        underflow := true;
      endif;
      if next_count[e] > COUNT_LIMIT then
        error "in-flight count above its limit";
      endif;
      owed[e] := owed[e] - total_legal[e] + late + total_stamps[e];

      -- the clear drops this update's stamps and retires of the epoch,
      -- and its lookups not lost are still to retire
      if count_clear[e] then
        next_count[e] := 0;
        written_off[e] := written_off[e] + owed[e] - lost[e];
        owed[e] := 0;
        lost[e] := 0;
      endif;
      if next_count[e] < owed[e] & total_retires[e] > total_legal[e]
         & count[e] > total_legal[e] then
        hidden_false_retire := true;
      elsif next_count[e] != owed[e] then
        error "false retire cancelled a stamp unseen";
      endif;
    endfor;

    -- sequencer, stopped from the first cycle with ERROR bit 0 set
    no_upd(m);
    blocked := UNDERFLOW_BLOCK & err_underflow;
    if blocked & seq_state != SEQ_IDLE then
      if seq_state = SEQ_DRAIN | seq_state = SEQ_REPLAY then
        if tables_loaded then
          error "batch dropped after its flip with the tables marked loaded";
        endif;
        outcome := OUT_DROPPED_LATE;
      else
        outcome := OUT_DROPPED_EARLY;
      endif;
      if seq_state = SEQ_FLIP & STOP_SENDS_FLIP then
        m.op := UPD_FLIP;
      endif;
      finish_batch();
    endif;
    switch seq_state
    case SEQ_IDLE:
      if queue_used > 0 & !blocked then
        buffer[queue[0]] := BUF_APPLYING;
        seq_state := SEQ_CHECK;
        outcome := OUT_NONE;
      endif;
    case SEQ_CHECK:
      seq_state := SEQ_WAIT;
    case SEQ_WAIT:
      if drained(1 - seq_epoch) then
        seq_state := SEQ_BROADCAST;
      endif;
    case SEQ_BROADCAST:
      m.op := UPD_WRITE;
      m.slot := 1 - seq_epoch;
      m.data := staged[queue[0]];
      seq_state := SEQ_FLIP;
    case SEQ_FLIP:
      m.op := UPD_FLIP;
      seq_epoch := 1 - seq_epoch;
      golden := staged[queue[0]];
      expected[seq_epoch] := golden;
      seq_state := SEQ_DRAIN;
    case SEQ_DRAIN:
      if drained(1 - seq_epoch) then
        seq_state := SEQ_REPLAY;
      endif;
    case SEQ_REPLAY:
      m.op := UPD_WRITE;
      m.slot := 1 - seq_epoch;
      m.data := staged[queue[0]];
      expected[1 - seq_epoch] := golden;
      outcome := OUT_FINISHED;
      finish_batch();
    endswitch;
    if blocked then
      drop_committed();
    endif;
    if m.op = UPD_NONE & !isundefined(lane_request) then
      m.op := UPD_LANE_ENABLE;
      m.enable := lane_request;
      undefine lane_request;
    endif;

    stop_level := count[0] >= COUNT_STOP | count[1] >= COUNT_STOP;

    -- popcount stage
    for e: epoch_t do
      sum[e] := 0;
      legal[e] := 0;
      retires[e] := 0;
    endfor;
    for p: part_t do
      if event_stamp[p].valid then
        sum[event_stamp[p].epoch] := sum[event_stamp[p].epoch] + 1;
      endif;
      total_epoch[p] := event_stamp[p].epoch;
    endfor;
    if event_retire.valid then
      retires[event_retire.epoch] := 1;
      if event_retire.kind = RET_LEGAL then
        legal[event_retire.epoch] := 1;
      endif;
    endif;

    -- sticky error and tables loaded, the event wins over a ring write
    err_underflow := (err_underflow & !write_clear) | underflow_event;
    tables_loaded := (tables_loaded | write_loaded)
      & !(UNDERFLOW_BLOCK & underflow_event);
    write_clear := false;
    write_loaded := false;

    -- count register and the clear stage beside it
    underflow_event := underflow;
    for e: epoch_t do
      count_clear[e] := clear_request[e];
      write_inflight[e] := false;
      count[e] := next_count[e];
      total_stamps[e] := sum[e];
      total_retires[e] := retires[e];
      total_legal[e] := legal[e];
    endfor;

    -- event registers, retires taken only while counting
    if port.valid & counting then
      event_retire := port;
    else
      event_retire.valid := false;
      undefine event_retire.epoch;
      undefine event_retire.kind;
    endif;
    for p: part_t do
      event_stamp[p] := stamp_bank[p][stamp_banks(p)];
      for k := BANKS_MAX to 2 by -1 do
        if k <= stamp_banks(p) then
          stamp_bank[p][k] := stamp_bank[p][k-1];
        endif;
      endfor;
      stamp_bank[p][1] := stamp_out[p];
    endfor;

    -- partitions
    for p: part_t do
      accept := offer[p] & ready[p];
      ready[p] := lane_enable[p] & !stamp_hold[p];

      if !LIMIT_RUN then
        if pipe[p][2].valid then
          check_read(p, pipe[p][2].epoch);
        endif;
        if pipe[p][5].valid then
          check_read(p, pipe[p][5].epoch);
        endif;
        if pipe[p][STAGES].valid then
          delivered[p][pipe[p][STAGES].epoch] := delivered[p][pipe[p][STAGES].epoch] + 1;
        endif;
      endif;

      -- operation in the partition input register
      stamped := part_epoch[p];
      stamp_out[p].epoch := stamped;
      switch trunk[upd_tap(p)].op
      case UPD_WRITE:
        if trunk[upd_tap(p)].slot = part_epoch[p] then
          error "write to the slot that the partition stamps with";
        endif;
        if !LIMIT_RUN & in_flight_at(p, trunk[upd_tap(p)].slot) then
          error "write to a slot while a lookup of its epoch is in flight";
        endif;
        slot[p][trunk[upd_tap(p)].slot] := trunk[upd_tap(p)].data;
      case UPD_FLIP:
        part_epoch[p] := 1 - part_epoch[p];
        if REPORT_NEXT_EPOCH then
          stamp_out[p].epoch := part_epoch[p];
        endif;
      case UPD_LANE_ENABLE:
        lane_enable[p] := trunk[upd_tap(p)].enable;
      else
      endswitch;

      -- stamp at acceptance
      stamp_out[p].valid := accept;
      if !LIMIT_RUN then
        for k := STAGES to 2 by -1 do
          pipe[p][k] := pipe[p][k-1];
        endfor;
        pipe[p][1].valid := accept;
        if accept then
          pipe[p][1].epoch := stamped;
        else
          undefine pipe[p][1].epoch;
        endif;
      endif;

      stamp_hold[p] := stop[stamp_banks(p) - 1];
    endfor;

    -- stop level back to the lanes through the return banks
    for k := BANKS_MAX-1 to 1 by -1 do
      stop[k] := stop[k-1];
    endfor;
    stop[0] := stop_level;

    -- drain wait bound
    if !LIMIT_RUN & awaited_clear() then
      wait_cycles := wait_cycles + 1;
      if wait_cycles > DRAIN_LATENCY then
        error "drain wait outlasts its last retire";
      endif;
    else
      wait_cycles := 0;
    endif;

    -- update trunk
    for k := TRUNK to 2 by -1 do
      trunk[k] := trunk[k-1];
    endfor;
    trunk[1] := m;
  end;
endruleset;

-- a false retire among other counted lookups of its epoch cannot be seen
assume "false retires are visible" !hidden_false_retire;

invariant "sequencer and partition epochs agree once no flip is on its way"
  forall p: part_t do
    (part_epoch[p] = seq_epoch) != flip_on_way(p)
  endforall;

invariant "a buffer is applying only while a batch is in progress"
  seq_state = SEQ_IDLE
  -> forall b: buffer_id_t do buffer[b] != BUF_APPLYING endforall;

invariant "finished batch missing from a slot"
  outcome = OUT_FINISHED & !updates_on_way()
  -> forall p: part_t do forall e: epoch_t do
       isundefined(golden) | slot[p][e] = golden
     endforall endforall;

invariant "batch dropped before its flip changed the live slot"
  outcome = OUT_DROPPED_EARLY & !updates_on_way()
  -> forall p: part_t do isundefined(golden) | slot[p][seq_epoch] = golden endforall;

invariant "batch dropped after its flip looks finished"
  outcome = OUT_DROPPED_LATE & !updates_on_way()
  -> forall p: part_t do slot[p][1 - seq_epoch] != golden endforall;
