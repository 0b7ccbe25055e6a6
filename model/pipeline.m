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
  VICTIM_READ_WAITS      : true;   -- victim row read waits for LA to L4 and the buffer
  DRAIN_UPDATES_HELD     : true;   -- a drain also updates the bank data of LA, L2 and L3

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
    macro : row_t;          -- bank data read in LA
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
  la        : lookup_rec;            -- bank access decided at L1, made from registers
  la_read   : boolean;               -- the LA lookup reads the bank in this cycle
  la_drain  : buffer_rec;            -- drained row written to the bank in this cycle
  la_victim : boolean;               -- victim rows read in this cycle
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
  return la.valid | l2.valid | l3.valid | l4.valid | buffer_count() > 0 | la_drain.valid;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  clear_lookup(l1);
  clear_lookup(la);
  la_read := false;
  undefine la_drain;
  la_drain.valid := false;
  la_victim := false;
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
-- L1 decides the bank access and LA makes it in the next cycle, from the
-- access registers beside the macro.
ruleset request: 0..2; field: field_t; value: value_t; stall: boolean; port: 0..1 do
  rule "clock"
    (STALLS | !stall) & (!stall | (l3.valid & !la.valid))
    & (request = 2 | value = 0) & (request != 0 | (field = 0 & value = 0))
  ==>
  var
    l1_go     : boolean;
    bank_read : boolean;
    seen      : row_t;
    next_l4   : buffer_rec;
    next_la   : lookup_rec;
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
        assert !la_read "bank read in LA and row write at L4 in one cycle";
        macro := l4.row;
      endif;
    endif;

    -- LA bank access, decided in the cycle before
    if la_read then
      la.macro := macro;
      la_read := false;
    endif;
    if la_victim then
      assert macro = newest "victim write-back reads a stale row";
      victim := false;
      la_victim := false;
    endif;
    if la_drain.valid then
      macro := la_drain.row;
      undefine la_drain;
      la_drain.valid := false;
    endif;

    -- L1 bank port decision
    undefine next_la;
    next_la.valid := false;
    undefine drained;
    drained.valid := false;
    if bank_read then
      next_la := l1;
    elsif port = 1 & buffer_count() < BUFFER then
      if victim & !la_victim & (!VICTIM_READ_WAITS | !row_pending()) then
        la_victim := true;
      endif;
    elsif buffer[0].valid then
      drained := buffer[0];
      la_drain := buffer[0];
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

    -- A drained row leaves the buffer a cycle before it reaches the bank, so
    -- it replaces the bank data held by every lookup that read the bank
    -- before then
    if DRAIN_UPDATES_HELD & drained.valid then
      if la.valid then la.macro := drained.row; endif;
      if l2.valid then l2.macro := drained.row; endif;
      if l3.valid & stall then l3.macro := drained.row; endif;
    endif;

    -- Stage registers
    if !stall then
      l3 := l2;
      l2 := la;
      clear_lookup(la);
    endif;
    if bank_read then
      la := next_la;
      la_read := true;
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
