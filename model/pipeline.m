-- ============================================================================
-- pipeline.m : lookup pipeline over one check bank, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  SETS        : 3;     -- rows of one way in one bank, set 0 holds the victim
  BUFFER      : 2;     -- bank write buffer rows

  WRITE_BUFFER           : true;   -- bank write buffer, forwarding from L4 and the buffer
  VICTIM_READ_WAITS      : true;   -- victim row read waits for LA to L4 and the buffer rows of its set
  DRAIN_BLOCK            : true;   -- a row does not drain while a lookup of its set is in LA
  RESERVED_ROOM          : true;   -- a reserved op takes the bank only if its buffer is below full then
  HELD_L1_FREES_BANK     : true;   -- a held L1 candidate leaves its bank to the drains
  VICTIM_IGNORES_L1      : true;   -- the victim take does not wait for a held L1 candidate

type
  set_t    : 0..SETS-1;
  kind_t   : enum { LOOKUP_READ, LOOKUP_WRITE };
  op_t     : enum { OP_NONE, OP_VICTIM, OP_INSTALL };
  victim_t : enum { VICTIM_NONE, VICTIM_CHOSEN, VICTIM_STABLE };

  -- A copy of a row is fresh while it equals the newest row of its set.
  -- Every field update is taken to change its row.
  lookup_rec : record
    valid  : boolean;
    kind   : kind_t;
    set    : set_t;
    macro  : boolean;        -- bank data read in LA is fresh
    found  : boolean;        -- buffer row taken at L2
    buffer : boolean;        -- that row is fresh
  end;

  row_rec : record
    valid : boolean;
    set   : set_t;
    fresh : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  l1           : lookup_rec;         -- candidate at L1
  la           : lookup_rec;         -- reads the bank in this cycle
  l2           : lookup_rec;
  l3           : lookup_rec;
  l4           : row_rec;            -- row write decided at L3
  la_drain     : row_rec;            -- drained row written to the bank in this cycle
  la_op        : op_t;               -- victim row read or install in this cycle
  reserved     : op_t;               -- L1 reserved for this cycle, decided in the last
  macro        : array [set_t] of boolean;   -- bank row is fresh
  buffer       : array [0..BUFFER-1] of row_rec;
  victim       : victim_t;
  read_full    : boolean;            -- reads held, registered
  write_full   : boolean;            -- writes held, registered

-- ============================================================================
-- Helpers
-- ============================================================================
procedure clear_lookup(var stage: lookup_rec);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_row(var entry: row_rec);
begin
  undefine entry;
  entry.valid := false;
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

function buffer_has(set: set_t): boolean;
begin
  for index: 0..BUFFER-1 do
    if buffer[index].valid & buffer[index].set = set then return true; endif;
  endfor;
  return false;
end;

function writes_ahead(): 0..3;
var count: 0..3;
begin
  count := 0;
  if la.valid & la.kind = LOOKUP_WRITE then count := count + 1; endif;
  if l2.valid & l2.kind = LOOKUP_WRITE then count := count + 1; endif;
  if l3.valid & l3.kind = LOOKUP_WRITE then count := count + 1; endif;
  return count;
end;

function set_in_flight(set: set_t): boolean;
begin
  if la.valid & la.set = set then return true; endif;
  if l2.valid & l2.set = set then return true; endif;
  if l3.valid & l3.set = set then return true; endif;
  if l4.valid & l4.set = set then return true; endif;
  return false;
end;

-- The victim is taken once nothing of its set is in LA to L4 or the buffer
function victim_free(): boolean;
begin
  if victim != VICTIM_STABLE | la_op = OP_VICTIM then return false; endif;
  if !VICTIM_READ_WAITS then return true; endif;
  if set_in_flight(0) | buffer_has(0) then return false; endif;
  if !VICTIM_IGNORES_L1 & l1.valid & l1.set = 0 then return false; endif;
  return true;
end;

-- L1 holds: reservation, victim set, full bank
function l1_pick(): boolean;
begin
  if !l1.valid then return false; endif;
  if victim != VICTIM_NONE & l1.set = 0 then return false; endif;
  if WRITE_BUFFER then
    if l1.kind = LOOKUP_READ & read_full then return false; endif;
    if l1.kind = LOOKUP_WRITE & write_full then return false; endif;
  endif;
  return true;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  clear_lookup(l1);
  clear_lookup(la);
  clear_lookup(l2);
  clear_lookup(l3);
  clear_row(l4);
  clear_row(la_drain);
  la_op := OP_NONE;
  reserved := OP_NONE;
  for set: set_t do
    macro[set] := true;
  endfor;
  for index: 0..BUFFER-1 do
    clear_row(buffer[index]);
  endfor;
  victim := VICTIM_NONE;
  read_full := false;
  write_full := false;
end;

-- ============================================================================
-- Victim choice for the check line of set 0
-- ============================================================================
rule "choose victim"
  victim = VICTIM_NONE & la_op != OP_VICTIM & reserved != OP_VICTIM
==>
begin
  victim := VICTIM_CHOSEN;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================
-- request: 0 none or another bank, 1 read, 2 write, into an empty or
-- advancing L1. fill: a fill of another check line asks for an install.
-- L1 decides the bank access and LA makes it in the next cycle.
ruleset request: 0..2; set: set_t; fill: boolean do
  rule "clock"
    request != 0 | set = 0
  ==>
  var
    room     : boolean;
    take     : boolean;
    held     : boolean;
    grant    : boolean;
    claim    : boolean;
    seen     : boolean;
    next_l4  : row_rec;
    next_la  : lookup_rec;
    next_op  : op_t;
    next_res : op_t;
    drained  : row_rec;
    drain_at : 0..BUFFER;
    target   : 0..BUFFER;
    rows     : 0..BUFFER;
    ahead    : 0..4;
  begin
    -- Reservation terms of this cycle's rows
    room := buffer_count() < BUFFER;
    take := victim_free() & room;

    -- Port of this cycle: a reserved op, a lookup or a drain
    held := false;
    if reserved != OP_NONE then
      held := !RESERVED_ROOM | room;
    endif;
    grant := reserved = OP_NONE & l1_pick();
    claim := grant | (!HELD_L1_FREES_BANK & l1.valid & reserved = OP_NONE);

    -- L3 takes L4, else the buffer row taken at L2, else the bank data
    clear_row(next_l4);
    if l3.valid then
      if l4.valid & l4.set = l3.set then
        seen := l4.fresh;
      elsif l3.found then
        seen := l3.buffer;
      else
        seen := l3.macro;
      endif;
      assert seen "L3 lookup does not see the newest row";
      if l3.kind = LOOKUP_WRITE then
        macro[l3.set] := false;
        for index: 0..BUFFER-1 do
          if buffer[index].valid & buffer[index].set = l3.set then buffer[index].fresh := false; endif;
        endfor;
        if l4.valid & l4.set = l3.set then l4.fresh := false; endif;
        if la_drain.valid & la_drain.set = l3.set then la_drain.fresh := false; endif;
        if la.valid & la.set = l3.set then la.macro := false; endif;
        if l2.valid & l2.set = l3.set then l2.macro := false; endif;
        next_l4.valid := true;
        next_l4.set := l3.set;
        next_l4.fresh := true;
      endif;
    endif;

    -- L2 takes the buffer row with this cycle's push applied
    if l2.valid then
      l2.found := false;
      if WRITE_BUFFER then
        for index: 0..BUFFER-1 do
          if buffer[index].valid & buffer[index].set = l2.set then
            l2.found := true;
            l2.buffer := buffer[index].fresh;
          endif;
        endfor;
        if l4.valid & l4.set = l2.set then
          l2.found := true;
          l2.buffer := l4.fresh;
        endif;
      endif;
      if !l2.found then undefine l2.buffer; endif;
    endif;

    -- LA bank access, decided in the cycle before
    assert !(la.valid & la_drain.valid) & !(la.valid & la_op != OP_NONE)
           & !(la_drain.valid & la_op != OP_NONE) "bank port serves two accesses in one cycle";
    if la.valid then
      la.macro := macro[la.set];
    endif;
    if la_op = OP_VICTIM then
      assert macro[0] "victim write-back reads a stale row";
      victim := VICTIM_NONE;
    endif;
    if la_drain.valid then
      macro[la_drain.set] := la_drain.fresh;
    endif;

    -- L4 row write without a buffer goes straight to the bank
    if l4.valid & !WRITE_BUFFER then
      assert !la.valid & la_op = OP_NONE "bank read in LA and row write at L4 in one cycle";
      macro[l4.set] := l4.fresh;
    endif;

    -- L1 bank port decision for the next cycle
    clear_lookup(next_la);
    next_op := OP_NONE;
    clear_row(drained);
    drain_at := BUFFER;
    if grant then
      next_la := l1;
    elsif held then
      if reserved = OP_VICTIM then
        if take then next_op := OP_VICTIM; endif;
      else
        next_op := OP_INSTALL;
      endif;
    elsif !claim & WRITE_BUFFER then
      for index := BUFFER-1 to 0 by -1 do
        if buffer[index].valid & !(DRAIN_BLOCK & la.valid & la.set = buffer[index].set) then
          drain_at := index;
        endif;
      endfor;
      if drain_at < BUFFER then
        drained := buffer[drain_at];
        clear_row(buffer[drain_at]);
      endif;
    endif;

    -- L4 push, replacing a waiting copy of its row
    if l4.valid & WRITE_BUFFER then
      target := BUFFER;
      for index := BUFFER-1 to 0 by -1 do
        if !buffer[index].valid then target := index; endif;
      endfor;
      for index: 0..BUFFER-1 do
        if buffer[index].valid & buffer[index].set = l4.set then target := index; endif;
      endfor;
      assert target < BUFFER "bank write buffer overflow";
      buffer[target] := l4;
    endif;

    -- Reservation of the next cycle, judged on this cycle's rows
    next_res := OP_NONE;
    if fill & room then
      next_res := OP_INSTALL;
    elsif take & next_op != OP_VICTIM then
      next_res := OP_VICTIM;
    endif;

    -- Full flags of the next cycle, from the rows as they will be
    rows := buffer_count();
    ahead := writes_ahead();
    if grant & l1.kind = LOOKUP_WRITE then ahead := ahead + 1; endif;
    read_full := rows = BUFFER & l3.valid & l3.kind = LOOKUP_WRITE;
    write_full := rows = BUFFER | rows + ahead >= BUFFER + 1;

    -- Stage registers
    l4 := next_l4;
    l3 := l2;
    l2 := la;
    la := next_la;
    la_op := next_op;
    la_drain := drained;
    reserved := next_res;
    if victim = VICTIM_CHOSEN then victim := VICTIM_STABLE; endif;
    if grant | !l1.valid then
      clear_lookup(l1);
      if request > 0 then
        l1.valid := true;
        l1.set := set;
        if request = 1 then
          l1.kind := LOOKUP_READ;
        else
          l1.kind := LOOKUP_WRITE;
        endif;
      endif;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
liveness "bank buffer drains" buffer_count() < BUFFER;
liveness "victim write-back completes" victim = VICTIM_NONE;
