const
  ENTRIES: 2;                  -- entry 0 has a comparator, entry 1 is a ready entry
  WAKE_ENTRY: 0;
  READY_ENTRY: 1;
  TAGS: 2;
  LOAD_WINDOW: 3;              -- ops presented to the load pipe and not yet past their cancel cycle

type
  tag_t: 0..TAGS-1;
  choice_t: 0..TAGS;           -- TAGS means no operand
  entry_t: 0..ENTRIES-1;
  credit_t: 0..ENTRIES;
  window_t: 0..LOAD_WINDOW;

  operand_t: record
    valid: boolean;
    id: tag_t;
  end;

  op_t: record
    dst: operand_t;
    src1: operand_t;
    src2: operand_t;
  end;

  -- scheduler view of a tag, one state per message it has seen
  tag_state_t: enum {MARKED, CLEARED, PRESENTED, SPECULATIVE, MISSED};

  -- other source as the issued copy found it in its select
  view_t: enum {ABSENT, ON_BUS, PRESENT};

  buffer_slot_t: record
    valid: boolean;
    op: op_t;
    last: boolean;             -- last op of its dispatch group
  end;

  entry_rec_t: record
    valid: boolean;
    issued: boolean;
    ready: boolean;
    speculative: boolean;      -- ready rests on a load wakeup still inside its cancel window
    compared: operand_t;
    other: operand_t;
    dst: operand_t;
    copy_speculative: boolean;
    copy_killed: boolean;
    other_view: view_t;
  end;

  load_slot_t: record
    valid: boolean;
    dst: operand_t;
    woken: boolean;
  end;

var
  -- rename
  credits: credit_t;
  allocated: array[tag_t] of boolean;

  -- channels
  credit_messages: credit_t;

  -- scheduler
  buffer: array[entry_t] of buffer_slot_t;
  entries: array[entry_t] of entry_rec_t;
  oldest: entry_t;
  tag_state: array[tag_t] of tag_state_t;

  -- load/store unit
  load_pipe: array[0..LOAD_WINDOW-1] of load_slot_t;
  missed: array[tag_t] of boolean;

  -- value actually readable by a consumer, kept beside the model
  available: array[tag_t] of boolean;


-- OPERAND HELPERS

function choice_operand(c: choice_t): operand_t;
var result: operand_t;
begin
  if c = TAGS then
    result.valid := false;
    undefine result.id;
  else
    result.valid := true;
    result.id := c;
  endif;
  return result;
end;

function names(o: operand_t; t: tag_t): boolean;
begin
  return o.valid & o.id = t;
end;

function reads(op: op_t; t: tag_t): boolean;
begin
  return names(op.src1, t) | names(op.src2, t);
end;

-- one readiness rule: marked, or on a bus and not killed
function present(o: operand_t): boolean;
begin
  if !o.valid then
    return true;
  endif;
  return tag_state[o.id] = MARKED | tag_state[o.id] = SPECULATIVE;
end;

function marked(o: operand_t): boolean;
begin
  return !o.valid | tag_state[o.id] = MARKED;
end;

function on_speculative_bus(o: operand_t): boolean;
begin
  return o.valid & tag_state[o.id] = SPECULATIVE;
end;

function buffer_count(): credit_t;
var n: credit_t;
begin
  n := 0;
  for i: entry_t do
    if buffer[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function buffer_groups(): credit_t;
var n: credit_t;
begin
  n := 0;
  for i: entry_t do
    if buffer[i].valid & buffer[i].last then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function entry_count(): credit_t;
var n: credit_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function load_count(): window_t;
var n: window_t;
begin
  n := 0;
  for i: 0..LOAD_WINDOW-1 do
    if load_pipe[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function disp_ready(): boolean;
begin
  return buffer_groups() <= 1;
end;

function in_block_reads(t: tag_t): boolean;
begin
  for i: entry_t do
    if buffer[i].valid & reads(buffer[i].op, t) then
      return true;
    endif;
    if entries[i].valid & (names(entries[i].compared, t) | names(entries[i].other, t)) then
      return true;
    endif;
  endfor;
  return false;
end;

function producers(t: tag_t): 0..ENTRIES*2+LOAD_WINDOW;
var n: 0..ENTRIES*2+LOAD_WINDOW;
begin
  n := 0;
  for i: entry_t do
    if buffer[i].valid & names(buffer[i].op.dst, t) then
      n := n + 1;
    endif;
    if entries[i].valid & names(entries[i].dst, t) then
      n := n + 1;
    endif;
  endfor;
  for i: 0..LOAD_WINDOW-1 do
    if load_pipe[i].valid & names(load_pipe[i].dst, t) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].valid := false;
  entries[e].issued := false;
  entries[e].ready := false;
  entries[e].speculative := false;
  undefine entries[e].compared;
  undefine entries[e].other;
  undefine entries[e].dst;
  entries[e].copy_speculative := false;
  entries[e].copy_killed := false;
  undefine entries[e].other_view;
end;

procedure clear_copy(e: entry_t);
begin
  entries[e].copy_speculative := false;
  entries[e].copy_killed := false;
  undefine entries[e].other_view;
end;


-- RESET

startstate "reset"
begin
  credits := ENTRIES;
  credit_messages := 0;
  for t: tag_t do
    allocated[t] := false;
    tag_state[t] := MARKED;
    missed[t] := false;
    available[t] := true;
  endfor;
  for i: entry_t do
    buffer[i].valid := false;
    undefine buffer[i].op;
    undefine buffer[i].last;
    clear_entry(i);
  endfor;
  undefine oldest;
  for i: 0..LOAD_WINDOW-1 do
    load_pipe[i].valid := false;
    undefine load_pipe[i].dst;
    undefine load_pipe[i].woken;
  endfor;
end;


-- RENAME: DISPATCH GROUP

-- A group of one or two ops for this queue, sent while disp_ready is high and
-- a credit is held for every op. A tag is given to a new producer only when
-- it is free, and no op of the group or of the block still reads it.
ruleset size: 1..2; d0: choice_t; a0: choice_t; b0: choice_t; d1: choice_t; a1: choice_t; b1: choice_t do
  rule "rename sends a group"
    disp_ready() & credits >= size & buffer_count() + size <= ENTRIES
    & (d0 = TAGS | (!allocated[d0] & !in_block_reads(d0) & a0 != d0 & b0 != d0))
    & (size = 1 | (d1 = TAGS | (!allocated[d1] & !in_block_reads(d1) & d1 != d0 & a1 != d1 & b1 != d1 & a0 != d1 & b0 != d1)))
    & (size = 2 | (d1 = TAGS & a1 = TAGS & b1 = TAGS))
  ==>
  var slot: entry_t;
  begin
    assert disp_ready() "group sent while disp_ready is low";
    slot := buffer_count();
    buffer[slot].valid := true;
    buffer[slot].op.dst := choice_operand(d0);
    buffer[slot].op.src1 := choice_operand(a0);
    buffer[slot].op.src2 := choice_operand(b0);
    buffer[slot].last := size = 1;
    if d0 != TAGS then
      allocated[d0] := true;
    endif;
    if size = 2 then
      buffer[slot + 1].valid := true;
      buffer[slot + 1].op.dst := choice_operand(d1);
      buffer[slot + 1].op.src1 := choice_operand(a1);
      buffer[slot + 1].op.src2 := choice_operand(b1);
      buffer[slot + 1].last := true;
      if d1 != TAGS then
        allocated[d1] := true;
      endif;
    endif;
    credits := credits - size;
  end;
endruleset;


-- RENAME: CREDIT RETURN AND TAG RELEASE

rule "rename takes a credit"
  credit_messages > 0
==>
begin
  assert credits < ENTRIES "credit returned to a full count";
  credit_messages := credit_messages - 1;
  credits := credits + 1;
end;

-- Rename frees a tag once its producer has left, its value is final and no
-- op of the block reads it (consumers on the right path are older than the
-- op that frees the tag at commit).
ruleset t: tag_t do
  rule "rename frees a tag"
    allocated[t] & tag_state[t] = MARKED & producers(t) = 0 & !in_block_reads(t) & !missed[t]
  ==>
  begin
    allocated[t] := false;
  end;
endruleset;


-- SCHEDULER: ENTRY WRITE

-- The head op is written into an entry. Only one queue is modelled, so an
-- older op of the group always went in an earlier cycle and its scoreboard
-- clear is already visible.
ruleset predict_src2: boolean do
  rule "scheduler writes the head op"
    buffer[0].valid
    & (!entries[WAKE_ENTRY].valid
       | (!entries[READY_ENTRY].valid & marked(buffer[0].op.src1) & marked(buffer[0].op.src2)))
  ==>
  var op: op_t; e: entry_t; other_entry: entry_t; ready_kind: boolean; compare_src2: boolean;
      r1: boolean; r2: boolean; s1: boolean; s2: boolean;
  begin
    op := buffer[0].op;
    r1 := present(op.src1);
    r2 := present(op.src2);
    s1 := marked(op.src1);
    s2 := marked(op.src2);
    ready_kind := s1 & s2;

    if ready_kind & !entries[READY_ENTRY].valid then
      e := READY_ENTRY;
    else
      e := WAKE_ENTRY;
    endif;
    assert !entries[e].valid "entry written twice";

    if ready_kind then
      compare_src2 := true;
    elsif r1 & !r2 then
      compare_src2 := true;
    elsif !r1 & r2 then
      compare_src2 := false;
    elsif !r1 & !r2 then
      compare_src2 := predict_src2;
    elsif s1 & !s2 then
      compare_src2 := true;
    elsif !s1 & s2 then
      compare_src2 := false;
    else
      compare_src2 := predict_src2;
    endif;

    entries[e].valid := true;
    entries[e].issued := false;
    if compare_src2 then
      entries[e].compared := op.src2;
      entries[e].other := op.src1;
    else
      entries[e].compared := op.src1;
      entries[e].other := op.src2;
    endif;
    entries[e].ready := present(entries[e].compared);
    entries[e].speculative := on_speculative_bus(entries[e].compared);
    entries[e].dst := op.dst;

    other_entry := 1 - e;
    if entries[other_entry].valid then
      oldest := other_entry;
    else
      oldest := e;
    endif;

    if op.dst.valid then
      assert tag_state[op.dst.id] = MARKED "producer written while its tag is still in use";
      tag_state[op.dst.id] := CLEARED;
      available[op.dst.id] := false;
    endif;

    buffer[0] := buffer[1];
    buffer[1].valid := false;
    undefine buffer[1].op;
    undefine buffer[1].last;
  end;
endruleset;


-- SCHEDULER: SELECT

ruleset e: entry_t do
  rule "scheduler selects an entry"
    entries[e].valid & !entries[e].issued & entries[e].ready
    & !(entries[1 - e].valid & !entries[1 - e].issued & entries[1 - e].ready & oldest = 1 - e)
  ==>
  var o: operand_t;
  begin
    entries[e].issued := true;
    entries[e].copy_speculative := entries[e].speculative;
    entries[e].copy_killed := false;
    o := entries[e].other;
    if marked(o) then
      entries[e].other_view := PRESENT;
    elsif on_speculative_bus(o) then
      entries[e].other_view := ON_BUS;
    else
      entries[e].other_view := ABSENT;
    endif;
  end;
endruleset;


-- SCHEDULER: CHECK STAGE

-- The check of a copy never comes before the cancel cycle of a load wakeup
-- it used, because the cancel arrives two cycles after the wakeup and the
-- check two cycles after the select. Only three ops can be inside their
-- cancel window, one presented per cycle. A scoreboard mark made after the select
-- may or may not be seen, depending on the cycle, so both outcomes are taken.
ruleset e: entry_t; late_mark: boolean do
  rule "scheduler checks a copy"
    entries[e].valid & entries[e].issued
    & !entries[e].copy_speculative & entries[e].other_view != ON_BUS
    & load_count() < LOAD_WINDOW
    & (!late_mark | (entries[e].other_view = ABSENT & marked(entries[e].other)))
  ==>
  var other_present: boolean; confirm: boolean; swap: operand_t; slot: window_t;
  begin
    other_present := entries[e].other_view = PRESENT | late_mark;
    confirm := !entries[e].copy_killed & other_present;

    if confirm then
      assert !entries[e].compared.valid | available[entries[e].compared.id] "confirmed with its compared source absent";
      assert !entries[e].other.valid | available[entries[e].other.id] "confirmed with its other source absent";
      slot := load_count();
      load_pipe[slot].valid := true;
      load_pipe[slot].dst := entries[e].dst;
      load_pipe[slot].woken := false;
      if entries[e].dst.valid then
        assert tag_state[entries[e].dst.id] = CLEARED "producer presented twice";
        tag_state[entries[e].dst.id] := PRESENTED;
      endif;
      assert credit_messages < ENTRIES "credit pulse with no entry to free";
      credit_messages := credit_messages + 1;
      clear_entry(e);
      if entries[1 - e].valid then
        oldest := 1 - e;
      else
        undefine oldest;
      endif;
    else
      assert e != READY_ENTRY "failed check in a ready entry";
      entries[e].issued := false;
      if !other_present then
        swap := entries[e].compared;
        entries[e].compared := entries[e].other;
        entries[e].other := swap;
        entries[e].ready := present(entries[e].compared);
        entries[e].speculative := on_speculative_bus(entries[e].compared);
      endif;
      clear_copy(e);
    endif;
  end;
endruleset;


-- SCHEDULER: LOAD WAKEUP

-- The wakeup of a load follows its presentation to the load pipe, in order.
ruleset i: 0..LOAD_WINDOW-1 do
  rule "scheduler broadcasts a load wakeup"
    load_pipe[i].valid & load_pipe[i].dst.valid & !load_pipe[i].woken
    & forall j: 0..LOAD_WINDOW-1 do j >= i | !load_pipe[j].valid | !load_pipe[j].dst.valid | load_pipe[j].woken end
  ==>
  var t: tag_t;
  begin
    t := load_pipe[i].dst.id;
    assert tag_state[t] = PRESENTED "wakeup for a tag not presented";
    tag_state[t] := SPECULATIVE;
    load_pipe[i].woken := true;
    for e: entry_t do
      if entries[e].valid & names(entries[e].compared, t) then
        entries[e].ready := true;
        entries[e].speculative := true;
      endif;
    endfor;
  end;
endruleset;


-- LOAD/STORE UNIT: CANCEL CYCLE

procedure pop_load();
begin
  for i: 0..LOAD_WINDOW-2 do
    load_pipe[i] := load_pipe[i + 1];
  endfor;
  load_pipe[LOAD_WINDOW-1].valid := false;
  undefine load_pipe[LOAD_WINDOW-1].dst;
  undefine load_pipe[LOAD_WINDOW-1].woken;
end;

-- Three cycles after presentation the unit either lets the op go or raises
-- lsu_cancel. A cancel of an op without a destination kills nothing.
ruleset cancel: boolean do
  rule "load/store unit ends a cancel window"
    load_pipe[0].valid & (!load_pipe[0].dst.valid | load_pipe[0].woken)
  ==>
  var t: tag_t;
  begin
    if load_pipe[0].dst.valid then
      t := load_pipe[0].dst.id;
      assert tag_state[t] = SPECULATIVE "cancel window for a tag that did not wake";
      if cancel then
        tag_state[t] := MISSED;
        missed[t] := true;
        for e: entry_t do
          if entries[e].valid & names(entries[e].compared, t) & entries[e].speculative then
            entries[e].ready := false;
            entries[e].speculative := false;
          endif;
          if entries[e].valid & entries[e].issued then
            if entries[e].copy_speculative & names(entries[e].compared, t) then
              entries[e].copy_killed := true;
              entries[e].copy_speculative := false;
            endif;
            if entries[e].other_view = ON_BUS & names(entries[e].other, t) then
              entries[e].other_view := ABSENT;
            endif;
          endif;
        endfor;
      else
        tag_state[t] := MARKED;
        available[t] := true;
        for e: entry_t do
          if entries[e].valid & names(entries[e].compared, t) then
            entries[e].speculative := false;
          endif;
          if entries[e].valid & entries[e].issued then
            if entries[e].copy_speculative & names(entries[e].compared, t) then
              entries[e].copy_speculative := false;
            endif;
            if entries[e].other_view = ON_BUS & names(entries[e].other, t) then
              entries[e].other_view := PRESENT;
            endif;
          endif;
        endfor;
      endif;
    endif;
    pop_load();
  end;
endruleset;


-- LOAD/STORE UNIT: WRITEBACK TAG

ruleset t: tag_t do
  rule "load/store unit presents a writeback tag"
    missed[t]
  ==>
  begin
    missed[t] := false;
    assert tag_state[t] = MISSED "writeback tag for a load that was not cancelled";
    tag_state[t] := MARKED;
    available[t] := true;
    for e: entry_t do
      if entries[e].valid & names(entries[e].compared, t) then
        entries[e].ready := true;
        entries[e].speculative := false;
      endif;
    endfor;
  end;
endruleset;


-- OWNERSHIP

invariant "every credit is held exactly once"
  credits + credit_messages + buffer_count() + entry_count() = ENTRIES;

invariant "a tag has at most one producer in flight"
  forall t: tag_t do producers(t) <= 1 & (producers(t) = 1 -> allocated[t]) end;

invariant "a ready entry holds marked sources only"
  entries[READY_ENTRY].valid -> (marked(entries[READY_ENTRY].compared) & marked(entries[READY_ENTRY].other));


-- DATA

invariant "the scoreboard marks only values that exist"
  forall t: tag_t do tag_state[t] = MARKED -> available[t] end;

invariant "no entry waits on a tag that will not be broadcast again"
  forall e: entry_t do
    (entries[e].valid & !entries[e].ready & entries[e].compared.valid)
      -> tag_state[entries[e].compared.id] != MARKED
  end;


-- ORDER

invariant "age order names a valid entry"
  (entry_count() = 2 -> !isundefined(oldest)) & (entry_count() = 1 -> entries[oldest].valid);

invariant "load wakeups follow presentation order"
  forall i: 0..LOAD_WINDOW-2 do
    (load_pipe[i + 1].valid & load_pipe[i + 1].dst.valid & load_pipe[i + 1].woken)
      -> (load_pipe[i].valid & (!load_pipe[i].dst.valid | load_pipe[i].woken))
  end;


-- PROGRESS

liveness "every dispatched op leaves and every miss is written back"
  buffer_count() = 0 & entry_count() = 0 & load_count() = 0 & credit_messages = 0
  & forall t: tag_t do !missed[t] end;
