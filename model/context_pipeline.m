-- context path from HD to VA, one bank pair, cycle by cycle

const
  WINDOW_DEPTH: 3;
  SESSIONS: 3;
  STALL_LIMIT: 8;

  -- clears come from the APB core through HD's operation register, one at a time, when true,
  -- and otherwise reach the head in stream order like beats, any number of them in flight
  CORE_OPERATIONS: false;

  -- rule variants, true as built
  READ_AFTER_OPERATION: true;
  READ_ADVANCE_CYCLES: 3;
  RESERVE_ENTRIES: true;
  KEEP_AWAITED_ENTRIES: true;
  REUSE_SESSION_ENTRY: true;
  WRITE_OFF_READ_BANK: true;
  IGNORE_VALID_WHEN_TAKEN: true;
  WITHDRAW_WATCH_CYCLES: 2;

type
  session_id: 0..SESSIONS-1;
  bank_id: 0..1;
  entry_index: 0..WINDOW_DEPTH-1;
  writeback_choice: 0..WINDOW_DEPTH;
  item_kind: enum { EMPTY, BEAT, SESSION_CLEAR };
  core_state: enum { IDLE, PRESENT, INFLIGHT, WITHDRAW, WITHDRAW_LAST };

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

  read_request: record
    valid: boolean;
    session: session_id;
  end;

var
  head: item;
  address: item;
  fetch: item;
  select: item;
  align: item;
  validate: item;

  -- advance is a register, and the value after advance_ahead is already decided
  advance: boolean;
  advance_ahead: boolean;

  -- window, newest entry at index 0 unless sorted
  window: array[entry_index] of window_entry;
  row: array[session_id] of row_state;

  -- both SRAM buses are registered
  read_address: read_request;
  write_register: context_copy;
  read_pending: context_copy;
  data_register: context_copy;

  segment_open: boolean;
  segment_session: session_id;
  previous_was_operation: boolean;

  -- APB core, HD's operation register and its taken flag
  core: core_state;
  core_session: session_id;
  operation: item;
  taken: boolean;
  operation_issued: boolean;
  validate_operation: boolean;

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

-- a stale copy is never read, so its sticky bit is dropped to merge states
procedure make_stale(var copy: context_copy);
begin
  copy.fresh := false;
  undefine copy.sticky;
end;

-- the operation register goes ahead of the head beat
function candidate(): item;
begin
  if operation.kind != EMPTY then
    return operation;
  end;
  return head;
end;

function operation_in_pipeline(): boolean;
begin
  return address.kind = SESSION_CLEAR | fetch.kind = SESSION_CLEAR | select.kind = SESSION_CLEAR |
         align.kind = SESSION_CLEAR | validate_operation;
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
  claimed: 0..WINDOW_DEPTH + 4;
begin
  if !has_context(candidate()) then
    return false;
  end;
  claimed := dirty_entries();
  if RESERVE_ENTRIES then
    if has_context(address) then claimed := claimed + 1; end;
    if has_context(fetch) then claimed := claimed + 1; end;
    if has_context(select) then claimed := claimed + 1; end;
    if has_context(align) then claimed := claimed + 1; end;
  end;
  return claimed >= WINDOW_DEPTH;
end;

function advance_held(far_advance: boolean): boolean;
begin
  return advance &
         (READ_ADVANCE_CYCLES >= 2 -> advance_ahead) &
         (READ_ADVANCE_CYCLES >= 3 -> far_advance);
end;

function head_issues(far_advance: boolean): boolean;
var
  next: item;
begin
  next := candidate();
  if next.kind = EMPTY | !advance then
    return false;
  end;
  if needs_read(next) & !advance_held(far_advance) then
    return false;
  end;
  return !window_stall();
end;

function writeback_allowed(index: entry_index; read_valid: boolean; read_bank: bank_id): boolean;
begin
  return window[index].valid & window[index].dirty &
         !(WRITE_OFF_READ_BANK & read_valid & bank_of(window[index].session) = read_bank);
end;

-- the entry that an item in AD, CF or CS will select and then take over
function awaited(index: entry_index): boolean;
begin
  return window[index].valid &
         ((has_context(address) & address.session = window[index].session) |
          (has_context(fetch) & fetch.session = window[index].session) |
          (has_context(select) & select.session = window[index].session));
end;

function victim_allowed(index: entry_index): boolean;
begin
  return !window[index].valid |
         (!window[index].dirty & !(KEEP_AWAITED_ENTRIES & awaited(index)));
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

function writeback_valid(choice: writeback_choice; far_advance: boolean): boolean;
var
  read_valid: boolean;
  read_bank: bank_id;
  any_writeback: boolean;
  next: item;
begin
  next := candidate();
  read_valid := head_issues(far_advance) & needs_read(next);
  if read_valid then
    read_bank := bank_of(next.session);
  else
    read_bank := 0;
  end;
  any_writeback := exists index: entry_index do writeback_allowed(index, read_valid, read_bank) end;
  if choice = WINDOW_DEPTH then
    return !any_writeback;
  end;
  return writeback_allowed(choice, read_valid, read_bank);
end;

-- with one entry per session the order of the window carries nothing, because victim and
-- writeback are free choices, so the entries are sorted by session to merge states
procedure sort_window();
var
  swap: window_entry;
begin
  for pass: entry_index do
    for index: 0..WINDOW_DEPTH-2 do
      if (!window[index].valid & window[index + 1].valid) |
         (window[index].valid & window[index + 1].valid &
          window[index].session > window[index + 1].session) then
        swap := window[index];
        window[index] := window[index + 1];
        window[index + 1] := swap;
      end;
    end;
  end;
end;

startstate "after the reset sweep"
begin
  empty_item(head);
  empty_item(address);
  empty_item(fetch);
  empty_item(select);
  empty_item(align);
  empty_item(validate);
  advance := false;
  advance_ahead := false;
  for index: entry_index do
    undefine window[index];
    window[index].valid := false;
  end;
  for session: session_id do
    row[session].fresh := true;
    row[session].sticky := false;
    sticky_reference[session] := false;
  end;
  undefine read_address;
  read_address.valid := false;
  empty_copy(write_register);
  empty_copy(read_pending);
  empty_copy(data_register);
  segment_open := false;
  undefine segment_session;
  previous_was_operation := false;
  stalled_cycles := 0;
  core := IDLE;
  undefine core_session;
  empty_item(operation);
  taken := false;
  operation_issued := false;
  validate_operation := false;
end;

-- the APB core takes an access and raises its operation valid
ruleset session: session_id do
  rule "core accepts an access"
    CORE_OPERATIONS & core = IDLE
  ==>
  begin
    core := PRESENT;
    core_session := session;
  end;
end;

-- input beats, and clears unless the core sends them, reach the head in stream order
ruleset kind: item_kind; session: session_id; last: boolean do
  rule "head item arrives"
    head.kind = EMPTY & kind != EMPTY &
    (kind = BEAT -> (!segment_open | segment_session = session)) &
    (kind != BEAT -> (!last & !CORE_OPERATIONS))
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
ruleset far_advance: boolean; type_error: boolean; victim: entry_index; writeback: writeback_choice;
        request_low: boolean do
  rule "clock"
    (request_low -> core = PRESENT) &
    (type_error -> (advance & align.kind = BEAT)) &
    (writeback = WINDOW_DEPTH | (window[writeback].valid & window[writeback].dirty)) &
    (victim = 0 | needs_victim()) &
    (needs_victim() -> (victim_allowed(victim) | (victim = 0 & !any_victim()))) &
    writeback_valid(writeback, far_advance)
  ==>
  var
    issue: boolean;
    read_valid: boolean;
    new_read: read_request;
    new_write: context_copy;
    sram_data: context_copy;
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
    issued: item;
    held: boolean;
    presented: boolean;
    taken_now: boolean;
    operation_issue: boolean;
    done: boolean;
  begin

    -- head issue, the operation register first
    issue := head_issues(far_advance);
    issued := candidate();
    read_valid := issue & needs_read(issued);
    undefine new_read;
    new_read.valid := read_valid;
    if read_valid then
      new_read.session := issued.session;
    end;
    held := operation.kind != EMPTY;
    presented := core = PRESENT;
    taken_now := taken;
    operation_issue := issue & held;
    done := advance & validate_operation;

    -- SRAM takes the read from AD, and sees every write of earlier cycles
    empty_copy(sram_data);
    if read_address.valid then
      assert !(write_register.valid &
               bank_of(write_register.session) = bank_of(read_address.session))
        "bank read and written in one cycle";
      sram_data.valid := true;
      sram_data.session := read_address.session;
      sram_data.fresh := row[read_address.session].fresh;
      if sram_data.fresh then
        sram_data.sticky := row[read_address.session].sticky;
      end;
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

    -- registered write of the last cycle reaches the SRAM
    if write_register.valid then
      row[write_register.session].fresh := write_register.fresh;
      if write_register.fresh then
        row[write_register.session].sticky := write_register.sticky;
      else
        undefine row[write_register.session].sticky;
      end;
    end;

    -- writeback choice, one bus for the pair, read wins
    victim_ok := victim_allowed(victim);
    empty_copy(new_write);
    if writeback != WINDOW_DEPTH then
      assert window[writeback].fresh "writeback of a stale context";
      new_write.valid := true;
      new_write.session := window[writeback].session;
      new_write.fresh := true;
      new_write.sticky :=
        window[writeback].sticky | (type_or & window[writeback].session = or_session);
      window[writeback].dirty := false;
    end;
    write_register := new_write;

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

    -- SRAM data register loads in the cycle after the read, whatever advance does
    if read_pending.valid then
      data_register := read_pending;
    end;
    read_pending := sram_data;
    read_address := new_read;

    -- type error reaches every newer copy
    if type_or then
      for index: entry_index do
        if window[index].valid & window[index].session = or_session & window[index].fresh then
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
          undefine window[index].sticky;
        end;
      end;
      row[align.session].fresh := false;
      undefine row[align.session].sticky;
      if data_register.valid & data_register.session = align.session then
        make_stale(data_register);
      end;
      if read_pending.valid & read_pending.session = align.session then
        make_stale(read_pending);
      end;
      if write_register.valid & write_register.session = align.session then
        make_stale(write_register);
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

      -- only a type error is read from VA, so VA keeps nothing else to merge states
      if type_error then
        validate := moving;
        undefine validate.sticky;
      else
        empty_item(validate);
      end;
      validate_operation := CORE_OPERATIONS & moving.kind = SESSION_CLEAR;

      align := select;
      if align.kind = BEAT then
        align.sticky := captured_sticky;
      end;
      select := fetch;
      fetch := address;
      if issue then
        address := issued;
        undefine address.first;
        previous_was_operation := issued.kind != BEAT;
        if !held then
          empty_item(head);
        end;
      else
        empty_item(address);
      end;
    end;

    -- HD's operation register loads from the core's valid a cycle late
    if operation_issue then
      assert !operation_issued "operation issued twice";
      operation_issued := true;
    end;
    if presented & !(IGNORE_VALID_WHEN_TAKEN & taken_now) & !held then
      operation.kind := SESSION_CLEAR;
      operation.session := core_session;
    elsif !(held & presented & !operation_issue) then
      empty_item(operation);
    end;
    taken := operation_issue;

    -- APB core, which lowers its valid as it leaves PRESENT
    switch core
      case PRESENT:
        if taken_now then
          core := INFLIGHT;
          undefine core_session;
        elsif request_low then
          core := WITHDRAW;
          undefine core_session;
        end;
      case WITHDRAW:
        if taken_now then
          core := INFLIGHT;
        elsif WITHDRAW_WATCH_CYCLES >= 2 then
          core := WITHDRAW_LAST;
        else
          assert !operation_issued "withdrawn operation dropped after it was issued";
          core := IDLE;
        end;
      case WITHDRAW_LAST:
        if taken_now then
          core := INFLIGHT;
        else
          assert !operation_issued "withdrawn operation dropped after it was issued";
          core := IDLE;
        end;
      case INFLIGHT:
        if done then
          core := IDLE;
          operation_issued := false;
        end;
    end;

    -- progress while the egress runs
    if issue | issued.kind = EMPTY then
      stalled_cycles := 0;
    elsif advance & advance_ahead & far_advance then
      assert stalled_cycles < STALL_LIMIT "head stalled with the pipeline advancing";
      stalled_cycles := stalled_cycles + 1;
    end;

    advance := advance_ahead;
    advance_ahead := far_advance;

    if REUSE_SESSION_ENTRY then
      sort_window();
    end;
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
     end) ->
      (row[session].fresh |
       (write_register.valid & write_register.session = session & write_register.fresh));

  invariant "newest copy carries the sticky errors"
    (row[session].fresh -> row[session].sticky = sticky_reference[session]) &
    ((write_register.valid & write_register.session = session & write_register.fresh) ->
       write_register.sticky = sticky_reference[session]) &
    (forall index: entry_index do
       (window[index].valid & window[index].fresh & window[index].session = session) ->
         window[index].sticky = sticky_reference[session]
     end);
end;

-- the APB core and HD's operation register agree
invariant "HD's register holds the operation that the core presents or has just withdrawn"
  operation.kind != EMPTY ->
    (!operation_issued & ((core = PRESENT & operation.session = core_session) | core = WITHDRAW));

invariant "taken flag follows the issue of the core's operation"
  taken -> (operation.kind = EMPTY & operation_issued &
            (core = PRESENT | core = WITHDRAW | core = WITHDRAW_LAST));

invariant "an operation that HD issued while the core watches raises the flag"
  ((core = PRESENT | core = WITHDRAW | core = WITHDRAW_LAST) & operation_issued) -> taken;

invariant "an operation that the core waits for is in the pipeline"
  core = INFLIGHT -> (operation_issued & !taken & operation_in_pipeline());

invariant "no operation is left behind an idle core"
  (CORE_OPERATIONS & core = IDLE) ->
    (operation.kind = EMPTY & !taken & !operation_issued & !operation_in_pipeline());
