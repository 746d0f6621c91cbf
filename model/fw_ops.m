const
  WAYS: 2;
  ROWS: 2;
  KEYS: 3;
  BUCKETS: 2;
  CHAIN_MAX: 8;
  TOKEN_MAX: 1;

type
  way_t: 0..WAYS-1;
  row_t: 0..ROWS-1;
  key_t: 0..KEYS-1;
  bucket_t: 0..BUCKETS-1;
  token_t: 0..TOKEN_MAX;
  chain_t: 0..CHAIN_MAX;

  flow_state_t: enum { SYN_SENT, SYN_RCVD, ESTABLISHED, FIN_I, FIN_R, CLOSED,
                       UDP_NEW, UDP_OPEN };
  header_t: enum { H_SYN, H_SYNACK, H_ACK, H_FIN, H_RST, H_UDP };

  entry_t: record
    valid: boolean;
    key: key_t;
    state: flow_state_t;
    bucket: bucket_t;
    idle: boolean;                      -- age at least its timeout
  end;

  flow_t: record
    tracked: boolean;
    state: flow_state_t;
    bucket: bucket_t;
    idle: boolean;
  end;

  bucket_row_t: record
    tokens: token_t;
  end;

  background_t: enum { SWEEP, RELOCATE };

var
  hash: array [key_t] of array [way_t] of row_t;
  table: array [way_t] of array [row_t] of entry_t;
  stash: entry_t;
  bucket: array [bucket_t] of bucket_row_t;

  chain_steps: chain_t;
  chain_blocked: boolean;
  sweep_row: row_t;
  turn: background_t;

  -- ghost state
  flow: array [key_t] of flow_t;
  ghost_bucket: array [bucket_t] of bucket_row_t;
  chains_since_delete: 0..KEYS+1;
  relocations_since_sweep: 0..2;
  expired_sweeps: array [way_t] of array [row_t] of 0..ROWS+1;
  expired_stash_ops: 0..2;

-- FLOW STATE

function tcp_key(k: key_t): boolean;
begin
  return k = 0;
end;

function next_state(s: flow_state_t; from_initiator: boolean; h: header_t): flow_state_t;
begin
  if h = H_RST then return CLOSED; endif;
  switch s
  case SYN_SENT:
    if !from_initiator & h = H_SYNACK then return SYN_RCVD; endif;
  case SYN_RCVD:
    if from_initiator & (h = H_ACK | h = H_FIN) then return ESTABLISHED; endif;
  case ESTABLISHED:
    if h = H_FIN then
      if from_initiator then return FIN_I; else return FIN_R; endif;
    endif;
  case FIN_I:
    if !from_initiator & h = H_FIN then return CLOSED; endif;
  case FIN_R:
    if from_initiator & h = H_FIN then return CLOSED; endif;
  case UDP_NEW:
    if !from_initiator then return UDP_OPEN; endif;
  else
  endswitch;
  return s;
end;

function expired(e: entry_t): boolean;
begin
  return e.valid & (e.idle | e.state = CLOSED);
end;

function live(e: entry_t): boolean;
begin
  return e.valid & !e.idle & e.state != CLOSED;
end;

function flow_live(f: flow_t): boolean;
begin
  return f.tracked & !f.idle & f.state != CLOSED;
end;

-- GHOST UPDATES

procedure ghost_delete(k: key_t);
begin
  assert flow[k].tracked "deleted a flow that was not tracked";
  assert !flow_live(flow[k]) "deleted a live flow";
  flow[k].tracked := false;
  undefine flow[k].state;
  undefine flow[k].bucket;
  undefine flow[k].idle;
  chains_since_delete := 0;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.state;
  undefine e.bucket;
  undefine e.idle;
end;

-- Every operation deletes the expired entries among the places it reads.
procedure delete_if_expired(var e: entry_t);
begin
  if expired(e) then
    ghost_delete(e.key);
    clear_entry(e);
    chain_blocked := false;
  endif;
end;

procedure delete_in_rows(k: key_t);
begin
  for w: way_t do
    delete_if_expired(table[w][hash[k][w]]);
    if !table[w][hash[k][w]].valid then
      expired_sweeps[w][hash[k][w]] := 0;
    endif;
  endfor;
end;

procedure delete_in_stash();
begin
  delete_if_expired(stash);
  if !stash.valid then
    chain_steps := 0;
    expired_stash_ops := 0;
  endif;
end;

-- BUCKETS

-- Only the sweep refills, by one token, so that debits and refills interleave.
procedure refill(var b: bucket_row_t);
begin
  b.tokens := TOKEN_MAX;
end;

procedure conform_and_debit(var b: bucket_row_t; var conform: boolean);
begin
  if b.tokens >= 1 then
    b.tokens := b.tokens - 1;
    conform := true;
  else
    conform := false;
  endif;
end;

procedure police(index: bucket_t; ghost_index: bucket_t);
var
  conform: boolean;
  ghost_conform: boolean;
begin
  assert index = ghost_index "header policed by the wrong bucket";
  conform_and_debit(bucket[index], conform);
  conform_and_debit(ghost_bucket[ghost_index], ghost_conform);
  assert conform = ghost_conform "conform result differs from the abstract bucket";
end;

-- LOOKUP

procedure lookup(k: key_t; from_initiator: boolean; h: header_t; policed_by: bucket_t);
var
  hit_way: 0..WAYS;
  hit_stash: boolean;
  ghost_hit: boolean;
  target: 0..WAYS;
  inserted: boolean;
  fresh: entry_t;
begin
  ghost_hit := flow_live(flow[k]);

  delete_in_rows(k);
  delete_in_stash();

  hit_way := WAYS;
  for w: way_t do
    if table[w][hash[k][w]].valid & table[w][hash[k][w]].key = k then
      assert hit_way = WAYS "key in two ways";
      hit_way := w;
    endif;
  endfor;
  hit_stash := stash.valid & stash.key = k;
  assert !(hit_stash & hit_way != WAYS) "key in a way and in the stash";
  assert (hit_stash | hit_way != WAYS) = ghost_hit "hit differs from the tracked flows";

  if hit_way != WAYS then
    alias e: table[hit_way][hash[k][hit_way]] do
      e.state := next_state(e.state, from_initiator, h);
      e.idle := false;
      flow[k].state := next_state(flow[k].state, from_initiator, h);
      flow[k].idle := false;
      police(e.bucket, flow[k].bucket);
    endalias;
    if table[hit_way][hash[k][hit_way]].state = CLOSED then
      expired_sweeps[hit_way][hash[k][hit_way]] := 0;
    endif;
  elsif hit_stash then
    stash.state := next_state(stash.state, from_initiator, h);
    stash.idle := false;
    flow[k].state := next_state(flow[k].state, from_initiator, h);
    flow[k].idle := false;
    police(stash.bucket, flow[k].bucket);
  elsif h = H_SYN | h = H_UDP then
    inserted := false;
    fresh.valid := true;
    fresh.key := k;
    fresh.idle := false;
    fresh.bucket := policed_by;
    if h = H_SYN then fresh.state := SYN_SENT; else fresh.state := UDP_NEW; endif;

    target := WAYS;
    for w: way_t do
      if target = WAYS & !table[w][hash[k][w]].valid then
        target := w;
      endif;
    endfor;
    if target != WAYS then
      table[target][hash[k][target]] := fresh;
      expired_sweeps[target][hash[k][target]] := 0;
      inserted := true;
    elsif !stash.valid then
      stash := fresh;
      inserted := true;
    else
      -- untracked, so every place must hold a live flow
      for w: way_t do
        assert live(table[w][hash[k][w]]) "untracked with a free way";
      endfor;
      assert live(stash) "untracked with a free stash slot";
    endif;

    if inserted then
      flow[k].tracked := true;
      flow[k].state := fresh.state;
      flow[k].bucket := fresh.bucket;
      flow[k].idle := false;
    endif;

    police(policed_by, policed_by);
  endif;
end;

-- RELOCATION STEP

function relocation_ready(): boolean;
begin
  return stash.valid & !chain_blocked;
end;

procedure relocation_step();
var
  k: key_t;
  target: 0..WAYS;
  victim_way: way_t;
  victim: entry_t;
begin
  delete_in_stash();
  if !stash.valid then return; endif;
  if chain_blocked then error "relocation step while the chain is blocked"; endif;

  k := stash.key;
  delete_in_rows(k);

  target := WAYS;
  for w: way_t do
    if target = WAYS & !table[w][hash[k][w]].valid then
      target := w;
    endif;
  endfor;

  if target != WAYS then
    table[target][hash[k][target]] := stash;
    expired_sweeps[target][hash[k][target]] := 0;
    clear_entry(stash);
    chain_steps := 0;
    expired_stash_ops := 0;
    if chains_since_delete <= KEYS then
      chains_since_delete := chains_since_delete + 1;
    endif;
  else
    victim_way := chain_steps % WAYS;
    victim := table[victim_way][hash[k][victim_way]];
    if !live(victim) then error "swap with a free or expired entry"; endif;
    table[victim_way][hash[k][victim_way]] := stash;
    expired_sweeps[victim_way][hash[k][victim_way]] := 0;
    stash := victim;
    chain_steps := chain_steps + 1;
    if chain_steps = CHAIN_MAX then
      chain_blocked := true;
      chain_steps := 0;
      if chains_since_delete <= KEYS then
        chains_since_delete := chains_since_delete + 1;
      endif;
    endif;
  endif;
end;

-- AGING SWEEP STEP

procedure sweep_step(refresh: boolean);
begin
  delete_in_stash();
  for w: way_t do
    delete_if_expired(table[w][sweep_row]);
    expired_sweeps[w][sweep_row] := 0;
  endfor;
  for w: way_t do
    for r: row_t do
      if expired(table[w][r]) & expired_sweeps[w][r] <= ROWS then
        expired_sweeps[w][r] := expired_sweeps[w][r] + 1;
      endif;
    endfor;
  endfor;
  if refresh & sweep_row < BUCKETS then
    refill(bucket[sweep_row]);
    refill(ghost_bucket[sweep_row]);
  endif;
  if sweep_row = ROWS-1 then sweep_row := 0; else sweep_row := sweep_row + 1; endif;
end;

-- Free slots, and the table reads of pass-through and config operations,
-- alternate between the sweep and relocation. The sweep takes the slot
-- whenever relocation has nothing to do.
procedure background(refresh: boolean);
begin
  if turn = RELOCATE & relocation_ready() then
    relocation_step();
    turn := SWEEP;
    assert relocations_since_sweep < 1 "two relocation steps without a sweep step";
    relocations_since_sweep := relocations_since_sweep + 1;
  else
    sweep_step(refresh);
    turn := RELOCATE;
    relocations_since_sweep := 0;
  endif;
end;

procedure count_stash_op();
begin
  if expired(stash) & expired_stash_ops < 2 then
    expired_stash_ops := expired_stash_ops + 1;
  endif;
end;

-- START

-- Key 1 shares both rows with key 0. Key 2 shares both, or only its way 0
-- row. Other layouts add states and no new collisions.
ruleset overlap: 0..1 do
startstate "hash"
begin
  for k: key_t do
    for w: way_t do
      hash[k][w] := 0;
    endfor;
    flow[k].tracked := false;
  endfor;
  hash[2][0] := (overlap = 2 ? 1 : 0);
  hash[2][1] := (overlap = 1 ? 1 : 0);
  for w: way_t do
    for r: row_t do
      clear_entry(table[w][r]);
      expired_sweeps[w][r] := 0;
    endfor;
  endfor;
  clear_entry(stash);
  for b: bucket_t do
    bucket[b].tokens := 0;
  endfor;
  ghost_bucket := bucket;
  chain_steps := 0;
  chain_blocked := false;
  sweep_row := 0;
  turn := SWEEP;
  chains_since_delete := 0;
  relocations_since_sweep := 0;
  expired_stash_ops := 0;
end;
end;

-- OPERATIONS

ruleset k: key_t; from_initiator: boolean; h: header_t;
        policed_by: bucket_t do
rule "lookup"
  (tcp_key(k) = (h != H_UDP)) & h != H_FIN
==>
begin
  lookup(k, from_initiator, h, policed_by);
  count_stash_op();
end;
end;

rule "free slot"
begin
  background(true);
  count_stash_op();
end;

ruleset policed_by: bucket_t do
rule "pass-through"
begin
  police(policed_by, policed_by);
  background(false);
  count_stash_op();
end;
end;

ruleset b: bucket_t; tokens: token_t do
rule "bucket config write"
begin
  bucket[b].tokens := tokens;
  ghost_bucket[b] := bucket[b];
  background(false);
  count_stash_op();
end;
end;

-- ENVIRONMENT

ruleset k: key_t do
rule "flow times out"
  flow[k].tracked & !flow[k].idle
==>
begin
  flow[k].idle := true;
  for w: way_t do
    if table[w][hash[k][w]].valid & table[w][hash[k][w]].key = k then
      table[w][hash[k][w]].idle := true;
      if table[w][hash[k][w]].state != CLOSED then
        expired_sweeps[w][hash[k][w]] := 0;
      endif;
    endif;
  endfor;
  if stash.valid & stash.key = k then
    stash.idle := true;
  endif;
end;
end;

-- PROPERTIES

invariant "a key is in at most one place"
  forall k: key_t do
    (stash.valid & stash.key = k ? 1 : 0)
    + (table[0][hash[k][0]].valid & table[0][hash[k][0]].key = k ? 1 : 0)
    + (table[1][hash[k][1]].valid & table[1][hash[k][1]].key = k ? 1 : 0) <= 1
  endforall;

invariant "every entry sits in one of its key's rows"
  forall w: way_t do forall r: row_t do
    table[w][r].valid -> hash[table[w][r].key][w] = r
  endforall endforall;

invariant "no tracked flow is lost"
  forall k: key_t do
    flow[k].tracked ->
      ((stash.valid & stash.key = k)
       | (table[0][hash[k][0]].valid & table[0][hash[k][0]].key = k)
       | (table[1][hash[k][1]].valid & table[1][hash[k][1]].key = k))
  endforall;

invariant "every entry is a tracked flow with its state"
  forall w: way_t do forall r: row_t do
    table[w][r].valid ->
      (flow[table[w][r].key].tracked
       & flow[table[w][r].key].state = table[w][r].state
       & flow[table[w][r].key].bucket = table[w][r].bucket
       & flow[table[w][r].key].idle = table[w][r].idle)
  endforall endforall;

invariant "the stash entry is a tracked flow with its state"
  stash.valid ->
    (flow[stash.key].tracked
     & flow[stash.key].state = stash.state
     & flow[stash.key].bucket = stash.bucket
     & flow[stash.key].idle = stash.idle);

invariant "every bucket row follows its operations"
  forall b: bucket_t do
    bucket[b].tokens = ghost_bucket[b].tokens

  endforall;

invariant "a relocation chain ends within 8 swaps"
  chain_steps < CHAIN_MAX;

invariant "at most one chain per key between deletions"
  chains_since_delete <= KEYS;

invariant "an expired entry outlives at most one sweep pass"
  forall w: way_t do forall r: row_t do
    expired_sweeps[w][r] <= ROWS-1
  endforall endforall;

invariant "an expired stash entry outlives at most one operation"
  expired_stash_ops <= 1;
