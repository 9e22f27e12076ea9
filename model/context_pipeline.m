-- context path from HD to VA, one bank pair, cycle by cycle

const
  WINDOW_DEPTH: 3;
  SESSIONS: 3;
  STALL_LIMIT: 8;

  -- rule variants, true as built
  READ_AFTER_OPERATION: true;
  READ_NEEDS_NEXT_ADVANCE: true;
  RESERVE_ENTRIES: true;
  REUSE_SESSION_ENTRY: true;

type
  session_id: 0..SESSIONS-1;
  bank_id: 0..1;
  entry_index: 0..WINDOW_DEPTH-1;
  writeback_choice: 0..WINDOW_DEPTH;
  item_kind: enum { EMPTY, BEAT, SESSION_CLEAR };

  item: record
    kind: item_kind;
    session: session_id;
    first: boolean;
    sticky: boolean;
    type_error: boolean;
  end;

  context_copy: record
    valid: boolean;
    session: session_id;
    fresh: boolean;
    sticky: boolean;
  end;

  window_entry: record
    valid: boolean;
    session: session_id;
    dirty: boolean;
    fresh: boolean;
    sticky: boolean;
  end;

  row_state: record
    fresh: boolean;
    sticky: boolean;
  end;

var
  head: item;
  fetch: item;
  select: item;
  align: item;
  validate: item;
  advance: boolean;

  -- window, newest entry at index 0
  window: array[entry_index] of window_entry;
  row: array[session_id] of row_state;
  read_pending: context_copy;
  data_register: context_copy;

  segment_open: boolean;
  segment_session: session_id;
  previous_was_operation: boolean;

  -- reference state in HD order
  sticky_reference: array[session_id] of boolean;
  stalled_cycles: 0..STALL_LIMIT;

function bank_of(session: session_id): bank_id;
begin
  if session = SESSIONS - 1 then
    return 1;
  else
    return 0;
  end;
end;

function has_context(slot: item): boolean;
begin
  return slot.kind = BEAT | slot.kind = SESSION_CLEAR;
end;

procedure empty_item(var slot: item);
begin
  undefine slot;
  slot.kind := EMPTY;
end;

procedure empty_copy(var copy: context_copy);
begin
  undefine copy;
  copy.valid := false;
end;

function needs_read(slot: item): boolean;
begin
  switch slot.kind
    case BEAT:
      return slot.first | (READ_AFTER_OPERATION & previous_was_operation);
    case SESSION_CLEAR:
      return true;
  else
    error "read decision for an empty head";
    return false;
  end;
end;

function dirty_entries(): 0..WINDOW_DEPTH;
var
  count: 0..WINDOW_DEPTH;
begin
  count := 0;
  for index: entry_index do
    if window[index].valid & window[index].dirty then
      count := count + 1;
    end;
  end;
  return count;
end;

function window_stall(): boolean;
var
  claimed: 0..WINDOW_DEPTH + 3;
begin
  if !has_context(head) then
    return false;
  end;
  claimed := dirty_entries();
  if RESERVE_ENTRIES then
    if has_context(fetch) then claimed := claimed + 1; end;
    if has_context(select) then claimed := claimed + 1; end;
    if has_context(align) then claimed := claimed + 1; end;
  end;
  return claimed >= WINDOW_DEPTH;
end;

function head_issues(next_advance: boolean): boolean;
begin
  if head.kind = EMPTY | !advance then
    return false;
  end;
  if READ_NEEDS_NEXT_ADVANCE & needs_read(head) & !next_advance then
    return false;
  end;
  return !window_stall();
end;

function writeback_allowed(index: entry_index; read_valid: boolean; read_bank: bank_id): boolean;
begin
  return window[index].valid & window[index].dirty &
         !(read_valid & bank_of(window[index].session) = read_bank);
end;

function victim_allowed(index: entry_index): boolean;
begin
  return !window[index].valid | !window[index].dirty;
end;

function any_victim(): boolean;
begin
  return exists index: entry_index do victim_allowed(index) end;
end;

function needs_victim(): boolean;
begin
  if !(advance & has_context(align)) then
    return false;
  end;
  if REUSE_SESSION_ENTRY then
    return !exists index: entry_index do
      window[index].valid & window[index].session = align.session
    end;
  end;
  return true;
end;

function writeback_valid(choice: writeback_choice; next_advance: boolean): boolean;
var
  read_valid: boolean;
  read_bank: bank_id;
  any_writeback: boolean;
begin
  read_valid := head_issues(next_advance) & needs_read(head);
  if read_valid then
    read_bank := bank_of(head.session);
  else
    read_bank := 0;
  end;
  any_writeback := exists index: entry_index do writeback_allowed(index, read_valid, read_bank) end;
  if choice = WINDOW_DEPTH then
    return !any_writeback;
  end;
  return writeback_allowed(choice, read_valid, read_bank);
end;

startstate "after the reset sweep"
begin
  empty_item(head);
  empty_item(fetch);
  empty_item(select);
  empty_item(align);
  empty_item(validate);
  advance := false;
  for index: entry_index do
    undefine window[index];
    window[index].valid := false;
  end;
  for session: session_id do
    row[session].fresh := true;
    row[session].sticky := false;
    sticky_reference[session] := false;
  end;
  empty_copy(read_pending);
  empty_copy(data_register);
  segment_open := false;
  undefine segment_session;
  previous_was_operation := false;
  stalled_cycles := 0;
end;

-- input beats and control operations reach the head in stream order
ruleset kind: item_kind; session: session_id; last: boolean do
  rule "head item arrives"
    head.kind = EMPTY & kind != EMPTY &
    (kind = BEAT -> (!segment_open | segment_session = session)) &
    (kind != BEAT -> !last)
  ==>
  begin
    head.kind := kind;
    head.session := session;
    if kind = BEAT then
      head.first := !segment_open;
      segment_open := !last;
      if last then
        undefine segment_session;
      else
        segment_session := session;
      end;
    end;
  end;
end;

-- one clock cycle
ruleset next_advance: boolean; type_error: boolean; victim: entry_index; writeback: writeback_choice do
  rule "clock"
    (type_error -> (advance & align.kind = BEAT)) &
    (needs_victim() & any_victim() -> victim_allowed(victim)) &
    (!(needs_victim() & any_victim()) -> victim = 0) &
    writeback_valid(writeback, next_advance)
  ==>
  var
    issue: boolean;
    read_valid: boolean;
    read_bank: bank_id;
    new_read: context_copy;
    type_or: boolean;
    or_session: session_id;
    align_sticky: boolean;
    source_sticky: boolean;
    captured_sticky: boolean;
    found: boolean;
    chosen: entry_index;
    victim_ok: boolean;
    slot: entry_index;
    new_entry: window_entry;
    moving: item;
  begin

    -- head issue and bank read
    issue := head_issues(next_advance);
    read_valid := issue & needs_read(head);
    empty_copy(new_read);
    if read_valid then
      read_bank := bank_of(head.session);
      new_read.valid := true;
      new_read.session := head.session;
      new_read.fresh := row[head.session].fresh;
      new_read.sticky := row[head.session].sticky;
    else
      undefine read_bank;
    end;

    -- sticky type error found in VA
    type_or := validate.kind = BEAT & validate.type_error;
    if type_or then
      or_session := validate.session;
    else
      undefine or_session;
    end;

    -- aligner result
    if has_context(align) then
      if align.kind = SESSION_CLEAR then
        align_sticky := false;
      else
        align_sticky := align.sticky | (type_or & align.session = or_session);
      end;
    else
      undefine align_sticky;
    end;

    -- writeback, one bus for the pair, read wins
    victim_ok := victim_allowed(victim);
    if writeback != WINDOW_DEPTH then
      assert window[writeback].fresh "writeback of a stale context";
      row[window[writeback].session].fresh := true;
      row[window[writeback].session].sticky :=
        window[writeback].sticky | (type_or & window[writeback].session = or_session);
      window[writeback].dirty := false;
    end;

    -- context select in CS
    if advance & has_context(select) then
      if has_context(align) & align.session = select.session then
        source_sticky := align_sticky;
      else
        found := false;
        for index: entry_index do
          if !found & window[index].valid & window[index].session = select.session then
            found := true;
            chosen := index;
          end;
        end;
        if found then
          assert window[chosen].fresh "CS takes a stale window entry";
          source_sticky := window[chosen].sticky;
        else
          assert data_register.valid & data_register.session = select.session
            "CS takes SRAM data of another session";
          assert data_register.fresh "CS takes stale SRAM data";
          source_sticky := data_register.sticky;
        end;
      end;
      if type_or & select.session = or_session &
         !(align.kind = SESSION_CLEAR & align.session = or_session) then
        captured_sticky := true;
      else
        captured_sticky := source_sticky;
      end;
    else
      undefine captured_sticky;
    end;

    -- SRAM data register loads in the cycle after the read
    if read_pending.valid then
      data_register := read_pending;
    end;
    read_pending := new_read;

    -- type error reaches every newer copy
    if type_or then
      for index: entry_index do
        if window[index].valid & window[index].session = or_session then
          window[index].sticky := true;
        end;
      end;
      sticky_reference[or_session] := true;
    end;

    -- aligner result enters the window
    if advance & has_context(align) then
      found := false;
      if REUSE_SESSION_ENTRY then
        for index: entry_index do
          if window[index].valid & window[index].session = align.session then
            found := true;
            chosen := index;
          end;
        end;
      end;
      if found then
        slot := chosen;
      elsif victim_ok then
        slot := victim;
      else
        error "no clean window entry for the aligner result";
      end;
      for index: entry_index do
        if window[index].valid & window[index].session = align.session then
          window[index].dirty := false;
          window[index].fresh := false;
        end;
      end;
      row[align.session].fresh := false;
      if data_register.valid & data_register.session = align.session then
        data_register.fresh := false;
      end;
      if read_pending.valid & read_pending.session = align.session then
        read_pending.fresh := false;
      end;
      new_entry.valid := true;
      new_entry.session := align.session;
      new_entry.dirty := true;
      new_entry.fresh := true;
      new_entry.sticky := align_sticky;
      for index := WINDOW_DEPTH - 1 to 1 by -1 do
        if index <= slot then
          window[index] := window[index - 1];
        end;
      end;
      window[0] := new_entry;
      if align.kind = SESSION_CLEAR then
        sticky_reference[align.session] := false;
      end;
    end;

    -- stages shift on advance
    if advance then
      moving := align;
      if has_context(moving) then
        moving.sticky := align_sticky;
        if moving.kind = BEAT then
          moving.type_error := type_error;
        end;
        assert moving.sticky = sticky_reference[moving.session] "sticky errors wrong in VA";
      end;
      validate := moving;
      align := select;
      if has_context(align) then
        align.sticky := captured_sticky;
      end;
      select := fetch;
      if issue then
        fetch := head;
        undefine fetch.first;
        previous_was_operation := head.kind != BEAT;
        empty_item(head);
      else
        empty_item(fetch);
      end;
    end;

    -- progress while the egress runs
    if issue | head.kind = EMPTY then
      stalled_cycles := 0;
    elsif advance & next_advance then
      assert stalled_cycles < STALL_LIMIT "head stalled with the pipeline advancing";
      stalled_cycles := stalled_cycles + 1;
    end;

    advance := next_advance;
  end;
end;

-- a session has one owner of its newest context
ruleset session: session_id do
  invariant "one dirty entry per session"
    (exists first: entry_index do
       exists second: entry_index do
         first != second &
         window[first].valid & window[first].dirty & window[first].session = session &
         window[second].valid & window[second].dirty & window[second].session = session
       end
     end) = false;

  invariant "dirty entry holds the newest context"
    forall index: entry_index do
      (window[index].valid & window[index].dirty & window[index].session = session) ->
        window[index].fresh
    end;

  invariant "SRAM holds the newest context when no entry is dirty"
    (forall index: entry_index do
       !(window[index].valid & window[index].dirty & window[index].session = session)
     end) -> row[session].fresh;

  invariant "newest copy carries the sticky errors"
    (row[session].fresh -> row[session].sticky = sticky_reference[session]) &
    (forall index: entry_index do
       (window[index].valid & window[index].fresh & window[index].session = session) ->
         window[index].sticky = sticky_reference[session]
     end);
end;
