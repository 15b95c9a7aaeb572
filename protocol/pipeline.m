const
  -- review fixes, each can be turned off to show its counterexample
  FIX_DR1: true;               -- history readiness at register read and at a swap
  FIX_DR2: true;               -- a kill in the select cycle drops the copy
  FIX_DR3: true;               -- kills of the current cycle apply at steering and at a swap
  FIX_DR3_STAGE: true;         -- kills of D2 apply to the op in the write stage
  FIX_DR4: true;               -- a source written by an older slot in the same cycle waits
  FIX_CLEAR_BYPASS: true;      -- a tag in the clear register reads as clear at steering
  FIX_SWAP_CANCEL: true;       -- a kill of the old compared source does not clear a swap
  FIX_STORE_CANCEL: true;      -- lsu_cancel kills only a load's own wakeup
  FIX_WB_SKIP: true;           -- skip the load picker in every cycle a writeback tag waits

  -- only loads of outside tags, and their writeback tags in any cycle
  WRITEBACK_BURST: false;

  TAGS: 2;
  OUTSIDE: TAGS;               -- load result that no modelled op reads
  NO_TAG: TAGS;                -- operand choice meaning no operand
  ALU: 0;                      -- queue 0, port 0, latency 1
  LOAD: 1;                     -- queue 1, port 6, load pipe 0, latency 4
  ALU_READY_ENTRY: 1;          -- queue 0 has wakeup entry 0 and ready entry 1
  LOAD_ENTRIES: 1;             -- queue 1 has wakeup entries only
  MAX_ENTRIES: 2;
  SLOTS: 2;
  WB_PLACES: 5;
  REUSE_GAP: 8;
  SETTLED: 3;

type
  queue_t: 0..1;
  index_t: 0..MAX_ENTRIES-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  bus_tag_t: 0..TAGS;
  choice_t: 0..TAGS;
  age_t: 0..3;
  history_t: 1..3;
  count_t: 0..MAX_ENTRIES;
  place_t: 0..WB_PLACES-1;
  quiet_t: 1..REUSE_GAP-1;

  operand_t: record
    valid: boolean;
    id: tag_t;
  end;

  dst_t: record
    valid: boolean;
    id: bus_tag_t;
  end;

  entry_rec_t: record
    valid: boolean;
    issued: boolean;
    ready: boolean;
    wake_bus: queue_t;         -- defined while ready and not settled
    wake_age: age_t;           -- defined while ready
    compared: operand_t;
    other: operand_t;
    dst: dst_t;
    older: array[index_t] of boolean;
  end;

  write_stage_rec_t: record
    valid: boolean;
    index: index_t;
    entry: entry_rec_t;        -- as it will be written, older row undefined
  end;

  slot_rec_t: record
    valid: boolean;
    written: boolean;          -- steered into the write stage
    queue: queue_t;
    dst: dst_t;
    src1: operand_t;
    src2: operand_t;
  end;

  group_rec_t: record
    valid: boolean;
    slot: array[slot_t] of slot_rec_t;
  end;

  grant_rec_t: record
    valid: boolean;
    index: index_t;
  end;

  check_rec_t: record
    valid: boolean;
    index: index_t;
    killed: boolean;
    wake_bus: queue_t;
    wake_age: age_t;
  end;

  bus_rec_t: record
    valid: boolean;
    tag: bus_tag_t;
    load_own: boolean;
    killed: boolean;           -- age 3 only
  end;

  place_rec_t: record
    valid: boolean;
    tag: bus_tag_t;
  end;

  match_t: record
    found: boolean;
    bus: queue_t;
    age: age_t;
  end;

  phase_t: enum {OFFER_FIRST, OFFER_SECOND, CLOCK};

var
  phase: phase_t;

  -- rename
  credits: array[queue_t] of count_t;
  offer: group_rec_t;

  -- dispatch
  disp_ready: boolean;
  groups: array[0..1] of group_rec_t;
  clearing: array[tag_t] of boolean;  -- clear register, by tag

  -- queues
  entries: array[queue_t] of array[index_t] of entry_rec_t;
  write_stage: array[queue_t] of write_stage_rec_t;
  grant: array[queue_t] of grant_rec_t;
  check: array[queue_t] of check_rec_t;
  credit_pulse: array[queue_t] of boolean;

  -- issue and buses
  alu_out: dst_t;
  lsu_out: record valid: boolean; dst: dst_t; end;
  load_wake: place_rec_t;
  lsu_presented: array[history_t] of boolean;
  alu_kill: boolean;
  history: array[queue_t] of array[history_t] of bus_rec_t;
  wb_buffer: array[place_t] of place_rec_t;
  wb_fresh: boolean;
  wb_skip: boolean;
  scoreboard: array[tag_t] of boolean;

  -- buses of the current cycle, kept only inside the clock rule
  bus_now: array[queue_t] of bus_rec_t;
  kill_now: array[queue_t] of boolean;

  -- load/store unit and tag reuse
  missed: array[tag_t] of boolean;
  quiet: array[tag_t] of quiet_t;

  -- value readable by a check stage, kept beside the design
  available: array[tag_t] of boolean;


-- SIZES AND KINDS

function queue_size(q: queue_t): count_t;
begin
  if q = ALU then
    return ALU_READY_ENTRY + 1;
  endif;
  return LOAD_ENTRIES;
end;

function is_ready_entry(q: queue_t; i: index_t): boolean;
begin
  return q = ALU & i = ALU_READY_ENTRY;
end;

function in_queue(q: queue_t; i: index_t): boolean;
begin
  return i < queue_size(q);
end;

function choice_operand(c: choice_t): operand_t;
var result: operand_t;
begin
  result.valid := c != NO_TAG;
  if c != NO_TAG then
    result.id := c;
  else
    undefine result.id;
  endif;
  return result;
end;

function names(o: operand_t; t: tag_t): boolean;
begin
  return o.valid & o.id = t;
end;

function writes(d: dst_t; t: tag_t): boolean;
begin
  return d.valid & d.id = t;
end;


-- READINESS RULE

-- Oldest live age first, lowest bus first. Age 0 is the bus of this cycle.
-- The kill of this cycle reaches age 2, the recorded kill age 3.
function lookup(t: tag_t; low: age_t; high: age_t; current_kill: boolean): match_t;
var result: match_t; a: age_t;
begin
  result.found := false;
  undefine result.bus;
  undefine result.age;
  a := high;
  while true do
    for b: queue_t do
      if !result.found then
        if a = 0 then
          if bus_now[b].valid & bus_now[b].tag = t then
            result.found := true;
            result.bus := b;
            result.age := a;
          endif;
        elsif history[b][a].valid & history[b][a].tag = t
              & !(a = 2 & current_kill & kill_now[b])
              & !(a = 3 & history[b][3].killed) then
          result.found := true;
          result.bus := b;
          result.age := a;
        endif;
      endif;
    endfor;
    if a = low then
      return result;
    endif;
    a := a - 1;
  endwhile;
end;

function present(o: operand_t; low: age_t; current_kill: boolean): boolean;
var m: match_t;
begin
  if !o.valid then
    return true;
  endif;
  m := lookup(o.id, low, 3, current_kill);
  return scoreboard[o.id] | m.found;
end;

function marked(o: operand_t): boolean;
begin
  return !o.valid | scoreboard[o.id];
end;

function in_clear_register(o: operand_t): boolean;
begin
  return o.valid & clearing[o.id];
end;

-- The scoreboard as it stands once the clear register has been applied.
function marked_after_clears(o: operand_t): boolean;
begin
  return marked(o) & !in_clear_register(o);
end;

-- Entry wake state from a match: ready, bus, and age as seen next cycle.
procedure set_wake(var e: entry_rec_t; o: operand_t; current_kill: boolean);
var m: match_t;
begin
  if !o.valid then
    e.ready := true;
    e.wake_age := SETTLED;
    undefine e.wake_bus;
    return;
  endif;
  m := lookup(o.id, 0, 3, current_kill);
  if m.found & m.age < 2 then
    e.ready := true;
    e.wake_bus := m.bus;
    e.wake_age := m.age + 1;
  elsif m.found | scoreboard[o.id] then
    e.ready := true;
    e.wake_age := SETTLED;
    undefine e.wake_bus;
  else
    e.ready := false;
    undefine e.wake_bus;
    undefine e.wake_age;
  endif;
end;

-- Comparator of a wakeup entry against the buses of this cycle.
function bus_match(o: operand_t): match_t;
var m: match_t;
begin
  m.found := false;
  undefine m.bus;
  undefine m.age;
  if o.valid then
    for b: queue_t do
      if !m.found & bus_now[b].valid & bus_now[b].tag = o.id then
        m.found := true;
        m.bus := b;
        m.age := 0;
      endif;
    endfor;
  endif;
  return m;
end;

-- Ready tracking of one cycle. A match wins over a kill.
procedure track(var e: entry_rec_t; m: match_t; apply_kill: boolean);
begin
  if m.found then
    e.ready := true;
    e.wake_bus := m.bus;
    e.wake_age := 1;
  elsif apply_kill & e.ready & e.wake_age = 2 & kill_now[e.wake_bus] then
    e.ready := false;
    undefine e.wake_bus;
    undefine e.wake_age;
  elsif e.ready & e.wake_age < SETTLED then
    e.wake_age := e.wake_age + 1;
    if e.wake_age = SETTLED then
      undefine e.wake_bus;
    endif;
  endif;
end;

function held(q: queue_t; i: index_t): boolean;
begin
  return write_stage[q].valid & write_stage[q].index = i;
end;


-- TAG LIFE

function producer_in_flight(t: tag_t): boolean;
begin
  for g: 0..1 do
    if groups[g].valid then
      for s: slot_t do
        if groups[g].slot[s].valid & !groups[g].slot[s].written & writes(groups[g].slot[s].dst, t) then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  if offer.valid then
    for s: slot_t do
      if offer.slot[s].valid & writes(offer.slot[s].dst, t) then
        return true;
      endif;
    endfor;
  endif;
  for q: queue_t do
    for i: index_t do
      if entries[q][i].valid & writes(entries[q][i].dst, t) then
        return true;
      endif;
    endfor;
    if write_stage[q].valid & writes(write_stage[q].entry.dst, t) then
      return true;
    endif;
  endfor;
  if lsu_out.valid & writes(lsu_out.dst, t) then
    return true;
  endif;
  if load_wake.valid & load_wake.tag = t then
    return true;
  endif;
  for a: 1..2 do
    if history[LOAD][a].valid & history[LOAD][a].load_own & history[LOAD][a].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function readers(t: tag_t): boolean;
begin
  for g: 0..1 do
    if groups[g].valid then
      for s: slot_t do
        if groups[g].slot[s].valid & !groups[g].slot[s].written
           & (names(groups[g].slot[s].src1, t) | names(groups[g].slot[s].src2, t)) then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  if offer.valid then
    for s: slot_t do
      if offer.slot[s].valid & (names(offer.slot[s].src1, t) | names(offer.slot[s].src2, t)) then
        return true;
      endif;
    endfor;
  endif;
  for q: queue_t do
    for i: index_t do
      if entries[q][i].valid & (names(entries[q][i].compared, t) | names(entries[q][i].other, t)) then
        return true;
      endif;
    endfor;
    if write_stage[q].valid & (names(write_stage[q].entry.compared, t) | names(write_stage[q].entry.other, t)) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Rename gives a tag to a new producer only after the old producer has left
-- with a final value, every reader has left, and eight quiet cycles passed.
function reusable(t: tag_t): boolean;
begin
  return scoreboard[t] & !missed[t] & isundefined(quiet[t]) & !producer_in_flight(t) & !readers(t);
end;

function pending_writeback(t: tag_t): boolean;
begin
  for p: place_t do
    if wb_buffer[p].valid & wb_buffer[p].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;


-- IDLE FIELDS

procedure clear_entry(var e: entry_rec_t);
begin
  e.valid := false;
  undefine e.issued;
  undefine e.ready;
  undefine e.wake_bus;
  undefine e.wake_age;
  undefine e.compared;
  undefine e.other;
  undefine e.dst;
  undefine e.older;
end;

procedure clear_write_stage(var w: write_stage_rec_t);
begin
  w.valid := false;
  undefine w.index;
  clear_entry(w.entry);
end;

procedure clear_slot(var s: slot_rec_t);
begin
  s.valid := false;
  undefine s.written;
  undefine s.queue;
  undefine s.dst;
  undefine s.src1;
  undefine s.src2;
end;

procedure clear_group(var g: group_rec_t);
begin
  g.valid := false;
  for s: slot_t do
    clear_slot(g.slot[s]);
  endfor;
end;

procedure clear_bus(var b: bus_rec_t);
begin
  b.valid := false;
  undefine b.tag;
  undefine b.load_own;
  undefine b.killed;
end;


-- RESET

startstate "reset"
begin
  phase := OFFER_FIRST;
  disp_ready := true;
  clear_group(offer);
  for g: 0..1 do
    clear_group(groups[g]);
  endfor;
  for q: queue_t do
    credits[q] := queue_size(q);
    credit_pulse[q] := false;
    for i: index_t do
      clear_entry(entries[q][i]);
    endfor;
    clear_write_stage(write_stage[q]);
    grant[q].valid := false;
    undefine grant[q].index;
    check[q].valid := false;
    undefine check[q].index;
    undefine check[q].killed;
    undefine check[q].wake_bus;
    undefine check[q].wake_age;
    for a: history_t do
      clear_bus(history[q][a]);
    endfor;
    clear_bus(bus_now[q]);
    undefine kill_now[q];
  endfor;
  alu_out.valid := false;
  undefine alu_out.id;
  lsu_out.valid := false;
  undefine lsu_out.dst;
  load_wake.valid := false;
  undefine load_wake.tag;
  for a: history_t do
    lsu_presented[a] := false;
  endfor;
  alu_kill := false;
  for p: place_t do
    wb_buffer[p].valid := false;
    undefine wb_buffer[p].tag;
  endfor;
  wb_fresh := false;
  wb_skip := false;
  for t: tag_t do
    scoreboard[t] := true;
    clearing[t] := false;
    missed[t] := false;
    undefine quiet[t];
    available[t] := true;
  endfor;
end;


-- RENAME OFFERS A GROUP

-- One slot per step. A new producer takes the lowest reusable tag. A source
-- names a tag whose producer is live, or the destination of an older slot.
-- Sources are kept in one order, since the prediction is free.
function new_tag(taken: bus_tag_t): bus_tag_t;
begin
  for t: tag_t do
    if t != taken & reusable(t) then
      return t;
    endif;
  endfor;
  return NO_TAG;
end;

function first_dst(): bus_tag_t;
begin
  if offer.slot[0].dst.valid then
    return offer.slot[0].dst.id;
  endif;
  return NO_TAG;
end;

function source_allowed(c: choice_t; older_dst: bus_tag_t): boolean;
begin
  return c = NO_TAG | c = older_dst | !reusable(c);
end;

procedure fill_slot(s: slot_t; q: queue_t; d: 0..2; a: choice_t; b: choice_t; taken: bus_tag_t);
var fresh: bus_tag_t;
begin
  fresh := new_tag(taken);
  offer.valid := true;
  offer.slot[s].valid := true;
  offer.slot[s].written := false;
  offer.slot[s].queue := q;
  if d = 0 then
    offer.slot[s].dst.valid := false;
    undefine offer.slot[s].dst.id;
  elsif d = 1 then
    offer.slot[s].dst.valid := true;
    offer.slot[s].dst.id := fresh;
  else
    offer.slot[s].dst.valid := true;
    offer.slot[s].dst.id := OUTSIDE;
  endif;
  offer.slot[s].src1 := choice_operand(a);
  offer.slot[s].src2 := choice_operand(b);
  credits[q] := credits[q] - 1;
end;

ruleset q: queue_t; d: 0..2; a: choice_t; b: choice_t do
  rule "rename offers the first slot"
    phase = OFFER_FIRST & disp_ready & credits[q] > 0
    & (d != 2 | q = LOAD) & a <= b & (a != b | a = NO_TAG)
    & (!WRITEBACK_BURST | (q = LOAD & d != 1 & a = NO_TAG & b = NO_TAG))
    & (d != 1 | new_tag(NO_TAG) != NO_TAG)
    & source_allowed(a, NO_TAG) & source_allowed(b, NO_TAG)
  ==>
  begin
    fill_slot(0, q, d, a, b, NO_TAG);
    if WRITEBACK_BURST then
      phase := CLOCK;
    else
      phase := OFFER_SECOND;
    endif;
  end;
endruleset;

ruleset q: queue_t; d: 0..2; a: choice_t; b: choice_t do
  rule "rename offers the second slot"
    phase = OFFER_SECOND & credits[q] > 0
    & (d != 2 | q = LOAD) & a <= b & (a != b | a = NO_TAG)
    & (d != 1 | new_tag(first_dst()) != NO_TAG)
    & source_allowed(a, first_dst()) & source_allowed(b, first_dst())
  ==>
  begin
    fill_slot(1, q, d, a, b, first_dst());
    phase := CLOCK;
  end;
endruleset;


-- ONE CLOCK CYCLE

-- lsu_cancel refers to the op presented three cycles before. A writeback tag
-- of a modelled load comes no earlier than its cancel; tags of loads outside
-- the model may come in any cycle.
function prediction_matters(s: slot_t): boolean;
begin
  return groups[0].valid & groups[0].slot[s].valid & !groups[0].slot[s].written
         & groups[0].slot[s].src1.valid & groups[0].slot[s].src2.valid;
end;

-- The clock can fire after any rename step, so a group of fewer slots, or
-- none, takes no state of its own.
ruleset cancel: boolean; wb: 0..TAGS+1; predict0: boolean; predict1: boolean do
  rule "clock"
    (!cancel | lsu_presented[3])
    & (wb > TAGS | (wb = OUTSIDE & WRITEBACK_BURST)
       | (wb < TAGS & missed[wb])
       | (wb < TAGS & cancel & history[LOAD][2].valid & history[LOAD][2].load_own & history[LOAD][2].tag = wb))
    & (!predict0 | prediction_matters(0)) & (!predict1 | prediction_matters(1))
  ==>
  var
    match_bus: array[queue_t] of array[index_t] of match_t;
    request: array[queue_t] of array[index_t] of boolean;
    picked: array[queue_t] of grant_rec_t;
    next_entries: array[queue_t] of array[index_t] of entry_rec_t;
    next_write_stage: array[queue_t] of write_stage_rec_t;
    next_check: array[queue_t] of check_rec_t;
    confirm: array[queue_t] of boolean;
    freed: array[queue_t] of boolean;
    wb_pop: boolean;
    load_hit: boolean;
    load_miss: boolean;
    e: entry_rec_t;
    c: check_rec_t;
    kill_drop: boolean;
    other_present: boolean;
    old_kill_hit: boolean;
    swap: operand_t;
    blocked: boolean;
    written_now: array[slot_t] of boolean;
    written_dst: array[slot_t] of bus_tag_t;
    op: slot_rec_t;
    r1: boolean; r2: boolean; s1: boolean; s2: boolean;
    ready_kind: boolean;
    compare_src2: boolean;
    target: index_t;
    found_target: boolean;
    head_done: boolean;
    event: array[tag_t] of boolean;
    clears: array[tag_t] of boolean;
    sets: array[tag_t] of boolean;
    hit_tag: bus_tag_t;
    t: bus_tag_t;
  begin
    for tg: tag_t do
      event[tg] := false;
      clears[tg] := false;
      sets[tg] := false;
    endfor;

    -- BUSES OF THIS CYCLE
    clear_bus(bus_now[ALU]);
    if grant[ALU].valid & entries[ALU][grant[ALU].index].dst.valid then
      bus_now[ALU].valid := true;
      bus_now[ALU].tag := entries[ALU][grant[ALU].index].dst.id;
      bus_now[ALU].load_own := false;
    endif;
    kill_now[ALU] := alu_kill;

    clear_bus(bus_now[LOAD]);
    wb_pop := false;
    if load_wake.valid then
      bus_now[LOAD].valid := true;
      bus_now[LOAD].tag := load_wake.tag;
      bus_now[LOAD].load_own := true;
    elsif wb_buffer[0].valid then
      bus_now[LOAD].valid := true;
      bus_now[LOAD].tag := wb_buffer[0].tag;
      bus_now[LOAD].load_own := false;
      wb_pop := true;
    endif;
    if FIX_STORE_CANCEL then
      kill_now[LOAD] := cancel & history[LOAD][2].valid & history[LOAD][2].load_own;
    else
      kill_now[LOAD] := cancel;
    endif;

    load_hit := history[LOAD][2].valid & history[LOAD][2].load_own & !cancel;
    load_miss := history[LOAD][2].valid & history[LOAD][2].load_own & cancel;
    if history[LOAD][2].valid & history[LOAD][2].load_own then
      hit_tag := history[LOAD][2].tag;
    else
      hit_tag := NO_TAG;
    endif;

    -- ENTRY WAKEUP AND KILL
    for q: queue_t do
      for i: index_t do
        e := entries[q][i];
        match_bus[q][i].found := false;
        undefine match_bus[q][i].bus;
        undefine match_bus[q][i].age;
        if e.valid & !is_ready_entry(q, i) then
          match_bus[q][i] := bus_match(e.compared);
          track(e, match_bus[q][i], true);
        endif;
        next_entries[q][i] := e;
      endfor;
    endfor;

    -- D2: WRITE STAGE TRACKS LIKE AN ENTRY
    for q: queue_t do
      if write_stage[q].valid & !is_ready_entry(q, write_stage[q].index) then
        track(write_stage[q].entry, bus_match(write_stage[q].entry.compared), FIX_DR3_STAGE);
      endif;
      clear_write_stage(next_write_stage[q]);
    endfor;

    -- SELECT
    for q: queue_t do
      for i: index_t do
        e := entries[q][i];
        request[q][i] := e.valid & !e.issued & (is_ready_entry(q, i) | e.ready | match_bus[q][i].found)
                         & !(q = LOAD & wb_skip);
      endfor;
      picked[q].valid := false;
      undefine picked[q].index;
      for i: index_t do
        if request[q][i] & !picked[q].valid then
          if forall k: index_t do !(request[q][k] & entries[q][i].older[k]) end then
            picked[q].valid := true;
            picked[q].index := i;
          endif;
        endif;
      endfor;
      if picked[q].valid then
        next_entries[q][picked[q].index].issued := true;
      endif;
    endfor;

    -- S+1: GRANT REGISTER READS THE ENTRY
    for q: queue_t do
      next_check[q].valid := false;
      undefine next_check[q].index;
      undefine next_check[q].killed;
      undefine next_check[q].wake_bus;
      undefine next_check[q].wake_age;
      if grant[q].valid then
        e := entries[q][grant[q].index];
        next_check[q].valid := true;
        next_check[q].index := grant[q].index;
        if is_ready_entry(q, grant[q].index) then
          next_check[q].killed := false;
          next_check[q].wake_age := SETTLED;
        elsif !e.ready then
          -- the entry requested in S, so it is not ready now only after a kill in S
          next_check[q].killed := FIX_DR2;
          next_check[q].wake_age := SETTLED;
        elsif e.wake_age = SETTLED then
          next_check[q].killed := false;
          next_check[q].wake_age := SETTLED;
        else
          next_check[q].killed := e.wake_age = 2 & kill_now[e.wake_bus];
          next_check[q].wake_bus := e.wake_bus;
          next_check[q].wake_age := e.wake_age + 1;
          if next_check[q].wake_age = SETTLED then
            undefine next_check[q].wake_bus;
          endif;
        endif;
      endif;
    endfor;

    -- S+2: CHECK STAGE
    for q: queue_t do
      confirm[q] := false;
      freed[q] := false;
      if check[q].valid then
        c := check[q];
        e := entries[q][c.index];
        kill_drop := c.killed | (c.wake_age = 2 & kill_now[c.wake_bus]);
        if FIX_DR1 then
          other_present := present(e.other, 2, true);
        else
          other_present := marked(e.other);
        endif;
        confirm[q] := !kill_drop & other_present;

        if confirm[q] then
          assert !e.compared.valid | available[e.compared.id]
                 | (e.compared.id = hit_tag & load_hit) "confirmed with its compared source absent";
          assert !e.other.valid | available[e.other.id]
                 | (e.other.id = hit_tag & load_hit) "confirmed with its other source absent";
          freed[q] := true;
        else
          assert !is_ready_entry(q, c.index) "failed check in a ready entry";
          next_entries[q][c.index].issued := false;
          if !other_present then
            old_kill_hit := e.ready & e.wake_age != SETTLED & e.wake_age = 2 & kill_now[e.wake_bus];
            swap := e.compared;
            next_entries[q][c.index].compared := e.other;
            next_entries[q][c.index].other := swap;
            if FIX_DR1 then
              set_wake(next_entries[q][c.index], e.other, FIX_DR3);
            elsif marked(e.other) then
              next_entries[q][c.index].ready := true;
              next_entries[q][c.index].wake_age := SETTLED;
              undefine next_entries[q][c.index].wake_bus;
            else
              next_entries[q][c.index].ready := false;
              undefine next_entries[q][c.index].wake_bus;
              undefine next_entries[q][c.index].wake_age;
            endif;
            if !FIX_SWAP_CANCEL & old_kill_hit then
              next_entries[q][c.index].ready := false;
              undefine next_entries[q][c.index].wake_bus;
              undefine next_entries[q][c.index].wake_age;
            endif;
          endif;
        endif;
      endif;
    endfor;

    -- D1: STEERING INTO THE WRITE STAGES
    head_done := false;
    for s: slot_t do
      written_now[s] := false;
      written_dst[s] := NO_TAG;
    endfor;
    if groups[0].valid then
      blocked := false;
      for s: slot_t do
        op := groups[0].slot[s];
        if op.valid & !op.written & !blocked then
          for k: slot_t do
            if k < s & written_now[k] & groups[0].slot[k].queue = op.queue then
              blocked := true;
            endif;
          endfor;
        endif;
        if op.valid & !op.written & !blocked then
          r1 := present(op.src1, 0, FIX_DR3);
          r2 := present(op.src2, 0, FIX_DR3);
          s1 := marked(op.src1);
          s2 := marked(op.src2);
          if FIX_DR4 then
            for k: slot_t do
              if k < s & written_now[k] & written_dst[k] != NO_TAG then
                if names(op.src1, written_dst[k]) then
                  r1 := false;
                  s1 := false;
                endif;
                if names(op.src2, written_dst[k]) then
                  r2 := false;
                  s2 := false;
                endif;
              endif;
            endfor;
          endif;
          if FIX_CLEAR_BYPASS then
            if in_clear_register(op.src1) then
              r1 := false;
              s1 := false;
            endif;
            if in_clear_register(op.src2) then
              r2 := false;
              s2 := false;
            endif;
          endif;
          ready_kind := s1 & s2;

          found_target := false;
          undefine target;
          if ready_kind & op.queue = ALU & !entries[ALU][ALU_READY_ENTRY].valid
             & !held(ALU, ALU_READY_ENTRY) then
            found_target := true;
            target := ALU_READY_ENTRY;
          else
            for i: index_t do
              if !found_target & in_queue(op.queue, i) & !is_ready_entry(op.queue, i)
                 & !entries[op.queue][i].valid & !held(op.queue, i) then
                found_target := true;
                target := i;
              endif;
            endfor;
          endif;

          if !found_target then
            blocked := true;
          else
            if ready_kind then
              compare_src2 := true;
            elsif r1 & !r2 then
              compare_src2 := true;
            elsif !r1 & r2 then
              compare_src2 := false;
            elsif !r1 & !r2 then
              if s = 0 then compare_src2 := predict0; else compare_src2 := predict1; endif;
            elsif s1 & !s2 then
              compare_src2 := true;
            elsif !s1 & s2 then
              compare_src2 := false;
            else
              if s = 0 then compare_src2 := predict0; else compare_src2 := predict1; endif;
            endif;

            e.valid := true;
            e.issued := false;
            if compare_src2 then
              e.compared := op.src2;
              e.other := op.src1;
            else
              e.compared := op.src1;
              e.other := op.src2;
            endif;
            e.dst := op.dst;
            undefine e.older;
            if ready_kind then
              e.ready := true;
              e.wake_age := SETTLED;
              undefine e.wake_bus;
            elsif compare_src2 then
              if r2 then
                set_wake(e, op.src2, FIX_DR3);
              else
                e.ready := false;
                undefine e.wake_bus;
                undefine e.wake_age;
              endif;
            else
              if r1 then
                set_wake(e, op.src1, FIX_DR3);
              else
                e.ready := false;
                undefine e.wake_bus;
                undefine e.wake_age;
              endif;
            endif;
            next_write_stage[op.queue].valid := true;
            next_write_stage[op.queue].index := target;
            next_write_stage[op.queue].entry := e;
            written_now[s] := true;
            if op.dst.valid & op.dst.id != OUTSIDE then
              written_dst[s] := op.dst.id;
              clears[op.dst.id] := true;
            endif;
          endif;
        endif;
      endfor;
      head_done := forall s: slot_t do
        !groups[0].slot[s].valid | groups[0].slot[s].written | written_now[s]
      end;
    endif;

    -- END OF CYCLE: FREES, ENTRY WRITE AND AGE ROWS
    for q: queue_t do
      if freed[q] then
        clear_entry(next_entries[q][check[q].index]);
      endif;
    endfor;
    for q: queue_t do
      for i: index_t do
        if next_entries[q][i].valid then
          for k: index_t do
            if !next_entries[q][k].valid then
              next_entries[q][i].older[k] := false;
            endif;
          endfor;
        endif;
      endfor;
    endfor;
    for q: queue_t do
      if write_stage[q].valid then
        target := write_stage[q].index;
        assert !next_entries[q][target].valid "an entry is written only when free";
        next_entries[q][target] := write_stage[q].entry;
        for k: index_t do
          next_entries[q][target].older[k] := k != target & next_entries[q][k].valid;
        endfor;
        for k: index_t do
          if k != target & next_entries[q][k].valid then
            next_entries[q][k].older[target] := false;
          endif;
        endfor;
      endif;
    endfor;

    -- END OF CYCLE: ISSUE REGISTERS AND LOAD PIPE
    if alu_out.valid & alu_out.id != OUTSIDE then
      event[alu_out.id] := true;
    endif;
    alu_out.valid := false;
    undefine alu_out.id;
    if confirm[ALU] then
      e := entries[ALU][check[ALU].index];
      if e.dst.valid then
        alu_out := e.dst;
        sets[e.dst.id] := true;
      endif;
    endif;
    alu_kill := check[ALU].valid & !confirm[ALU] & entries[ALU][check[ALU].index].dst.valid;

    if lsu_out.valid & lsu_out.dst.valid & lsu_out.dst.id != OUTSIDE then
      event[lsu_out.dst.id] := true;
    endif;
    if lsu_out.valid & lsu_out.dst.valid then
      load_wake.valid := true;
      load_wake.tag := lsu_out.dst.id;
    else
      load_wake.valid := false;
      undefine load_wake.tag;
    endif;
    lsu_presented[3] := lsu_presented[2];
    lsu_presented[2] := lsu_presented[1];
    lsu_presented[1] := lsu_out.valid;
    lsu_out.valid := false;
    undefine lsu_out.dst;
    if confirm[LOAD] then
      lsu_out.valid := true;
      lsu_out.dst := entries[LOAD][check[LOAD].index].dst;
    endif;

    if hit_tag != NO_TAG & hit_tag != OUTSIDE then
      event[hit_tag] := true;
      if load_hit then
        sets[hit_tag] := true;
      else
        missed[hit_tag] := true;
      endif;
    endif;

    -- END OF CYCLE: WRITEBACK BUFFER
    if wb_fresh then
      for p: place_t do
        if wb_buffer[p].valid & (p = WB_PLACES-1 | !wb_buffer[(p + 1) % WB_PLACES].valid) then
          t := wb_buffer[p].tag;
          if t != OUTSIDE then
            sets[t] := true;
          endif;
        endif;
      endfor;
    endif;
    if wb_pop then
      for p: 0..WB_PLACES-2 do
        wb_buffer[p] := wb_buffer[p + 1];
      endfor;
      wb_buffer[WB_PLACES-1].valid := false;
      undefine wb_buffer[WB_PLACES-1].tag;
    endif;
    wb_fresh := false;
    if wb <= TAGS then
      assert !wb_buffer[WB_PLACES-1].valid "writeback buffer overflow";
      for p: place_t do
        if !wb_fresh & !wb_buffer[p].valid then
          wb_buffer[p].valid := true;
          wb_buffer[p].tag := wb;
          wb_fresh := true;
        endif;
      endfor;
      if wb != OUTSIDE then
        missed[wb] := false;
        event[wb] := true;
      endif;
    endif;
    if FIX_WB_SKIP then
      wb_skip := wb_buffer[0].valid;
    else
      -- one skipped pick when a tag starts to wait
      wb_skip := wb_buffer[0].valid & !wb_skip & (wb_fresh & !wb_buffer[1].valid);
    endif;

    -- END OF CYCLE: BUS HISTORY
    for b: queue_t do
      history[b][3] := history[b][2];
      if history[b][3].valid then
        history[b][3].killed := kill_now[b];
      endif;
      history[b][2] := history[b][1];
      history[b][1] := bus_now[b];
      if history[b][1].valid then
        undefine history[b][1].killed;
      endif;
      if history[b][2].valid then
        undefine history[b][2].killed;
      endif;
      if b = ALU then
        for a: history_t do
          if history[b][a].valid then
            undefine history[b][a].load_own;
          endif;
        endfor;
      endif;
    endfor;

    -- END OF CYCLE: SCOREBOARD, CLEAR WINS
    -- The value of a tag is gone once its new producer is steered, a cycle
    -- before the scoreboard bit follows from the clear register.
    for tg: tag_t do
      if sets[tg] then
        scoreboard[tg] := true;
        available[tg] := true;
      endif;
      if clearing[tg] then
        scoreboard[tg] := false;
      endif;
      if clears[tg] then
        available[tg] := false;
      endif;
      clearing[tg] := clears[tg];
    endfor;

    -- END OF CYCLE: QUEUE REGISTERS
    for q: queue_t do
      entries[q] := next_entries[q];
      write_stage[q] := next_write_stage[q];
      grant[q] := picked[q];
      check[q] := next_check[q];
    endfor;

    -- END OF CYCLE: CREDITS
    for q: queue_t do
      if credit_pulse[q] then
        credits[q] := credits[q] + 1;
      endif;
      credit_pulse[q] := confirm[q];
    endfor;

    -- END OF CYCLE: DISPATCH BUFFER
    for s: slot_t do
      if written_now[s] then
        groups[0].slot[s].written := true;
      endif;
    endfor;
    if head_done then
      groups[0] := groups[1];
      clear_group(groups[1]);
    endif;
    if offer.valid then
      if !groups[0].valid then
        groups[0] := offer;
      else
        assert !groups[1].valid "group transferred while the buffer is full";
        groups[1] := offer;
      endif;
      clear_group(offer);
    endif;
    disp_ready := !groups[1].valid;

    -- END OF CYCLE: TAG REUSE GAP
    for tg: tag_t do
      if event[tg] then
        quiet[tg] := 1;
      elsif !isundefined(quiet[tg]) then
        if quiet[tg] = REUSE_GAP - 1 then
          undefine quiet[tg];
        else
          quiet[tg] := quiet[tg] + 1;
        endif;
      endif;
    endfor;

    for b: queue_t do
      clear_bus(bus_now[b]);
      undefine kill_now[b];
    endfor;
    phase := OFFER_FIRST;
  end;
endruleset;


-- OWNERSHIP

function unwritten(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for g: 0..1 do
    if groups[g].valid then
      for s: slot_t do
        if groups[g].slot[s].valid & !groups[g].slot[s].written & groups[g].slot[s].queue = q then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  if offer.valid then
    for s: slot_t do
      if offer.slot[s].valid & offer.slot[s].queue = q then
        n := n + 1;
      endif;
    endfor;
  endif;
  return n;
end;

function valid_entries(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if entries[q][i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "every credit is held exactly once"
  forall q: queue_t do
    credits[q] + (credit_pulse[q] ? 1 : 0) + unwritten(q) + (write_stage[q].valid ? 1 : 0) + valid_entries(q)
      = queue_size(q)
  end;

invariant "entries outside a queue stay empty"
  forall i: index_t do !in_queue(LOAD, i) -> !entries[LOAD][i].valid end;

function producers(t: tag_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for g: 0..1 do
    for s: slot_t do
      if groups[g].valid & groups[g].slot[s].valid & !groups[g].slot[s].written
         & writes(groups[g].slot[s].dst, t) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  for s: slot_t do
    if offer.valid & offer.slot[s].valid & writes(offer.slot[s].dst, t) then
      n := n + 1;
    endif;
  endfor;
  for q: queue_t do
    for i: index_t do
      if entries[q][i].valid & writes(entries[q][i].dst, t) then
        n := n + 1;
      endif;
    endfor;
    if write_stage[q].valid & writes(write_stage[q].entry.dst, t) then
      n := n + 1;
    endif;
  endfor;
  if lsu_out.valid & writes(lsu_out.dst, t) then
    n := n + 1;
  endif;
  if load_wake.valid & load_wake.tag = t then
    n := n + 1;
  endif;
  for a: 1..2 do
    if history[LOAD][a].valid & history[LOAD][a].load_own & history[LOAD][a].tag = t then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "a tag has one producer at a time"
  forall t: tag_t do producers(t) <= 1 end;


-- DATA

invariant "the scoreboard marks only values that exist"
  forall t: tag_t do (scoreboard[t] & !clearing[t]) -> available[t] end;

invariant "a ready entry holds marked sources"
  (entries[ALU][ALU_READY_ENTRY].valid
    -> (marked_after_clears(entries[ALU][ALU_READY_ENTRY].compared)
        & marked_after_clears(entries[ALU][ALU_READY_ENTRY].other)))
  & (held(ALU, ALU_READY_ENTRY)
    -> (marked_after_clears(write_stage[ALU].entry.compared)
        & marked_after_clears(write_stage[ALU].entry.other)));

-- The check stage reads the scoreboard without the clear register.
invariant "no check reads a tag in the clear register"
  forall q: queue_t do
    check[q].valid
      -> !(in_clear_register(entries[q][check[q].index].compared)
           | in_clear_register(entries[q][check[q].index].other))
  end;

-- A waiting entry whose compared source is marked and not waiting in the
-- writeback buffer will never see another broadcast of it.
function lost_wakeup(q: queue_t; i: index_t; e: entry_rec_t): boolean;
begin
  return !is_ready_entry(q, i) & !e.ready & e.compared.valid
         & marked_after_clears(e.compared) & !pending_writeback(e.compared.id);
end;

invariant "no entry waits on a wakeup that has passed"
  forall q: queue_t do
    (forall i: index_t do !(entries[q][i].valid & lost_wakeup(q, i, entries[q][i])) end)
    & !(write_stage[q].valid & lost_wakeup(q, write_stage[q].index, write_stage[q].entry))
  end;

invariant "a reused tag has no broadcast still to come"
  forall t: tag_t do reusable(t) -> !pending_writeback(t) end;


-- ORDER

invariant "age rows order the valid entries of a queue"
  forall q: queue_t do forall i: index_t do forall k: index_t do
    (i != k & entries[q][i].valid & entries[q][k].valid)
      -> (entries[q][i].older[k] != entries[q][k].older[i])
  end end end;

invariant "one copy per stage and queue"
  forall q: queue_t do
    (grant[q].valid -> (entries[q][grant[q].index].valid & entries[q][grant[q].index].issued))
    & (check[q].valid -> (entries[q][check[q].index].valid & entries[q][check[q].index].issued))
    & !(grant[q].valid & check[q].valid & grant[q].index = check[q].index)
  end;
