-- carmine-btb pipeline model

const
  ENTRIES: 2;
  UPDATES: 3;
  DRAIN_CYCLES: 24;

  -- fault switches, each true in the model as specified
  SNAPSHOT_PER_LANE: true;
  WRITE_CYCLE_RULE: true;
  WALKER_ROW_RULE: true;
  DRAIN_WAITS_FOR_WALKER: true;

type
  -- block b lies in row b, rows 0 and 1 on bank 0 and row 2 on bank 1
  block_t: 0..2;
  data_row_t: 0..1;
  bank_t: 0..1;
  -- pc 0 and 1 in block 0 (slots 0 and 1), pc 2 in block 1
  pc_t: 0..2;
  entry_t: 0..ENTRIES-1;
  rmw_t: 0..ENTRIES;
  way_t: 0..1;
  hyst_t: 0..3;
  bit_t: 0..1;
  budget_t: 0..UPDATES;
  pass_t: 0..1;
  lookup_choice_t: 0..8;
  update_choice_t: 0..9;
  event_t: 0..2;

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

  entry_state_t: enum { FREE, WAITING, READING, HOLDING };

  entry_rec_t: record
    state: entry_state_t;
    pc: pc_t;
    kill: boolean;
    fresh: boolean;
    map: map_t;
    target: bit_t;
    timer: 0..1;
    copy: row_t;
  end;

  buffer_t: array [entry_t] of entry_rec_t;

  request_t: record
    block0: block_t;
    block1: block_t;
    pass: pass_t;
  end;

  hold_t: record
    full: boolean;
    block: block_t;
    snapshot: buffer_t;
  end;

  update_t: record
    valid: boolean;
    pc: pc_t;
    far: boolean;
    taken: boolean;
    target: bit_t;
  end;

  walker_state_t: enum { IDLE, SEEK, WALK_READING, WALK_HOLDING };

  walker_t: record
    state: walker_state_t;
    row: data_row_t;
    timer: 0..1;
    copy: row_t;
    cancelled: boolean;
  end;

  config_t: enum { RUN, DRAIN, SWEEP };

  lane_t: record
    valid: boolean;
    block: block_t;
    held: boolean;
  end;

var
  queue: array [0..1] of request_t;
  queue_count: 0..2;
  hold: hold_t;

  input: update_t;
  updates_left: budget_t;
  buffer: buffer_t;
  pointer: entry_t;
  order: array [0..1] of rmw_t;
  order_count: 0..2;

  rows: array [data_row_t] of row_t;
  walker: walker_t;
  config: config_t;
  seed_change: boolean;

  -- updates accepted up to two cycles ago, applied one by one
  reference: array [pc_t] of view_t;

-- placement
function bank_of_block(b: block_t): bank_t;
begin
  if b = 2 then return 1; else return 0; end;
end;

function row_of_pc(p: pc_t): data_row_t;
begin
  if p = 2 then return 1; else return 0; end;
end;

function bank_of_row(r: data_row_t): bank_t;
begin
  return 0;
end;

-- pc 1 belongs to context 1, the others to context 0, which the walker clears
function walked_context(p: pc_t): boolean;
begin
  return p != 1;
end;

-- hysteresis step
function step(h: hyst_t; taken: boolean): hyst_t;
begin
  if taken then
    if h = 3 then return 3; else return h + 1; end;
  else
    if h = 0 then return 0; else return h - 1; end;
  end;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure free_entry(var e: entry_rec_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_view(var v: view_t);
begin
  undefine v;
  v.valid := false;
end;

-- apply one update to the reference
procedure apply_reference(u: update_t);
var h: hyst_t;
begin
  if u.far then
    clear_view(reference[u.pc]);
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

-- matching way of a pc in a row
function match_way(r: row_t; p: pc_t): 0..2;
begin
  for w: way_t do
    if r[w].valid then
      if r[w].pc = p then return w; end;
    end;
  end;
  return 2;
end;

-- build the written row from the row as read and the entry
function build_row(e: entry_rec_t): row_t;
var r: row_t; h: hyst_t; m: 0..2; w: way_t;
begin
  r := e.copy;
  m := match_way(r, e.pc);
  if e.kill then
    if m != 2 then clear_slot(r[m]); end;
    return r;
  end;
  if m != 2 & !e.fresh then h := r[m].hyst; else h := 1; end;
  if m != 2 then
    w := m;
  elsif !r[0].valid then
    w := 0;
  elsif !r[1].valid then
    w := 1;
  elsif r[1].hyst < r[0].hyst then
    w := 1;
  else
    w := 0;
  end;
  r[w].valid := true;
  r[w].pc := e.pc;
  r[w].hyst := e.map[h];
  r[w].target := e.target;
  return r;
end;

-- what a lookup sees of a pc, from its row and its snapshot
function lookup_view(r: row_t; snapshot: buffer_t; p: pc_t): view_t;
var v: view_t; m: 0..2; h: hyst_t;
begin
  clear_view(v);
  m := match_way(r, p);
  for i: entry_t do
    if snapshot[i].state != FREE then
      if snapshot[i].pc = p then
        if snapshot[i].kill then return v; end;
        if m != 2 & !snapshot[i].fresh then h := r[m].hyst; else h := 1; end;
        v.valid := true;
        v.hyst := snapshot[i].map[h];
        v.target := snapshot[i].target;
        return v;
      end;
    end;
  end;
  if m != 2 then
    v.valid := true;
    v.hyst := r[m].hyst;
    v.target := r[m].target;
  end;
  return v;
end;

function same_view(a: view_t; b: view_t): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.hyst = b.hyst & a.target = b.target;
end;

function free_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_t do if buffer[i].state = FREE then n := n + 1; end; end;
  return n;
end;

function walk_active(): boolean;
begin
  return walker.state != IDLE;
end;

-- row of a read-modify-write in flight
function rmw_row(k: rmw_t): data_row_t;
begin
  if k = ENTRIES then return walker.row; end;
  return row_of_pc(buffer[k].pc);
end;

function row_busy(r: data_row_t): boolean;
begin
  for n: 0..1 do
    if n < order_count then
      if rmw_row(order[n]) = r then return true; end;
    end;
  end;
  return false;
end;

function rmw_holding(k: rmw_t): boolean;
begin
  if k = ENTRIES then return walker.state = WALK_HOLDING; end;
  return buffer[k].state = HOLDING;
end;

procedure pop_order(k: rmw_t);
begin
  if order[0] = k then
    if order_count = 2 then order[0] := order[1]; else undefine order[0]; end;
  else
    assert order_count = 2 & order[1] = k "read-modify-write missing from order";
  end;
  undefine order[1];
  order_count := order_count - 1;
end;

procedure push_order(k: rmw_t);
begin
  assert order_count < 2 "more than two read-modify-writes";
  order[order_count] := k;
  order_count := order_count + 1;
end;

function lookup_ready(): boolean;
begin
  return config = RUN & queue_count < 2;
end;

function train_ready(): boolean;
var waiting: 0..1;
begin
  if input.valid then waiting := 1; else waiting := 0; end;
  return config = RUN & free_count() > waiting & updates_left > 0;
end;

-- one core_clk cycle
procedure cycle(lookup: lookup_choice_t; update: update_choice_t; event: event_t);
  var
    old_buffer: buffer_t;
    old_rows: array [data_row_t] of row_t;
    lanes: array [0..1] of lane_t;
    lane_bank: array [bank_t] of boolean;
    next_hold: hold_t;
    head: request_t;
    head_left: boolean;
    head_waited: boolean;
    head_done: boolean;
    snapshot: buffer_t;
    v: view_t;
    written: rmw_t;
    write_done: boolean;
    write_bank: bank_t;
    new_row: row_t;
    reader: rmw_t;
    read_found: boolean;
    k: entry_t;
    target_entry: entry_t;
    found: boolean;
    u: update_t;
    walk_was_active: boolean;
    drained: boolean;
  begin
    old_buffer := buffer;
    old_rows := rows;
    walk_was_active := walk_active();
    drained := queue_count = 0 & !hold.full & !input.valid
      & (forall i: entry_t do buffer[i].state = FREE end)
      & (DRAIN_WAITS_FOR_WALKER -> (walker.state = IDLE | walker.state = SEEK));

    -- resolve lanes from the holding register and the queue head
    for l: 0..1 do undefine lanes[l]; lanes[l].valid := false; end;
    undefine next_hold;
    next_hold.full := false;
    head_left := false;
    head_waited := false;
    head_done := false;
    if queue_count > 0 then head := queue[0]; else undefine head; end;

    if hold.full then
      lanes[0].valid := true;
      lanes[0].block := hold.block;
      lanes[0].held := true;
      if queue_count > 0 then
        if bank_of_block(head.block0) != bank_of_block(hold.block) then
          lanes[1].valid := true;
          lanes[1].block := head.block0;
          lanes[1].held := false;
          next_hold.full := true;
          next_hold.block := head.block1;
          head_left := true;
        elsif bank_of_block(head.block1) != bank_of_block(hold.block) then
          lanes[1].valid := true;
          lanes[1].block := head.block1;
          lanes[1].held := false;
          next_hold.full := true;
          next_hold.block := head.block0;
          head_left := true;
        else
          head_waited := true;
        end;
      end;
    elsif queue_count > 0 then
      head_left := true;
      lanes[0].valid := true;
      lanes[0].block := head.block0;
      lanes[0].held := false;
      if bank_of_block(head.block0) != bank_of_block(head.block1) then
        lanes[1].valid := true;
        lanes[1].block := head.block1;
        lanes[1].held := false;
        head_done := true;
      elsif head.block0 = head.block1 then
        head_done := true;
      else
        next_hold.full := true;
        next_hold.block := head.block1;
      end;
    end;

    -- take the snapshot for a held block when its request leaves the queue
    if next_hold.full & !SNAPSHOT_PER_LANE then
      next_hold.snapshot := old_buffer;
    end;

    -- check latency and response order
    if head_left then
      assert head.pass = 1 "request issued later than the latency rule";
    end;
    if hold.full & head_done then
      error "two responses in one cycle";
    end;

    -- check what each lane sees against the accepted updates
    for b: bank_t do lane_bank[b] := false; end;
    for l: 0..1 do
      if lanes[l].valid then
        lane_bank[bank_of_block(lanes[l].block)] := true;
        if lanes[l].held & !SNAPSHOT_PER_LANE then
          snapshot := hold.snapshot;
        else
          snapshot := old_buffer;
        end;
        for p: pc_t do
          if row_of_pc(p) = lanes[l].block & !(walk_was_active & walked_context(p)) then
            v := lookup_view(old_rows[row_of_pc(p)], snapshot, p);
            if !same_view(v, reference[p]) then
              error "lookup does not see the accepted updates exactly once";
            end;
          end;
        end;
      end;
    end;

    -- offer the write of the oldest holding read-modify-write
    write_done := false;
    undefine written;
    undefine write_bank;
    for n: 0..1 do
      if n < order_count & !write_done then
        if rmw_holding(order[n]) then
          if !lane_bank[bank_of_row(rmw_row(order[n]))] then
            write_done := true;
            written := order[n];
            write_bank := bank_of_row(rmw_row(order[n]));
          end;
        end;
      end;
    end;

    -- offer one read, the walker ahead of the buffer
    read_found := false;
    undefine reader;
    if order_count < 2 then
      if walker.state = SEEK & config = RUN then
        if !WALKER_ROW_RULE | !row_busy(walker.row) then
          read_found := true;
          reader := ENTRIES;
        end;
      end;
      if !read_found then
        for n: entry_t do
          k := (pointer + n) % ENTRIES;
          if !read_found & buffer[k].state = WAITING then
            if !row_busy(row_of_pc(buffer[k].pc)) then
              read_found := true;
              reader := k;
            end;
          end;
        end;
      end;
    end;
    if read_found then
      if lane_bank[bank_of_row(rmw_row(reader))] then
        read_found := false;
      elsif write_done then
        if write_bank = bank_of_row(rmw_row(reader)) then read_found := false; end;
      end;
    end;

    -- advance reads in flight
    for i: entry_t do
      if buffer[i].state = READING then
        if buffer[i].timer = 1 then buffer[i].timer := 0;
        else buffer[i].state := HOLDING; undefine buffer[i].timer;
        end;
      end;
    end;
    if walker.state = WALK_READING then
      if walker.timer = 1 then walker.timer := 0;
      else walker.state := WALK_HOLDING; undefine walker.timer;
      end;
    end;

    -- grant the read
    if read_found then
      push_order(reader);
      if reader = ENTRIES then
        walker.state := WALK_READING;
        walker.timer := 1;
        walker.copy := old_rows[walker.row];
      else
        buffer[reader].state := READING;
        buffer[reader].timer := 1;
        buffer[reader].copy := old_rows[row_of_pc(buffer[reader].pc)];
        pointer := (reader + 1) % ENTRIES;
      end;
    end;

    -- take the update from the input register, merging before the write frees its entry
    if input.valid then
      if walk_was_active & walked_context(input.pc) then
        -- the walker drops its context's updates
      else
        found := false;
        undefine target_entry;
        for i: entry_t do
          if !found & old_buffer[i].state != FREE then
            if old_buffer[i].pc = input.pc then
              if !(WRITE_CYCLE_RULE & write_done & written = i) then
                found := true;
                target_entry := i;
              end;
            end;
          end;
        end;
        if !found then
          for i: entry_t do
            if !found & old_buffer[i].state = FREE then
              found := true;
              target_entry := i;
              buffer[i].state := WAITING;
              buffer[i].pc := input.pc;
              buffer[i].kill := false;
              buffer[i].fresh := false;
              for h: hyst_t do buffer[i].map[h] := h; end;
            end;
          end;
          if !found then error "update with no free entry"; end;
        end;
        merge(buffer[target_entry], input);
        apply_reference(input);
      end;
    end;

    -- write the row and free the entry
    if write_done then
      pop_order(written);
      if written = ENTRIES then
        new_row := walker.copy;
        for w: way_t do
          if new_row[w].valid then
            if walked_context(new_row[w].pc) then clear_slot(new_row[w]); end;
          end;
        end;
        rows[walker.row] := new_row;
        if walker.row = 1 | walker.cancelled then
          undefine walker;
          walker.state := IDLE;
          for r: data_row_t do for w: way_t do
            if rows[r][w].valid then
              if walked_context(rows[r][w].pc) then error "walked context left in a row"; end;
            end;
          end; end;
          for i: entry_t do
            if buffer[i].state != FREE then
              if walked_context(buffer[i].pc) then error "walked context left in the buffer"; end;
            end;
          end;
        else
          walker.row := walker.row + 1;
          walker.state := SEEK;
          undefine walker.copy;
        end;
      else
        rows[row_of_pc(old_buffer[written].pc)] := build_row(old_buffer[written]);
        free_entry(buffer[written]);
      end;
    end;

    -- move the queue and the holding register
    if head_left then
      queue[0] := queue[1];
      undefine queue[1];
      queue_count := queue_count - 1;
      if queue_count = 0 then undefine queue[0]; end;
    end;
    for n: 0..1 do
      if n < queue_count & !head_waited then
        if queue[n].pass = 1 then error "request waited longer than the latency rule"; end;
        queue[n].pass := 1;
      end;
    end;
    hold := next_hold;

    -- accept a request
    if lookup != 0 then
      queue[queue_count].block0 := (lookup - 1) / 3;
      queue[queue_count].block1 := (lookup - 1) % 3;
      if head_waited then queue[queue_count].pass := 0; else queue[queue_count].pass := 1; end;
      queue_count := queue_count + 1;
    end;

    -- accept an update
    undefine input;
    input.valid := false;
    if update != 0 then
      updates_left := updates_left - 1;
      input.valid := true;
      input.pc := (update - 1) / 3;
      input.far := (update - 1) % 3 = 0;
      input.taken := (update - 1) % 3 = 1;
      if !input.far then
        if input.taken then input.target := 0; else input.target := 1; end;
      end;
    end;

    -- start a walk, dropping the context's buffered updates
    if event = 1 then
      walker.state := SEEK;
      walker.row := 0;
      walker.cancelled := false;
      for i: entry_t do
        if buffer[i].state != FREE then
          if walked_context(buffer[i].pc) then
            if buffer[i].state = READING | buffer[i].state = HOLDING then pop_order(i); end;
            free_entry(buffer[i]);
          end;
        end;
      end;
      for p: pc_t do
        if walked_context(p) then clear_view(reference[p]); end;
      end;
    end;

    -- apply a captured configuration once drained, a seed change sweeping the banks
    if config = SWEEP then
      config := RUN;
    elsif config = DRAIN then
      if drained then
        if seed_change then
          config := SWEEP;
          for r: data_row_t do for w: way_t do clear_slot(rows[r][w]); end; end;
          for p: pc_t do clear_view(reference[p]); end;
          if walker.state = SEEK then
            undefine walker;
            walker.state := IDLE;
          elsif walker.state != IDLE then
            walker.cancelled := true;
          end;
        else
          config := RUN;
        end;
        seed_change := false;
      end;
    end;
    if event = 2 then
      config := DRAIN;
      seed_change := true;
    end;
  end;

-- inputs, events being none, a walk start, or a capture that changes a seed
ruleset lookup: lookup_choice_t; update: update_choice_t; event: event_t do
  rule "cycle"
    (lookup != 0 -> lookup_ready())
    & (update != 0 -> train_ready())
    & (event = 1 -> (config = RUN & !walk_active()))
    & (event = 2 -> config = RUN)
  ==>
  begin
    cycle(lookup, update, event);
  end;
end;

-- run idle cycles from this state, check that everything drains, then restore it
rule "idle inputs drain the pipeline"
  true
==>
var
  saved_queue: array [0..1] of request_t;
  saved_queue_count: 0..2;
  saved_hold: hold_t;
  saved_input: update_t;
  saved_updates_left: budget_t;
  saved_buffer: buffer_t;
  saved_pointer: entry_t;
  saved_order: array [0..1] of rmw_t;
  saved_order_count: 0..2;
  saved_rows: array [data_row_t] of row_t;
  saved_walker: walker_t;
  saved_config: config_t;
  saved_seed_change: boolean;
  saved_reference: array [pc_t] of view_t;
begin
  saved_queue := queue;
  saved_queue_count := queue_count;
  saved_hold := hold;
  saved_input := input;
  saved_updates_left := updates_left;
  saved_buffer := buffer;
  saved_pointer := pointer;
  saved_order := order;
  saved_order_count := order_count;
  saved_rows := rows;
  saved_walker := walker;
  saved_config := config;
  saved_seed_change := seed_change;
  saved_reference := reference;

  for n: 1..DRAIN_CYCLES do cycle(0, 0, 0); end;
  if !(queue_count = 0 & !hold.full & !input.valid & walker.state = IDLE & config = RUN
       & (forall i: entry_t do buffer[i].state = FREE end)) then
    error "pipeline does not drain with idle inputs";
  end;

  queue := saved_queue;
  queue_count := saved_queue_count;
  hold := saved_hold;
  input := saved_input;
  updates_left := saved_updates_left;
  buffer := saved_buffer;
  pointer := saved_pointer;
  order := saved_order;
  order_count := saved_order_count;
  rows := saved_rows;
  walker := saved_walker;
  config := saved_config;
  seed_change := saved_seed_change;
  reference := saved_reference;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  undefine hold;
  hold.full := false;
  updates_left := UPDATES;
  undefine input;
  input.valid := false;
  for i: entry_t do free_entry(buffer[i]); end;
  pointer := 0;
  undefine order;
  order_count := 0;
  for r: data_row_t do for w: way_t do clear_slot(rows[r][w]); end; end;
  undefine walker;
  walker.state := IDLE;
  config := RUN;
  seed_change := false;
  for p: pc_t do clear_view(reference[p]); end;
end;

-- one entry per pc
invariant "one entry per pc"
  forall i: entry_t do forall j: entry_t do
    (i < j & buffer[i].state != FREE & buffer[j].state != FREE) -> buffer[i].pc != buffer[j].pc
  end end;

-- one read-modify-write per row
invariant "one read-modify-write per row"
  order_count = 2 -> rmw_row(order[0]) != rmw_row(order[1]);

-- every read-modify-write in flight is in the order
invariant "reads in flight are ordered"
  forall i: entry_t do
    (buffer[i].state = READING | buffer[i].state = HOLDING)
    -> exists n: 0..1 do n < order_count & order[n] = i end
  end;
