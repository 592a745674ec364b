-- Perch-IQ kill pipeline

const
  OPS: 4;
  COLUMNS: 2;
  SLICES: 2;
  FIFO_DEPTH: 4;
  FILTER_DEPTH: 6;
  MISSES: 2;
  RESETS: 1;
  GENERATIONS: 7;

  -- Set one of these to 1 to see the matching check fail.
  BREAK_WAY_IN_COMPARE: 0;
  BREAK_WAY_IN_KILL: 0;
  BREAK_GRANT_CLEAR: 0;
  BREAK_COUNT_KILL: 0;
  BREAK_EARLY_FREE: 0;
  BREAK_FILTER_ISSUE_CYCLE: 0;
  BREAK_RENAME_WINDOW: 0;

type
  op_t: 0..OPS-1;
  producer_t: 0..OPS;
  slice_t: 0..SLICES-1;
  entry_index_t: 0..1;
  column_t: 0..COLUMNS-1;
  generation_t: 0..GENERATIONS;
  count_t: 0..2;
  age_t: 0..3;
  fifo_index_t: 0..FIFO_DEPTH-1;
  filter_index_t: 0..FILTER_DEPTH-1;
  vector_t: array [column_t] of boolean;
  status_t: enum { HIT, MISS, CONFLICT };

  -- Ready: ready 1, count 0. Counting: ready 0, count 1 to 2. Waiting: ready 0,
  -- count 0, vector 0. The generation names the producer issue that was matched.
  source_t: record
    ready: boolean;
    count: count_t;
    vector: vector_t;
    generation: generation_t;
  end;

  word_t: record
    valid: boolean;
    op: op_t;
    source: source_t;
    column: column_t;
  end;

  entry_t: record
    valid: boolean;
    op: op_t;
    source: source_t;
    issued: boolean;
    column: column_t;
    column_pending: boolean;
  end;

  issue_t: record
    valid: boolean;
    op: op_t;
    vector: vector_t;
    column: column_t;
    generation: generation_t;
  end;

  -- Block fields, then the rename copy kept by the interface's report rule
  held_issue_t: record
    valid: boolean;
    column: column_t;
    vector: vector_t;
    cancelled: boolean;
    rename_vector: vector_t;
    rename_cancelled: boolean;
    op: op_t;
    generation: generation_t;
  end;

  -- The load pipe lives outside the block, so a reset does not empty it.
  pipe_issue_t: record
    valid: boolean;
    column: column_t;
    op: op_t;
    generation: generation_t;
  end;

  report_t: record
    valid: boolean;
    column: column_t;
    kill: boolean;
    rename_accept: boolean;
    truth_accept: boolean;
  end;

  bus_t: array [slice_t] of issue_t;

  masks_t: record
    killed: vector_t;
    cleared: vector_t;
  end;

  truth_t: record
    generation: generation_t;
    bad: boolean;
    bad_age: age_t;
    grant_age: 0..4;
    grant_generation: generation_t;
  end;

var
  -- rename
  sent: 0..OPS;
  rename_state: array [op_t] of source_t;
  rename_reports: array [1..2] of masks_t;

  -- top
  fifo: array [fifo_index_t] of word_t;
  dispatch: array [slice_t] of word_t;
  free_count_seen: array [slice_t] of 0..2;
  dispatched: array [slice_t] of array [1..3] of boolean;
  column_free: array [column_t] of boolean;
  report: report_t;
  masks: masks_t;
  held: array [filter_index_t] of held_issue_t;

  -- slices
  entries: array [slice_t] of array [entry_index_t] of entry_t;
  free_count: array [slice_t] of 0..2;
  issue: array [slice_t] of issue_t;

  -- environment and reference
  pipe: array [0..4] of pipe_issue_t;
  slice1_busy: boolean;
  first_latency: 2..4;
  second_latency: 2..4;
  misses: 0..MISSES;
  resets: 0..RESETS;
  truth: array [op_t] of truth_t;
  owner: array [column_t] of op_t;

-- Program: L0, L1 after L0, X after L1 (latency 1), L2 after X
function is_load(o: op_t): boolean;
begin
  return o != 2;
end;

function producer(o: op_t): producer_t;
begin
  if o = 0 then return OPS; endif;
  return o - 1;
end;

function latency(o: op_t): 1..4;
begin
  if o = 0 then return first_latency; endif;
  if o = 1 then return second_latency; endif;
  if o = 3 then return 4; endif;
  return 1;
end;

function entries_in(s: slice_t): 1..2;
begin
  if s = 0 then return 2; endif;
  return 1;
end;

function meets(a: vector_t; b: vector_t): boolean;
begin
  return exists c: column_t do a[c] & b[c] endexists;
end;

function empty(v: vector_t): boolean;
begin
  return forall c: column_t do !v[c] endforall;
end;

function vector_or(a: vector_t; b: vector_t): vector_t;
var v: vector_t;
begin
  for c: column_t do v[c] := a[c] | b[c]; endfor;
  return v;
end;

function vector_clear(a: vector_t; b: vector_t): vector_t;
var v: vector_t;
begin
  for c: column_t do v[c] := a[c] & !b[c]; endfor;
  return v;
end;

function no_columns(): vector_t;
var v: vector_t;
begin
  for c: column_t do v[c] := false; endfor;
  return v;
end;

function waiting(s: source_t): boolean;
begin
  return !s.ready & s.count = 0;
end;

procedure make_waiting(var s: source_t);
begin
  s.ready := false;
  s.count := 0;
  s.vector := no_columns();
  undefine s.generation;
end;

procedure make_idle_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure make_idle_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- Free count seen by the top less the dispatches it cannot show yet
function available(s: slice_t): boolean;
var pending: 0..3;
begin
  pending := 0;
  for d: 1..3 do
    if dispatched[s][d] then pending := pending + 1; endif;
  endfor;
  return free_count_seen[s] > pending;
end;

-- Wakeup bus that carries a producer in this cycle, or SLICES
function bus_of(bus: bus_t; p: producer_t): 0..SLICES;
begin
  if p = OPS then return SLICES; endif;
  for s: slice_t do
    if bus[s].valid then
      if bus[s].op = p then return s; endif;
    endif;
  endfor;
  return SLICES;
end;

-- Apply the source-state rule for one cycle
procedure step_source(var s: source_t; p: producer_t; bus: bus_t;
                      m: masks_t; compare: boolean; kill: boolean);
var b: 0..SLICES;
    merged: vector_t;
    was_counting: boolean;
begin
  if p = OPS then return; endif;
  b := SLICES;
  if compare & waiting(s) then b := bus_of(bus, p); endif;
  merged := s.vector;
  if b != SLICES then merged := vector_or(merged, bus[b].vector); endif;
  was_counting := !s.ready & s.count > 0;

  if kill & meets(merged, m.killed) & !(BREAK_COUNT_KILL = 1 & was_counting) then
    make_waiting(s);
  elsif b != SLICES then
    s.vector := vector_clear(merged, m.cleared);
    s.generation := bus[b].generation;
    if latency(p) <= 2 then
      s.ready := true;
    else
      s.count := latency(p) - 2;
    endif;
  elsif was_counting then
    s.count := s.count - 1;
    if s.count = 0 then s.ready := true; endif;
    s.vector := vector_clear(s.vector, m.cleared);
  else
    s.vector := vector_clear(s.vector, m.cleared);
  endif;
end;

procedure step_word(var w: word_t; bus: bus_t; m: masks_t);
begin
  if w.valid then
    step_source(w.source, producer(w.op), bus, m, BREAK_WAY_IN_COMPARE = 0, BREAK_WAY_IN_KILL = 0);
  endif;
end;

-- Reference checks on a source that holds a value
procedure check_source(s: source_t; p: producer_t; oldest_age: age_t; where: 0..3);
begin
  if p != OPS & !waiting(s) then
    if s.generation != truth[p].generation then
      error "source holds a value from a cancelled issue";
    endif;
    if truth[p].bad & truth[p].bad_age >= oldest_age then
      switch where
      case 0: error "rename shows a source ready on a killed column";
      case 1: error "source on the way in ready on a killed column after k+2";
      else error "entry ready on a killed column after k+2";
      endswitch;
    endif;
  endif;
end;

procedure check_column_free(v: vector_t);
begin
  for c: column_t do
    if v[c] & column_free[c] then error "vector holds a freed column"; endif;
  endfor;
end;

procedure reset_block();
begin
  for i: fifo_index_t do make_idle_word(fifo[i]); endfor;
  for s: slice_t do
    make_idle_word(dispatch[s]);
    free_count_seen[s] := entries_in(s);
    free_count[s] := entries_in(s);
    for d: 1..3 do dispatched[s][d] := false; endfor;
    for e: entry_index_t do make_idle_entry(entries[s][e]); endfor;
    undefine issue[s];
    issue[s].valid := false;
  endfor;
  for c: column_t do
    column_free[c] := true;
    undefine owner[c];
  endfor;
  undefine report;
  report.valid := false;
  masks.killed := no_columns();
  masks.cleared := no_columns();
  for i: filter_index_t do
    undefine held[i];
    held[i].valid := false;
  endfor;

  -- Rename restarts the program with every register waiting
  sent := 0;
  for o: op_t do make_waiting(rename_state[o]); endfor;
  for r: 1..2 do
    rename_reports[r].killed := no_columns();
    rename_reports[r].cleared := no_columns();
  endfor;
  for o: op_t do
    truth[o].bad := false;
    undefine truth[o].bad_age;
    undefine truth[o].grant_age;
    undefine truth[o].grant_generation;
  endfor;
end;

-- Each run picks the placement of X and the latency of the first two loads
ruleset busy: boolean; first: 0..1; second: 0..1 do
startstate
begin
  first_latency := 2 + 2 * first;
  second_latency := 2 + 2 * second;
  for o: op_t do truth[o].generation := 0; endfor;
  reset_block();
  for i: 0..4 do
    undefine pipe[i];
    pipe[i].valid := false;
  endfor;
  slice1_busy := busy;
  misses := 0;
  resets := 0;
end;
end;

-- One clock cycle of the whole block, its rename and its load pipe
procedure clock(send: boolean; status: status_t);
var bus: bus_t;
    before: array [slice_t] of array [entry_index_t] of boolean;
    m: masks_t;
    next_masks: masks_t;
    next_issue: array [slice_t] of issue_t;
    next_report: report_t;
    granted: array [slice_t] of producer_t;
    ld_valid: boolean;
    accept: boolean;
    merged: vector_t;
    own: vector_t;
    request: boolean;
    select_ready: boolean;
    p: producer_t;
    b: 0..SLICES;
    o: op_t;
    g: generation_t;
    head: word_t;
    target: 0..SLICES;
    column: 0..COLUMNS;
    entry_slot: 0..2;
    new_word: word_t;
    new_held: held_issue_t;
    n: 0..FIFO_DEPTH;
    clear_now: vector_t;
    rename_accept: boolean;
begin
  bus := issue;
  m := masks;
  for s: slice_t do
    for e: entry_index_t do before[s][e] := entries[s][e].valid; endfor;
  endfor;

  -- Take the load pipe report of this cycle (issue port 0, five cycles ago)
  undefine next_report;
  next_report.valid := false;
  ld_valid := pipe[4].valid;
  if ld_valid then
    o := pipe[4].op;
    g := pipe[4].generation;
    next_report.valid := true;
    next_report.column := pipe[4].column;
    next_report.kill := status != HIT;
    next_report.rename_accept := held[4].valid & !held[4].rename_cancelled
                                 & held[4].column = pipe[4].column;
    next_report.truth_accept := g = truth[o].generation & !truth[o].bad;
    if next_report.truth_accept & status != HIT then
      truth[o].bad := true;
      truth[o].bad_age := 0;
    endif;
    if status != HIT then misses := misses + 1; endif;
  endif;
  rename_accept := next_report.valid & next_report.rename_accept;

  -- Filter the report of the last cycle and build the next masks
  next_masks.killed := no_columns();
  next_masks.cleared := no_columns();
  if report.valid then
    accept := held[5].valid & !held[5].cancelled & held[5].column = report.column;
    if accept then
      if meets(held[5].vector, m.killed) then accept := false; endif;
    endif;
    if accept != report.rename_accept then error "block and rename filter a report differently"; endif;
    if accept != report.truth_accept then error "report filter disagrees with the cancelled issues"; endif;
    if accept then
      if report.kill then
        next_masks.killed[report.column] := true;
      else
        next_masks.cleared[report.column] := true;
      endif;
    endif;
  endif;

  -- Request and grant in each slice, oldest first
  for s: slice_t do
    granted[s] := OPS;
    undefine next_issue[s];
    next_issue[s].valid := false;
    for e: entry_index_t do
      if entries[s][e].valid then
        if !entries[s][e].issued then
          o := entries[s][e].op;
          p := producer(o);
          merged := entries[s][e].source.vector;
          select_ready := entries[s][e].source.ready;
          if waiting(entries[s][e].source) then
            b := bus_of(bus, p);
            if b = s & latency(p) = 1 then
              select_ready := true;
              merged := vector_or(merged, bus[b].vector);
            endif;
          endif;
          request := select_ready & !meets(merged, m.killed);
          if request & (granted[s] = OPS | o < granted[s]) then
            granted[s] := o;
            own := no_columns();
            if is_load(o) then own[entries[s][e].column] := true; endif;
            next_issue[s].valid := true;
            next_issue[s].op := o;
            if BREAK_GRANT_CLEAR = 1 then
              next_issue[s].vector := vector_or(merged, own);
            else
              next_issue[s].vector := vector_clear(vector_or(merged, own), m.cleared);
            endif;
            if is_load(o) then
              next_issue[s].column := entries[s][e].column;
            else
              next_issue[s].column := 0;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- Check each grant against the reference
  for s: slice_t do
    if granted[s] != OPS then
      o := granted[s];
      p := producer(o);
      if p != OPS then
        for e: entry_index_t do
          if entries[s][e].valid then
            if entries[s][e].op = o then
              if waiting(entries[s][e].source) then
                g := bus[bus_of(bus, p)].generation;
              else
                g := entries[s][e].source.generation;
              endif;
            endif;
          endif;
        endfor;
        if g != truth[p].generation then error "granted on a cancelled issue"; endif;
        if isundefined(truth[p].grant_age) then error "granted before its producer"; endif;
        if truth[p].grant_age < latency(p) then error "granted before its producer's result"; endif;
        if truth[p].bad & truth[p].bad_age >= 2 then error "granted with a killed source from k+2 on"; endif;
        truth[o].bad := truth[p].bad;
        if truth[p].bad then
          truth[o].bad_age := truth[p].bad_age;
        else
          undefine truth[o].bad_age;
        endif;
        truth[o].grant_generation := g;
      else
        truth[o].bad := false;
        undefine truth[o].bad_age;
      endif;
      if truth[o].generation = GENERATIONS then error "generation overflow"; endif;
      truth[o].generation := truth[o].generation + 1;
      truth[o].grant_age := 0;
      next_issue[s].generation := truth[o].generation;
    endif;
  endfor;

  -- Update entries: sources, kill, clear and retirement
  for s: slice_t do
    for e: entry_index_t do
      if entries[s][e].valid then
        o := entries[s][e].op;
        p := producer(o);
        merged := entries[s][e].source.vector;
        if waiting(entries[s][e].source) then
          b := bus_of(bus, p);
          if b != SLICES then merged := vector_or(merged, bus[b].vector); endif;
        endif;
        if entries[s][e].issued then
          if meets(merged, m.killed) then
            entries[s][e].issued := false;
          elsif is_load(o) & entries[s][e].column_pending & m.killed[entries[s][e].column] then
            entries[s][e].issued := false;
          endif;
        endif;
        step_source(entries[s][e].source, p, bus, m, true, true);
        if granted[s] = o then entries[s][e].issued := true; endif;
        if is_load(o) & entries[s][e].column_pending & m.cleared[entries[s][e].column] then
          entries[s][e].column_pending := false;
        endif;
        if entries[s][e].issued & empty(entries[s][e].source.vector) & !entries[s][e].column_pending then
          if truth[o].bad then error "retired on a killed result"; endif;
          if p != OPS then
            if truth[o].grant_generation != truth[p].generation then error "retired on a cancelled issue"; endif;
          endif;
          make_idle_entry(entries[s][e]);
        endif;
      endif;
    endfor;
  endfor;

  -- Write each dispatch register into the lowest free entry
  for s: slice_t do
    if dispatch[s].valid then
      step_word(dispatch[s], bus, m);
      entry_slot := 2;
      for e: entry_index_t do
        if e < entries_in(s) & entry_slot = 2 then
          if !before[s][e] then entry_slot := e; endif;
        endif;
      endfor;
      if entry_slot = 2 then error "dispatch register finds no free entry"; endif;
      entries[s][entry_slot].valid := true;
      entries[s][entry_slot].op := dispatch[s].op;
      entries[s][entry_slot].source := dispatch[s].source;
      entries[s][entry_slot].issued := false;
      if is_load(dispatch[s].op) then
        entries[s][entry_slot].column := dispatch[s].column;
        entries[s][entry_slot].column_pending := true;
      else
        entries[s][entry_slot].column_pending := false;
      endif;
      make_idle_word(dispatch[s]);
    endif;
  endfor;

  -- Steer the lane head (D1)
  head := fifo[0];
  target := SLICES;
  column := COLUMNS;
  if head.valid then
    for c: column_t do
      if column_free[c] & column = COLUMNS then column := c; endif;
    endfor;
    if is_load(head.op) then
      if available(0) & column != COLUMNS then
        target := 0;
      endif;
    else
      if !slice1_busy & available(1) then
        target := 1;
      elsif available(0) then
        target := 0;
      endif;
    endif;
  endif;

  -- Update the lane FIFO words and move the head to its dispatch register
  for i: fifo_index_t do step_word(fifo[i], bus, m); endfor;
  if target != SLICES then
    dispatch[target] := fifo[0];
    if is_load(head.op) then
      dispatch[target].column := column;
      column_free[column] := false;
      owner[column] := head.op;
    endif;
    for i: fifo_index_t do
      if i < FIFO_DEPTH - 1 then fifo[i] := fifo[i+1]; endif;
    endfor;
    make_idle_word(fifo[FIFO_DEPTH-1]);
  endif;
  for s: slice_t do
    dispatched[s][3] := dispatched[s][2];
    dispatched[s][2] := dispatched[s][1];
    dispatched[s][1] := target = s;
  endfor;

  -- Take a lane word from rename with rename's view of its source
  if send then
    undefine new_word;
    new_word.valid := true;
    new_word.op := sent;
    if producer(sent) = OPS then
      new_word.source.ready := true;
      new_word.source.count := 0;
      new_word.source.vector := no_columns();
    else
      new_word.source := rename_state[producer(sent)];
      check_source(new_word.source, producer(sent), 1, 0);
    endif;
    step_word(new_word, bus, m);
    n := 0;
    for i: fifo_index_t do
      if fifo[i].valid then n := n + 1; endif;
    endfor;
    if n = FIFO_DEPTH then error "lane FIFO overflow"; endif;
    fifo[n] := new_word;
    sent := sent + 1;
  endif;

  -- Free the cleared columns at the end of the cycle
  clear_now := m.cleared;
  if BREAK_EARLY_FREE = 1 then clear_now := next_masks.cleared; endif;
  for c: column_t do
    if clear_now[c] then
      column_free[c] := true;
      undefine owner[c];
    endif;
  endfor;

  -- Rename: count down, take the issue ports, apply the reports it accepted
  for r: op_t do
    if !rename_state[r].ready & rename_state[r].count > 0 then
      rename_state[r].count := rename_state[r].count - 1;
      if rename_state[r].count = 0 then rename_state[r].ready := true; endif;
    endif;
  endfor;
  for s: slice_t do
    if bus[s].valid then
      o := bus[s].op;
      rename_state[o].vector := bus[s].vector;
      rename_state[o].generation := bus[s].generation;
      if latency(o) <= 2 then
        rename_state[o].ready := true;
        rename_state[o].count := 0;
      else
        rename_state[o].ready := false;
        rename_state[o].count := latency(o) - 2;
      endif;
    endif;
  endfor;
  for step: 0..2 do
    undefine merged;
    undefine own;
    if step < 2 then
      if step = 0 & BREAK_RENAME_WINDOW = 1 then
        merged := no_columns();
        own := no_columns();
      else
        merged := rename_reports[2 - step].killed;
        own := rename_reports[2 - step].cleared;
      endif;
    else
      merged := no_columns();
      own := no_columns();
      if rename_accept then
        if next_report.kill then
          merged[next_report.column] := true;
        else
          own[next_report.column] := true;
        endif;
      endif;
    endif;
    for r: op_t do
      if meets(rename_state[r].vector, merged) then
        make_waiting(rename_state[r]);
      else
        rename_state[r].vector := vector_clear(rename_state[r].vector, own);
      endif;
    endfor;
  endfor;

  -- Shift the held issues: block masks of each cycle, rename reports in order
  undefine new_held;
  new_held.valid := false;
  if bus[0].valid then
    if is_load(bus[0].op) then
      new_held.valid := true;
      new_held.column := bus[0].column;
      new_held.vector := bus[0].vector;
      new_held.cancelled := false;
      if BREAK_FILTER_ISSUE_CYCLE = 0 then
        new_held.cancelled := meets(bus[0].vector, m.killed);
        new_held.vector := vector_clear(bus[0].vector, m.cleared);
      endif;
      new_held.rename_vector := bus[0].vector;
      new_held.rename_cancelled := false;
      new_held.op := bus[0].op;
      new_held.generation := bus[0].generation;
      for r: 1..2 do
        if meets(new_held.rename_vector, rename_reports[3 - r].killed) then new_held.rename_cancelled := true; endif;
        new_held.rename_vector := vector_clear(new_held.rename_vector, rename_reports[3 - r].cleared);
      endfor;
    endif;
  endif;
  for i: filter_index_t do
    if held[i].valid then
      if meets(held[i].vector, m.killed) then held[i].cancelled := true; endif;
      held[i].vector := vector_clear(held[i].vector, m.cleared);
    endif;
  endfor;
  for i: filter_index_t do
    if i < FILTER_DEPTH - 1 then held[FILTER_DEPTH - 1 - i] := held[FILTER_DEPTH - 2 - i]; endif;
  endfor;
  held[0] := new_held;
  if rename_accept then
    for i: filter_index_t do
      if held[i].valid then
        if next_report.kill then
          if held[i].rename_vector[next_report.column] then held[i].rename_cancelled := true; endif;
        else
          held[i].rename_vector[next_report.column] := false;
        endif;
      endif;
    endfor;
  endif;
  rename_reports[2] := rename_reports[1];
  rename_reports[1].killed := no_columns();
  rename_reports[1].cleared := no_columns();
  if rename_accept then
    if next_report.kill then
      rename_reports[1].killed[next_report.column] := true;
    else
      rename_reports[1].cleared[next_report.column] := true;
    endif;
  endif;

  -- Load pipe: remember each load issue of port 0 for its report
  for i: 0..3 do pipe[4 - i] := pipe[3 - i]; endfor;
  undefine pipe[0];
  pipe[0].valid := false;
  if bus[0].valid then
    if is_load(bus[0].op) then
      pipe[0].valid := true;
      pipe[0].column := bus[0].column;
      pipe[0].op := bus[0].op;
      pipe[0].generation := bus[0].generation;
    endif;
  endif;

  -- Registers at the end of the cycle
  issue := next_issue;
  report := next_report;
  masks := next_masks;
  for s: slice_t do
    free_count_seen[s] := free_count[s];
    free_count[s] := 0;
    for e: entry_index_t do
      if e < entries_in(s) & !entries[s][e].valid then free_count[s] := free_count[s] + 1; endif;
    endfor;
  endfor;

  -- Age the reference and pass badness down the chain
  for r: op_t do
    if !isundefined(truth[r].grant_age) then
      if truth[r].grant_age < 4 then truth[r].grant_age := truth[r].grant_age + 1; endif;
    endif;
    if truth[r].bad then
      if truth[r].bad_age < 3 then truth[r].bad_age := truth[r].bad_age + 1; endif;
    endif;
  endfor;
  for r: op_t do
    p := producer(r);
    if p != OPS & !isundefined(truth[r].grant_generation) then
      if !truth[r].bad & truth[p].bad & truth[r].grant_generation = truth[p].generation then
        truth[r].bad := true;
        truth[r].bad_age := truth[p].bad_age;
      endif;
    endif;
  endfor;
end;

ruleset send: boolean; status: status_t do
rule "clock"
  (send -> sent < OPS)
  & (status != HIT -> (pipe[4].valid & misses < MISSES))
==>
begin
  clock(send, status);
end;
end;

-- A core reset in mid-traffic; the load pipe keeps reporting older issues
rule "reset"
  resets < RESETS & sent > 0
==>
begin
  resets := resets + 1;

  -- Move every op to a new generation, so an issue from before the reset stays dead
  for o: op_t do
    if truth[o].generation = GENERATIONS then error "generation overflow"; endif;
    truth[o].generation := truth[o].generation + 1;
  endfor;
  reset_block();
end;

invariant "no source on the way in ready on a killed column"
  forall i: fifo_index_t do
    fifo[i].valid -> (producer(fifo[i].op) = OPS | waiting(fifo[i].source)
      | (fifo[i].source.generation = truth[producer(fifo[i].op)].generation
         & !(truth[producer(fifo[i].op)].bad & truth[producer(fifo[i].op)].bad_age >= 3)))
  endforall
  & forall s: slice_t do
    dispatch[s].valid -> (producer(dispatch[s].op) = OPS | waiting(dispatch[s].source)
      | (dispatch[s].source.generation = truth[producer(dispatch[s].op)].generation
         & !(truth[producer(dispatch[s].op)].bad & truth[producer(dispatch[s].op)].bad_age >= 3)))
  endforall;

invariant "no entry ready on a killed column"
  forall s: slice_t do forall e: entry_index_t do
    entries[s][e].valid -> (producer(entries[s][e].op) = OPS | waiting(entries[s][e].source)
      | (entries[s][e].source.generation = truth[producer(entries[s][e].op)].generation
         & !(truth[producer(entries[s][e].op)].bad & truth[producer(entries[s][e].op)].bad_age >= 3)))
  endforall endforall;

invariant "freed column held nowhere"
  forall c: column_t do
    column_free[c] ->
      (forall i: fifo_index_t do fifo[i].valid -> !fifo[i].source.vector[c] endforall
       & forall s: slice_t do
           (dispatch[s].valid -> !dispatch[s].source.vector[c])
           & (issue[s].valid -> !issue[s].vector[c])
           & forall e: entry_index_t do entries[s][e].valid -> !entries[s][e].source.vector[c] endforall
         endforall
       & forall o: op_t do !rename_state[o].vector[c] endforall)
  endforall;

invariant "one owner per column"
  forall s: slice_t do forall e: entry_index_t do forall t: slice_t do forall f: entry_index_t do
    (entries[s][e].valid & entries[t][f].valid & (s != t | e != f)
     & entries[s][e].column_pending & entries[t][f].column_pending)
    -> entries[s][e].column != entries[t][f].column
  endforall endforall endforall endforall
  & forall c: column_t do
    column_free[c] -> forall s: slice_t do forall e: entry_index_t do
      !(entries[s][e].valid & entries[s][e].column_pending & entries[s][e].column = c)
    endforall endforall
  endforall;

liveness "every op retires"
  sent = OPS
  & forall i: fifo_index_t do !fifo[i].valid endforall
  & forall s: slice_t do
      !dispatch[s].valid & forall e: entry_index_t do !entries[s][e].valid endforall
    endforall;

cover "dependent issued before its kill applied"
  exists o: op_t do truth[o].bad & producer(o) != OPS endexists;

cover "own-slice bypass grant"
  slice1_busy & !isundefined(truth[3].grant_age) & !isundefined(truth[2].grant_age)
  & truth[3].grant_age = 1 & truth[2].grant_age = 2;

cover "load head waits for a column"
  fifo[0].valid & is_load(fifo[0].op) & forall c: column_t do !column_free[c] endforall;

cover "column reused by the last load"
  exists c: column_t do !isundefined(owner[c]) & owner[c] = 3 endexists;

cover "report dropped"
  report.valid & !report.truth_accept;

cover "report from before the reset dropped"
  resets = RESETS & report.valid & !report.truth_accept;
