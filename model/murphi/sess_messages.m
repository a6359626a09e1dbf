const
  PARTS: 2;
  CREDITS: 2;
  ORDER_DEPTH: 2;
  SEQS: 3;
  VERSIONS: 2;
  EPOCHS: 2;
  IDS: 2;
  BUDGET: 6;

type
  part_t: 0..PARTS-1;
  slot_t: 0..1;
  seq_t: 0..SEQS-1;
  version_t: 0..VERSIONS-1;
  epoch_t: 0..EPOCHS-1;
  pointer_t: 0..1;
  update_id: scalarset(IDS);
  credit_count: 0..CREDITS;
  order_count: 0..ORDER_DEPTH;
  list_count: 0..IDS;

  bus_kind: enum { LOOKUP, STATUS, SEED, REKEY, FLIP };
  target_kind: enum { ONE, ALL, LOCAL, INTERNAL };
  effect_kind: enum { NO_EFFECT, CURRENT_LOAD, REKEY_START };
  core_state_t: enum { CORE_RESET, CORE_CLEAR, CORE_RUN };
  walk_t: enum { IDLE, WALKING, MOVED, DONE };

  bus_op: record
    kind: bus_kind;
    seq: seq_t;
    dual: boolean;
    current: slot_t;
    seeds: array[slot_t] of version_t;
  end;

  result_t: record
    kind: bus_kind;
    seq: seq_t;
  end;

  order_entry: record
    target: target_kind;
    part: part_t;
    seq: seq_t;
    effect: effect_kind;
  end;

  update_t: record
    id: update_id;
    part: part_t;
    epoch: epoch_t;
    shard: boolean;
  end;

  response_t: record
    id: update_id;
    epoch: epoch_t;
  end;

  partition_t: record
    bus: array[0..CREDITS-1] of bus_op;
    bus_count: credit_count;
    results: array[0..CREDITS-1] of result_t;
    result_count: credit_count;
    current: slot_t;
    seeds: array[slot_t] of version_t;
    walk: walk_t;
    holds: array[slot_t] of boolean;
    busy: boolean;
    update: update_t;
    responding: boolean;
    response: response_t;
  end;

  fifo_t: record
    write: pointer_t;
    read: pointer_t;
    write_seen: pointer_t;
    read_seen: pointer_t;
    data: update_t;
  end;

  id_list: record
    items: array[0..IDS-1] of update_id;
    count: list_count;
  end;

var
  budget: 0..BUDGET;
  powering_on: boolean;

  -- request side of the block
  core_pin_low: boolean;
  core: core_state_t;
  shard_loaded: boolean;
  shard: boolean;
  seeds: array[slot_t] of version_t;
  current: slot_t;
  current_loaded: boolean;
  current_pending: boolean;
  next_loaded: boolean;
  rekey: boolean;
  rekey_merged: boolean;
  non_empty: boolean;
  seed_counter: version_t;
  order: array[0..ORDER_DEPTH-1] of order_entry;
  order_used: order_count;
  next_seq: seq_t;
  expect_seq: seq_t;

  part: array[part_t] of partition_t;

  -- update path, the registers of the reset handshake and their synchronized copies
  slow_pin_low: boolean;
  core_request: boolean;
  core_ack: boolean;
  core_ready: boolean;
  slow_hold: boolean;
  releasing: boolean;
  slow_pending: boolean;
  core_sees_hold: boolean;
  slow_sees_reset: boolean;
  slow_sees_request: boolean;
  slow_sees_ack: boolean;
  slow_sees_ready: boolean;
  epoch: epoch_t;
  forward: fifo_t;
  backward: fifo_t;
  dispatch_valid: boolean;
  dispatch: update_t;
  waiting: array[part_t] of id_list;


function offer(): boolean;
begin
  return budget > 0;
end;

function credit(p: part_t): boolean;
begin
  return part[p].bus_count + part[p].result_count < CREDITS;
end;

function credit_all(): boolean;
begin
  return forall p: part_t do credit(p) end;
end;

function order_space(): boolean;
begin
  return order_used < ORDER_DEPTH;
end;

function same_seed(a: version_t; b: version_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function core_open(): boolean;
begin
  return !core_pin_low & !core_request & !core_ack & !core_sees_hold;
end;

function slow_quiet(): boolean;
begin
  return !slow_sees_reset & !slow_sees_request;
end;

function slow_running(): boolean;
begin
  return !slow_hold & !releasing & !slow_pending & slow_quiet();
end;

function port_open(): boolean;
begin
  return slow_running() & slow_sees_ready & !slow_pin_low;
end;

function placing_slot(p: part_t): slot_t;
begin
  if part[p].walk = IDLE then
    return part[p].current;
  else
    return 1 - part[p].current;
  endif;
end;

function in_list(i: update_id): boolean;
begin
  return exists p: part_t do
           exists k: 0..IDS-1 do
             k < waiting[p].count & waiting[p].items[k] = i
           end
         end;
end;

function in_system(i: update_id): boolean;
begin
  return (!isundefined(forward.data.id) & forward.data.id = i)
       | (!isundefined(backward.data.id) & backward.data.id = i)
       | (dispatch_valid & dispatch.id = i)
       | (exists p: part_t do
            (part[p].busy & part[p].update.id = i)
            | (part[p].responding & part[p].response.id = i)
          end);
end;

function old_update_in_partition(): boolean;
begin
  return exists p: part_t do
           (part[p].busy & part[p].update.epoch = epoch)
           | (part[p].responding & part[p].response.epoch = epoch)
         end;
end;

function drained(): boolean;
begin
  return core = CORE_RUN & !core_pin_low & !slow_pin_low
       & port_open() & core_open() & core_ready
       & order_used = 0 & !rekey & !dispatch_valid
       & forward.write = forward.read & backward.write = backward.read
       & (forall p: part_t do
            waiting[p].count = 0 & part[p].bus_count = 0 & part[p].result_count = 0
            & !part[p].busy & !part[p].responding & part[p].walk = IDLE
          end);
end;


-- queues

procedure push_order(target: target_kind; p: part_t; effect: effect_kind);
begin
  order[order_used].target := target;
  if target = ONE then
    order[order_used].part := p;
  endif;
  if target != INTERNAL then
    order[order_used].seq := next_seq;
    next_seq := (next_seq + 1) % SEQS;
  endif;
  order[order_used].effect := effect;
  order_used := order_used + 1;
end;

procedure pop_order();
begin
  for k: 0..ORDER_DEPTH-2 do
    order[k] := order[k + 1];
  endfor;
  undefine order[ORDER_DEPTH - 1];
  order_used := order_used - 1;
end;

procedure send(p: part_t; kind: bus_kind; seed_slot: slot_t; seed: version_t);
begin
  alias slot: part[p].bus[part[p].bus_count] do
    slot.kind := kind;
    if kind != FLIP then
      slot.seq := next_seq;
    endif;
    if kind = LOOKUP then
      slot.dual := rekey;
      slot.current := current;
      for s: slot_t do
        if (s = current | rekey) & !isundefined(seeds[s]) then
          slot.seeds[s] := seeds[s];
        endif;
      endfor;
    endif;
    if kind = SEED then
      slot.current := seed_slot;
      slot.seeds[seed_slot] := seed;
    endif;
  endalias;
  part[p].bus_count := part[p].bus_count + 1;
end;

procedure send_all(kind: bus_kind; seed_slot: slot_t; seed: version_t);
begin
  for p: part_t do
    send(p, kind, seed_slot, seed);
  endfor;
end;

procedure pop_bus(p: part_t);
begin
  for k: 0..CREDITS-1 do
    if k + 1 < CREDITS then
      part[p].bus[k] := part[p].bus[k + 1];
    else
      undefine part[p].bus[k];
    endif;
  endfor;
  part[p].bus_count := part[p].bus_count - 1;
end;

procedure push_result(p: part_t; kind: bus_kind; seq: seq_t);
begin
  part[p].results[part[p].result_count].kind := kind;
  if kind != FLIP then
    part[p].results[part[p].result_count].seq := seq;
  endif;
  part[p].result_count := part[p].result_count + 1;
end;

procedure pop_result(p: part_t; kind: bus_kind; seq: seq_t);
begin
  assert part[p].result_count > 0 "merge took a result that is not there";
  assert part[p].results[0].kind = kind "result of another operation at the head";
  if kind != FLIP then
    assert part[p].results[0].seq = seq "result out of order";
  endif;
  for k: 0..CREDITS-1 do
    if k + 1 < CREDITS then
      part[p].results[k] := part[p].results[k + 1];
    else
      undefine part[p].results[k];
    endif;
  endfor;
  part[p].result_count := part[p].result_count - 1;
end;

procedure respond(seq: seq_t);
begin
  assert core = CORE_RUN "response while the core is in reset";
  assert seq = expect_seq "response out of request order";
  expect_seq := (expect_seq + 1) % SEQS;
end;

procedure remove_waiting(i: update_id);
var found: boolean;
begin
  found := false;
  for p: part_t do
    if waiting[p].count > 0 & waiting[p].items[0] = i then
      for k: 0..IDS-2 do
        if k + 1 < waiting[p].count then
          waiting[p].items[k] := waiting[p].items[k + 1];
        else
          undefine waiting[p].items[k];
        endif;
      endfor;
      undefine waiting[p].items[IDS - 1];
      waiting[p].count := waiting[p].count - 1;
      found := true;
    endif;
  endfor;
  assert found "update response without an update, or out of partition order";
end;


-- resets

procedure reset_partition(p: part_t);
begin
  undefine part[p];
  part[p].bus_count := 0;
  part[p].result_count := 0;
  part[p].current := 0;
  part[p].walk := IDLE;
  part[p].holds[0] := false;
  part[p].holds[1] := false;
  part[p].busy := false;
  part[p].responding := false;
end;

procedure reset_core();
begin
  core := CORE_RESET;
  shard_loaded := false;
  undefine shard;
  undefine seeds;
  current := 0;
  current_loaded := false;
  current_pending := false;
  next_loaded := false;
  rekey := false;
  rekey_merged := false;
  non_empty := false;
  undefine order;
  order_used := 0;
  expect_seq := next_seq;
  for p: part_t do
    reset_partition(p);
  endfor;
end;

procedure drop_update();
begin
  dispatch_valid := false;
  undefine dispatch;
end;

procedure close_slow_port();
begin
  for p: part_t do
    undefine waiting[p];
    waiting[p].count := 0;
  endfor;
end;

-- A side's copies of the other side's pointers are taken as cleared with its own pointers. The hardware holds
-- each side for at least two of its edges after the other side's clear, which the model does not time.
function core_pointers_clear(): boolean;
begin
  return forward.read = 0 & forward.write_seen = 0 & backward.write = 0 & backward.read_seen = 0;
end;

function slow_pointers_clear(): boolean;
begin
  return forward.write = 0 & forward.read_seen = 0 & backward.read = 0 & backward.write_seen = 0;
end;

procedure clear_core_pointers();
begin
  forward.read := 0;
  forward.write_seen := 0;
  backward.write := 0;
  backward.read_seen := 0;
end;

procedure clear_slow_pointers();
begin
  forward.write := 0;
  forward.read_seen := 0;
  backward.read := 0;
  backward.write_seen := 0;
end;


-- The handshake registers and their synchronizers start at any value under both reset pins. The queue
-- pointers are cleared in the first handshake.
ruleset hold: boolean; release: boolean; pending: boolean; ack: boolean; hold_seen: boolean;
        reset_seen: boolean; request_seen: boolean; ack_seen: boolean; ready_seen: boolean do
  startstate "power on"
  begin
    budget := BUDGET;
    powering_on := true;
    next_seq := 0;
    seed_counter := 0;
    reset_core();
    core_pin_low := true;
    slow_pin_low := true;
    undefine forward;
    undefine backward;
    forward.write := 0;
    forward.read := 0;
    backward.write := 0;
    backward.read := 0;
    clear_core_pointers();
    clear_slow_pointers();
    epoch := 0;
    core_request := true;
    core_ack := ack;
    core_ready := false;
    slow_hold := hold;
    releasing := release;
    slow_pending := pending;
    close_slow_port();
    core_sees_hold := hold_seen;
    slow_sees_reset := reset_seen;
    slow_sees_request := request_seen;
    slow_sees_ack := ack_seen;
    slow_sees_ready := ready_seen;
    dispatch_valid := false;
  end;
end;


-- host

rule "idle when drained"
  budget = 0 & drained()
==>
begin
end;

ruleset p: part_t do
  rule "lookup"
    offer() & core = CORE_RUN & credit(p) & order_space()
  ==>
  begin
    budget := budget - 1;
    send(p, LOOKUP, 0, 0);
    push_order(ONE, p, NO_EFFECT);
  end;

  rule "partition status read"
    offer() & core = CORE_RUN & credit(p) & order_space()
  ==>
  begin
    budget := budget - 1;
    send(p, STATUS, 0, 0);
    push_order(ONE, p, NO_EFFECT);
  end;
end;

rule "block status read"
  offer() & core = CORE_RUN & order_space()
==>
begin
  budget := budget - 1;
  push_order(LOCAL, 0, NO_EFFECT);
end;

rule "shard seed load"
  offer() & core = CORE_RUN & order_space()
==>
begin
  budget := budget - 1;
  if !non_empty then
    shard_loaded := true;
    if isundefined(shard) then
      shard := false;
    else
      shard := !shard;
    endif;
  endif;
  push_order(LOCAL, 0, NO_EFFECT);
end;

rule "lookup seed load refused"
  offer() & core = CORE_RUN & order_space() & rekey
==>
begin
  budget := budget - 1;
  push_order(LOCAL, 0, NO_EFFECT);
end;

rule "lookup seed load"
  offer() & core = CORE_RUN & order_space() & !rekey & credit_all()
==>
var slot: slot_t;
begin
  budget := budget - 1;
  seed_counter := (seed_counter + 1) % VERSIONS;
  if non_empty then
    slot := 1 - current;
    next_loaded := true;
  else
    slot := current;
    current_loaded := true;
    current_pending := true;
  endif;
  seeds[slot] := seed_counter;
  send_all(SEED, slot, seed_counter);
  if non_empty then
    push_order(ALL, 0, NO_EFFECT);
  else
    push_order(ALL, 0, CURRENT_LOAD);
  endif;
end;

rule "rekey start refused"
  offer() & core = CORE_RUN & order_space() & (rekey | !next_loaded)
==>
begin
  budget := budget - 1;
  push_order(LOCAL, 0, NO_EFFECT);
end;

rule "rekey start"
  offer() & core = CORE_RUN & order_space() & !rekey & next_loaded & credit_all()
==>
begin
  budget := budget - 1;
  send_all(REKEY, 0, 0);
  push_order(ALL, 0, REKEY_START);
  rekey := true;
  rekey_merged := false;
end;

ruleset p: part_t do
  rule "insert offered"
    offer() & port_open() & forward.write = forward.read_seen
    & (exists i: update_id do !in_list(i) & !in_system(i) end)
  ==>
  var chosen: update_id;
  var found: boolean;
  begin
    budget := budget - 1;
    found := false;
    for i: update_id do
      if !found & !in_list(i) & !in_system(i) then
        chosen := i;
        found := true;
      endif;
    endfor;
    if found then
      forward.data.id := chosen;
      forward.data.part := p;
      forward.write := 1 - forward.write;
      alias list: waiting[p] do
        list.items[list.count] := chosen;
        list.count := list.count + 1;
      endalias;
    endif;
  end;
end;


-- reset pins

-- At power-on both pins stay asserted until every synchronized copy of the handshake holds its source and
-- core_ack follows the copy of the slow hold, which four slow cycles of both resets give. Each pin is free after.
rule "power-on reset long enough"
  powering_on
  & core_ack = core_sees_hold & core_sees_hold = slow_hold
  & slow_sees_ack = core_ack & slow_sees_reset = core_pin_low
  & slow_sees_request = core_request & slow_sees_ready = core_ready
==>
begin
  powering_on := false;
end;

rule "core reset asserted"
  offer() & !core_pin_low
==>
begin
  budget := budget - 1;
  core_pin_low := true;
  reset_core();
  core_request := true;
  core_ready := false;
  epoch := 0;
  drop_update();
end;

rule "core reset released"
  core_pin_low & !powering_on
==>
begin
  core_pin_low := false;
  core := CORE_CLEAR;
end;

rule "sram clear finished"
  core = CORE_CLEAR
==>
begin
  core := CORE_RUN;
end;

rule "slow reset asserted"
  offer() & !slow_pin_low
==>
begin
  budget := budget - 1;
  slow_pin_low := true;
  if !slow_hold then
    slow_pending := true;
  endif;
  close_slow_port();
end;

rule "slow reset released"
  slow_pin_low & !powering_on
==>
begin
  slow_pin_low := false;
end;


-- update path handshake

rule "slow side samples core reset"
  slow_sees_reset != core_pin_low
==>
begin
  slow_sees_reset := core_pin_low;
end;

rule "slow side samples request"
  slow_sees_request != core_request
==>
begin
  slow_sees_request := core_request;
end;

rule "slow side samples acknowledge"
  slow_sees_ack != core_ack
==>
begin
  slow_sees_ack := core_ack;
end;

rule "slow side samples core ready"
  slow_sees_ready != core_ready
==>
begin
  slow_sees_ready := core_ready;
end;

rule "core side samples slow hold"
  core_sees_hold != slow_hold
==>
begin
  core_sees_hold := slow_hold;
  if slow_hold then
    drop_update();
  endif;
end;

-- One core edge. The acknowledge echoes the slow hold, also through a core reset, and stays high while a
-- partition holds an update of the current epoch. The pointers clear while it is high, and the request clears
-- once it is high outside the reset.
rule "core side handshake"
  (core_ack & ((core_request & !core_pin_low) | !core_pointers_clear()))
  | core_ack != (core_sees_hold | (core_ack & old_update_in_partition()))
==>
begin
  if core_ack then
    clear_core_pointers();
    if !core_pin_low then
      core_request := false;
    endif;
  endif;
  if core_sees_hold & !core_ack & !core_request & !core_pin_low then
    epoch := (epoch + 1) % EPOCHS;
  endif;
  core_ack := core_sees_hold | (core_ack & old_update_in_partition());
end;

rule "core ready"
  core_ready != (core_open() & core = CORE_RUN)
==>
begin
  core_ready := core_open() & core = CORE_RUN;
end;

rule "slow side acknowledges"
  slow_hold & slow_sees_ack & (!slow_pin_low | !slow_pointers_clear())
==>
begin
  clear_slow_pointers();
  if !slow_pin_low then
    slow_hold := false;
    releasing := true;
  endif;
end;

rule "slow side runs"
  releasing & !slow_sees_ack & !slow_pending & slow_quiet() & !slow_pin_low
==>
begin
  releasing := false;
end;

-- a hold starts only while the acknowledge of the last one is seen low, so a late sample cannot acknowledge it
rule "slow side holds"
  (!slow_hold | releasing) & !slow_sees_ack & (slow_hold | slow_pending | !slow_quiet() | slow_pin_low)
==>
begin
  slow_hold := true;
  releasing := false;
  slow_pending := false;
  close_slow_port();
end;


rule "pending cleared in hold"
  slow_hold & slow_pending
==>
begin
  slow_pending := false;
end;


-- crossing queue pointers

rule "core side samples update write pointer"
  core_open() & forward.write_seen != forward.write
==>
begin
  forward.write_seen := forward.write;
end;

rule "slow side samples update read pointer"
  !slow_hold & !releasing & forward.read_seen != forward.read
==>
begin
  forward.read_seen := forward.read;
end;

rule "slow side samples response write pointer"
  !slow_hold & !releasing & backward.write_seen != backward.write
==>
begin
  backward.write_seen := backward.write;
end;

rule "core side samples response read pointer"
  core_open() & backward.read_seen != backward.read
==>
begin
  backward.read_seen := backward.read;
end;


-- core side of the update path

rule "update taken from the crossing queue"
  core_open() & !dispatch_valid & forward.read != forward.write_seen
==>
begin
  assert !isundefined(forward.data.id) "update read from an empty queue entry";
  dispatch := forward.data;
  undefine forward.data;
  dispatch_valid := true;
  forward.read := 1 - forward.read;
end;

rule "update refused for missing seeds"
  core_open() & dispatch_valid
  & (!shard_loaded | !current_loaded)
  & backward.write = backward.read_seen
==>
begin
  backward.data.id := dispatch.id;
  backward.write := 1 - backward.write;
  dispatch_valid := false;
  undefine dispatch;
end;

ruleset p: part_t do
  rule "update sent to partition"
    core = CORE_RUN & core_open() & dispatch_valid
    & shard_loaded & current_loaded & !current_pending
    & dispatch.part = p & !part[p].busy & !part[p].responding
  ==>
  begin
    part[p].busy := true;
    part[p].update := dispatch;
    part[p].update.epoch := epoch;
    part[p].update.shard := shard;
    non_empty := true;
    dispatch_valid := false;
    undefine dispatch;
  end;

  -- the capture of partition responses is reset by the core reset alone, keeps taking responses while the update path is held, and drops them, so a long update cannot hold up the release.
  rule "update response captured"
    core = CORE_RUN & part[p].responding
    & (part[p].response.epoch != epoch | !core_open() | backward.write = backward.read_seen)
  ==>
  begin
    if part[p].response.epoch = epoch & core_open() then
      backward.data.id := part[p].response.id;
      backward.write := 1 - backward.write;
    endif;
    part[p].responding := false;
    undefine part[p].response;
  end;
end;


-- slow side response port

rule "update response sent"
  slow_running() & backward.read != backward.write_seen
==>
begin
  assert !isundefined(backward.data.id) "response read from an empty queue entry";
  remove_waiting(backward.data.id);
  undefine backward.data;
  backward.read := 1 - backward.read;
end;


-- partitions

ruleset p: part_t do
  rule "partition takes a lookup bus operation"
    core = CORE_RUN & part[p].bus_count > 0
  ==>
  begin
    alias op: part[p].bus[0] do
      switch op.kind
      case LOOKUP:
        if op.dual != (part[p].walk != IDLE) then
          error "lookup hashed for another rekey state than the partition holds";
        endif;
        assert op.current = part[p].current "lookup hashed with another current slot";
        for s: slot_t do
          if s = op.current | op.dual then
            assert same_seed(op.seeds[s], part[p].seeds[s]) "lookup hashed with another seed than the partition holds";
          endif;
        endfor;
        for s: slot_t do
          if part[p].holds[s] then
            assert s = op.current | (op.dual & s != op.current) "lookup does not read the seed that holds entries";
          endif;
        endfor;
        push_result(p, LOOKUP, op.seq);
      case STATUS:
        push_result(p, STATUS, op.seq);
      case SEED:
        if part[p].walk != IDLE then
          error "seed load reached a partition during its rekey";
        endif;
        assert !part[p].holds[op.current] "seed load overwrites a seed that places entries";
        part[p].seeds[op.current] := op.seeds[op.current];
        push_result(p, SEED, op.seq);
      case REKEY:
        if part[p].walk != IDLE then
          error "rekey start reached a partition that is still rekeying";
        endif;
        part[p].walk := WALKING;
        push_result(p, REKEY, op.seq);
      case FLIP:
        if part[p].walk != DONE then
          error "flip reached a partition before its walk finished";
        endif;
        part[p].walk := IDLE;
        part[p].current := 1 - part[p].current;
        push_result(p, FLIP, 0);
      endswitch;
    endalias;
    pop_bus(p);
  end;

  rule "mover writes new copies"
    core = CORE_RUN & part[p].walk = WALKING & !part[p].busy
  ==>
  begin
    if part[p].holds[part[p].current] then
      part[p].holds[1 - part[p].current] := true;
    endif;
    part[p].walk := MOVED;
  end;

  rule "mover clears old copies"
    core = CORE_RUN & part[p].walk = MOVED & !part[p].busy
  ==>
  begin
    part[p].holds[part[p].current] := false;
    part[p].walk := DONE;
  end;

  rule "partition runs an update"
    core = CORE_RUN & part[p].busy
  ==>
  var slot: slot_t;
  begin
    assert shard_loaded & part[p].update.shard = shard "update placed under another shard seed";
    assert !current_pending "update placed before the current seed load completed";
    slot := placing_slot(p);
    assert !isundefined(part[p].seeds[slot]) "update placed under a seed the partition does not hold";
    assert part[p].seeds[slot] = seeds[slot] "update placed under a seed the top does not hash with";
    part[p].holds[slot] := true;
    part[p].response.id := part[p].update.id;
    part[p].response.epoch := part[p].update.epoch;
    part[p].responding := true;
    part[p].busy := false;
    undefine part[p].update;
  end;
end;


-- flip and merge

rule "flip issued"
  core = CORE_RUN & rekey & rekey_merged & order_space() & credit_all()
  & (forall p: part_t do part[p].walk = DONE end)
==>
begin
  send_all(FLIP, 0, 0);
  push_order(INTERNAL, 0, NO_EFFECT);
  current := 1 - current;
  rekey := false;
  rekey_merged := false;
  next_loaded := false;
end;

rule "merge"
  core = CORE_RUN & order_used > 0
  & (order[0].target != ONE | part[order[0].part].result_count > 0)
  & ((order[0].target != ALL & order[0].target != INTERNAL)
     | (forall p: part_t do part[p].result_count > 0 end))
==>
begin
  alias head: order[0] do
    switch head.target
    case ONE:
      pop_result(head.part, part[head.part].results[0].kind, head.seq);
      respond(head.seq);
    case ALL:
      for p: part_t do
        pop_result(p, part[p].results[0].kind, head.seq);
      endfor;
      respond(head.seq);
      if head.effect = CURRENT_LOAD then
        current_pending := exists k: 1..ORDER_DEPTH-1 do
                             k < order_used & order[k].effect = CURRENT_LOAD
                           end;
      endif;
      if head.effect = REKEY_START then
        rekey_merged := true;
      endif;
    case LOCAL:
      respond(head.seq);
    case INTERNAL:
      for p: part_t do
        pop_result(p, FLIP, 0);
      endfor;
    endswitch;
  endalias;
  pop_order();
end;


invariant "no request outstanding once the order queue is empty"
  core != CORE_RUN | order_used > 0 | next_seq = expect_seq;

invariant "walk done only inside a rekey"
  forall p: part_t do part[p].walk = IDLE | rekey | (exists k: 0..CREDITS-1 do k < part[p].bus_count & part[p].bus[k].kind = FLIP end) end;
