-- Perch-IQ column protocol

const
  OPS: 5;
  COLUMNS: 2;
  ENTRIES: 3;
  LANES: 2;
  MISSES: 2;
  PIPE_DEPTH: 6;

  -- Set one of these to 1 to see the matching check fail.
  BREAK_OWN_COLUMN: 0;
  BREAK_LANE_COMPARE: 0;
  BREAK_TRANSIT_CLEAR: 0;
  BREAK_EARLY_FREE: 0;
  BREAK_FILTER: 0;
  BREAK_INDEPENDENT_LANES: 0;

type
  op_t: 0..OPS-1;
  producer_t: 0..OPS;
  column_t: 0..COLUMNS-1;
  generation_t: 0..MISSES+1;
  pipe_index_t: 0..PIPE_DEPTH-1;
  vector_t: array [column_t] of boolean;
  place_t: enum { RENAME, LANE, ENTRY, RETIRED };
  status_t: enum { HIT, MISS, CONFLICT };

  source_t: record
    ready: boolean;
    vector: vector_t;
    generation: generation_t;
  end;

  op_state_t: record
    place: place_t;
    source: source_t;
    issued: boolean;
    column: column_t;
    column_pending: boolean;
    generation: generation_t;
    grant_generation: generation_t;
  end;

  broadcast_t: record
    valid: boolean;
    vector: vector_t;
    generation: generation_t;
  end;

  pipe_record_t: record
    op: op_t;
    generation: generation_t;
    vector: vector_t;
    cancelled: boolean;
  end;

  mask_t: record
    valid: boolean;
    killed: vector_t;
    cleared: vector_t;
    first: op_t;
    reports: 0..2;
  end;

var
  ops: array [op_t] of op_state_t;
  broadcasts: array [op_t] of broadcast_t;
  registers: array [op_t] of source_t;
  owner: array [column_t] of op_t;
  pipe: array [pipe_index_t] of pipe_record_t;
  pipe_count: 0..PIPE_DEPTH;
  mask: mask_t;
  misses: 0..MISSES;

-- Program: L0, L1 after L0, L2 after L1, X0 after L0, L3 after L1
function is_load(o: op_t): boolean;
begin
  return o != 3;
end;

function producer(o: op_t): producer_t;
begin
  switch o
  case 1: return 0;
  case 2: return 1;
  case 3: return 0;
  case 4: return 1;
  else return OPS;
  endswitch;
end;

function lane(o: op_t): 0..LANES-1;
begin
  return o % LANES;
end;

function depends_on(o: op_t; ancestor: op_t): boolean;
var p: producer_t;
begin
  p := producer(o);
  while p != OPS do
    if p = ancestor then return true; endif;
    p := producer(p);
  endwhile;
  return false;
end;

function empty(v: vector_t): boolean;
begin
  return forall c: column_t do !v[c] endforall;
end;

procedure clear_vector(var v: vector_t);
begin
  for c: column_t do v[c] := false; endfor;
end;

function in_flight(o: op_t): boolean;
begin
  return ops[o].place = LANE | ops[o].place = ENTRY;
end;

function entries_used(): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  for o: op_t do
    if ops[o].place = ENTRY then n := n + 1; endif;
  endfor;
  return n;
end;

function free_column(): producer_t;
begin
  for c: column_t do
    if isundefined(owner[c]) then return c; endif;
  endfor;
  return OPS;
end;

-- A source may hold a column only while that column's owner is a load it depends on.
function bit_is_owned(v: vector_t; holder: op_t): boolean;
begin
  for c: column_t do
    if v[c] then
      if isundefined(owner[c]) then return false; endif;
      if owner[c] != holder & !depends_on(holder, owner[c]) then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure make_waiting(var s: source_t);
begin
  s.ready := false;
  clear_vector(s.vector);
  undefine s.generation;
end;

procedure idle_mask();
begin
  mask.valid := false;
  clear_vector(mask.killed);
  clear_vector(mask.cleared);
  undefine mask.first;
  mask.reports := 0;
end;

startstate
begin
  for o: op_t do
    ops[o].place := RENAME;
    undefine ops[o].source;
    ops[o].issued := false;
    undefine ops[o].column;
    ops[o].column_pending := false;
    ops[o].generation := 0;
    undefine ops[o].grant_generation;
    broadcasts[o].valid := false;
    undefine broadcasts[o].vector;
    undefine broadcasts[o].generation;
    make_waiting(registers[o]);
  endfor;
  for c: column_t do undefine owner[c]; endfor;
  undefine pipe;
  pipe_count := 0;
  idle_mask();
  misses := 0;
end;

-- Rename sends in program order with its own view of each source
ruleset o: op_t do
rule "send"
  ops[o].place = RENAME & (o = 0 | ops[o-1].place != RENAME)
==>
begin
  ops[o].place := LANE;
  if producer(o) = OPS then
    ops[o].source.ready := true;
    clear_vector(ops[o].source.vector);
    undefine ops[o].source.generation;
  else
    ops[o].source := registers[producer(o)];
  endif;
end;
end;

-- Dispatch lane heads in rotation, so in program order
ruleset o: op_t do
rule "allocate"
  ops[o].place = LANE
  & (BREAK_INDEPENDENT_LANES = 0
     -> forall p: op_t do p < o -> ops[p].place != LANE & ops[p].place != RENAME endforall)
  & (BREAK_INDEPENDENT_LANES = 1
     -> forall p: op_t do (p < o & lane(p) = lane(o)) -> ops[p].place != LANE & ops[p].place != RENAME endforall)
  & entries_used() < ENTRIES
  & (is_load(o) -> free_column() != OPS)
==>
var c: producer_t;
begin
  ops[o].place := ENTRY;
  if is_load(o) then
    c := free_column();
    assert isundefined(owner[c]) "allocate: column already owned";
    owner[c] := o;
    ops[o].column := c;
    ops[o].column_pending := true;
  endif;
end;
end;

-- Grant an entry whose source is ready
ruleset o: op_t do
rule "issue"
  ops[o].place = ENTRY & !ops[o].issued & ops[o].source.ready
==>
var p: producer_t;
    v: vector_t;
begin
  p := producer(o);
  if broadcasts[o].valid then error "issue: previous broadcast still in flight"; endif;
  if p != OPS then
    if ops[p].place != RETIRED then
      if !ops[p].issued then error "issue: source ready but its producer is not issued"; endif;
      if ops[p].generation != ops[o].source.generation then error "issue: source from a cancelled issue"; endif;
    endif;
  endif;
  for q: op_t do
    if producer(q) = o & ops[q].place = RETIRED then error "issue: reissue after a dependent retired"; endif;
  endfor;

  if ops[o].generation = MISSES + 1 then error "issue: generation overflow"; endif;
  ops[o].generation := ops[o].generation + 1;
  ops[o].issued := true;
  if p != OPS then
    ops[o].grant_generation := ops[o].source.generation;
  endif;

  v := ops[o].source.vector;
  if is_load(o) then
    v[ops[o].column] := true;
  endif;
  broadcasts[o].valid := true;
  broadcasts[o].vector := v;
  broadcasts[o].generation := ops[o].generation;

  if is_load(o) then
    if pipe_count = PIPE_DEPTH then error "issue: load pipe overflow"; endif;
    pipe[pipe_count].op := o;
    pipe[pipe_count].generation := ops[o].generation;
    pipe[pipe_count].vector := v;
    pipe[pipe_count].cancelled := false;
    pipe_count := pipe_count + 1;
  endif;
end;
end;

-- Wakeup bus reaches every entry, every op on the way in and rename
ruleset o: op_t do
rule "broadcast"
  broadcasts[o].valid
==>
begin
  for q: op_t do
    if producer(q) = o then
      switch ops[q].place
      case RENAME:
      case LANE:
        if BREAK_LANE_COMPARE = 0 then
          if ops[q].source.ready then error "broadcast: dependent on the way in already ready"; endif;
          ops[q].source.ready := true;
          ops[q].source.vector := broadcasts[o].vector;
          ops[q].source.generation := broadcasts[o].generation;
        endif;
      case ENTRY:
        if ops[q].source.ready then error "broadcast: dependent entry already ready"; endif;
        ops[q].source.ready := true;
        ops[q].source.vector := broadcasts[o].vector;
        ops[q].source.generation := broadcasts[o].generation;
      case RETIRED:
        error "broadcast: dependent already retired";
      endswitch;
    endif;
  endfor;
  if registers[o].ready then error "broadcast: rename already holds the register ready"; endif;
  registers[o].ready := true;
  registers[o].vector := broadcasts[o].vector;
  registers[o].generation := broadcasts[o].generation;
  broadcasts[o].valid := false;
  undefine broadcasts[o].vector;
  undefine broadcasts[o].generation;
end;
end;

-- Load pipe reports the oldest load issue, cancelled or not. Reports of one
-- cycle are taken together, so a second report may join the masks before they
-- apply when neither load depends on the other.
ruleset status: status_t do
rule "report"
  pipe_count > 0 & (status != HIT -> misses < MISSES)
  & (mask.valid -> (mask.reports = 1 & pipe[0].op != mask.first
                    & !depends_on(pipe[0].op, mask.first) & !depends_on(mask.first, pipe[0].op)))
==>
var o: op_t;
    cancelled: boolean;
    c: column_t;
begin
  o := pipe[0].op;
  cancelled := pipe[0].cancelled;
  if BREAK_FILTER = 1 then cancelled := false; endif;

  if !cancelled then
    if ops[o].place != ENTRY | !ops[o].issued then error "report: accepted for a load that is not issued"; endif;
    if ops[o].generation != pipe[0].generation then error "report: accepted for an older issue"; endif;
    c := ops[o].column;
    if isundefined(owner[c]) then error "report: column has no owner"; endif;
    if owner[c] != o then error "report: column owned by another load"; endif;
    if !mask.valid then mask.first := o; endif;
    mask.valid := true;
    mask.reports := mask.reports + 1;
    if status = HIT then
      mask.cleared[c] := true;
      if BREAK_EARLY_FREE = 1 then undefine owner[c]; endif;
    else
      mask.killed[c] := true;
      misses := misses + 1;
    endif;
  endif;

  for i: pipe_index_t do
    if i < pipe_count - 1 then pipe[i] := pipe[i+1]; endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;
end;

-- Kill and clear masks reach every holder of a vector in one step
function meets(a: vector_t; b: vector_t): boolean;
begin
  return exists c: column_t do a[c] & b[c] endexists;
end;

procedure remove(var v: vector_t; b: vector_t);
begin
  for c: column_t do
    if b[c] then v[c] := false; endif;
  endfor;
end;

rule "apply masks"
  mask.valid
==>
var merged: boolean;
begin
  for o: op_t do
    if in_flight(o) then
      merged := meets(ops[o].source.vector, mask.killed);
      if merged then
        make_waiting(ops[o].source);
      else
        remove(ops[o].source.vector, mask.cleared);
      endif;
      if ops[o].place = ENTRY & ops[o].issued then
        -- A load keeps its column number after the clear until it retires, so
        -- only a pending column may match the kill.
        if merged | (is_load(o) & (ops[o].column_pending | BREAK_OWN_COLUMN = 1) & mask.killed[ops[o].column]) then
          ops[o].issued := false;
          undefine ops[o].grant_generation;
        endif;
      endif;
      if ops[o].place = ENTRY & is_load(o) then
        if ops[o].column_pending & mask.cleared[ops[o].column] then ops[o].column_pending := false; endif;
      endif;
    endif;

    if meets(registers[o].vector, mask.killed) then
      make_waiting(registers[o]);
    else
      remove(registers[o].vector, mask.cleared);
    endif;

    if broadcasts[o].valid then
      if meets(broadcasts[o].vector, mask.killed) then
        broadcasts[o].valid := false;
        undefine broadcasts[o].vector;
        undefine broadcasts[o].generation;
      elsif BREAK_TRANSIT_CLEAR = 0 then
        remove(broadcasts[o].vector, mask.cleared);
      endif;
    endif;
  endfor;

  for i: pipe_index_t do
    if i < pipe_count then
      if meets(pipe[i].vector, mask.killed) then pipe[i].cancelled := true; endif;
      remove(pipe[i].vector, mask.cleared);
    endif;
  endfor;

  for c: column_t do
    if mask.cleared[c] then undefine owner[c]; endif;
  endfor;
  idle_mask();
end;

-- Retire an entry that no kill can re-arm
ruleset o: op_t do
rule "retire"
  ops[o].place = ENTRY & ops[o].issued & !ops[o].column_pending
  & empty(ops[o].source.vector)
==>
var p: producer_t;
begin
  p := producer(o);
  if p != OPS then
    if ops[p].place != RETIRED then
      if !ops[p].issued then error "retire: producer not issued"; endif;
      if ops[p].generation != ops[o].grant_generation then error "retire: issued on a cancelled result"; endif;
    endif;
  endif;

  -- Check every dependent against the final result before the generation is dropped.
  for q: op_t do
    if producer(q) = o & in_flight(q) then
      if ops[q].source.ready & ops[q].source.generation != ops[o].generation then
        error "retire: dependent ready on a cancelled result";
      endif;
      if ops[q].place = ENTRY & ops[q].issued & ops[q].grant_generation != ops[o].generation then
        error "retire: dependent issued on a cancelled result";
      endif;
    endif;
  endfor;

  ops[o].place := RETIRED;
  undefine ops[o].source;
  undefine ops[o].column;
  undefine ops[o].grant_generation;
  ops[o].generation := 0;
end;
end;

rule "idle"
  forall o: op_t do ops[o].place = RETIRED endforall
==>
begin
end;

invariant "one owner per column"
  forall a: op_t do forall b: op_t do
    (a != b & ops[a].place = ENTRY & ops[b].place = ENTRY & ops[a].column_pending & ops[b].column_pending)
    -> ops[a].column != ops[b].column
  endforall endforall;

invariant "owner holds its column"
  forall c: column_t do
    !isundefined(owner[c]) -> (ops[owner[c]].place = ENTRY & ops[owner[c]].column = c & ops[owner[c]].column_pending)
  endforall;

invariant "no stale bit"
  forall o: op_t do
    (in_flight(o) -> bit_is_owned(ops[o].source.vector, o))
    & (registers[o].ready -> bit_is_owned(registers[o].vector, o))
    & (broadcasts[o].valid -> bit_is_owned(broadcasts[o].vector, o))
  endforall;

liveness "every op retires"
  forall o: op_t do ops[o].place = RETIRED endforall;

cover "kill and clear apply together"
  mask.valid & mask.reports = 2
  & exists c: column_t do mask.killed[c] endexists
  & exists c: column_t do mask.cleared[c] endexists;

cover "load at the head waits for a column"
  exists o: op_t do
    ops[o].place = LANE & is_load(o) & free_column() = OPS
    & forall p: op_t do p < o -> ops[p].place != LANE & ops[p].place != RENAME endforall
  endexists;

cover "dependent re-armed after its issue"
  exists o: op_t do
    ops[o].place = ENTRY & !ops[o].issued & ops[o].generation > 0 & !ops[o].source.ready
  endexists;
