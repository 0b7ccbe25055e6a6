-- ============================================================================
-- pipeline.m : lookup pipeline over one check row, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  FIELDS      : 2;     -- two lines of one check line share the row
  BUFFER      : 2;     -- bank write buffer entries

  STALLS                 : true;   -- L1 to L3 may hold for a cycle (decision stall)
  WRITE_BUFFER           : true;   -- bank write buffer, forwarding from L4 and the buffer
  VICTIM_READ_WAITS      : true;   -- victim row read waits for L2 to L4 and the buffer
  DRAIN_UPDATES_HELD     : true;   -- a drain also updates the bank data of L2 and L3

type
  field_t  : 0..FIELDS-1;
  value_t  : 0..1;
  row_t    : array [field_t] of value_t;
  kind_t   : enum { LOOKUP_READ, LOOKUP_WRITE };

  lookup_rec : record
    valid : boolean;
    kind  : kind_t;
    field : field_t;
    value : value_t;
    macro : row_t;          -- bank data read at L1
  end;

  buffer_rec : record
    valid : boolean;
    row   : row_t;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  l1        : lookup_rec;
  l2        : lookup_rec;
  l3        : lookup_rec;
  l4        : buffer_rec;            -- row write decided at L3
  macro     : row_t;
  buffer    : array [0..BUFFER-1] of buffer_rec;     -- oldest first
  newest    : row_t;                 -- row after every decision so far
  victim    : boolean;               -- this check line is a chosen victim

-- ============================================================================
-- Helpers
-- ============================================================================
procedure clear_lookup(var stage: lookup_rec);
begin
  undefine stage;
  stage.valid := false;
end;

function buffer_count(): 0..BUFFER;
var count: 0..BUFFER;
begin
  count := 0;
  for index: 0..BUFFER-1 do
    if buffer[index].valid then count := count + 1; endif;
  endfor;
  return count;
end;

-- L3 takes the newest of L4 and the buffer, else the bank data
function forwarded_row(): row_t;
begin
  if l4.valid then return l4.row; endif;
  for index := BUFFER-1 to 0 by -1 do
    if buffer[index].valid then return buffer[index].row; endif;
  endfor;
  return l3.macro;
end;

function row_pending(): boolean;
begin
  return l2.valid | l3.valid | l4.valid | buffer_count() > 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  clear_lookup(l1);
  clear_lookup(l2);
  clear_lookup(l3);
  undefine l4;
  l4.valid := false;
  for field: field_t do
    macro[field] := 0;
    newest[field] := 0;
  endfor;
  for index: 0..BUFFER-1 do
    undefine buffer[index];
    buffer[index].valid := false;
  endfor;
  victim := false;
end;

-- ============================================================================
-- Victim choice for this check line
-- ============================================================================
rule "choose victim"
  !victim
==>
begin
  victim := true;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================
-- request: 0 none or another bank, 1 read, 2 write
-- port: 0 a free bank cycle drains the buffer, 1 it goes to a fill or to
-- the victim read. A full buffer drains first, or L4 would overflow it.
ruleset request: 0..2; field: field_t; value: value_t; stall: boolean; port: 0..1 do
  rule "clock"
    (STALLS | !stall) & (!stall | l3.valid)
    & (request = 2 | value = 0) & (request != 0 | (field = 0 & value = 0))
  ==>
  var
    l1_go     : boolean;
    bank_read : boolean;
    seen      : row_t;
    next_l4   : buffer_rec;
    next_l2   : lookup_rec;
    drained   : buffer_rec;
    pushes    : 0..1;
  begin
    -- L1 hold
    l1_go := l1.valid & !stall & !victim;
    if WRITE_BUFFER & buffer_count() = BUFFER then l1_go := false; endif;
    bank_read := l1_go;

    -- L3 decision
    undefine next_l4;
    next_l4.valid := false;
    if l3.valid & !stall then
      seen := forwarded_row();
      assert seen = newest "L3 lookup does not see the newest row";
      if l3.kind = LOOKUP_WRITE then
        newest[l3.field] := l3.value;
        next_l4.valid := true;
        next_l4.row := newest;
      endif;
    endif;

    -- L4 row write
    pushes := 0;
    if l4.valid then
      if WRITE_BUFFER then
        pushes := 1;
      else
        assert !bank_read "bank read at L1 and row write at L4 in one cycle";
        macro := l4.row;
      endif;
    endif;

    -- Bank port
    undefine next_l2;
    next_l2.valid := false;
    undefine drained;
    drained.valid := false;
    if bank_read then
      next_l2 := l1;
      next_l2.macro := macro;
    elsif port = 1 & buffer_count() < BUFFER then
      if victim & (!VICTIM_READ_WAITS | !row_pending()) then
        assert macro = newest "victim write-back reads a stale row";
        victim := false;
      endif;
    elsif buffer[0].valid then
      drained := buffer[0];
      macro := buffer[0].row;
      for index: 0..BUFFER-2 do
        buffer[index] := buffer[index + 1];
      endfor;
      undefine buffer[BUFFER-1];
      buffer[BUFFER-1].valid := false;
    endif;

    if pushes = 1 then
      assert buffer_count() < BUFFER "bank write buffer overflow";
      buffer[buffer_count()] := l4;
    endif;
    l4 := next_l4;

    -- A drained row replaces the bank data held by older lookups
    if DRAIN_UPDATES_HELD & drained.valid then
      if l2.valid then l2.macro := drained.row; endif;
      if l3.valid & stall then l3.macro := drained.row; endif;
    endif;

    -- Stage registers
    if !stall then
      l3 := l2;
      l2 := next_l2;
    endif;
    if l1_go | !l1.valid then
      clear_lookup(l1);
      if request > 0 then
        l1.valid := true;
        l1.field := field;
        if request = 1 then
          l1.kind := LOOKUP_READ;
        else
          l1.kind := LOOKUP_WRITE;
          l1.value := value;
        endif;
      endif;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
liveness "bank buffer drains" buffer_count() < BUFFER;
liveness "victim write-back completes" !victim;
