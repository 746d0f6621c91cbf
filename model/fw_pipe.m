const
  VARIANT: 0;                           -- 0 as planned, 1 and 2 weakened on purpose
  WAYS: 2;
  ROWS: 2;
  KEYS: 3;
  BUCKETS: 2;
  TIMES: 2;                             -- flow and bucket time, modulo
  SHORT_TIMEOUT: 1;
  LONG_TIMEOUT: 2;
  TOKEN_MAX: 1;
  OPS_LIMIT: 4;
  CHAIN_MAX: 8;
  LAST_AGE: 9;

  -- ages in edges after the grant edge (R - 1)
  AGE_READ: 1;                          -- R, way read
  AGE_C: 3;                             -- R+2, stage C registered, bucket read
  AGE_P1: 5;                            -- R+4
  AGE_WAY_WRITE: 6;                     -- R+5
  AGE_P3: 7;                            -- R+6
  AGE_BUCKET_WRITE: 8;                  -- R+7

type
  way_t: 0..WAYS-1;
  row_t: 0..ROWS-1;
  key_t: 0..KEYS-1;
  bucket_t: 0..BUCKETS-1;
  time_t: 0..TIMES-1;
  token_t: 0..TOKEN_MAX;
  age_t: 0..LAST_AGE;

  flow_state_t: enum { NEW, OPEN, CLOSED };
  header_t: enum { H_OPEN, H_REPLY, H_RST };
  kind_t: enum { LOOKUP, RELOCATE, SWEEP, CONFIG };
  outcome_t: enum { HIT_WAY, HIT_STASH, INSERT_WAY, INSERT_STASH, UNTRACKED,
                    MISS, MOVE, SWAP, NOTHING };

  entry_t: record
    valid: boolean;
    key: key_t;
    state: flow_state_t;
    seen: time_t;
    bucket: bucket_t;
  end;

  bucket_row_t: record
    free: boolean;
    tokens: token_t;
    rate: 0..1;
    time: time_t;
  end;

  way_write_t: record
    enable: boolean;
    row: row_t;
    entry: entry_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    key: key_t;
    header: header_t;
    bucket: bucket_t;                   -- action bucket, or the config write's row
    config: bucket_row_t;
    time: time_t;
    read: array [way_t] of entry_t;
    write: array [way_t] of way_write_t;
    policed: boolean;
    row: bucket_row_t;                  -- bucket row as read, then as substituted in P1
    tokens_from_previous: boolean;
    result: bucket_row_t;
    expect_outcome: outcome_t;
    expect_way: way_t;
    expect_state: flow_state_t;
    expect_policed: boolean;
    expect_bucket: bucket_t;
    expect_result: bucket_row_t;
  end;

  table_t: array [way_t] of array [row_t] of entry_t;

var
  hash: array [key_t] of array [way_t] of row_t;
  now: time_t;
  even: boolean;                        -- the next edge is a way read edge

  table: table_t;
  stash: entry_t;
  bucket: array [bucket_t] of bucket_row_t;
  chain_steps: 0..CHAIN_MAX;
  chain_blocked: boolean;
  sweep_row: row_t;
  relocate_turn: boolean;
  granted: 0..OPS_LIMIT;
  pipe: array [age_t] of op_t;

  -- sequential reference, updated at the grant
  ref_table: table_t;
  ref_stash: entry_t;
  ref_bucket: array [bucket_t] of bucket_row_t;
  ref_chain_steps: 0..CHAIN_MAX;
  ref_chain_blocked: boolean;

-- ENTRIES

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.state;
  undefine e.seen;
  undefine e.bucket;
end;

function expired(e: entry_t; t: time_t): boolean;
var
  age: time_t;
begin
  if !e.valid then return false; endif;
  if e.state = CLOSED then return true; endif;
  age := (t + TIMES - e.seen) % TIMES;
  if e.state = NEW then return age >= SHORT_TIMEOUT; endif;
  return age >= LONG_TIMEOUT;
end;

function usable(e: entry_t; t: time_t): boolean;
begin
  return e.valid & !expired(e, t);
end;

function next_state(s: flow_state_t; h: header_t): flow_state_t;
begin
  if h = H_RST then return CLOSED; endif;
  if s = NEW & h = H_REPLY then return OPEN; endif;
  return s;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.key = b.key & a.state = b.state & a.seen = b.seen & a.bucket = b.bucket;
end;

function same_row(a: bucket_row_t; b: bucket_row_t): boolean;
begin
  return a.free = b.free & a.tokens = b.tokens & a.rate = b.rate & a.time = b.time;
end;

-- BUCKET ARITHMETIC

function refilled(b: bucket_row_t; tokens: token_t; t: time_t): token_t;
var
  sum: 0..TOKEN_MAX + TIMES;
begin
  sum := tokens + ((t + TIMES - b.time) % TIMES) * b.rate;
  if sum > TOKEN_MAX then return TOKEN_MAX; endif;
  return sum;
end;

-- A policed header needs one token, a refresh none.
procedure police(var b: bucket_row_t; tokens: token_t; t: time_t; debit: boolean);
begin
  b.tokens := refilled(b, tokens, t);
  if debit & !b.free & b.tokens >= 1 then
    b.tokens := b.tokens - 1;
  endif;
  b.time := t;
end;

-- SEQUENTIAL REFERENCE

procedure ref_delete_expired(var e: entry_t; t: time_t);
begin
  if expired(e, t) then
    clear_entry(e);
    ref_chain_blocked := false;
  endif;
end;

procedure ref_stash_cleanup(t: time_t);
begin
  ref_delete_expired(ref_stash, t);
  if !ref_stash.valid then ref_chain_steps := 0; endif;
end;

procedure reference(var op: op_t);
var
  k: key_t;
  target: 0..WAYS;
  victim: entry_t;
  fresh: entry_t;
begin
  op.expect_policed := false;
  op.expect_outcome := NOTHING;

  switch op.kind
  case LOOKUP:
    k := op.key;
    for w: way_t do ref_delete_expired(ref_table[w][hash[k][w]], op.time); endfor;
    ref_stash_cleanup(op.time);
    op.expect_outcome := MISS;
    for w: way_t do
      if ref_table[w][hash[k][w]].valid & ref_table[w][hash[k][w]].key = k then
        alias e: ref_table[w][hash[k][w]] do
          e.state := next_state(e.state, op.header);
          e.seen := op.time;
          op.expect_outcome := HIT_WAY;
          op.expect_way := w;
          op.expect_state := e.state;
          op.expect_policed := true;
          op.expect_bucket := e.bucket;
        endalias;
      endif;
    endfor;
    if ref_stash.valid & ref_stash.key = k then
      ref_stash.state := next_state(ref_stash.state, op.header);
      ref_stash.seen := op.time;
      op.expect_outcome := HIT_STASH;
      op.expect_state := ref_stash.state;
      op.expect_policed := true;
      op.expect_bucket := ref_stash.bucket;
    endif;
    if op.expect_outcome = MISS & op.header = H_OPEN then
      fresh.valid := true;
      fresh.key := k;
      fresh.state := NEW;
      fresh.seen := op.time;
      fresh.bucket := op.bucket;
      target := WAYS;
      for w: way_t do
        if target = WAYS & !ref_table[w][hash[k][w]].valid then target := w; endif;
      endfor;
      if target != WAYS then
        ref_table[target][hash[k][target]] := fresh;
        op.expect_outcome := INSERT_WAY;
        op.expect_way := target;
      elsif !ref_stash.valid then
        ref_stash := fresh;
        op.expect_outcome := INSERT_STASH;
      else
        op.expect_outcome := UNTRACKED;
      endif;
      op.expect_state := NEW;
      op.expect_policed := true;
      op.expect_bucket := op.bucket;
    endif;

  case RELOCATE:
    k := op.key;
    for w: way_t do ref_delete_expired(ref_table[w][hash[k][w]], op.time); endfor;
    ref_stash_cleanup(op.time);
    if ref_stash.valid & ref_stash.key = k & !ref_chain_blocked then
      target := WAYS;
      for w: way_t do
        if target = WAYS & !ref_table[w][hash[k][w]].valid then target := w; endif;
      endfor;
      if target != WAYS then
        ref_table[target][hash[k][target]] := ref_stash;
        clear_entry(ref_stash);
        ref_chain_steps := 0;
        op.expect_outcome := MOVE;
        op.expect_way := target;
      else
        op.expect_way := ref_chain_steps % WAYS;
        victim := ref_table[op.expect_way][hash[k][op.expect_way]];
        ref_table[op.expect_way][hash[k][op.expect_way]] := ref_stash;
        ref_stash := victim;
        ref_chain_steps := ref_chain_steps + 1;
        if ref_chain_steps = CHAIN_MAX then
          ref_chain_blocked := true;
          ref_chain_steps := 0;
        endif;
        op.expect_outcome := SWAP;
      endif;
    endif;

  case SWEEP:
    for w: way_t do ref_delete_expired(ref_table[w][op.key], op.time); endfor;
    ref_stash_cleanup(op.time);
    op.expect_policed := true;
    op.expect_bucket := op.bucket;

  case CONFIG:
    ref_bucket[op.bucket] := op.config;
    op.expect_result := op.config;
  endswitch;

  if op.expect_policed then
    police(ref_bucket[op.expect_bucket], ref_bucket[op.expect_bucket].tokens,
           op.time, op.kind = LOOKUP);
    op.expect_result := ref_bucket[op.expect_bucket];
  endif;
end;

-- GRANT

procedure grant(kind: kind_t; k: key_t; h: header_t; b: bucket_t;
                free: boolean; tokens: token_t; rate: 0..1);
var
  op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := kind;
  op.time := now;
  op.header := H_OPEN;
  op.key := 0;
  op.bucket := 0;

  switch kind
  case LOOKUP:
    op.key := k;
    op.header := h;
    op.bucket := b;
  case CONFIG:
    op.bucket := b;
    op.config.free := free;
    op.config.tokens := tokens;
    op.config.rate := rate;
    op.config.time := now;
  else
    -- a free slot: relocation on its turn when the stash flops allow, else the sweep
    if relocate_turn & stash.valid & !chain_blocked then
      op.kind := RELOCATE;
      op.key := stash.key;
      relocate_turn := false;
    else
      op.kind := SWEEP;
      op.key := sweep_row;
      op.bucket := sweep_row;
      sweep_row := (sweep_row + 1) % ROWS;
      relocate_turn := true;
    endif;
  endswitch;

  if op.kind != LOOKUP then undefine op.header; endif;
  if op.kind = CONFIG then undefine op.key; endif;
  if op.kind = RELOCATE then undefine op.bucket; endif;

  reference(op);
  pipe[0] := op;
  granted := granted + 1;
end;

-- STAGE C

-- The row of way w that op reads, with the writes of the two previous
-- operations substituted, newest first.
function way_view(op: op_t; w: way_t; row: row_t): entry_t;
begin
  if pipe[AGE_C + 2].valid & !isundefined(pipe[AGE_C + 2].write[w].enable) then
    if pipe[AGE_C + 2].write[w].enable & pipe[AGE_C + 2].write[w].row = row then
      return pipe[AGE_C + 2].write[w].entry;
    endif;
  endif;
  if VARIANT != 1 & pipe[AGE_C + 4].valid & !isundefined(pipe[AGE_C + 4].write[w].enable) then
    if pipe[AGE_C + 4].write[w].enable & pipe[AGE_C + 4].write[w].row = row then
      return pipe[AGE_C + 4].write[w].entry;
    endif;
  endif;
  return op.read[w];
end;

procedure write_way(var op: op_t; w: way_t; row: row_t; e: entry_t);
begin
  op.write[w].enable := true;
  op.write[w].row := row;
  op.write[w].entry := e;
end;

procedure stash_cleanup(t: time_t);
begin
  if expired(stash, t) then
    clear_entry(stash);
    chain_blocked := false;
  endif;
  if !stash.valid then chain_steps := 0; endif;
end;

procedure stage_c(var op: op_t);
var
  view: array [way_t] of entry_t;
  k: key_t;
  row: row_t;
  target: 0..WAYS;
  outcome: outcome_t;
  hit_way: way_t;
  state: flow_state_t;
  fresh: entry_t;
  victim: entry_t;
begin
  for w: way_t do op.write[w].enable := false; endfor;
  op.policed := false;
  outcome := NOTHING;

  if op.kind = CONFIG then
    op.policed := true;
    op.result := op.config;
    return;
  endif;

  -- substitute, then delete what has expired
  for w: way_t do
    if op.kind = SWEEP then row := op.key; else row := hash[op.key][w]; endif;
    view[w] := way_view(op, w, row);
    if expired(view[w], op.time) then
      clear_entry(view[w]);
      write_way(op, w, row, view[w]);
      chain_blocked := false;
    endif;
  endfor;
  stash_cleanup(op.time);

  switch op.kind
  case LOOKUP:
    k := op.key;
    outcome := MISS;
    for w: way_t do
      if view[w].valid & view[w].key = k then
        view[w].state := next_state(view[w].state, op.header);
        view[w].seen := op.time;
        write_way(op, w, hash[k][w], view[w]);
        outcome := HIT_WAY;
        hit_way := w;
        state := view[w].state;
        op.policed := true;
        op.bucket := view[w].bucket;
      endif;
    endfor;
    if stash.valid & stash.key = k then
      stash.state := next_state(stash.state, op.header);
      stash.seen := op.time;
      outcome := HIT_STASH;
      state := stash.state;
      op.policed := true;
      op.bucket := stash.bucket;
    endif;
    if outcome = MISS & op.header = H_OPEN then
      fresh.valid := true;
      fresh.key := k;
      fresh.state := NEW;
      fresh.seen := op.time;
      fresh.bucket := op.bucket;
      target := WAYS;
      for w: way_t do
        if target = WAYS & !view[w].valid then target := w; endif;
      endfor;
      if target != WAYS then
        write_way(op, target, hash[k][target], fresh);
        outcome := INSERT_WAY;
        hit_way := target;
      elsif !stash.valid then
        stash := fresh;
        outcome := INSERT_STASH;
      else
        outcome := UNTRACKED;
      endif;
      state := NEW;
      op.policed := true;
    endif;

  case RELOCATE:
    k := op.key;

    -- The grant chose the key before the previous operation's stage C, which
    -- may have emptied or refilled the stash.
    if stash.valid & stash.key = k & !chain_blocked then
      target := WAYS;
      for w: way_t do
        if target = WAYS & !view[w].valid then target := w; endif;
      endfor;
      if target != WAYS then
        write_way(op, target, hash[k][target], stash);
        clear_entry(stash);
        chain_steps := 0;
        outcome := MOVE;
        hit_way := target;
      else
        hit_way := chain_steps % WAYS;
        victim := view[hit_way];
        write_way(op, hit_way, hash[k][hit_way], stash);
        stash := victim;
        chain_steps := chain_steps + 1;
        if chain_steps = CHAIN_MAX then
          chain_blocked := true;
          chain_steps := 0;
        endif;
        outcome := SWAP;
      endif;
    endif;

  case SWEEP:
    op.policed := true;
  endswitch;

  -- compare with the reference
  assert outcome = op.expect_outcome "outcome differs from the sequential reference";
  if outcome = HIT_WAY | outcome = INSERT_WAY | outcome = MOVE | outcome = SWAP then
    assert hit_way = op.expect_way "way differs from the sequential reference";
  endif;
  if op.kind = LOOKUP & outcome != MISS then
    assert state = op.expect_state "flow state differs from the sequential reference";
  endif;
  assert op.policed = op.expect_policed "policing differs from the sequential reference";
  if op.policed then
    assert op.bucket = op.expect_bucket "bucket differs from the sequential reference";
  endif;

  undefine op.read;
  undefine op.expect_outcome;
  undefine op.expect_way;
  undefine op.expect_state;
  undefine op.expect_policed;
  undefine op.expect_bucket;
  if op.kind != LOOKUP then undefine op.key; endif;
  undefine op.header;
  if !op.policed then undefine op.bucket; endif;
end;

-- STAGES P1 AND P3

-- The rate, free bit and time of the previous operation are known at its
-- grant, so P1 takes them. Its tokens are only ready for P3.
procedure stage_p1(var op: op_t);
begin
  if !op.policed then return; endif;
  op.tokens_from_previous := false;
  if VARIANT = 2 then
    op.tokens_from_previous := pipe[AGE_P1 + 2].valid & pipe[AGE_P1 + 2].policed
                               & pipe[AGE_P1 + 2].bucket = op.bucket;
  elsif pipe[AGE_P1 + 2].valid & pipe[AGE_P1 + 2].policed
        & pipe[AGE_P1 + 2].bucket = op.bucket then
    if pipe[AGE_P1 + 2].kind = CONFIG then
      op.row := pipe[AGE_P1 + 2].config;
    else
      op.row.free := pipe[AGE_P1 + 2].row.free;
      op.row.rate := pipe[AGE_P1 + 2].row.rate;
      op.row.time := pipe[AGE_P1 + 2].time;
      op.tokens_from_previous := true;
    endif;
  elsif pipe[AGE_P1 + 4].valid & pipe[AGE_P1 + 4].policed
        & pipe[AGE_P1 + 4].bucket = op.bucket then
    op.row := pipe[AGE_P1 + 4].result;
  endif;
end;

procedure stage_p3(var op: op_t);
var
  tokens: token_t;
begin
  if !op.policed | op.kind = CONFIG then return; endif;
  if op.tokens_from_previous then
    tokens := pipe[AGE_P3 + 2].result.tokens;
  else
    tokens := op.row.tokens;
  endif;
  op.result := op.row;
  police(op.result, tokens, op.time, op.kind = LOOKUP);
  assert same_row(op.result, op.expect_result) "bucket row differs from the sequential reference";
  undefine op.row;
  undefine op.tokens_from_previous;
  undefine op.expect_result;
end;

-- EDGE

procedure edge();
begin
  for a := LAST_AGE to 1 by -1 do
    pipe[a] := pipe[a - 1];
  endfor;
  undefine pipe[0];
  pipe[0].valid := false;

  for a: age_t do
    if pipe[a].valid then
      if a = AGE_READ & pipe[a].kind != CONFIG then
        for w: way_t do
          if pipe[a].kind = SWEEP then
            pipe[a].read[w] := table[w][pipe[a].key];
          else
            pipe[a].read[w] := table[w][hash[pipe[a].key][w]];
          endif;
        endfor;
      endif;

      if a = AGE_C then
        stage_c(pipe[a]);
        if pipe[a].policed & pipe[a].kind != CONFIG then
          pipe[a].row := bucket[pipe[a].bucket];
        endif;
      endif;

      if a = AGE_P1 then stage_p1(pipe[a]); endif;

      if a = AGE_WAY_WRITE & pipe[a].kind != CONFIG then
        for w: way_t do
          if pipe[a].write[w].enable then
            table[w][pipe[a].write[w].row] := pipe[a].write[w].entry;
          endif;
        endfor;
      endif;

      -- the written entries stay for the stage C of the operation two behind
      if a = AGE_P3 then
        stage_p3(pipe[a]);
        undefine pipe[a].write;
        if pipe[a].kind = LOOKUP then undefine pipe[a].key; endif;
      endif;

      -- lookups and refreshes write tokens and time, a config write the whole row
      if a = AGE_BUCKET_WRITE & pipe[a].policed then
        if pipe[a].kind = CONFIG | VARIANT = 2 then
          bucket[pipe[a].bucket] := pipe[a].result;
        else
          bucket[pipe[a].bucket].tokens := pipe[a].result.tokens;
          bucket[pipe[a].bucket].time := pipe[a].result.time;
        endif;
      endif;

      if a = LAST_AGE then
        undefine pipe[a];
        pipe[a].valid := false;
      endif;
    endif;
  endfor;
end;

-- A place as the next operation will find it: memory with the writes that
-- stage C has decided and the macro has not yet taken, newest first.
function committed_age(w: way_t; r: row_t): age_t;
begin
  for a := AGE_C to AGE_WAY_WRITE - 1 do
    if pipe[a].valid & pipe[a].kind != CONFIG & !isundefined(pipe[a].write[w].enable) then
      if pipe[a].write[w].enable & pipe[a].write[w].row = r then
        return a;
      endif;
    endif;
  endfor;
  return 0;
end;

function committed_holds(w: way_t; r: row_t; k: key_t): boolean;
var
  a: age_t;
begin
  a := committed_age(w, r);
  if a = 0 then return table[w][r].valid & table[w][r].key = k; endif;
  return pipe[a].write[w].entry.valid & pipe[a].write[w].entry.key = k;
end;

function committed_placed(w: way_t; r: row_t): boolean;
var
  a: age_t;
begin
  a := committed_age(w, r);
  if a = 0 then return !table[w][r].valid | hash[table[w][r].key][w] = r; endif;
  return !pipe[a].write[w].entry.valid | hash[pipe[a].write[w].entry.key][w] = r;
end;

function pipe_empty(): boolean;
begin
  return forall a: age_t do !pipe[a].valid endforall;
end;

-- START

-- Reset, or a table whose key 1 had to go to the stash (keys 2 and 0 hold
-- its rows) with relocation next, so that four operations reach a swap.
ruleset full: boolean do
startstate "start"
begin
  for k: key_t do
    for w: way_t do hash[k][w] := 0; endfor;
  endfor;
  hash[2][1] := 1;
  now := 0;
  even := true;
  for w: way_t do
    for r: row_t do clear_entry(table[w][r]); endfor;
  endfor;
  clear_entry(stash);
  for b: bucket_t do
    bucket[b].free := true;
    bucket[b].tokens := 0;
    bucket[b].rate := 0;
    bucket[b].time := 0;
  endfor;
  chain_steps := 0;
  chain_blocked := false;
  sweep_row := 0;
  relocate_turn := false;
  granted := 0;
  for a: age_t do
    undefine pipe[a];
    pipe[a].valid := false;
  endfor;
  if full then
    for w: way_t do
      table[w][0].valid := true;
      table[w][0].key := (w = 0 ? 2 : 0);
      table[w][0].state := OPEN;
      table[w][0].seen := 0;
      table[w][0].bucket := table[w][0].key % BUCKETS;
    endfor;
    stash.valid := true;
    stash.key := 1;
    stash.state := OPEN;
    stash.seen := 0;
    stash.bucket := 1;
    relocate_turn := true;
  endif;
  ref_table := table;
  ref_stash := stash;
  ref_bucket := bucket;
  ref_chain_steps := 0;
  ref_chain_blocked := false;
end;
end;

-- RULES

-- Grants are registered on the edge before a way read edge. Keys 0 and 2
-- share action bucket 0, key 1 has bucket 1.
ruleset k: key_t; h: header_t do
rule "grant lookup"
  !even & granted < OPS_LIMIT & (h = H_REPLY -> k = 0)
==>
begin
  edge();
  grant(LOOKUP, k, h, k % BUCKETS, false, 0, 1);
  even := true;
end;
end;

ruleset b: bucket_t; free: boolean; tokens: token_t do
rule "grant bucket config write"
  !even & granted < OPS_LIMIT & (free = (tokens = 0))
==>
begin
  edge();
  grant(CONFIG, 0, H_OPEN, b, free, tokens, 1);
  even := true;
end;
end;

rule "grant free slot"
  !even & granted < OPS_LIMIT
==>
begin
  edge();
  grant(SWEEP, 0, H_OPEN, 0, false, 0, 0);
  even := true;
end;

rule "no grant"
  !even
==>
begin
  edge();
  even := true;
end;

rule "read edge"
  even
==>
begin
  edge();
  even := false;
end;

rule "tick"
  !even
==>
begin
  now := (now + 1) % TIMES;
end;

-- PROPERTIES

invariant "memories and stash equal the reference when the pipeline is empty"
  pipe_empty() ->
    ((forall w: way_t do forall r: row_t do
        same_entry(table[w][r], ref_table[w][r]) endforall endforall)
     & same_entry(stash, ref_stash)
     & (forall b: bucket_t do same_row(bucket[b], ref_bucket[b]) endforall)
     & chain_steps = ref_chain_steps
     & chain_blocked = ref_chain_blocked);

invariant "a key is in at most one place"
  forall k: key_t do
    (stash.valid & stash.key = k ? 1 : 0)
    + (committed_holds(0, hash[k][0], k) ? 1 : 0)
    + (committed_holds(1, hash[k][1], k) ? 1 : 0) <= 1
  endforall;

invariant "every entry sits in one of its key's rows"
  forall w: way_t do forall r: row_t do
    committed_placed(w, r)
  endforall endforall;
