const
  LINES: 2;
  WAYS: 1;                      -- two lines in one way, so every miss can evict
  ENTRIES: 2;
  REQUESTERS: 1;                -- a second collider is the prefetch probe
  MC_DEPTH: 2;                  -- requests the controller holds
  FILL_DEPTH: 2;                -- fills in flight
  DB_DEPTH: 2;                  -- data-bank command FIFO
  VERSIONS: 4;
  RESETS: 1;

  -- Rules added to the pipeline as first decided. Each one set false gives
  -- back the counterexample that led to it.
  MERGE_CHECKS_FILL: true;      -- a demand merges into a prefetch entry only while its fill is not accepted
  RETRY_ADMITS_COMPLETION: true; -- the retry slot's set does not hold back fill completions
  FREE_AFTER_COMMAND: true;     -- an entry is freed only after its fill command is accepted
  WRITEBACK_AFTER_VICTIM_READ: true; -- a write-back is requested only after its VICTIM_READ is accepted
  DRAIN_WAITS_DISCARD: true;    -- the stale-fill drain ends only when no DISCARD is queued

type
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  requester_t: scalarset(REQUESTERS);
  version_t: 0..VERSIONS-1;
  mc_index_t: 0..MC_DEPTH-1;
  fill_index_t: 0..FILL_DEPTH-1;
  db_index_t: 0..DB_DEPTH-1;

  tag_state_t: enum { INVALID, PENDING, CLEAN, DIRTY };

  tag_way_t: record
    state: tag_state_t;
    line: line_t;
  end;

  data_t: record                -- a line's content wherever it is held
    line: line_t;
    version: version_t;
  end;

  entry_kind_t: enum { FREE, DEMAND, PREFETCH, FOREIGN };
  fill_phase_t: enum { ISSUE, WAIT, ARRIVED, WRITTEN };
  victim_phase_t: enum { NONE, READING, HELD, ISSUED };

  entry_rec_t: record
    kind: entry_kind_t;         -- FOREIGN: taken by a line of another set
    line: line_t;
    way: way_t;
    requester: requester_t;
    write: boolean;
    fill: fill_phase_t;
    command_done: boolean;      -- fill command accepted by the data banks
    victim: victim_phase_t;
    victim_line: line_t;
  end;

  requester_phase_t: enum { IDLE, INGRESS, LOOKUP, RETRY, WAIT_FILL, WAIT_COMMAND };

  requester_rec_t: record
    phase: requester_phase_t;
    line: line_t;
    write: boolean;
    entry: entry_t;             -- WAIT_FILL: the entry whose fill will answer
  end;

  match_t: enum { NO_MATCH, PREFETCH_PENDING, LINE_PENDING, VICTIM_PENDING };

  op_kind_t: enum { NO_OP, DEMAND_OP, PROBE_OP, COMPLETION_OP };

  op_rec_t: record
    kind: op_kind_t;
    requester: requester_t;
    line: line_t;
    entry: entry_t;             -- matched entry, or the completing entry
    match: match_t;             -- miss-queue match registered at C1
  end;

  retry_cause_t: enum { WAIT_ENTRY, WAIT_FREE, WAIT_WAY };

  retry_rec_t: record
    valid: boolean;
    requester: requester_t;
    cause: retry_cause_t;
    entry: entry_t;
  end;

  mc_rec_t: record
    valid: boolean;
    write: boolean;
    tag: entry_t;
    data: data_t;               -- reads: line only
  end;

  fill_rec_t: record
    valid: boolean;
    tag: entry_t;
    data: data_t;
  end;

  command_t: enum { READ_HIT, WRITE_HIT, FILL_READ, FILL_WRITE, FILL_PREFETCH,
                    VICTIM_READ, DISCARD };

  db_rec_t: record
    valid: boolean;
    command: command_t;
    way: way_t;
    tag: entry_t;
    requester: requester_t;
    line: line_t;               -- the line the command is meant for, for checking only
  end;

var
  tags: array [way_t] of tag_way_t;
  entries: array [entry_t] of entry_rec_t;
  requesters: array [requester_t] of requester_rec_t;
  op: op_rec_t;
  retry: retry_rec_t;
  mc_queue: array [mc_index_t] of mc_rec_t;
  fills: array [fill_index_t] of fill_rec_t;
  db_queue: array [db_index_t] of db_rec_t;
  bank_data: array [way_t] of data_t;
  beats: array [entry_t] of data_t;
  writeback_buffer: array [entry_t] of data_t;
  memory: array [line_t] of version_t;
  latest: array [line_t] of version_t;
  draining: boolean;
  resets_left: 0..RESETS;

-- Phases of a free entry stay defined, so that matches can read them.
procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].kind := FREE;
  entries[e].fill := WRITTEN;
  entries[e].victim := NONE;
end;

-- MISS-QUEUE MATCH

function entry_matches(e: entry_t; l: line_t): boolean;
begin
  return ((entries[e].kind = DEMAND | entries[e].kind = PREFETCH)
          & entries[e].line = l & entries[e].fill != WRITTEN)
       | ((entries[e].victim = READING | entries[e].victim = HELD)
          & entries[e].victim_line = l);
end;

function match_kind(l: line_t): match_t;
begin
  for e: entry_t do
    if (entries[e].kind = DEMAND | entries[e].kind = PREFETCH)
       & entries[e].line = l & entries[e].fill != WRITTEN then
      if entries[e].kind = PREFETCH & (entries[e].fill = ISSUE | entries[e].fill = WAIT) then
        return PREFETCH_PENDING;
      end;
      return LINE_PENDING;
    end;
    if (entries[e].victim = READING | entries[e].victim = HELD) & entries[e].victim_line = l then
      return VICTIM_PENDING;
    end;
  end;
  return NO_MATCH;
end;

procedure register_match(l: line_t);
begin
  op.match := match_kind(l);
  undefine op.entry;
  for e: entry_t do
    if entry_matches(e, l) then
      op.entry := e;
    end;
  end;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].kind = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- VERSIONS

function version_used(l: line_t; v: version_t): boolean;
begin
  if memory[l] = v | latest[l] = v then return true; end;
  for w: way_t do
    if !isundefined(bank_data[w].line) then
      if bank_data[w].line = l & bank_data[w].version = v then return true; end;
    end;
  end;
  for e: entry_t do
    if !isundefined(beats[e].line) then
      if beats[e].line = l & beats[e].version = v then return true; end;
    end;
    if !isundefined(writeback_buffer[e].line) then
      if writeback_buffer[e].line = l & writeback_buffer[e].version = v then return true; end;
    end;
  end;
  for i: mc_index_t do
    if mc_queue[i].valid & mc_queue[i].write then
      if mc_queue[i].data.line = l & mc_queue[i].data.version = v then return true; end;
    end;
  end;
  for i: fill_index_t do
    if fills[i].valid then
      if fills[i].data.line = l & fills[i].data.version = v then return true; end;
    end;
  end;
  return false;
end;

function new_version(l: line_t): version_t;
begin
  for v: version_t do
    if !version_used(l, v) then
      return v;
    end;
  end;
  error "model bound: no free version number";
end;

-- QUEUES

function db_room(): boolean;
begin
  return !db_queue[DB_DEPTH-1].valid;
end;

procedure db_push(c: db_rec_t);
var placed: boolean;
begin
  placed := false;
  for i: db_index_t do
    if !placed & !db_queue[i].valid then
      db_queue[i] := c;
      db_queue[i].valid := true;
      placed := true;
    end;
  end;
  assert placed "data-bank command FIFO overflow";
end;

procedure db_pop();
begin
  for i: db_index_t do
    if i < DB_DEPTH-1 then
      db_queue[i] := db_queue[i+1];
    end;
  end;
  undefine db_queue[DB_DEPTH-1];
  db_queue[DB_DEPTH-1].valid := false;
end;

function mc_room(): boolean;
begin
  return !mc_queue[MC_DEPTH-1].valid;
end;

procedure mc_push(m: mc_rec_t);
var placed: boolean;
begin
  placed := false;
  for i: mc_index_t do
    if !placed & !mc_queue[i].valid then
      mc_queue[i] := m;
      mc_queue[i].valid := true;
      placed := true;
    end;
  end;
  assert placed "controller queue overflow";
end;

procedure mc_remove(k: mc_index_t);
begin
  for i: mc_index_t do
    if i >= k & i < MC_DEPTH-1 then
      mc_queue[i] := mc_queue[i+1];
    end;
  end;
  undefine mc_queue[MC_DEPTH-1];
  mc_queue[MC_DEPTH-1].valid := false;
end;

function fill_idle(): boolean;
begin
  for i: mc_index_t do
    if mc_queue[i].valid & !mc_queue[i].write then return false; end;
  end;
  for i: fill_index_t do
    if fills[i].valid then return false; end;
  end;
  return true;
end;

function discard_queued(): boolean;
begin
  for i: db_index_t do
    if db_queue[i].valid & db_queue[i].command = DISCARD then return true; end;
  end;
  return false;
end;

-- ENTRY RELEASE

procedure release_entry(e: entry_t);
begin
  for r: requester_t do
    if requesters[r].phase = WAIT_FILL & requesters[r].entry = e then
      error "entry freed while its requester still waits for the fill";
    end;
  end;
  clear_entry(e);
end;

procedure try_release(e: entry_t);
begin
  if entries[e].fill = WRITTEN
     & (entries[e].victim = NONE | entries[e].victim = ISSUED)
     & (entries[e].command_done | !FREE_AFTER_COMMAND) then
    release_entry(e);
  end;
end;

procedure finish_requester(r: requester_t);
begin
  undefine requesters[r];
  requesters[r].phase := IDLE;
end;

procedure send_retry(r: requester_t; c: retry_cause_t);
begin
  assert !retry.valid "second retry in one set";
  undefine retry;
  retry.valid := true;
  retry.requester := r;
  retry.cause := c;
  requesters[r].phase := RETRY;
end;

function retry_cleared(): boolean;
begin
  switch retry.cause
    case WAIT_ENTRY:
      return !entry_matches(retry.entry, requesters[retry.requester].line);
    case WAIT_FREE:
      return free_entries() > 0;
    case WAIT_WAY:
      return exists w: way_t do tags[w].state != PENDING end;
  end;
end;

-- Allocation at C5: the way turns fill pending, a dirty victim is read out
-- into the entry's write-back buffer by the same entry.
procedure allocate(e: entry_t; w: way_t; l: line_t; k: entry_kind_t);
var c: db_rec_t;
begin
  entries[e].kind := k;
  entries[e].line := l;
  entries[e].way := w;
  entries[e].fill := ISSUE;
  entries[e].command_done := false;
  entries[e].write := false;
  if tags[w].state = DIRTY then
    entries[e].victim := READING;
    entries[e].victim_line := tags[w].line;
    undefine c;
    c.command := VICTIM_READ;
    c.way := w;
    c.tag := e;
    c.line := tags[w].line;
    db_push(c);
  else
    entries[e].victim := NONE;
  end;
  tags[w].state := PENDING;
  tags[w].line := l;
end;

-- TAG LOOKUP

function tag_present(l: line_t): boolean;
begin
  return exists w: way_t do tags[w].state != INVALID & tags[w].line = l end;
end;

function has_victim(): boolean;
begin
  return exists w: way_t do tags[w].state != PENDING end;
end;

-- Invalid ways go first. Among clean and dirty ways the choice is left free,
-- which covers every re-reference value and dead prediction.
function victim_eligible(w: way_t): boolean;
begin
  if exists v: way_t do tags[v].state = INVALID end then
    return tags[w].state = INVALID;
  end;
  return tags[w].state = CLEAN | tags[w].state = DIRTY;
end;

function lookup_allocates(): boolean;
begin
  return op.match = NO_MATCH & !tag_present(op.line) & has_victim() & free_entries() > 0;
end;

function quiet(): boolean;
begin
  return !draining & op.kind = NO_OP & !retry.valid
       & (forall r: requester_t do requesters[r].phase = IDLE end)
       & (forall e: entry_t do entries[e].kind = FREE end)
       & (forall i: mc_index_t do !mc_queue[i].valid end)
       & (forall i: fill_index_t do !fills[i].valid end)
       & (forall i: db_index_t do !db_queue[i].valid end);
end;

startstate "power-up"
begin
  for w: way_t do
    undefine tags[w];
    tags[w].state := INVALID;
    undefine bank_data[w];
  end;
  for e: entry_t do
    clear_entry(e);
    undefine beats[e];
    undefine writeback_buffer[e];
  end;
  for r: requester_t do
    undefine requesters[r];
    requesters[r].phase := IDLE;
  end;
  undefine op;
  op.kind := NO_OP;
  undefine retry;
  retry.valid := false;
  for i: mc_index_t do
    undefine mc_queue[i];
    mc_queue[i].valid := false;
  end;
  for i: fill_index_t do
    undefine fills[i];
    fills[i].valid := false;
  end;
  for i: db_index_t do
    undefine db_queue[i];
    db_queue[i].valid := false;
  end;
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
  end;
  draining := false;
  resets_left := RESETS;
end;

-- FABRIC

ruleset r: requester_t; l: line_t; write: boolean do
  rule "fabric request"
    requesters[r].phase = IDLE & !draining
  ==>
  begin
    requesters[r].phase := INGRESS;
    requesters[r].line := l;
    requesters[r].write := write;
  end;
end;

-- C1: ADMISSION AND MISS-QUEUE MATCH

-- One set, so the same-set interlock admits one operation at a time.
ruleset r: requester_t do
  rule "demand C1"
    op.kind = NO_OP & !retry.valid & requesters[r].phase = INGRESS
  ==>
  begin
    op.kind := DEMAND_OP;
    op.requester := r;
    op.line := requesters[r].line;
    register_match(op.line);
    requesters[r].phase := LOOKUP;
  end;
end;

rule "retry C1"
  op.kind = NO_OP & retry.valid & retry_cleared()
==>
begin
  op.kind := DEMAND_OP;
  op.requester := retry.requester;
  op.line := requesters[retry.requester].line;
  register_match(op.line);
  requesters[retry.requester].phase := LOOKUP;
  undefine retry;
  retry.valid := false;
end;

ruleset l: line_t do
  rule "prefetch probe C1"
    op.kind = NO_OP & !retry.valid & !draining
  ==>
  begin
    op.kind := PROBE_OP;
    op.line := l;
    register_match(l);
  end;
end;

ruleset e: entry_t do
  rule "fill completion C1"
    op.kind = NO_OP & entries[e].fill = ARRIVED
    & (!retry.valid | RETRY_ADMITS_COMPLETION)
  ==>
  begin
    op.kind := COMPLETION_OP;
    op.entry := e;
  end;
end;

-- C5 AND W: DEMAND

rule "demand C5"
  op.kind = DEMAND_OP & db_room() & !lookup_allocates()
==>
var
  r: requester_t;
  l: line_t;
  e: entry_t;
  hit: boolean;
  c: db_rec_t;
begin
  r := op.requester;
  l := op.line;
  if op.match = PREFETCH_PENDING
     & (!MERGE_CHECKS_FILL | entries[op.entry].fill = ISSUE | entries[op.entry].fill = WAIT) then
    e := op.entry;
    entries[e].kind := DEMAND;
    entries[e].requester := r;
    entries[e].write := requesters[r].write;
    requesters[r].phase := WAIT_FILL;
    requesters[r].entry := e;
  elsif op.match != NO_MATCH then
    send_retry(r, WAIT_ENTRY);
    retry.entry := op.entry;
  else
    hit := false;
    for w: way_t do
      if tags[w].state != INVALID & tags[w].line = l then
        assert tags[w].state != PENDING "fill-pending way without a miss-queue match";
        undefine c;
        c.way := w;
        c.line := l;
        c.requester := r;
        if requesters[r].write then
          c.command := WRITE_HIT;
          tags[w].state := DIRTY;
        else
          c.command := READ_HIT;
        end;
        db_push(c);
        requesters[r].phase := WAIT_COMMAND;
        hit := true;
      end;
    end;
    if !hit then
      if !has_victim() then
        send_retry(r, WAIT_WAY);
      else
        send_retry(r, WAIT_FREE);
      end;
    end;
  end;
  undefine op;
  op.kind := NO_OP;
end;

ruleset w: way_t; e: entry_t do
  rule "demand C5 miss"
    op.kind = DEMAND_OP & db_room() & lookup_allocates()
    & victim_eligible(w) & entries[e].kind = FREE
  ==>
  var r: requester_t;
  begin
    r := op.requester;
    allocate(e, w, op.line, DEMAND);
    entries[e].requester := r;
    entries[e].write := requesters[r].write;
    requesters[r].phase := WAIT_FILL;
    requesters[r].entry := e;
    undefine op;
    op.kind := NO_OP;
  end;
end;

-- C5 AND W: PREFETCH PROBE

-- A probe may always drop: the prefetch limit, the bank cap and a live
-- (not dead) victim are not modelled apart.
rule "probe C5 drop"
  op.kind = PROBE_OP
==>
begin
  undefine op;
  op.kind := NO_OP;
end;

ruleset w: way_t; e: entry_t do
  rule "probe C5 allocate"
    op.kind = PROBE_OP & db_room() & lookup_allocates()
    & victim_eligible(w) & entries[e].kind = FREE
  ==>
  begin
    allocate(e, w, op.line, PREFETCH);
    undefine op;
    op.kind := NO_OP;
  end;
end;

-- W: FILL COMPLETION

rule "fill completion W"
  op.kind = COMPLETION_OP
==>
var
  e: entry_t;
  w: way_t;
begin
  e := op.entry;
  w := entries[e].way;
  assert tags[w].state = PENDING & tags[w].line = entries[e].line
    "fill completion finds its way not pending for its line";
  if entries[e].kind = DEMAND & entries[e].write then
    tags[w].state := DIRTY;
  else
    tags[w].state := CLEAN;
  end;
  entries[e].fill := WRITTEN;
  undefine op;
  op.kind := NO_OP;
  try_release(e);
end;

-- MEMORY REQUESTS

ruleset e: entry_t do
  rule "request read"
    (entries[e].kind = DEMAND | entries[e].kind = PREFETCH)
    & entries[e].fill = ISSUE & mc_room()
  ==>
  var m: mc_rec_t;
  begin
    undefine m;
    m.write := false;
    m.tag := e;
    m.data.line := entries[e].line;
    mc_push(m);
    entries[e].fill := WAIT;
  end;

  -- The controller copies the write-back buffer when it accepts the request,
  -- so the buffer is free for the entry's next victim.
  rule "request write-back"
    (entries[e].victim = HELD | (entries[e].victim = READING & !WRITEBACK_AFTER_VICTIM_READ))
    & mc_room()
  ==>
  var m: mc_rec_t;
  begin
    assert !isundefined(writeback_buffer[e].line) "write-back buffer is empty";
    assert writeback_buffer[e].line = entries[e].victim_line "write-back buffer holds another line";
    undefine m;
    m.write := true;
    m.tag := e;
    m.data := writeback_buffer[e];
    mc_push(m);
    undefine writeback_buffer[e];
    entries[e].victim := ISSUED;
    try_release(e);
  end;

  rule "other set takes entry"
    entries[e].kind = FREE & !draining
  ==>
  begin
    entries[e].kind := FOREIGN;
  end;

  rule "other set frees entry"
    entries[e].kind = FOREIGN
  ==>
  begin
    release_entry(e);
  end;
end;

-- MEMORY CONTROLLER

ruleset i: mc_index_t do
  rule "controller serves write"
    mc_queue[i].valid & mc_queue[i].write
    & !(exists j: mc_index_t do j < i & mc_queue[j].valid & mc_queue[j].data.line = mc_queue[i].data.line end)
  ==>
  begin
    memory[mc_queue[i].data.line] := mc_queue[i].data.version;
    mc_remove(i);
  end;
end;

ruleset i: mc_index_t do
  rule "controller serves read"
    mc_queue[i].valid & !mc_queue[i].write
    & !(exists j: mc_index_t do j < i & mc_queue[j].valid & mc_queue[j].data.line = mc_queue[i].data.line end)
    & (exists f: fill_index_t do !fills[f].valid end)
  ==>
  var placed: boolean;
  begin
    placed := false;
    for f: fill_index_t do
      if !placed & !fills[f].valid then
        fills[f].valid := true;
        fills[f].tag := mc_queue[i].tag;
        fills[f].data.line := mc_queue[i].data.line;
        fills[f].data.version := memory[mc_queue[i].data.line];
        placed := true;
      end;
    end;
    mc_remove(i);
  end;
end;

-- FILL ACCEPTANCE

-- The beat goes to the data banks with the handshake. They hold one beat
-- per tag, and a newer beat replaces an older one.
ruleset i: fill_index_t do
  rule "fill accepted"
    fills[i].valid & db_room()
  ==>
  var
    e: entry_t;
    c: db_rec_t;
  begin
    e := fills[i].tag;
    beats[e] := fills[i].data;
    undefine c;
    c.tag := e;
    if draining then
      c.command := DISCARD;
    else
      if !((entries[e].kind = DEMAND | entries[e].kind = PREFETCH) & entries[e].fill = WAIT) then
        error "fill for an entry that waits for none";
      end;
      entries[e].fill := ARRIVED;
      c.way := entries[e].way;
      c.line := entries[e].line;
      if entries[e].kind = DEMAND then
        c.requester := entries[e].requester;
        requesters[entries[e].requester].phase := WAIT_COMMAND;
        undefine requesters[entries[e].requester].entry;
      end;
      if entries[e].kind = PREFETCH then
        c.command := FILL_PREFETCH;
      elsif entries[e].write then
        c.command := FILL_WRITE;
      else
        c.command := FILL_READ;
      end;
    end;
    db_push(c);
    undefine fills[i];
    fills[i].valid := false;
  end;
end;

-- DATA BANKS

procedure fill_command_done(e: entry_t);
begin
  if FREE_AFTER_COMMAND then
    entries[e].command_done := true;
    try_release(e);
  end;
end;

procedure answer(r: requester_t);
begin
  assert requesters[r].phase = WAIT_COMMAND "answer to a requester that waits for none";
  finish_requester(r);
end;

rule "data banks accept command"
  db_queue[0].valid
==>
var
  c: db_rec_t;
  v: version_t;
begin
  c := db_queue[0];
  db_pop();
  switch c.command
  case READ_HIT, WRITE_HIT:
    assert !isundefined(bank_data[c.way].line) "hit on a way with no data";
    assert bank_data[c.way].line = c.line "hit reads another line";
    assert bank_data[c.way].version = latest[c.line] "hit returns or merges into stale data";
    if c.command = WRITE_HIT then
      v := new_version(c.line);
      latest[c.line] := v;
      bank_data[c.way].version := v;
    end;
    answer(c.requester);
  case FILL_READ, FILL_WRITE, FILL_PREFETCH:
    assert !isundefined(beats[c.tag].line) "fill command finds no beat";
    assert beats[c.tag].line = c.line "fill beat belongs to another line";
    bank_data[c.way] := beats[c.tag];
    undefine beats[c.tag];
    if c.command != FILL_PREFETCH then
      assert bank_data[c.way].version = latest[c.line] "fill returns or merges into stale data";
      if c.command = FILL_WRITE then
        v := new_version(c.line);
        latest[c.line] := v;
        bank_data[c.way].version := v;
      end;
      answer(c.requester);
    end;
    fill_command_done(c.tag);
  case VICTIM_READ:
    assert !isundefined(bank_data[c.way].line) "victim read of a way with no data";
    assert bank_data[c.way].line = c.line "victim read finds another line";
    writeback_buffer[c.tag] := bank_data[c.way];
    if entries[c.tag].victim = READING then
      entries[c.tag].victim := HELD;
    end;
  case DISCARD:
    undefine beats[c.tag];
  end;
end;

-- RESET OF CLK

-- Tags, miss queue, pipeline, retry slot and command FIFO restart. The data
-- banks and the controller keep running, so beats, write-back buffers,
-- queued requests and fills in flight stay. Dirty lines are lost, and the
-- current data of a line becomes what memory holds once the writes already
-- queued at the controller are done.
rule "clk reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w: way_t do
    undefine tags[w];
    tags[w].state := INVALID;
    undefine bank_data[w];
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  for r: requester_t do
    undefine requesters[r];
    requesters[r].phase := IDLE;
  end;
  undefine op;
  op.kind := NO_OP;
  undefine retry;
  retry.valid := false;
  for i: db_index_t do
    undefine db_queue[i];
    db_queue[i].valid := false;
  end;
  for l: line_t do
    latest[l] := memory[l];
  end;
  for i: mc_index_t do
    if mc_queue[i].valid & mc_queue[i].write then
      latest[mc_queue[i].data.line] := mc_queue[i].data.version;
    end;
  end;
  draining := true;
end;

rule "stale-fill drain ends"
  draining & fill_idle() & (!DRAIN_WAITS_DISCARD | !discard_queued())
==>
begin
  draining := false;
end;

-- PROPERTIES

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].state != INVALID & tags[w].state != INVALID) -> tags[v].line != tags[w].line
  end end;

invariant "one entry per line"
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

invariant "entry has its pending way"
  forall e: entry_t do
    ((entries[e].kind = DEMAND | entries[e].kind = PREFETCH) & entries[e].fill != WRITTEN) ->
      (tags[entries[e].way].state = PENDING & tags[entries[e].way].line = entries[e].line)
  end;

liveness "every request can finish"
  quiet();
