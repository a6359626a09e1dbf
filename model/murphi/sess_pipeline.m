const
  STASH: 2;
  RESERVE: 1;
  WAIT_LIMIT: 2;
  LOOKUP_SLOTS: 3;
  PLAN_DEPTH: 3;
  RELEASE_DELAY: 3;
  UPDATES: 5;
  REKEYS: 2;
  LOOKUPS: 8;

type
  key_t: enum { NONE, KEY_A, KEY_B, KEY_D, KEY_C };
  table_t: 0..1;
  bucket_t: 0..1;
  seed_t: 0..1;
  stash_t: 0..STASH-1;
  cursor_t: 0..2;
  lookup_slot: 0..LOOKUP_SLOTS-1;
  plan_slot: 0..PLAN_DEPTH-1;

  op_t: enum { IDLE, INSERT, DELETE, MOVE, RETRY };
  action_t: enum { WRITE_TABLE, SET_STASH, FREE_STASH, RELEASE_STASH };
  expect_t: enum { MUST_HIT, MUST_MISS, EITHER };
  presence_t: enum { ABSENT, PRESENT, CHANGING };
  input_t: enum { NO_INPUT, LOOKUP_A, LOOKUP_B, LOOKUP_C, REKEY_START, FLIP };
  update_t: enum { NO_UPDATE, INSERT_A, INSERT_B, INSERT_D, DELETE_A, DELETE_B, DELETE_D };

  action: record
    kind: action_t;
    table: table_t;
    bucket: bucket_t;
    index: stash_t;
    value: key_t;
  end;

  lookup_t: record
    key: key_t;
    second_read: boolean;
    countdown: 0..3;
    table_hit: boolean;
    expect: expect_t;
  end;

  stash_entry: record
    key: key_t;
    release: 0..RELEASE_DELAY;
  end;

var
  slots: array[table_t] of array[bucket_t] of key_t;
  stash: array[stash_t] of stash_entry;
  current: seed_t;
  rekey: boolean;
  cursor: cursor_t;
  walk_done: boolean;
  paused: boolean;
  retry_pending: boolean;

  lookups: array[lookup_slot] of lookup_t;
  sram_wait: 0..WAIT_LIMIT;

  op: op_t;
  op_key: key_t;
  reads_left: 0..2;
  plan: array[plan_slot] of action;
  plan_used: 0..PLAN_DEPTH;
  outcome: presence_t;

  presence: array[key_t] of presence_t;
  updates_left: 0..UPDATES;
  rekeys_left: 0..REKEYS;
  lookups_left: 0..LOOKUPS;


-- seeds as small functions

-- seed 0 sends every key to bucket 0 of both sub-tables, so the third key needs the stash
function bucket(seed: seed_t; key: key_t; table: table_t): bucket_t;
begin
  if seed = 0 then
    return 0;
  endif;
  switch key
  case KEY_A: return 1;
  case KEY_B: return 1 - table;
  case KEY_D: return table;
  else return 0;
  endswitch;
end;

function new_seed(): seed_t;
begin
  if rekey then
    return 1 - current;
  endif;
  return current;
end;

function in_stash(key: key_t): boolean;
begin
  return exists i: stash_t do stash[i].key = key end;
end;

function stash_used(): 0..STASH;
var count: 0..STASH;
begin
  count := 0;
  for i: stash_t do
    if stash[i].key != NONE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function at(seed: seed_t; key: key_t; table: table_t): boolean;
begin
  return slots[table][bucket(seed, key, table)] = key;
end;

function held_in_table(key: key_t): boolean;
begin
  return at(new_seed(), key, 0) | at(new_seed(), key, 1)
       | (rekey & (at(current, key, 0) | at(current, key, 1)));
end;

function copies(key: key_t): 0..6;
var count: 0..6;
begin
  count := 0;
  for t: table_t do
    for b: bucket_t do
      if slots[t][b] = key then
        count := count + 1;
      endif;
    endfor;
  endfor;
  for i: stash_t do
    if stash[i].key = key & stash[i].release = 0 then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function sram_work(): boolean;
begin
  return op != IDLE & (reads_left > 0 | (plan_used > 0 & plan[0].kind = WRITE_TABLE));
end;

function lookup_busy(): boolean;
begin
  return exists s: lookup_slot do !isundefined(lookups[s].key) & lookups[s].second_read end;
end;


-- engine plans

procedure add(kind: action_t; table: table_t; bucket: bucket_t; index: stash_t; value: key_t);
begin
  plan[plan_used].kind := kind;
  if kind = WRITE_TABLE then
    plan[plan_used].table := table;
    plan[plan_used].bucket := bucket;
  else
    plan[plan_used].index := index;
  endif;
  if kind = WRITE_TABLE | kind = SET_STASH then
    plan[plan_used].value := value;
  endif;
  plan_used := plan_used + 1;
end;

-- placement of a new entry under the placing seed, steps 2 to 4 of an insert
function place(key: key_t; stash_limit: 0..STASH; old_table: table_t; old_bucket: bucket_t; moving: boolean): boolean;
var seed: seed_t;
var first: bucket_t;
var victim: key_t;
var other: bucket_t;
begin
  seed := new_seed();
  for t: table_t do
    if slots[t][bucket(seed, key, t)] = NONE then
      add(WRITE_TABLE, t, bucket(seed, key, t), 0, key);
      return true;
    endif;
  endfor;

  first := bucket(seed, key, 0);
  victim := slots[0][first];
  other := bucket(seed, victim, 1);
  if slots[1][other] = NONE & !(moving & old_table = 1 & old_bucket = other) then
    add(WRITE_TABLE, 1, other, 0, victim);
    add(WRITE_TABLE, 0, first, 0, key);
    return true;
  endif;

  if stash_used() < stash_limit then
    for i: stash_t do
      if stash[i].key = NONE then
        add(SET_STASH, 0, 0, i, key);
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

procedure plan_insert();
var found: boolean;
begin
  found := false;
  for seed: seed_t do
    if seed = new_seed() | rekey then
      for t: table_t do
        if !found & at(seed, op_key, t) then
          add(WRITE_TABLE, t, bucket(seed, op_key, t), 0, op_key);
          found := true;
        endif;
      endfor;
    endif;
  endfor;
  if !found & in_stash(op_key) then
    found := true;
  endif;
  if found then
    outcome := PRESENT;
  elsif place(op_key, STASH - RESERVE, 0, 0, false) then
    outcome := PRESENT;
  else
    outcome := ABSENT;
  endif;
end;

-- a delete clears every copy, including a stash entry that waits for its delayed release, so no lookup finds the key after the response.
procedure plan_delete();
var found: boolean;
begin
  found := false;
  for seed: seed_t do
    if seed = new_seed() | rekey then
      for t: table_t do
        if at(seed, op_key, t) then
          if !(exists k: plan_slot do k < plan_used & plan[k].table = t & plan[k].bucket = bucket(seed, op_key, t) end) then
            add(WRITE_TABLE, t, bucket(seed, op_key, t), 0, NONE);
          endif;
          found := true;
        endif;
      endfor;
    endif;
  endfor;
  for i: stash_t do
    if stash[i].key = op_key then
      add(FREE_STASH, 0, 0, i, NONE);
      found := true;
    endif;
  endfor;
  outcome := ABSENT;
  if found then
    retry_pending := true;
    paused := false;
  endif;
end;

procedure plan_move();
var moved: boolean;
begin
  moved := false;
  for t: table_t do
    if !moved & slots[t][cursor] != NONE & bucket(new_seed(), slots[t][cursor], t) != cursor then
      if place(slots[t][cursor], STASH, t, cursor, true) then
        add(WRITE_TABLE, t, cursor, 0, NONE);
      else
        paused := true;
      endif;
      moved := true;
    endif;
  endfor;
  if !moved then
    cursor := cursor + 1;
    if cursor = 2 then
      retry_pending := true;
    endif;
  endif;
end;

procedure plan_retry();
var done: boolean;
var key: key_t;
begin
  done := false;
  for i: stash_t do
    key := stash[i].key;
    if !done & key != NONE & stash[i].release = 0 then
      for t: table_t do
        if !done & slots[t][bucket(new_seed(), key, t)] = NONE then
          add(WRITE_TABLE, t, bucket(new_seed(), key, t), 0, key);
          add(RELEASE_STASH, 0, 0, i, NONE);
          done := true;
        endif;
      endfor;
    endif;
  endfor;
  if !done then
    retry_pending := false;
    if rekey & cursor = 2 then
      walk_done := true;
    endif;
  endif;
end;

procedure decide();
begin
  switch op
  case INSERT: plan_insert();
  case DELETE: plan_delete();
  case MOVE: plan_move();
  case RETRY: plan_retry();
  endswitch;
end;

procedure finish_op();
begin
  if op = INSERT | op = DELETE then
    presence[op_key] := outcome;
    for s: lookup_slot do
      if !isundefined(lookups[s].key) & lookups[s].key = op_key then
        lookups[s].expect := EITHER;
      endif;
    endfor;
  endif;
  op := IDLE;
  undefine op_key;
  undefine outcome;
  undefine plan;
  plan_used := 0;
end;

procedure pop_plan();
begin
  for k: plan_slot do
    if k + 1 < plan_used then
      plan[k] := plan[k + 1];
    else
      undefine plan[k];
    endif;
  endfor;
  plan_used := plan_used - 1;
end;

procedure execute(sram_free: boolean);
begin
  if op = IDLE then
    return;
  endif;

  -- reads
  if reads_left > 0 then
    if sram_free then
      reads_left := reads_left - 1;
      if reads_left = 0 then
        decide();
      endif;
    endif;
    return;
  endif;

  -- one write or stash action
  if plan_used > 0 then
    alias step: plan[0] do
      switch step.kind
      case WRITE_TABLE:
        if !sram_free then
          return;
        endif;
        slots[step.table][step.bucket] := step.value;
      case SET_STASH:
        stash[step.index].key := step.value;
        stash[step.index].release := 0;
      case FREE_STASH:
        stash[step.index].key := NONE;
        stash[step.index].release := 0;
      case RELEASE_STASH:
        stash[step.index].release := RELEASE_DELAY;
      endswitch;
    endalias;
    pop_plan();
  endif;

  if plan_used = 0 then
    finish_op();
  endif;
end;

procedure start(kind: op_t; key: key_t);
begin
  op := kind;
  if kind = INSERT | kind = DELETE then
    op_key := key;
    presence[key] := CHANGING;
    for s: lookup_slot do
      if !isundefined(lookups[s].key) & lookups[s].key = key then
        lookups[s].expect := EITHER;
      endif;
    endfor;
  endif;
  if rekey & (kind = INSERT | kind = DELETE) then
    reads_left := 2;
  else
    reads_left := 1;
  endif;
end;


-- lookups

procedure read_for(var entry: lookup_t; seed: seed_t);
begin
  if at(seed, entry.key, 0) | at(seed, entry.key, 1) then
    entry.table_hit := true;
  endif;
end;

procedure start_lookup(key: key_t);
var placed: boolean;
begin
  placed := false;
  for s: lookup_slot do
    if !placed & isundefined(lookups[s].key) then
      lookups[s].key := key;
      lookups[s].table_hit := false;
      read_for(lookups[s], current);
      lookups[s].second_read := rekey;
      lookups[s].countdown := 2;
      switch presence[key]
      case PRESENT: lookups[s].expect := MUST_HIT;
      case ABSENT: lookups[s].expect := MUST_MISS;
      else lookups[s].expect := EITHER;
      endswitch;
      placed := true;
    endif;
  endfor;
  assert placed "more lookups in flight than the pipeline holds";
end;

-- the compare takes the captured table data two cycles after the last read, and the stash as it is in that cycle.
procedure advance_lookups();
var hit: boolean;
begin
  for s: lookup_slot do
    if !isundefined(lookups[s].key) then
      if lookups[s].second_read then
        read_for(lookups[s], 1 - current);
        lookups[s].second_read := false;
      elsif lookups[s].countdown > 1 then
        lookups[s].countdown := lookups[s].countdown - 1;
      else
        hit := lookups[s].table_hit | in_stash(lookups[s].key);
        if lookups[s].expect = MUST_HIT & !hit then
          error "lookup missed a present key";
        endif;
        if lookups[s].expect = MUST_MISS & hit then
          error "lookup found an absent key";
        endif;
        undefine lookups[s];
      endif;
    endif;
  endfor;
end;


startstate "after reset"
begin
  for t: table_t do
    for b: bucket_t do
      slots[t][b] := NONE;
    endfor;
  endfor;
  for i: stash_t do
    stash[i].key := NONE;
    stash[i].release := 0;
  endfor;
  current := 0;
  rekey := false;
  cursor := 0;
  walk_done := false;
  paused := false;
  retry_pending := false;
  undefine lookups;
  sram_wait := 0;
  op := IDLE;
  undefine op_key;
  reads_left := 0;
  undefine plan;
  plan_used := 0;
  undefine outcome;
  for k: key_t do
    presence[k] := ABSENT;
  endfor;
  updates_left := UPDATES;
  rekeys_left := REKEYS;
  lookups_left := LOOKUPS;
end;


-- one core cycle

ruleset input: input_t; update: update_t do
  rule "cycle"
    (input = NO_INPUT
     | ((input = LOOKUP_A | input = LOOKUP_B | input = LOOKUP_C) & lookups_left > 0 & !lookup_busy())
     | (input = REKEY_START & rekeys_left > 0 & !rekey & !lookup_busy() & stash_used() <= STASH - RESERVE)
     | (input = FLIP & rekey & walk_done & !lookup_busy()))
    & (update = NO_UPDATE | (updates_left > 0 & op = IDLE & !retry_pending))
  ==>
  var lookup_reads: boolean;
  var sram_free: boolean;
  var key: key_t;
  begin
    -- a lookup during a rekey holds the sram for two cycles, so it is held back one cycle earlier to keep the engine within its wait limit.
    lookup_reads := lookup_busy();
    if (input = LOOKUP_A | input = LOOKUP_B | input = LOOKUP_C) & !lookup_busy() then
      if sram_work() & (sram_wait = WAIT_LIMIT | (rekey & sram_wait + 1 = WAIT_LIMIT)) then
        lookup_reads := false;
      else
        lookup_reads := true;
        lookups_left := lookups_left - 1;
        switch input
        case LOOKUP_A: key := KEY_A;
        case LOOKUP_B: key := KEY_B;
        else key := KEY_C;
        endswitch;
      endif;
    endif;
    sram_free := !lookup_reads;

    -- pipeline and engine
    advance_lookups();
    if lookup_reads & !isundefined(key) then
      start_lookup(key);
    endif;
    if sram_work() then
      if sram_free then
        sram_wait := 0;
      else
        assert sram_wait < WAIT_LIMIT "update engine starved of sram cycles";
        sram_wait := sram_wait + 1;
      endif;
    endif;
    execute(sram_free);

    -- stash release
    for i: stash_t do
      if stash[i].release > 0 then
        stash[i].release := stash[i].release - 1;
        if stash[i].release = 0 then
          stash[i].key := NONE;
        endif;
      endif;
    endfor;

    -- lookup bus operations
    if input = REKEY_START then
      rekey := true;
      rekeys_left := rekeys_left - 1;
      cursor := 0;
      walk_done := false;
      paused := false;
    endif;
    if input = FLIP then
      current := 1 - current;
      rekey := false;
      walk_done := false;
    endif;

    -- new engine work
    if op = IDLE then
      switch update
      case INSERT_A: start(INSERT, KEY_A);
      case INSERT_B: start(INSERT, KEY_B);
      case INSERT_D: start(INSERT, KEY_D);
      case DELETE_A: start(DELETE, KEY_A);
      case DELETE_B: start(DELETE, KEY_B);
      case DELETE_D: start(DELETE, KEY_D);
      else
        if retry_pending then
          start(RETRY, NONE);
        elsif rekey & cursor < 2 & !paused then
          start(MOVE, NONE);
        endif;
      endswitch;
      if update != NO_UPDATE then
        updates_left := updates_left - 1;
      endif;
    endif;
  end;
end;


-- ordering rules and table checks

invariant "a key has one home once the engine is idle"
  op != IDLE
  | (forall k: key_t do k = NONE | copies(k) <= 1 end);

invariant "every table copy is at a bucket that lookups read"
  forall t: table_t do
    forall b: bucket_t do
      slots[t][b] = NONE
      | bucket(current, slots[t][b], t) = b
      | (rekey & bucket(1 - current, slots[t][b], t) = b)
    end
  end;

invariant "walk passed a bucket only when it holds entries of the new seed"
  !rekey
  | (forall t: table_t do
       forall b: bucket_t do
         b >= cursor | slots[t][b] = NONE | bucket(1 - current, slots[t][b], t) = b
       end
     end);

invariant "the mover pauses only with the whole stash in use"
  !paused | stash_used() = STASH;

invariant "the absent key is never stored"
  !in_stash(KEY_C) & (forall t: table_t do forall b: bucket_t do slots[t][b] != KEY_C end end);

invariant "present keys are held"
  forall k: key_t do
    presence[k] != PRESENT | held_in_table(k) | in_stash(k)
  end;
