const
  WAYS: 2;
  LINES: 3;                     -- lines of the modelled set
  ENTRIES: 2;
  STAGES: 6;                    -- C1 to C5, then W

  -- Rules added to the pipeline as first decided. Each one set false gives
  -- back the counterexample that led to it.
  RETRY_ADMITS_COMPLETION: true; -- the retry slot's set does not hold back fill completions
  MERGE_CHECKS_FILL: true;      -- a demand merges into a prefetch entry only while its fill is not accepted
  RESERVE_AT_C4: true;          -- C4 reserves the entry that C5 fills in

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  stage_t: 1..STAGES;

  tag_state_t: enum { INVALID, PENDING, CLEAN, DIRTY };

  tag_way_t: record
    state: tag_state_t;
    line: line_t;
  end;

  set_t: array [way_t] of tag_way_t;

  entry_kind_t: enum { FREE, RESERVED, DEMAND, PREFETCH, FOREIGN };
  fill_phase_t: enum { WAIT, ARRIVED, ADMITTED, WRITTEN };

  entry_rec_t: record
    kind: entry_kind_t;         -- FOREIGN: taken by another set or the other bank
    line: line_t;
    way: way_t;
    write: boolean;
    fill: fill_phase_t;
    prefetch_command: boolean;  -- the fill command went out as FILL_PREFETCH
    victim_pending: boolean;    -- dirty victim whose write-back is not issued
    victim_line: line_t;
  end;

  op_kind_t: enum { NO_OP, DEMAND_OP, PROBE_OP, COMPLETION_OP };
  match_t: enum { NO_MATCH, PREFETCH_PENDING, LINE_PENDING, VICTIM_PENDING };
  outcome_t: enum { HIT, ALLOCATE, MERGE, RETRY, DROP };
  retry_cause_t: enum { WAIT_ENTRY, WAIT_FREE, WAIT_WAY };

  op_rec_t: record
    kind: op_kind_t;
    line: line_t;
    write: boolean;
    entry: entry_t;             -- matched, allocated or completing entry
    match: match_t;             -- registered at C1
    read: set_t;                -- set as read at C2
    outcome: outcome_t;         -- decided at C4
    cause: retry_cause_t;
    way: way_t;
    new_way: tag_way_t;         -- the way that W writes
    writes: boolean;
  end;

  retry_rec_t: record
    valid: boolean;
    line: line_t;
    write: boolean;
    cause: retry_cause_t;
    entry: entry_t;
  end;

  candidate_rec_t: record       -- prefetch candidate held until taken
    valid: boolean;
    line: line_t;
  end;

  request_rec_t: record         -- C0 ingress register
    valid: boolean;
    other: boolean;             -- a request to another set of the bank
    line: line_t;
    write: boolean;
  end;

var
  tags: set_t;
  entries: array [entry_t] of entry_rec_t;
  pipe: array [stage_t] of op_rec_t;
  retry: retry_rec_t;
  ingress: request_rec_t;
  candidate: candidate_rec_t;
  draining: boolean;            -- no new work; fills and write-backs come at once

-- FUNCTIONS

procedure clear_op(var o: op_rec_t);
begin
  undefine o;
  o.kind := NO_OP;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].kind := FREE;
  entries[e].fill := WRITTEN;
  entries[e].victim_pending := false;
end;

function line_matches(e: entry_t; l: line_t): boolean;
begin
  return (entries[e].kind = DEMAND | entries[e].kind = PREFETCH)
         & entries[e].line = l & entries[e].fill != WRITTEN;
end;

function entry_matches(e: entry_t; l: line_t): boolean;
begin
  return line_matches(e, l) | (entries[e].victim_pending & entries[e].victim_line = l);
end;

function free_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].kind = FREE then n := n + 1; end;
  end;
  return n;
end;

function set_busy(): boolean;
begin
  return exists s: stage_t do
    pipe[s].kind = DEMAND_OP | pipe[s].kind = PROBE_OP | pipe[s].kind = COMPLETION_OP
  end;
end;

function retry_holds_set(): boolean;
begin
  return retry.valid;
end;

function retry_cleared(): boolean;
begin
  if !retry.valid then return false; end;
  switch retry.cause
    case WAIT_ENTRY:
      return !entry_matches(retry.entry, retry.line);
    case WAIT_FREE:
      return free_count() > 0;
    case WAIT_WAY:
      return exists w: way_t do tags[w].state != PENDING end;
  end;
end;

procedure retry_push(o: op_rec_t; c: retry_cause_t);
begin
  if retry.valid then
    error "demand lost: retry slot full";
  end;
  retry.valid := true;
  retry.line := o.line;
  retry.write := o.write;
  retry.cause := c;
  if c = WAIT_ENTRY then
    retry.entry := o.entry;
  end;
end;

function quiet(): boolean;
begin
  return !ingress.valid & !candidate.valid & !retry.valid
       & (forall s: stage_t do pipe[s].kind = NO_OP end)
       & (forall e: entry_t do entries[e].kind = FREE end);
end;

-- C1: MISS-QUEUE MATCH

procedure register_match(var o: op_rec_t);
begin
  o.match := NO_MATCH;
  for e: entry_t do
    if entry_matches(e, o.line) then
      o.entry := e;
      if line_matches(e, o.line) then
        if entries[e].kind = PREFETCH & entries[e].fill = WAIT then
          o.match := PREFETCH_PENDING;
        else
          o.match := LINE_PENDING;
        end;
      else
        o.match := VICTIM_PENDING;
      end;
    end;
  end;
end;

-- C4: HIT WAY OR VICTIM WAY

function victim_eligible(o: op_rec_t; w: way_t): boolean;
begin
  if exists v: way_t do o.read[v].state = INVALID end then
    return o.read[w].state = INVALID;
  end;
  return o.read[w].state = CLEAN | o.read[w].state = DIRTY;
end;

function tag_present(o: op_rec_t): boolean;
begin
  return exists w: way_t do o.read[w].state != INVALID & o.read[w].line = o.line end;
end;

-- A lookup that can allocate must be given a victim and entry that
-- victim_select and the free-entry search may choose. Any other lookup
-- ignores the choice.
function can_allocate(o: op_rec_t): boolean;
begin
  return (o.kind = DEMAND_OP | o.kind = PROBE_OP)
       & o.match = NO_MATCH & !tag_present(o) & free_count() > 0
       & (exists w: way_t do o.read[w].state != PENDING end);
end;

function choice_allowed(victim: way_t; entry: entry_t): boolean;
begin
  if can_allocate(pipe[4]) then
    return victim_eligible(pipe[4], victim) & entries[entry].kind = FREE;
  end;
  return true;
end;

procedure decide(var o: op_rec_t; victim: way_t; entry: entry_t; drop: boolean);
begin
  o.writes := false;
  if o.kind = PROBE_OP then
    if drop | !can_allocate(o) then
      o.outcome := DROP;
    else
      o.outcome := ALLOCATE;
    end;
  elsif o.match = PREFETCH_PENDING
        & (!MERGE_CHECKS_FILL | entries[o.entry].fill = WAIT) then
    o.outcome := MERGE;
  elsif o.match != NO_MATCH then
    o.outcome := RETRY;
    o.cause := WAIT_ENTRY;
  elsif tag_present(o) then
    o.outcome := HIT;
    for w: way_t do
      if o.read[w].state != INVALID & o.read[w].line = o.line then
        assert o.read[w].state != PENDING "fill-pending way without a miss-queue match";
        o.way := w;
      end;
    end;
    if o.write & o.read[o.way].state = CLEAN then
      o.writes := true;
      o.new_way.state := DIRTY;
      o.new_way.line := o.line;
    end;
  elsif !(exists w: way_t do o.read[w].state != PENDING end) then
    o.outcome := RETRY;
    o.cause := WAIT_WAY;
  elsif free_count() = 0 then
    o.outcome := RETRY;
    o.cause := WAIT_FREE;
  else
    o.outcome := ALLOCATE;
  end;
  if o.outcome = ALLOCATE then
    o.way := victim;
    o.entry := entry;
    o.writes := true;
    o.new_way.state := PENDING;
    o.new_way.line := o.line;
    if RESERVE_AT_C4 then
      entries[entry].kind := RESERVED;
    end;
  end;
end;

-- C5: COMMAND, ALLOCATION, RETRY SLOT

procedure finish_c5(var o: op_rec_t);
var e: entry_t;
begin
  switch o.outcome
  case ALLOCATE:
    e := o.entry;
    if !(entries[e].kind = FREE | entries[e].kind = RESERVED) then
      error "allocation lost: C5 finds its entry taken";
    end;
    assert tags[o.way] = o.read[o.way] "victim way changed after it was read";
    entries[e].line := o.line;
    entries[e].way := o.way;
    entries[e].fill := WAIT;
    entries[e].prefetch_command := false;
    if o.kind = PROBE_OP then
      entries[e].kind := PREFETCH;
      entries[e].write := false;
    else
      entries[e].kind := DEMAND;
      entries[e].write := o.write;
    end;
    entries[e].victim_pending := (o.read[o.way].state = DIRTY);
    if o.read[o.way].state = DIRTY then
      entries[e].victim_line := o.read[o.way].line;
    end;
  case MERGE:
    -- A fill accepted since C4, or in this cycle, has already sent its
    -- FILL_PREFETCH, so the demand waits for the entry instead.
    if MERGE_CHECKS_FILL & entries[o.entry].fill != WAIT then
      retry_push(o, WAIT_ENTRY);
    else
      entries[o.entry].kind := DEMAND;
      entries[o.entry].write := o.write;
    end;
  case RETRY:
    retry_push(o, o.cause);
  case HIT, DROP:
  end;
end;

-- W: SET WRITE

procedure write_set(var o: op_rec_t);
var
  e: entry_t;
  w: way_t;
begin
  if o.kind = COMPLETION_OP then
    e := o.entry;
    w := entries[e].way;
    assert tags[w].state = PENDING & tags[w].line = entries[e].line
      "fill completion finds its way not pending for its line";
    if entries[e].kind = DEMAND & entries[e].prefetch_command then
      error "demand merged after its fill command went out: never answered";
    end;
    if entries[e].kind = DEMAND & entries[e].write then
      tags[w].state := DIRTY;
    else
      tags[w].state := CLEAN;
    end;
    entries[e].fill := WRITTEN;
    if !entries[e].victim_pending then
      clear_entry(e);
    end;
  elsif (o.kind = DEMAND_OP | o.kind = PROBE_OP) & o.writes then
    assert tags[o.way] = o.read[o.way] "set changed between read and write";
    tags[o.way] := o.new_way;
  end;
end;

function w_uses_port(): boolean;
begin
  return pipe[STAGES].kind = COMPLETION_OP
       | ((pipe[STAGES].kind = DEMAND_OP | pipe[STAGES].kind = PROBE_OP) & pipe[STAGES].writes);
end;

startstate "after init walk"
begin
  for w: way_t do
    undefine tags[w];
    tags[w].state := INVALID;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  for s: stage_t do
    clear_op(pipe[s]);
  end;
  undefine retry;
  retry.valid := false;
  undefine ingress;
  ingress.valid := false;
  undefine candidate;
  candidate.valid := false;
  draining := false;
end;

-- MEMORY SIDE

-- Fill acceptance issues the fill command at once. The command's kind is
-- fixed by the entry's kind at that moment.
procedure accept_fill(e: entry_t);
begin
  entries[e].fill := ARRIVED;
  entries[e].prefetch_command := (entries[e].kind = PREFETCH);
end;

procedure issue_writeback(e: entry_t);
begin
  entries[e].victim_pending := false;
  if entries[e].fill = WRITTEN then
    clear_entry(e);
  end;
end;

-- ONE CLOCK CYCLE

-- victim, entry: the choice that victim_select and the free-entry search make
-- chance: the probe at C4 drops (prefetch limit, bank cap, live victim)
ruleset victim: way_t; entry: entry_t; chance: boolean do
  rule "cycle"
    choice_allowed(victim, entry)
    & (chance -> pipe[4].kind = PROBE_OP)
  ==>
  var
    admitted: op_rec_t;
    granted: boolean;
  begin
    -- C1 grant, decided on this cycle's state
    clear_op(admitted);
    granted := w_uses_port();
    if !granted & ingress.valid & !ingress.other then
      for e: entry_t do
        if !granted & entries[e].fill = ARRIVED & !set_busy()
           & (!retry_holds_set() | RETRY_ADMITS_COMPLETION) then
          admitted.kind := COMPLETION_OP;
          admitted.entry := e;
          entries[e].fill := ADMITTED;
          granted := true;
        end;
      end;
    end;
    if !granted & retry_cleared() & !set_busy() then
      admitted.kind := DEMAND_OP;
      admitted.line := retry.line;
      admitted.write := retry.write;
      register_match(admitted);
      admitted.read := tags;
      undefine retry;
      retry.valid := false;
      granted := true;
    end;
    -- A request to another set takes the port for this cycle. What it does
    -- later is left to the entry rules below.
    if !granted & ingress.valid
       & (ingress.other | (!set_busy() & !retry_holds_set())) then
      if !ingress.other then
        admitted.kind := DEMAND_OP;
        admitted.line := ingress.line;
        admitted.write := ingress.write;
        register_match(admitted);
        admitted.read := tags;
      end;
      undefine ingress;
      ingress.valid := false;
      granted := true;
    end;
    for e: entry_t do
      if !granted & entries[e].fill = ARRIVED & !set_busy()
         & (!retry_holds_set() | RETRY_ADMITS_COMPLETION) then
        admitted.kind := COMPLETION_OP;
        admitted.entry := e;
        entries[e].fill := ADMITTED;
        granted := true;
      end;
    end;
    if !granted & candidate.valid & !set_busy() & !retry_holds_set() then
      admitted.kind := PROBE_OP;
      admitted.line := candidate.line;
      undefine candidate;
      candidate.valid := false;
      register_match(admitted);
      admitted.read := tags;
      granted := true;
    end;

    -- C4, on the state at the start of the cycle
    if pipe[4].kind = DEMAND_OP | pipe[4].kind = PROBE_OP then
      decide(pipe[4], victim, entry, chance);
    end;

    -- W
    write_set(pipe[STAGES]);
    clear_op(pipe[STAGES]);

    -- C5
    if pipe[5].kind != NO_OP & pipe[5].kind != COMPLETION_OP then
      finish_c5(pipe[5]);
    end;

    -- shift
    for s: stage_t do
      if s > 1 then
        pipe[STAGES + 2 - s] := pipe[STAGES + 1 - s];
      end;
    end;
    pipe[1] := admitted;

    -- With no new work the memory side answers at the end of every cycle.
    -- A bank that then stops changing before it is quiet is deadlocked,
    -- which the verifier's stuttering check reports.
    if draining then
      for e: entry_t do
        if (entries[e].kind = DEMAND | entries[e].kind = PREFETCH) & entries[e].fill = WAIT then
          accept_fill(e);
        end;
        if entries[e].victim_pending then
          issue_writeback(e);
        end;
        if entries[e].kind = FOREIGN then
          clear_entry(e);
        end;
      end;
      if quiet() then
        draining := false;
      end;
    end;
  end;
end;

-- FABRIC AND REGION TRIGGER

-- Inputs change between clock cycles, so any number of idle cycles can
-- pass between them.
rule "fabric request of another set"
  !ingress.valid & !draining
==>
begin
  ingress.valid := true;
  ingress.other := true;
end;

ruleset l: line_t; write: boolean do
  rule "fabric request"
    !ingress.valid & !draining
  ==>
  begin
    ingress.valid := true;
    ingress.other := false;
    ingress.line := l;
    ingress.write := write;
  end;
end;

ruleset l: line_t do
  rule "prefetch candidate"
    !candidate.valid & !draining
  ==>
  begin
    candidate.valid := true;
    candidate.line := l;
  end;
end;

rule "no new work"
  !draining & !quiet()
==>
begin
  draining := true;
end;

-- MEMORY SIDE AND THE REST OF THE BANK

ruleset e: entry_t do
  rule "fill accepted"
    (entries[e].kind = DEMAND | entries[e].kind = PREFETCH) & entries[e].fill = WAIT
  ==>
  begin
    accept_fill(e);
  end;

  rule "write-back issued"
    entries[e].victim_pending
  ==>
  begin
    issue_writeback(e);
  end;

  rule "other set allocates"
    entries[e].kind = FREE & !draining
  ==>
  begin
    entries[e].kind := FOREIGN;
  end;

  rule "other set frees"
    entries[e].kind = FOREIGN
  ==>
  begin
    clear_entry(e);
  end;
end;

-- PROPERTIES

invariant "no duplicate tag in the set"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].state != INVALID & tags[w].state != INVALID) -> tags[v].line != tags[w].line
  end end;

invariant "no line allocated twice"
  forall d: entry_t do forall e: entry_t do forall l: line_t do
    d != e -> !(entry_matches(d, l) & entry_matches(e, l))
  end end end;

invariant "pending way has its entry"
  forall w: way_t do
    tags[w].state = PENDING ->
      exists e: entry_t do
        (entries[e].kind = DEMAND | entries[e].kind = PREFETCH)
        & entries[e].way = w & entries[e].line = tags[w].line & entries[e].fill != WRITTEN
      end
  end;
