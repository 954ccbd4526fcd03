-- carmine-btb message model

const
  ENTRIES: 2;
  UPDATES: 3;
  REQUESTS: 2;
  INBOX: 3;

  -- set to false to let an update merge into an entry whose write is offered
  WRITE_CYCLE_RULE: true;

type
  pc_t: 0..1;
  entry_t: 0..ENTRIES-1;
  way_t: 0..1;
  hyst_t: 0..3;
  bit_t: 0..1;
  update_count_t: 0..UPDATES;
  request_count_t: 0..REQUESTS;
  inbox_count_t: 0..INBOX;

  view_t: record
    valid: boolean;
    hyst: hyst_t;
    target: bit_t;
  end;

  slot_t: record
    valid: boolean;
    pc: pc_t;
    hyst: hyst_t;
    target: bit_t;
  end;

  row_t: array [way_t] of slot_t;
  map_t: array [hyst_t] of hyst_t;

  entry_state_t: enum { FREE, WAITING, READ_OFFERED, READING, HOLDING, WRITE_OFFERED };

  entry_rec_t: record
    state: entry_state_t;
    pc: pc_t;
    kill: boolean;
    fresh: boolean;
    map: map_t;
    target: bit_t;
    copy: row_t;
  end;

  update_t: record
    valid: boolean;
    pc: pc_t;
    far: boolean;
    taken: boolean;
    target: bit_t;
  end;

  reply_kind_t: enum { READ_GRANT, READ_REFUSE, ROW_RETURN, WRITE_GRANT, WRITE_REFUSE };

  reply_t: record
    kind: reply_kind_t;
    entry: entry_t;
    row: row_t;
  end;

  offer_t: record
    valid: boolean;
    entry: entry_t;
    row: row_t;
  end;

var
  -- fetch unit
  requests_sent: request_count_t;
  responses_seen: request_count_t;

  -- conflict unit
  queued: request_count_t;
  lane_reads: request_count_t;
  lane_returns: request_count_t;
  responses: request_count_t;
  response_seq: request_count_t;

  -- branch unit and input register
  updates_sent: update_count_t;
  input: update_t;

  -- write buffer
  buffer: array [entry_t] of entry_rec_t;
  pointer: entry_t;
  inbox: array [0..INBOX-1] of reply_t;
  inbox_count: inbox_count_t;

  -- bank
  row: row_t;
  read_offer: offer_t;
  write_offer: offer_t;

  -- accepted updates applied one by one in acceptance order
  reference: array [pc_t] of view_t;

-- hysteresis step
function step(h: hyst_t; taken: boolean): hyst_t;
begin
  if taken then
    if h = 3 then return 3; else return h + 1; end;
  else
    if h = 0 then return 0; else return h - 1; end;
  end;
end;

-- clear a way
procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

-- free an entry
procedure free_entry(var e: entry_rec_t);
begin
  undefine e;
  e.state := FREE;
end;

-- apply one update to the reference
procedure apply_reference(u: update_t);
var h: hyst_t;
begin
  if u.far then
    undefine reference[u.pc];
    reference[u.pc].valid := false;
  else
    if reference[u.pc].valid then h := reference[u.pc].hyst; else h := 1; end;
    reference[u.pc].valid := true;
    reference[u.pc].hyst := step(h, u.taken);
    reference[u.pc].target := u.target;
  end;
end;

-- merge one update into an entry
procedure merge(var e: entry_rec_t; u: update_t);
begin
  if u.far then
    e.kill := true;
    e.fresh := true;
    for h: hyst_t do e.map[h] := h; end;
    undefine e.target;
  else
    if e.kill then e.fresh := true; end;
    e.kill := false;
    e.target := u.target;
    for h: hyst_t do e.map[h] := step(e.map[h], u.taken); end;
  end;
end;

-- build the written row from the row as read and the entry
function build_row(e: entry_rec_t): row_t;
var r: row_t; h: hyst_t; found: boolean; w: way_t;
begin
  r := e.copy;
  found := false;
  for i: way_t do
    if r[i].valid & !found then
      if r[i].pc = e.pc then found := true; w := i; end;
    end;
  end;
  if e.kill then
    if found then clear_slot(r[w]); end;
    return r;
  end;
  if found & !e.fresh then h := r[w].hyst; else h := 1; end;
  if !found then
    if !r[0].valid then w := 0;
    elsif !r[1].valid then w := 1;
    elsif r[1].hyst < r[0].hyst then w := 1;
    else w := 0;
    end;
  end;
  r[w].valid := true;
  r[w].pc := e.pc;
  r[w].hyst := e.map[h];
  r[w].target := e.target;
  return r;
end;

-- post a reply to the buffer
procedure post(kind: reply_kind_t; entry: entry_t; r: row_t);
begin
  assert inbox_count < INBOX "buffer inbox overflow";
  undefine inbox[inbox_count];
  inbox[inbox_count].kind := kind;
  inbox[inbox_count].entry := entry;
  if kind = ROW_RETURN then inbox[inbox_count].row := r; end;
  inbox_count := inbox_count + 1;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_t do if buffer[i].state = FREE then n := n + 1; end; end;
  return n;
end;

function busy(): boolean;
begin
  return exists i: entry_t do
    buffer[i].state = READ_OFFERED | buffer[i].state = READING
    | buffer[i].state = HOLDING | buffer[i].state = WRITE_OFFERED
  end;
end;

function finished(): boolean;
begin
  return requests_sent = REQUESTS & responses_seen = REQUESTS
    & updates_sent = UPDATES & !input.valid & inbox_count = 0
    & (forall i: entry_t do buffer[i].state = FREE end);
end;

-- fetch unit sends a lookup request
rule "fetch sends request"
  requests_sent < REQUESTS & queued < 2
==>
begin
  requests_sent := requests_sent + 1;
  queued := queued + 1;
end;

-- conflict unit issues the head to the bank
rule "conflict unit issues"
  queued > 0 & lane_reads = 0
==>
begin
  queued := queued - 1;
  lane_reads := 1;
end;

-- bank serves a lane ahead of any offer
rule "bank serves lane"
  lane_reads > 0
==>
begin
  lane_reads := 0;
  lane_returns := lane_returns + 1;
end;

-- bank refuses offers in a lane cycle
rule "bank refuses read in lane cycle"
  lane_reads > 0 & read_offer.valid
==>
begin
  post(READ_REFUSE, read_offer.entry, row);
  undefine read_offer;
  read_offer.valid := false;
end;

rule "bank refuses write in lane cycle"
  lane_reads > 0 & write_offer.valid
==>
begin
  post(WRITE_REFUSE, write_offer.entry, row);
  undefine write_offer;
  write_offer.valid := false;
end;

-- conflict unit answers in request order
rule "conflict unit responds"
  lane_returns > 0
==>
begin
  lane_returns := lane_returns - 1;
  responses := responses + 1;
end;

rule "fetch takes response"
  responses > 0
==>
begin
  if responses_seen >= requests_sent then error "response without request"; end;
  if response_seq != responses_seen then error "response out of order"; end;
  responses := responses - 1;
  response_seq := response_seq + 1;
  responses_seen := responses_seen + 1;
end;

-- branch unit sends an update while train_ready is high
ruleset pc: pc_t; far: boolean; taken: boolean; target: bit_t do
  rule "branch unit sends update"
    updates_sent < UPDATES & !input.valid & free_entries() > 0
    & (far -> (!taken & target = 0))
  ==>
  begin
    updates_sent := updates_sent + 1;
    input.valid := true;
    input.pc := pc;
    input.far := far;
    input.taken := taken;
    if far then undefine input.target; else input.target := target; end;
    apply_reference(input);
  end;
end;

-- buffer takes the update from the input register
rule "buffer takes update"
  input.valid
  & (WRITE_CYCLE_RULE ->
      !(exists i: entry_t do buffer[i].state = WRITE_OFFERED & buffer[i].pc = input.pc end))
==>
var found: boolean; e: entry_t;
begin
  found := false;
  for i: entry_t do
    if buffer[i].state != FREE & !found then
      if buffer[i].pc = input.pc then found := true; e := i; end;
    end;
  end;
  if !found then
    for i: entry_t do
      if buffer[i].state = FREE & !found then found := true; e := i; end;
    end;
    if !found then error "update with no free entry"; end;
    buffer[e].state := WAITING;
    buffer[e].pc := input.pc;
    buffer[e].kill := false;
    buffer[e].fresh := false;
    for h: hyst_t do buffer[e].map[h] := h; end;
  end;
  merge(buffer[e], input);
  undefine input;
  input.valid := false;
end;

-- buffer offers a read, one row-modify-write in flight on the one row
rule "buffer offers read"
  !read_offer.valid & !busy()
  & (exists i: entry_t do buffer[i].state = WAITING end)
==>
var e: entry_t; found: boolean; k: entry_t;
begin
  found := false;
  for n: entry_t do
    k := (pointer + n) % ENTRIES;
    if buffer[k].state = WAITING & !found then found := true; e := k; end;
  end;
  buffer[e].state := READ_OFFERED;
  read_offer.valid := true;
  read_offer.entry := e;
end;

-- bank grants offers in an idle cycle, the write first
rule "bank grants write"
  lane_reads = 0 & write_offer.valid
==>
begin
  row := write_offer.row;
  post(WRITE_GRANT, write_offer.entry, row);
  undefine write_offer;
  write_offer.valid := false;
end;

rule "bank grants read"
  lane_reads = 0 & read_offer.valid & !write_offer.valid
==>
begin
  post(READ_GRANT, read_offer.entry, row);
  post(ROW_RETURN, read_offer.entry, row);
  undefine read_offer;
  read_offer.valid := false;
end;

-- buffer offers the write of its holding entry
ruleset e: entry_t do
  rule "buffer offers write"
    buffer[e].state = HOLDING & !write_offer.valid
  ==>
  begin
    buffer[e].state := WRITE_OFFERED;
    write_offer.valid := true;
    write_offer.entry := e;
    write_offer.row := build_row(buffer[e]);
  end;
end;

-- buffer takes the oldest reply
rule "buffer takes reply"
  inbox_count > 0
==>
var m: reply_t;
begin
  m := inbox[0];
  for i: 0..INBOX-2 do inbox[i] := inbox[i + 1]; end;
  undefine inbox[INBOX - 1];
  inbox_count := inbox_count - 1;

  if m.kind = READ_GRANT then
    if buffer[m.entry].state != READ_OFFERED then error "read grant not expected"; end;
    buffer[m.entry].state := READING;
    pointer := (m.entry + 1) % ENTRIES;
  elsif m.kind = READ_REFUSE then
    if buffer[m.entry].state != READ_OFFERED then error "read refusal not expected"; end;
    buffer[m.entry].state := WAITING;
  elsif m.kind = ROW_RETURN then
    if buffer[m.entry].state != READING then error "row return not expected"; end;
    buffer[m.entry].state := HOLDING;
    buffer[m.entry].copy := m.row;
  elsif m.kind = WRITE_GRANT then
    if buffer[m.entry].state != WRITE_OFFERED then error "write grant not expected"; end;
    free_entry(buffer[m.entry]);
  else
    if buffer[m.entry].state != WRITE_OFFERED then error "write refusal not expected"; end;
    buffer[m.entry].state := HOLDING;
  end;
end;

-- all work done
rule "idle"
  finished()
==>
begin
end;

startstate
begin
  requests_sent := 0;
  responses_seen := 0;
  queued := 0;
  lane_reads := 0;
  lane_returns := 0;
  responses := 0;
  response_seq := 0;
  updates_sent := 0;
  undefine input;
  input.valid := false;
  for i: entry_t do free_entry(buffer[i]); end;
  pointer := 0;
  undefine inbox;
  inbox_count := 0;
  for w: way_t do clear_slot(row[w]); end;
  undefine read_offer;
  read_offer.valid := false;
  undefine write_offer;
  write_offer.valid := false;
  for p: pc_t do
    undefine reference[p];
    reference[p].valid := false;
  end;
end;

-- one entry per PC
invariant "one entry per pc"
  forall i: entry_t do forall j: entry_t do
    (i < j & buffer[i].state != FREE & buffer[j].state != FREE) -> buffer[i].pc != buffer[j].pc
  end end;

-- one way per PC
invariant "one way per pc"
  (row[0].valid & row[1].valid) -> row[0].pc != row[1].pc;

-- one read-modify-write on the row
invariant "one read-modify-write per row"
  forall i: entry_t do forall j: entry_t do
    (i < j & buffer[i].state != FREE & buffer[i].state != WAITING)
    -> (buffer[j].state = FREE | buffer[j].state = WAITING)
  end end;

-- final row equals the updates applied in acceptance order
invariant "row equals accepted updates"
  finished() ->
  forall p: pc_t do
    (reference[p].valid ->
      exists w: way_t do row[w].valid & row[w].pc = p
        & row[w].hyst = reference[p].hyst & row[w].target = reference[p].target end)
    & (!reference[p].valid -> !(exists w: way_t do row[w].valid & row[w].pc = p end))
  end;

-- every buffered entry is written once lookups stop
liveness "buffer drains"
  !input.valid & (forall i: entry_t do buffer[i].state = FREE end);
