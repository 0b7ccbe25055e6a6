-- ============================================================================
-- messages.m : tracker, fill slot and write-back message model
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  LINES      : 4;      -- lines 0 and 1 share check line 0, lines 2 and 3 have check lines 1 and 2
  CHECKS     : 3;      -- every check line maps to the one modelled set
  WAYS       : 1;
  SLOTS      : 2;
  BUFFERS    : 1;      -- line buffers shared by the slots
  WBS        : 2;      -- write-back buffers
  ENTRIES    : 2;
  PIPE_DEPTH : 2;      -- L1 and L3 of the lookup pipe
  CMDQ_DEPTH : 3;
  RETQ_DEPTH : 4;
  BIDS       : 4;
  REQUESTS   : 4;      -- AXI requests in one run
  RIDS       : 2;
  ZERO_FIELD : 4;

  VICTIM_HOLD            : true;   -- hold at L1 for write-back and victim check lines
  WRITE_ADMISSION        : true;   -- write admission against free tracker entries
  CLOSE_AT_COMPLETION    : true;   -- entry closed to merging once its completion starts
  INSTALLED_SLOT_PRIVATE : true;   -- installed slot serves only its own speculative reads
  EVICT_AFTER_DRAIN      : true;   -- eviction waits until L1 to L3 hold no request for the victim
  SECOND_WB_HOLD         : true;   -- hold at L1 also for the write-back buffer behind the head
  EARLY_INSTALL_COMPLETE : true;   -- install without the fill only with every field written
  LATE_FILL_KEEPS_SLOT   : true;   -- a slot installed early stays allocated until its fill returns
  B_AFTER_WRITE          : true;   -- an RMW's B waits for its WRITE, not for its old data

type
  line_t   : 0..LINES-1;
  check_t  : 0..CHECKS-1;
  way_t    : 0..WAYS-1;
  slot_t   : 0..SLOTS-1;
  entry_t  : 0..ENTRIES-1;
  bid_t    : 0..BIDS-1;
  rid_t    : 0..RIDS-1;
  half_t   : 0..1;
  data_t   : 0..3;     -- bit h is the content of line half h
  strb_t   : 0..3;     -- bit h set when half h is written
  field_t  : 0..4;     -- check code equal to the data, or ZERO_FIELD
  count_t  : 0..RIDS+ENTRIES;
  bmask_t  : array [bid_t] of boolean;

  way_rec : record
    valid  : boolean;
    check  : check_t;
    dirty  : boolean;
    fields : array [line_t] of field_t;
  end;

  -- A closed slot is installed, dropped or returned without a way, and
  -- serves only the reads already counted on it
  slot_state_t : enum { SLOT_FREE, SLOT_PENDING, SLOT_RETURNED, SLOT_CLOSED };
  slot_rec : record
    state    : slot_state_t;
    check    : check_t;
    reserve  : boolean;      -- holds the way for its install
    evicted  : boolean;      -- victim of that way has gone
    buffered : boolean;      -- holds a line buffer
    fill_out : boolean;      -- fill READ not returned yet
    fill     : array [line_t] of field_t;
    written  : array [line_t] of boolean;
    wfield   : array [line_t] of field_t;
    reads    : array [line_t] of count_t;
  end;

  wb_rec : record
    check  : check_t;
    fields : array [line_t] of field_t;
  end;

  entry_state_t : enum { E_FREE, E_WAIT_OLD, E_WAIT_SLOT, E_WAIT_CHAIN, E_READY, E_BUSY };
  entry_rec : record
    state : entry_state_t;
    line  : line_t;
    strb  : strb_t;
    data  : data_t;
    bmask : bmask_t;
    slot  : slot_t;
    pred  : entry_t;
  end;

  req_kind_t : enum { REQ_READ, REQ_WRITE, REQ_REPLAY };
  req_rec : record
    kind  : req_kind_t;
    line  : line_t;
    strb  : strb_t;
    data  : data_t;
    bmask : bmask_t;
    rid   : rid_t;
    entry : entry_t;
  end;

  cmd_op_t  : enum { CMD_READ, CMD_WRITE, CMD_FILL };
  ret_kind_t : enum { RET_DATA, RET_RMW, RET_FILL };
  cmd_rec : record
    op        : cmd_op_t;
    kind      : ret_kind_t;
    line      : line_t;
    check     : check_t;
    data      : data_t;
    bmask     : bmask_t;
    from_slot : boolean;
    slot      : slot_t;
    field     : field_t;
    rid       : rid_t;
    entry     : entry_t;
  end;

  ret_rec : record
    kind      : ret_kind_t;
    check     : check_t;
    line      : line_t;
    data      : data_t;
    fill      : array [line_t] of field_t;
    from_slot : boolean;
    slot      : slot_t;
    field     : field_t;
    rid       : rid_t;
    entry     : entry_t;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  logical    : array [line_t] of data_t;     -- value in lookup order
  mem_data   : array [line_t] of data_t;
  mem_field  : array [line_t] of field_t;
  cache      : array [way_t] of way_rec;
  slots      : array [slot_t] of slot_rec;
  wb         : array [0..WBS-1] of wb_rec;   -- leave in the order of their row reads
  wb_count   : 0..WBS;
  entries    : array [entry_t] of entry_rec;
  pipe       : array [0..PIPE_DEPTH-1] of req_rec;
  pipe_count : 0..PIPE_DEPTH;
  cmdq       : array [0..CMDQ_DEPTH-1] of cmd_rec;
  cmdq_count : 0..CMDQ_DEPTH;
  retq       : array [0..RETQ_DEPTH-1] of ret_rec;
  retq_count : 0..RETQ_DEPTH;
  bq         : array [bid_t] of bid_t;
  bq_count   : 0..BIDS;
  bid_busy   : array [bid_t] of boolean;
  bid_done   : array [bid_t] of boolean;
  bid_final  : array [bid_t] of boolean;     -- write took effect in lookup order
  rid_busy   : array [rid_t] of boolean;
  rid_expect : array [rid_t] of data_t;
  budget     : 0..REQUESTS;
  idle_tick  : boolean;

-- ============================================================================
-- Data helpers
-- ============================================================================
function check_of(line: line_t): check_t;
begin
  if line < 2 then return 0; endif;
  return line - 1;
end;

function half_bit(value: data_t; half: half_t): 0..1;
begin
  if half = 0 then return value % 2; endif;
  return value / 2;
end;

function merge(old: data_t; new: data_t; strb: strb_t): data_t;
var result: data_t;
begin
  result := 0;
  for half: half_t do
    if half_bit(strb, half) = 1 then
      result := result + half_bit(new, half) * (half + 1);
    else
      result := result + half_bit(old, half) * (half + 1);
    endif;
  endfor;
  return result;
end;

function strb_or(first: strb_t; second: strb_t): strb_t;
var result: strb_t;
begin
  result := 0;
  for half: half_t do
    if half_bit(first, half) = 1 | half_bit(second, half) = 1 then
      result := result + (half + 1);
    endif;
  endfor;
  return result;
end;

function field_of(value: data_t): field_t;
begin
  if value = 0 then return ZERO_FIELD; endif;
  return value;
end;

-- Decode as the read return path does, with an ECC mismatch as an error
function decode(field: field_t; value: data_t): data_t;
begin
  if field = ZERO_FIELD then return 0; endif;
  assert field = value "check field disagrees with DRAM data";
  return value;
end;

function slot_field(slot: slot_t; line: line_t): field_t;
begin
  if slots[slot].written[line] then return slots[slot].wfield[line]; endif;
  return slots[slot].fill[line];
end;

function mask_or(first: bmask_t; second: bmask_t): bmask_t;
var result: bmask_t;
begin
  for bid: bid_t do
    result[bid] := first[bid] | second[bid];
  endfor;
  return result;
end;

-- ============================================================================
-- Lookups
-- ============================================================================
function hit_way(check: check_t): 0..WAYS;
begin
  for way: way_t do
    if cache[way].valid & cache[way].check = check then return way; endif;
  endfor;
  return WAYS;
end;

function invalid_way(): 0..WAYS;
begin
  for way: way_t do
    if !cache[way].valid then return way; endif;
  endfor;
  return WAYS;
end;

function slot_pending(slot: slot_t): boolean;
begin
  return slots[slot].state = SLOT_PENDING | slots[slot].state = SLOT_RETURNED;
end;

function slot_match(check: check_t): 0..SLOTS;
begin
  for slot: slot_t do
    if slots[slot].state != SLOT_FREE then
      if slots[slot].check = check then
        if slot_pending(slot) | !INSTALLED_SLOT_PRIVATE then return slot; endif;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function buffers_used(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for slot: slot_t do
    if slots[slot].state != SLOT_FREE then
      if slots[slot].buffered then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function way_reserved(): boolean;
begin
  for slot: slot_t do
    if slot_pending(slot) then
      if slots[slot].reserve then return true; endif;
    endif;
  endfor;
  return false;
end;

-- A field goes into a slot with a reserved way and a line buffer (or a free
-- one), and only while no read of its line is counted on the slot
function slot_takes_field(slot: slot_t; line: line_t): boolean;
begin
  if !slot_pending(slot) | !slots[slot].reserve then return false; endif;
  if slots[slot].reads[line] > 0 then return false; endif;
  return slots[slot].buffered | buffers_used() < BUFFERS;
end;

function slot_complete(slot: slot_t): boolean;
begin
  for line: line_t do
    if check_of(line) = slots[slot].check then
      if slots[slot].reads[line] > 0 then return false; endif;
      if EARLY_INSTALL_COMPLETE & !slots[slot].written[line] then return false; endif;
    endif;
  endfor;
  if !EARLY_INSTALL_COMPLETE then
    for line: line_t do
      if check_of(line) = slots[slot].check & slots[slot].written[line] then return true; endif;
    endfor;
    return false;
  endif;
  return true;
end;

function free_slot(): 0..SLOTS;
begin
  for slot: slot_t do
    if slots[slot].state = SLOT_FREE then return slot; endif;
  endfor;
  return SLOTS;
end;

function free_entry(): 0..ENTRIES;
begin
  for entry: entry_t do
    if entries[entry].state = E_FREE then return entry; endif;
  endfor;
  return ENTRIES;
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for entry: entry_t do
    if entries[entry].state = E_FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function writes_in_pipe(): 0..PIPE_DEPTH;
var count: 0..PIPE_DEPTH;
begin
  count := 0;
  for stage: 0..PIPE_DEPTH-1 do
    if stage < pipe_count then
      if pipe[stage].kind = REQ_WRITE then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function entry_open(entry: entry_t): boolean;
begin
  switch entries[entry].state
  case E_WAIT_OLD, E_WAIT_SLOT, E_WAIT_CHAIN, E_READY:
    return true;
  case E_BUSY:
    return !CLOSE_AT_COMPLETION;
  else
    return false;
  endswitch;
end;

-- Another live entry for the line, preferring the open one
function line_entry(line: line_t; self: 0..ENTRIES): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for entry: entry_t do
    if entry != self & entries[entry].state != E_FREE & entries[entry].line = line then
      if entry_open(entry) then return entry; endif;
      found := entry;
    endif;
  endfor;
  return found;
end;

-- Lookups of a check line in a write-back buffer are held, and while a
-- victim waits so are those of its set, except the fill's own check line
function victim_check_held(check: check_t): boolean;
begin
  for index: 0..WBS-1 do
    if index < wb_count & (index = 0 | SECOND_WB_HOLD) then
      if wb[index].check = check then return true; endif;
    endif;
  endfor;
  for slot: slot_t do
    if slot_pending(slot) then
      if slots[slot].reserve & !slots[slot].evicted & slots[slot].check != check then return true; endif;
    endif;
  endfor;
  return false;
end;

function held_at_l1(line: line_t): boolean;
begin
  return VICTIM_HOLD & victim_check_held(check_of(line));
end;

function spec_read_waiting(slot: slot_t; line: line_t): boolean;
begin
  if !slot_pending(slot) | slots[slot].check != check_of(line) then return false; endif;
  return slots[slot].reads[line] > 0;
end;

function copies(check: check_t): 0..WBS+WAYS;
var count: 0..WBS+WAYS;
begin
  count := 0;
  for way: way_t do
    if cache[way].valid & cache[way].check = check then count := count + 1; endif;
  endfor;
  for index: 0..WBS-1 do
    if index < wb_count then
      if wb[index].check = check then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function line_agrees(line: line_t): boolean;
var way: 0..WAYS; field: field_t;
begin
  if mem_data[line] != logical[line] then return false; endif;
  way := hit_way(check_of(line));
  if way < WAYS then
    field := cache[way].fields[line];
  else
    field := mem_field[line];
  endif;
  if field = ZERO_FIELD then return mem_data[line] = 0; endif;
  return field = mem_data[line];
end;

function pipe_has_check(check: check_t): boolean;
begin
  for stage: 0..PIPE_DEPTH-1 do
    if stage < pipe_count then
      if check_of(pipe[stage].line) = check then return true; endif;
    endif;
  endfor;
  return false;
end;

function entry_ready(): boolean;
begin
  for entry: entry_t do
    if entries[entry].state = E_READY then return true; endif;
  endfor;
  return false;
end;

function reads_busy(): boolean;
begin
  for rid: rid_t do
    if rid_busy[rid] then return true; endif;
  endfor;
  return false;
end;

function quiet(): boolean;
begin
  if pipe_count > 0 | cmdq_count > 0 | retq_count > 0 | bq_count > 0 then return false; endif;
  if wb_count > 0 | reads_busy() then return false; endif;
  for entry: entry_t do
    if entries[entry].state != E_FREE then return false; endif;
  endfor;
  for slot: slot_t do
    if slots[slot].state != SLOT_FREE then return false; endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Queue and record helpers
-- ============================================================================
procedure clear_entry(entry: entry_t);
begin
  undefine entries[entry];
  entries[entry].state := E_FREE;
end;

procedure clear_slot(slot: slot_t);
begin
  undefine slots[slot];
  slots[slot].state := SLOT_FREE;
end;

procedure release_slot_if_done(slot: slot_t);
var busy: boolean;
begin
  busy := false;
  for line: line_t do
    if !isundefined(slots[slot].reads[line]) then
      if slots[slot].reads[line] > 0 then busy := true; endif;
    endif;
  endfor;
  if LATE_FILL_KEEPS_SLOT & slots[slot].fill_out then busy := true; endif;
  if slots[slot].state = SLOT_CLOSED & !busy then clear_slot(slot); endif;
end;

procedure push_cmd(cmd: cmd_rec);
begin
  assert cmdq_count < CMDQ_DEPTH "command queue overflow";
  cmdq[cmdq_count] := cmd;
  cmdq_count := cmdq_count + 1;
end;

procedure pop_pipe();
begin
  for stage: 0..PIPE_DEPTH-2 do
    pipe[stage] := pipe[stage + 1];
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure push_pipe(request: req_rec);
begin
  pipe[pipe_count] := request;
  pipe_count := pipe_count + 1;
end;

procedure alloc_slot(slot: slot_t; check: check_t);
var cmd: cmd_rec; reserve: boolean; buffered: boolean;
begin
  reserve := !way_reserved();
  buffered := buffers_used() < BUFFERS;
  clear_slot(slot);
  slots[slot].state := SLOT_PENDING;
  slots[slot].check := check;
  slots[slot].reserve := reserve;
  slots[slot].evicted := !cache[0].valid;
  slots[slot].buffered := buffered;
  slots[slot].fill_out := true;
  for line: line_t do
    if check_of(line) = check then
      slots[slot].written[line] := false;
      slots[slot].reads[line] := 0;
    endif;
  endfor;
  undefine cmd;
  cmd.op := CMD_FILL;
  cmd.kind := RET_FILL;
  cmd.check := check;
  cmd.slot := slot;
  push_cmd(cmd);
end;

procedure push_write(line: line_t; value: data_t; bmask: bmask_t);
var cmd: cmd_rec;
begin
  undefine cmd;
  cmd.op := CMD_WRITE;
  cmd.line := line;
  cmd.data := value;
  cmd.bmask := bmask;
  push_cmd(cmd);
end;

procedure mark_final(bmask: bmask_t);
begin
  for bid: bid_t do
    if bmask[bid] then bid_final[bid] := true; endif;
  endfor;
end;

-- Waiting entries become ready as soon as their cause has gone
procedure wake_entries();
begin
  for entry: entry_t do
    if entries[entry].state = E_WAIT_CHAIN then
      if entries[entries[entry].pred].state = E_FREE then
        entries[entry].state := E_READY;
        undefine entries[entry].pred;
      endif;
    elsif entries[entry].state = E_WAIT_SLOT then
      if !slot_pending(entries[entry].slot)
         | slots[entries[entry].slot].check != check_of(entries[entry].line)
         | slot_takes_field(entries[entry].slot, entries[entry].line) then
        entries[entry].state := E_READY;
        undefine entries[entry].slot;
      endif;
    endif;
  endfor;
end;

-- B responses leave in acceptance order once their command is issued
procedure send_b();
var bid: bid_t;
begin
  while bq_count > 0 & bid_done[bq[0]] do
    bid := bq[0];
    assert bid_final[bid] "B sent for a write that has not taken effect";
    for index: 0..BIDS-2 do
      if index + 1 < bq_count then
        bq[index] := bq[index + 1];
      else
        undefine bq[index];
      endif;
    endfor;
    undefine bq[BIDS-1];
    bq_count := bq_count - 1;
    bid_busy[bid] := false;
    bid_done[bid] := false;
    bid_final[bid] := false;
  endwhile;
end;

-- ============================================================================
-- L3 decision
-- ============================================================================
procedure decide_read(request: req_rec);
var way: 0..WAYS; slot: 0..SLOTS; field: field_t; cmd: cmd_rec;
begin
  way := hit_way(check_of(request.line));
  slot := slot_match(check_of(request.line));

  -- Hit
  if way < WAYS then
    field := cache[way].fields[request.line];
    if field = ZERO_FIELD then
      assert logical[request.line] = 0 "zero return of a non-zero line";
      rid_busy[request.rid] := false;
      undefine rid_expect[request.rid];
    else
      undefine cmd;
      cmd.op := CMD_READ;
      cmd.kind := RET_DATA;
      cmd.line := request.line;
      cmd.from_slot := false;
      cmd.field := field;
      cmd.rid := request.rid;
      push_cmd(cmd);
      rid_expect[request.rid] := logical[request.line];
    endif;
    pop_pipe();
    return;
  endif;

  -- Miss, with or without a fill slot
  if slot = SLOTS then
    slot := free_slot();
    if slot = SLOTS then return; endif;
    alloc_slot(slot, check_of(request.line));
  endif;
  undefine cmd;
  cmd.op := CMD_READ;
  cmd.kind := RET_DATA;
  cmd.line := request.line;
  cmd.from_slot := true;
  cmd.slot := slot;
  cmd.rid := request.rid;
  push_cmd(cmd);
  slots[slot].reads[request.line] := slots[slot].reads[request.line] + 1;
  rid_expect[request.rid] := logical[request.line];
  pop_pipe();
end;

procedure decide_write(request: req_rec);
var
  self    : 0..ENTRIES;
  other   : 0..ENTRIES;
  entry   : 0..ENTRIES;
  way     : 0..WAYS;
  slot    : 0..SLOTS;
  check   : check_t;
  strb    : strb_t;
  ghost   : data_t;
  ghost_strb : strb_t;
  bmask   : bmask_t;
  value   : data_t;
  cmd     : cmd_rec;
begin
  check := check_of(request.line);
  if request.kind = REQ_REPLAY then
    self := request.entry;
    ghost := entries[self].data;
    ghost_strb := entries[self].strb;
    bmask := entries[self].bmask;
  else
    self := ENTRIES;
    ghost := request.data;
    ghost_strb := request.strb;
    bmask := request.bmask;
  endif;
  strb := request.strb;
  way := hit_way(check);
  slot := slot_match(check);

  -- Merge into or chain behind an entry of the same line
  if self = ENTRIES then
    other := line_entry(request.line, self);
    if other < ENTRIES then
      if entry_open(other) then
        entries[other].data := merge(entries[other].data, request.data, strb);
        entries[other].strb := strb_or(entries[other].strb, strb);
        entries[other].bmask := mask_or(entries[other].bmask, bmask);
        pop_pipe();
        return;
      endif;
      entry := free_entry();
      if entry = ENTRIES then return; endif;
      clear_entry(entry);
      entries[entry].state := E_WAIT_CHAIN;
      entries[entry].line := request.line;
      entries[entry].strb := strb;
      entries[entry].data := request.data;
      entries[entry].bmask := bmask;
      entries[entry].pred := other;
      pop_pipe();
      return;
    endif;
  endif;

  -- Wait for speculative reads of the line on a pending fill slot
  if slot < SLOTS then
    if spec_read_waiting(slot, request.line) then
      entry := self;
      if entry = ENTRIES then
        entry := free_entry();
        if entry = ENTRIES then return; endif;
        clear_entry(entry);
        entries[entry].line := request.line;
        entries[entry].strb := strb;
        entries[entry].data := request.data;
        entries[entry].bmask := bmask;
      endif;
      entries[entry].state := E_WAIT_SLOT;
      entries[entry].slot := slot;
      undefine entries[entry].pred;
      pop_pipe();
      return;
    endif;
  endif;

  -- Full line: WRITE or WRITEX, field into the cache or a fill slot
  if strb = 3 then
    if way = WAYS & slot = SLOTS then
      slot := free_slot();
      if slot = SLOTS then return; endif;
      alloc_slot(slot, check);
    endif;
    if way = WAYS then
      if !slot_takes_field(slot, request.line) then
        entry := self;
        if entry = ENTRIES then
          entry := free_entry();
          if entry = ENTRIES then return; endif;
          clear_entry(entry);
          entries[entry].line := request.line;
          entries[entry].strb := strb;
          entries[entry].data := request.data;
          entries[entry].bmask := bmask;
        endif;
        entries[entry].state := E_WAIT_SLOT;
        entries[entry].slot := slot;
        undefine entries[entry].pred;
        pop_pipe();
        return;
      endif;
    endif;
    push_write(request.line, request.data, bmask);
    if way < WAYS then
      cache[way].fields[request.line] := field_of(request.data);
      cache[way].dirty := true;
    else
      slots[slot].buffered := true;
      slots[slot].written[request.line] := true;
      slots[slot].wfield[request.line] := field_of(request.data);
    endif;
    logical[request.line] := merge(logical[request.line], ghost, ghost_strb);
    mark_final(bmask);
    if self < ENTRIES then clear_entry(self); endif;
    pop_pipe();
    return;
  endif;

  -- Partial write to a zero line that hits
  if way < WAYS then
    if cache[way].fields[request.line] = ZERO_FIELD then
      value := merge(0, request.data, strb);
      push_write(request.line, value, bmask);
      cache[way].fields[request.line] := field_of(value);
      cache[way].dirty := true;
      logical[request.line] := merge(logical[request.line], ghost, ghost_strb);
      mark_final(bmask);
      if self < ENTRIES then clear_entry(self); endif;
      pop_pipe();
      return;
    endif;
  endif;

  -- Read-modify-write, old data from the cache field or a fill slot
  entry := self;
  if entry = ENTRIES then
    entry := free_entry();
    if entry = ENTRIES then return; endif;
  endif;
  if way = WAYS & slot = SLOTS then
    slot := free_slot();
    if slot = SLOTS then return; endif;
    alloc_slot(slot, check);
  endif;
  if self = ENTRIES then
    clear_entry(entry);
    entries[entry].line := request.line;
    entries[entry].strb := strb;
    entries[entry].data := request.data;
    entries[entry].bmask := bmask;
  endif;
  entries[entry].state := E_WAIT_OLD;
  undefine entries[entry].slot;
  undefine entries[entry].pred;
  undefine cmd;
  cmd.op := CMD_READ;
  cmd.kind := RET_RMW;
  cmd.line := request.line;
  cmd.entry := entry;
  if way < WAYS then
    cmd.from_slot := false;
    cmd.field := cache[way].fields[request.line];
  else
    cmd.from_slot := true;
    cmd.slot := slot;
    slots[slot].reads[request.line] := slots[slot].reads[request.line] + 1;
  endif;
  push_cmd(cmd);
  pop_pipe();
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "init"
begin
  for line: line_t do
    logical[line] := 0;
    mem_data[line] := 0;
    mem_field[line] := ZERO_FIELD;
  endfor;
  for way: way_t do
    undefine cache[way];
    cache[way].valid := false;
  endfor;
  for slot: slot_t do
    clear_slot(slot);
  endfor;
  undefine wb;
  wb_count := 0;
  for entry: entry_t do
    clear_entry(entry);
  endfor;
  undefine pipe;
  pipe_count := 0;
  undefine cmdq;
  cmdq_count := 0;
  undefine retq;
  retq_count := 0;
  undefine bq;
  bq_count := 0;
  for bid: bid_t do
    bid_busy[bid] := false;
    bid_done[bid] := false;
    bid_final[bid] := false;
  endfor;
  for rid: rid_t do
    rid_busy[rid] := false;
  endfor;
  undefine rid_expect;
  budget := REQUESTS;
  idle_tick := false;
end;

-- ============================================================================
-- AXI requests into L1
-- ============================================================================
-- Line 2 takes full non-zero writes only, and line 3 only reads
ruleset line: 0..2; kind: 0..2 do
  rule "axi write"
    (line < 2 | kind = 1) & budget > 0 & pipe_count < PIPE_DEPTH & bq_count < BIDS & !entry_ready() & !held_at_l1(line)
    & (!WRITE_ADMISSION | free_entries() > writes_in_pipe())
  ==>
  var request: req_rec; bid: bid_t;
  begin
    budget := budget - 1;
    bid := 0;
    while bid_busy[bid] do bid := bid + 1; endwhile;
    bid_busy[bid] := true;
    bid_done[bid] := false;
    bid_final[bid] := false;
    bq[bq_count] := bid;
    bq_count := bq_count + 1;
    undefine request;
    request.kind := REQ_WRITE;
    request.line := line;
    switch kind
    case 0: request.strb := 3; request.data := 0;
    case 1: request.strb := 3; request.data := 3;
    case 2: request.strb := 1; request.data := 1;
    endswitch;
    for other: bid_t do
      request.bmask[other] := (other = bid);
    endfor;
    push_pipe(request);
  end;
end;

ruleset line: line_t; rid: rid_t do
  rule "axi read"
    budget > 0 & pipe_count < PIPE_DEPTH & !rid_busy[rid] & (rid = 0 | rid_busy[0])
    & !held_at_l1(line)
  ==>
  var request: req_rec;
  begin
    budget := budget - 1;
    rid_busy[rid] := true;
    undefine request;
    request.kind := REQ_READ;
    request.line := line;
    request.rid := rid;
    push_pipe(request);
  end;
end;

-- Completions and replays go ahead of writes at L1. Reads may pass them for
-- a bounded time, which an untimed model takes as any order.
ruleset entry: entry_t do
  rule "tracker replay into L1"
    entries[entry].state = E_READY & pipe_count < PIPE_DEPTH & !held_at_l1(entries[entry].line)
  ==>
  var request: req_rec;
  begin
    undefine request;
    request.kind := REQ_REPLAY;
    request.line := entries[entry].line;
    request.strb := entries[entry].strb;
    request.data := entries[entry].data;
    request.entry := entry;
    entries[entry].state := E_BUSY;
    push_pipe(request);
  end;
end;

-- ============================================================================
-- L3 decision at the head of the pipe
-- ============================================================================
rule "L3 decision"
  pipe_count > 0 & cmdq_count + 2 <= CMDQ_DEPTH
==>
begin
  if pipe[0].kind = REQ_READ then
    decide_read(pipe[0]);
  else
    decide_write(pipe[0]);
  endif;
  wake_entries();
end;

-- ============================================================================
-- Command issue and the in-order DRAM
-- ============================================================================
rule "issue command"
  cmdq_count > 0 & (cmdq[0].op = CMD_WRITE | retq_count < RETQ_DEPTH)
==>
var cmd: cmd_rec; ret: ret_rec;
begin
  cmd := cmdq[0];
  for index: 0..CMDQ_DEPTH-2 do
    cmdq[index] := cmdq[index + 1];
  endfor;
  undefine cmdq[CMDQ_DEPTH-1];
  cmdq_count := cmdq_count - 1;

  if cmd.op = CMD_WRITE then
    mem_data[cmd.line] := cmd.data;
    for bid: bid_t do
      if cmd.bmask[bid] then bid_done[bid] := true; endif;
    endfor;
    send_b();
  else
    undefine ret;
    ret.kind := cmd.kind;
    if cmd.op = CMD_FILL then
      ret.slot := cmd.slot;
      ret.check := cmd.check;
      for line: line_t do
        if check_of(line) = cmd.check then ret.fill[line] := mem_field[line]; endif;
      endfor;
    else
      ret.line := cmd.line;
      ret.data := mem_data[cmd.line];
      ret.from_slot := cmd.from_slot;
      if cmd.from_slot then
        ret.slot := cmd.slot;
      else
        ret.field := cmd.field;
      endif;
      if cmd.kind = RET_DATA then
        ret.rid := cmd.rid;
      else
        ret.entry := cmd.entry;
      endif;
    endif;
    retq[retq_count] := ret;
    retq_count := retq_count + 1;
  endif;
end;

-- The head write-back buffer leaves first
rule "issue write-back"
  wb_count > 0
==>
begin
  for line: line_t do
    if check_of(line) = wb[0].check then mem_field[line] := wb[0].fields[line]; endif;
  endfor;
  for index: 0..WBS-2 do
    wb[index] := wb[index + 1];
  endfor;
  undefine wb[WBS-1];
  wb_count := wb_count - 1;
end;

-- ============================================================================
-- Read returns in READ order
-- ============================================================================
rule "read return"
  retq_count > 0
==>
var ret: ret_rec; field: field_t; old: data_t; value: data_t; entry: entry_t;
begin
  ret := retq[0];
  for index: 0..RETQ_DEPTH-2 do
    retq[index] := retq[index + 1];
  endfor;
  undefine retq[RETQ_DEPTH-1];
  retq_count := retq_count - 1;

  switch ret.kind
  case RET_FILL:
    if slots[ret.slot].state = SLOT_FREE | slots[ret.slot].check != ret.check
       | !slots[ret.slot].fill_out then
      error "fill return to a slot that does not wait for it";
    endif;
    slots[ret.slot].fill_out := false;
    if slots[ret.slot].state = SLOT_PENDING then
      for line: line_t do
        if check_of(line) = slots[ret.slot].check then
          slots[ret.slot].fill[line] := ret.fill[line];
        endif;
      endfor;
      slots[ret.slot].state := SLOT_RETURNED;
      if !slots[ret.slot].reserve then
        slots[ret.slot].state := SLOT_CLOSED;
        slots[ret.slot].buffered := false;
      endif;
    endif;
    release_slot_if_done(ret.slot);

  case RET_DATA, RET_RMW:
    if ret.from_slot then
      if slots[ret.slot].state = SLOT_FREE | slots[ret.slot].state = SLOT_PENDING then
        error "speculative return without fill data";
      endif;
      if slots[ret.slot].reads[ret.line] = 0 then
        error "speculative return not counted on its slot";
      endif;
      field := slot_field(ret.slot, ret.line);
      slots[ret.slot].reads[ret.line] := slots[ret.slot].reads[ret.line] - 1;
      release_slot_if_done(ret.slot);
    else
      field := ret.field;
    endif;
    if ret.kind = RET_DATA then
      if !rid_busy[ret.rid] then error "data return without an outstanding read"; endif;
      value := decode(field, ret.data);
      assert value = rid_expect[ret.rid] "read does not return the value in lookup order";
      rid_busy[ret.rid] := false;
      undefine rid_expect[ret.rid];
    else
      entry := ret.entry;
      if entries[entry].state != E_WAIT_OLD then
        error "old data return to an entry that is not waiting";
      endif;
      old := decode(field, ret.data);
      entries[entry].data := merge(old, entries[entry].data, entries[entry].strb);
      entries[entry].strb := 3;
      entries[entry].state := E_READY;
      if !B_AFTER_WRITE then
        for bid: bid_t do
          if entries[entry].bmask[bid] then bid_done[bid] := true; endif;
        endfor;
        send_b();
      endif;
    endif;
  endswitch;
  wake_entries();
end;

-- ============================================================================
-- Eviction at the miss and fill install
-- ============================================================================
-- The victim of a slot's reserved way leaves without waiting for the fill
ruleset slot: slot_t do
  rule "evict victim"
    slot_pending(slot) & slots[slot].reserve & !slots[slot].evicted & cache[0].valid
    & (!EVICT_AFTER_DRAIN | !pipe_has_check(cache[0].check))
    & (!cache[0].dirty | wb_count < WBS)
  ==>
  begin
    if cache[0].dirty then
      wb[wb_count].check := cache[0].check;
      wb[wb_count].fields := cache[0].fields;
      wb_count := wb_count + 1;
    endif;
    undefine cache[0];
    cache[0].valid := false;
    slots[slot].evicted := true;
  end;
end;

-- A returned fill is installed once its victim has gone, and a slot whose
-- line buffer holds every field of its check line needs no fill
ruleset slot: slot_t do
  rule "install"
    slot_pending(slot) & slots[slot].reserve & slots[slot].evicted
    & (slots[slot].state = SLOT_RETURNED | slots[slot].buffered & slot_complete(slot))
  ==>
  var dirty: boolean;
  begin
    undefine cache[0];
    cache[0].valid := true;
    cache[0].check := slots[slot].check;
    dirty := false;
    for line: line_t do
      if check_of(line) = slots[slot].check then
        if slots[slot].buffered & slots[slot].written[line] then
          cache[0].fields[line] := slots[slot].wfield[line];
          dirty := true;
        elsif slots[slot].state = SLOT_RETURNED then
          cache[0].fields[line] := slots[slot].fill[line];
        else
          cache[0].fields[line] := ZERO_FIELD;
        endif;
      endif;
    endfor;
    cache[0].dirty := dirty;
    slots[slot].state := SLOT_CLOSED;
    slots[slot].reserve := false;
    slots[slot].buffered := false;
    release_slot_if_done(slot);
    wake_entries();
  end;
end;

-- An idle state with the request budget spent is not a deadlock. The
-- toggle keeps it from being taken for one, because a stalled L3
-- decision stutters and deadlock detection looks for stuttering.
rule "idle"
  quiet() & budget = 0
==>
begin
  idle_tick := !idle_tick;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "one copy of a check line in the cache and the write-back buffers"
  forall check: check_t do copies(check) <= 1 endforall;

invariant "DRAM agrees with the check field and lookup order when idle"
  quiet() -> forall line: line_t do line_agrees(line) endforall;

