===============================================
Orlop-IECC Inline ECC Data Path: Specification
===============================================

.. sectnum::
   :suffix: .

Function
========

Orlop-IECC is the inline ECC data path of the LPDDR5X controller of a mobile SoC.
It sits between the SoC fabric, an AXI4 slave port with 512-bit data and 40-bit
addresses, and the command scheduler of the controller. The block is hardened
flat as ``orlop_iecc`` in ASAP7 at 1.125 GHz (889 ps), and the SoC has one
instance.

Every 64-byte line of protected memory has a 32-bit check field. The field holds
two Hsiao SEC-DED check words over 256 bits each, a zero flag and a poison flag,
and each flag is stored three times and read by majority. Sixteen fields form a
512-bit check line. Check lines are kept in a carve-out of DRAM and cached in a
2-way check cache of 512 check lines, which covers 512 KiB of data.

The zero flag removes data traffic for lines that are entirely zero:

* A read of a line whose field says zero returns zeros with no DRAM read.
* A full-line write of zeros is sent as the device's data-less Write-X command.
* A partial write to a zero line becomes a full-line write of the strobed bytes
  merged with zeros, ordered behind the line tracker.

The flag covers a whole line because zeros in stored data come mostly as whole
zero words. Word-level zero detection and that finding are described in
*Leakage Current Reduction in Data Caches on Embedded Systems*, sections 4.1 and
4.2. The gated-supply cells of that work do not apply here.

Partial writes to non-zero lines are read-modify-writes (RMW), ordered by a line
tracker. The block passes one line per cycle, which is 72 GB/s and covers the
four x16 channels of the SoC at 8533 MT/s (68.3 GB/s). Configuration arrives as
packets written to a reserved window, and registers are read from that window.

What is seen at the ports is defined in *Orlop-IECC Interface*, which is the
document to verify from. This document describes how the block meets it. The
units below are listed in data-flow order, one module in one file each.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``axi_front``
     - AXI input registers and skid buffers, AW and W pairing, request checks,
       window decode
   * - ``write_path``
     - 64 byte-zero flags, line-zero and strobe class, Hsiao encoder after the
       merge point
   * - ``lookup_pipe``
     - the single ordering point: arbitration, check-cache lookup, forwarding,
       issue decision
   * - ``check_cache``
     - tag and data banks, valid, dirty and LRU flops, fill slots, fill and
       write-back sequencing
   * - ``check_maint``
     - flush (write back and invalidate) and init (zero-line check lines over
       a range)
   * - ``line_tracker``
     - ``TRACKER_ENTRIES`` entries with a line-address CAM, RMW, wait and chain
       states
   * - ``merge_buffer``
     - partial-write data and strobes by tracker entry, byte merge with the
       corrected old data
   * - ``cmd_issue``
     - command queue, command output register and read return queue push
   * - ``read_return``
     - read return queue, syndrome, correction, zero fill, error report,
       steering by kind
   * - ``return_stage``
     - staging FIFO, R order queue, AXI R output
   * - ``write_resp``
     - B order queue, AXI B output
   * - ``cfg_regs``
     - configuration and status registers, error log, packet decode

Macros, clock gates and the reset synchronizer are used only through the
wrappers ``sram_check_data``, ``sram_check_tag``, ``sram_merge_data``,
``regfile_64x64``, ``clock_gate`` and ``reset_sync``.

Address Map
===========

The byte address of the fabric gives the line address L (bits 39:6). The
regions of the map, the DECERR and SLVERR rules and the configuration window are
defined in *Orlop-IECC Interface*, section 3. Internally each data line is mapped to its
check line and to a place in the check cache as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Item
     - Bits of L
     - Use
   * - check line address
     - CARVE_BASE + L[33:4]
     - fill READ and write-back WRITE in the carve-out
   * - field index
     - L[3:0]
     - field k at bits 32k+31:32k of the check line
   * - cache set
     - L[11:4]
     - row of every check macro
   * - cache tag
     - L[33:12]
     - 22 bits in the tag macro of each way
   * - bank
     - L[1:0]
     - data macro column within a way
   * - slot in the bank row
     - L[3:2]
     - 32-bit field position in the 128-bit row

A check line is tagged by L[33:4] and not by its DRAM address. The carve-out base
can therefore change only while the cache holds no valid line.

Pipeline
========

Every request passes ``lookup_pipe`` one at a time, at most one per cycle. The
order of lookups is also the order of DRAM commands and of field reads and
updates. The pipeline is thus the single ordering point of the block. The stages
are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A0
     - AXI handshake into the input register of ``axi_front``, request checks
       into the check register
   * - L1
     - arbitration, admission, holds, macro address, enables and write data
       into the access registers
   * - LA
     - macro access from the access registers in each macro's wrapper
   * - L2
     - macro data out, tag compare, hit way, field select of the macro and
       bank buffer rows
   * - L3
     - field select of the L4 row, forwarding, way select, zero and poison
       vote, decision into ``decision_q``, first command offered to an idle
       command output register
   * - L4
     - command register, R order queue push, field row write into the bank
       write buffer, packet to ``cfg_regs``

Every input of a check data or check tag macro is driven straight from a flop
of that macro's own wrapper, so the flops are placed in the macro's pocket
beside its pins. L1 decides each access and loads these access registers, and
the macro is accessed in LA. The long wires from the bank buffers and the L1
select therefore end at flops with a full cycle, and not at macro pins. A macro
access happens one cycle after the cycle that decided it, and every check
below that covers L2 to L4 also covers LA.

The check registers of AW and AR each hold a spare request. The input register
then empties whenever the spare is free (on AW, and the B queue has room), and
neither the B queue push nor the AXI ready waits for the L1 grant. After a hold at L1 the spare costs one idle
cycle.

The stages after L1 never stall, so L1 admits a request only when every
resource that LA to L4 may still claim is free. An AXI write with strobes takes
a free tracker entry at L1, and it is admitted only while one is free and the
merge buffer write port is not busy. A write at L3 that must chain behind a
busy entry therefore never needs a free entry there. Otherwise it could wait
for one while the completion that would free it waits behind it at L1.

The candidates at L1 are granted in the order below. A request that has waited
15 cycles at L1 without a grant is old. The age of the tracker request and of
the AXI write is counted in a register of its own, so the grant reads only a
flag.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Order
     - Candidate
   * - 1
     - tracker completion or replay, when it is old
   * - 2
     - AXI write, when it is old and no tracker request is a candidate
   * - 3
     - AXI read
   * - 4
     - tracker completion or replay
   * - 5
     - AXI write

Reads arrive at most one a cycle, so a read that meets no hold and no old
request is granted in its first L1 cycle, and the reads behind it keep their
cycles. A write or tracker request waits for a cycle without a read candidate,
which a stream of reads leaves at its gaps, and after 15 cycles it goes first,
so neither starves. A write never passes a tracker request, which keeps the
completion that frees a tracker entry ahead of the writes that wait for one
(*Orlop-IECC Design Review*, fault R4), and lets the data select of L1 follow
the tracker candidate alone.

The room that L1 needs for a request is listed below, where a request in LA to
L4 counts as ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Resource
     - Room needed
   * - command queue of ``cmd_issue``
     - two commands for the request and for each request ahead
   * - fill slots
     - one for the request and for each request ahead
   * - read return queue
     - every READ that ``cmd_issue`` holds, two entries for the request and
       for each request ahead, and two to spare
   * - command data slots
     - one for the request and for each write ahead
   * - R order queue and immediate FIFO (reads only)
     - one in each for the read and for each read ahead, and one to spare

The data slot check compares the free count register of ``cmd_issue`` with a
need registered a cycle ahead. The other checks are registered a cycle ahead,
from the counts after that cycle's L4 pushes and for both outcomes of that
cycle's grant, and the next cycle picks one by what entered LA. Room that frees
is therefore seen up to a cycle late, and never early. The candidates at L1 are
chosen without these checks, which gate only the grants.

Up to four requests are ahead of one at L1 (LA to L4), so a grant needs ten
free commands and five free data lines. ``cmd_issue`` holds 12 commands and 5
data lines. The two commands over the need let one request's commands wait in
the queue while requests still pass at one a cycle.

Requests are also held at L1 in the following cases.

* The check line is in the oldest write-back buffer, or its fill has returned
  without a line buffer and waits in the fill register (section 6.1), or its
  install from a line buffer has reached its count of 15 cycles (see below).
* The set has a victim that is being taken, or rows of the set are being read
  into a write-back buffer or wait in the newer one (section 6.2). A lookup of
  the check line that the victim makes room for is not held.
* The bank write buffer of the line's bank lacks room by the rules of section
  3.1.
* The check cache has reserved L1 for an install, a victim row read or a flush
  row read. An install or a victim row read is not reserved for a cycle in
  which an AXI read or write arrives at L1 without having waited, or a read
  that lost its L1 cycle to an op is at L1 again, and waits, for at most 15
  cycles (see below).
* A packet is in LA to L4, or a FLUSH or INIT runs. Completions and replays
  pass during a flush or init, and AXI requests wait until it is done.
* Eight or more fills wait for their victims to be taken. Only AXI requests
  are held.

L1 asserts the bank enable only in the cycle in which it advances. A held L1
then leaves its bank free, and the bank write buffer can drain. A bank read
during a hold for a full buffer would keep that buffer full.

A read hit is loaded into the command output register at the sixth clock edge
after the AXI handshake (A0, L1, LA, L2 to L4 and the register of
``cmd_issue``), or at the fifth when the register takes it from L3 (section
5.2). A zero return is loaded into the R output register at the sixth edge.
LA adds one edge to both, and the specification's bound of six cycles leaves
no margin on the path through L4, so a read that meets no other request at L1
must not be held there. An install or a victim row read therefore leaves L1 to
an AXI read or write that arrives there in the next cycle without having
waited. Such a request enters the empty check register of ``axi_front``, or
follows a request in its first L1 cycle, and a write has its W beat taken
already. A read that enters the check register from the spare is in its first
L1 cycle too. The op then waits for a cycle in which no such request arrives,
which a stream with gaps gives whenever L1 holds a request. A fill without a
line buffer waits only while no other fill is to return in the next cycle, and
otherwise takes the cycle, because that fill would drop it from the fill
register.

A stream without gaps, such as reads at one a cycle, would hold an op off until
it paused, and a victim row read held so long lets its fill return first and be
dropped. Each of the three kinds of op (install from the fill register, install
from a line buffer, victim row read) therefore counts the cycles in which it
could have been reserved and was not. From the 15th such cycle on it is
reserved in the next cycle that it can use, whatever arrives, as an old write is
granted ahead of reads. The count clears when the op is done, and for the fill
register when a new fill enters it. An op takes its reserved cycle whatever
waits at L1, because no request can use that cycle. A read that arrives while
an op has reached its count can be held one cycle beyond the bound, which
*Orlop-IECC Interface*, section 8, states among the bound's conditions.

An install from a line buffer is also kept off while a lookup of its own check
line is in LA to L4, and reads of that check line pass L1 and are counted on
the slot. It therefore also counts the cycles in which only such a lookup keeps
it off, and its count clears when its slot no longer needs it. From the 15th
cycle on, lookups of its check line are held at L1 until it is done, so LA to
L4 empty of them within four cycles and no lookup admitted in the reserving
cycle can spoil the reserved one. A request to that check line is then held for
six cycles, unless another op or a full bank buffer comes first. The install
from the fill register needs no such hold, because lookups of its check line
are held from its first cycle there, and the victim row read waits only for
lookups of its set, which are held from its candidate cycle.

A read that loses its L1 cycle to an op, and is not held for a flush, an init
or the victim backlog, is announced to the check cache again, and in the next
cycle it counts as being in its first L1 cycle, so the read behind it is
announced as well. Without this the ops that follow a fill without a line
buffer took the next cycles of the read and of the reads behind it, and hits
in the random hit stream of the testbench that lost one cycle to such a fill
were shown after eight cycles. A read held for any other reason is not
announced again, so that no op waits for a read that cannot go.

A read is held for its bank write buffer only in a cycle in which a row is
pushed into the full buffer (section 3.1). The bound and its conditions are
stated in *Orlop-IECC Interface*, section 8.

Bank write buffer and forwarding
--------------------------------

A field update reads a 128-bit row in LA, merges the field at L3 and writes the
row back at L4. Row writes go into an eight-row write buffer for each bank. A
row pushed while the same row (set and way) waits in the buffer replaces it, so
a row has at most one entry. A bank drains in a cycle in which no L1 candidate
addresses it, or in which no request is granted. The two ways of a bank are
separate macros, so such a cycle drains a row of each way.

L1 holds requests and ops for the bank buffers by the rules below. Here a
write is any request other than a read (completions, replays and packets
included), whether or not it will push a row. The flag of a bank is a register
loaded from its rows as they will be after the edge and from the request at
L3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Held at L1
     - While
   * - read or write
     - the buffer of its bank holds eight rows and a write of that bank is in
       L4
   * - install, victim row read or flush row read
     - any bank buffer holds eight rows in the op's reserved cycle

A row is pushed into a full buffer only by a write in L4. In that cycle the
requests of the bank are held and no op takes the banks, so a row drains and
the push always finds room. In any other cycle a request to a full bank takes
the bank and the rows wait.

The buffer is sized for full writes at one line per cycle. A lookup reads its
bank, and the update of a new row costs that bank a drain later, so full
writes to random lines keep each bank busy in about half of the cycles. A
rewrite of a row that waits in the buffer costs its bank a read but no row.
The buffer
takes up the runs in which one bank gets more than its share of lines. The
rows of the last four lookups are still on their way from LA to L4, so a bank
read in every cycle holds n - 4 rows after a run of n lookups, and a write is
held only after a run of at least 13 lookups of one bank, or a longer run with
few free cycles. In test=workload with ``+seed=11`` to ``22`` (12 windows of
3,000 cycles of random cached full writes, and 12 with rewrites) every window
ran at 1000 lines per 1000 cycles with eight rows, and with four rows the
bench seed already fails. Lines of one
bank alone cannot run at one per
cycle, because every new row then needs two accesses of that bank. The same
sizing keeps reads behind a burst of writes to one bank from being held while
the burst fits in the buffer.

An op is reserved a cycle ahead while every buffer has room, and is judged
again in its reserved cycle on the rows as they stand then, with the push of
the reserving cycle applied. If that push has filled a buffer, the op gives up
the cycle, which no lookup takes, and the drains use the banks. The op is
reserved again later.

Back-to-back updates to one row must forward in a single cycle. L3 takes the
row from L4 first, then from the bank buffer, and otherwise uses the bank data
read in LA. The buffer row is taken at L2 with the push of that cycle applied,
and the fields of the buffer row and the bank row are selected there.

A drain decided in one cycle writes the macro in LA in the next. A lookup that
is in LA in the drain cycle therefore reads the old row from the bank, and at
L2 it no longer finds the row in the buffer. A row does not drain while a
lookup of the same bank and set is in LA. A lookup in L2 takes the row from
the buffer in the drain cycle and one in L3 has taken it already, so neither
blocks the drain. The block is registered from the row as it will be loaded
and the lookup granted at L1.

Only the rows of one set, at most two, are blocked in a cycle, so a full
buffer can always drain a row in the cycle of a push.

Memories
========

The 21 macros are fakeram views of the platform. Each has only a typical timing
view. It is timed with a 10% derate, and every figure that rests on it is an
estimate. The pins of every macro lie on one vertical edge on M4. A macro is
therefore placed R0 or MY with that edge facing its logic, and not turned by 90
degrees. The macros and their use are listed below.

.. list-table::
   :header-rows: 1
   :widths: 17 21 8 14 40

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - check data
     - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - way w, bank b; row = set, 128 bits = fields of lines b, b+4, b+8, b+12
   * - check tags
     - fakeram7_256x32
     - 2
     - 8.36 x 42.0
     - one for each way, 22-bit tag for each set
   * - merge data
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - rows 0 to 31 write data and rows 32 to 63 old data, by tracker entry;
       low and high 256 bits
   * - merge strobes
     - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - row = tracker entry, 64 strobes, two ports
   * - return staging
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - 64-deep FIFO of 512-bit decoded lines, two ports

Banks are interleaved by L[1:0], and consecutive lines use different banks. A
lookup reads bank b of both ways and both tag macros. Fills write and
write-backs read all four banks of one way, in an L1 cycle that the check cache
reserves a cycle ahead and in which no lookup is admitted. The macros see
these accesses in LA, as they see lookups (section 3.1). Valid, dirty and LRU
bits are flops, and a reset clears the cache without a sweep. The hit at L2
takes the valid bits as they stood when the tags were read in LA. An install
granted while the lookup was in LA writes its way only after that read, so its
valid bit, set at the end of the lookup's L2 cycle, is left out of the hit. The
way choice of a miss includes it, because the installing slot no longer holds
its way reservation. Replacement is
LRU within the set, and the victim way is reserved at the miss (section 6.2).

Simulation uses macro models written for the project (``tb/models``) with the
module and pin names of the macros, because the fakeram models of the platform
are stubs or have wrong ports.

Request Handling
================

Issue decision
--------------

The write path computes the 64 byte-zero flags, the line-zero bit and the check
bits of the line to be written. That line is the W data for a full write, the
strobed bytes merged with zeros for a partial write, or the merge of an RMW.
The decision at L3 follows the table below. Its last four rows are checked
first, from the bottom up.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Request
     - Check state
     - Action
   * - read
     - hit, zero
     - zero return, no command
   * - read
     - hit, non-zero or poisoned
     - READ; field to the read return queue
   * - read
     - miss
     - fill READ of the check line (unless an open fill slot holds it, section
       6.1), then a speculative data READ counted on the slot; field from the
       fill slot at return
   * - full write
     - hit
     - WRITE, or WRITEX when the line is zero; field update
   * - full write
     - miss, check line not in an open fill slot
     - fill READ, then WRITE or WRITEX at once with the field written into the
       new slot, if a line buffer is free and a way can be reserved; otherwise
       the tracker entry waits for the new slot
   * - full write
     - miss, check line in an open fill slot
     - WRITE or WRITEX at once with the field written into the slot, if the
       slot has a reserved way and a line buffer (or can take one) and no read
       of the line is counted on it; otherwise the tracker entry waits for the
       slot
   * - partial write
     - hit, zero
     - strobed bytes merged with zeros, sent as WRITE also when the result is
       zero; field update
   * - partial write
     - hit, non-zero or poisoned
     - tracker RMW: READ, decode, merge, encode, WRITE
   * - partial write
     - miss
     - fill READ, then tracker RMW with the old-data READ issued right after it
       and counted on the slot; old data is zero-filled if the filled field
       says zero
   * - any write
     - line has a closed tracker entry
     - new entry chained behind it
   * - any write
     - line has an open tracker entry
     - merged into it (strobes ORed, bytes merged); its B goes with that WRITE
   * - write, no strobes
     - any
     - retired with OKAY, no command
   * - any request
     - check line in a write-back buffer, or its set taking a victim for the
       fill of another check line
     - held at L1 (section 3)

The tracker CAM is thus checked before the fill slots. A line then has at most
one open entry, and its chain is linear. If the slot check came first, a write
to a line with an open entry could open a second entry, and the replays of the
two could leave in either order. A waiting entry replays when its slot closes,
which for a slot with a reserved way is normally at its install. A write whose
line has a counted read must not write its field into the slot, because the
counted read would decode the old data with the new field.

A full write or completion takes the wait state of the tracker in these
cases and re-enters L1 as a replay (section 6.3). No lookup waits for a
fill slot after L1, because L1 admits it only with a free slot for it and for
each request ahead (section 3).

An RMW completion re-enters L1, looks the field up again and takes the decision
of a direct full write, so a merged line that is all zero is sent as WRITEX and
sets the zero flag. Poison takes precedence over the zero flag throughout. A
poisoned field sends reads to DRAM and partial writes to the tracker, and a line
written with poison is always sent as WRITE with its zero flag clear. An RMW
whose old line is poisoned or uncorrectable writes the merged line with poison
set, unless the merged strobes cover all 64 bytes, and answers SLVERR on B.

Ordering
--------

A B response is sent only when the write's command has been accepted by the
scheduler, or when the write retires without one. A read accepted after that B
therefore sees the write, and reads do not consult the tracker. A read that
misses is issued at once and is not held behind a fill. The READ commands of
data reads thus leave in acceptance order.

The command port takes one command a cycle. ``cmd_issue`` loads its output
register from the first source in the list below that has a command. The
queue and the two commands that L4 gives in one cycle (a fill READ, then the
main command) are in lookup order.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Order
     - Source
   * - 1
     - write-back WRITE, once the queued commands of data lines in its check
       line have left, unless a data or fill READ or an offer of L3 would be
       loaded instead; after 15 cycles of waiting it goes first
   * - 2
     - INIT WRITE from the init spare register
   * - 3
     - head of the command queue
   * - 4
     - fill READ from L4
   * - 5
     - main command from L4
   * - 6
     - first command of the L3 decision (the fill READ of a miss, else the main
       command), which is then not given again at L4

The write-back waits for the queued commands of data lines in its check line
because they carry the data of its field updates. It goes ahead of queued
writes and old-data READs, because waiting for the whole queue would slow
evictions so much under load that fills would return before their victims
left. It lets the READs at L4 and in the offer of L3 go first, but it does
not see reads further back, so it can cost a read hit its bound by one cycle
when a write, a read miss and a read hit reach L1 in consecutive cycles after
a bubble (the random runs of the testbench show two such hits). The
offer of L3 is taken only when the output register would otherwise stay empty,
so it passes no command. It is made only for a data lookup, and the register
clock is enabled on the offer alone, so a lookup without a command costs a
ready write-back a cycle. An idle command cycle thus gives the requests after
it a cycle in hand, which the fill READ of a miss or a write-back can
usually take without delaying a read hit behind them.

The READ of a read hit therefore passes only write-back WRITEs. The orders
that the requirements need, and that any further pass would have to keep, are
the following.

* Commands to one line address, and the READs of data reads among themselves,
  leave in lookup order (*Orlop-IECC Interface*, section 5).
* The fill READ of a check line precedes every READ counted on its slot, the
  data READ of the miss itself included. ``read_return`` takes their fields
  from the slot when their data returns, and the scheduler returns data in
  READ order. A read hit is counted on no slot.
* The write-back WRITE of a check line follows the queued commands of data
  lines in that check line and precedes any later fill READ of it. Lookups of
  the check line are held at L1 until the WRITE is in the output register
  (section 6.2), so no command of that check line can be passed.

A read hit may thus pass writes and old-data READs of other lines as well, and
the write-back and fill READs of other check lines, but not the fill READ of a
read miss ahead of it, since the data READ of that miss follows the fill and
precedes the hit. When three requests with commands reach L1 in consecutive
cycles and the middle one is a read miss, four commands are due in the three
edges up to the bound of the third, and its READ is shown after seven cycles.
The fill READ cannot be given before the end of the miss's L3. Meeting the
bound there would need the fill READ after the hit, with the data line of the
miss held in ``read_return`` until its check line returns, or data READs out of
acceptance order with staging in READ order. This design has neither.

A fill can return while lookups of its check line that passed L1 before the
fill register's hold are still in LA to L4, such as the replay of the write
that waits for it. A fill without a line buffer is installed all the same.
Such a lookup finds at L3 that its check line is staged, returning or just
installed (``c_staged``) and allocates no slot: a write waits for the slot and
is replayed, and a read takes its field of that line (``c_staged_field``) and
is decided as a hit. The field is taken at L2 from the fill register or the
returning fill, at LA for a line installed in that cycle, and at L3 from a
fill that returns then. No fill slot is therefore pending beside an installed
copy of its check line. A fill with a line buffer waits for those lookups
instead, because they join its slot.

An INIT WRITE is taken from ``check_maint`` whenever the init spare register of
``cmd_issue`` is empty, and it waits there when the output register cannot
load it. The scheduler's ready therefore never reaches the init counters. A
scheduler stall during an init costs one idle cycle after it.

The tracker marks a B done in the cycle after the handshake of its command, at
most two in a cycle. ``cmd_issue`` registers its issue report because a
command taken from L3 can be accepted at the edge at which the tracker takes
the L4 update of that write. ``write_resp`` registers the marks before it
decodes them into the B queue, so ``axi_bvalid`` rises at the fourth clock
edge after that handshake at the earliest.

Read return
-----------

The read return path is in order. ``read_return`` pops the read return queue
(kind, tracker entry, field or fill slot and offset) for each returned line.
Data reads are decoded, corrected, zero-filled when the field says zero, and
passed to ``return_stage``. RMW old data goes to ``merge_buffer``, and fill data
goes to ``check_cache`` without decoding. Staging is bypassed when it is empty,
so controller read data reaches AXI R in at most five cycles when R is not
stalled. ``sch_rd_ready`` is low only when the next return is a data read and
staging is full.

An entry of the read return queue is pushed at the handshake of its READ and
written one edge later. Until then the pending entry serves as the head, or as
the entry behind the head, so data returned in the cycle right after the
handshake still finds it. The R order queue takes its pushes from L4 through a
pending register in the same way.

The R order queue holds data reads, bad bursts of more than one beat, and the
zero, error and register reads that must wait for an older read of their own
ID. The other
zero, error and register reads take the immediate path. Such a read is loaded
into the R output straight from L4 when nothing else claims it, and otherwise
waits in the immediate FIFO (section 7.1). A bad burst always joins the order
queue, because its beats are sent back to back and a burst of 256 beats ahead
of older data would hold R for 256 cycles.

The R output is given to the first ready source in the list below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Order
     - Source
   * - 1
     - head of the R order queue, if it is a data line read from staging or is
       not a data read (a burst beat, or a read that waited for its ID)
   * - 2
     - head of the immediate FIFO
   * - 3
     - a single-beat push from L4 that may leave early
   * - 4
     - head of the R order queue, if it is a data line that bypasses staging

Every returned line is written into staging, also when it bypasses it. A line
that gives up its bypass cycle to an immediate beat is read from staging two
cycles later and then comes first, so it still reaches R within the bound of
five cycles. A staged line never waits for an immediate beat, and a data read
waits for an immediate beat at most once.

A read of the immediate path is always older than any order queue entry of its
ID, because a later read of that ID finds the older one in the order queue or
in the pending register and joins the order queue behind it. The head of the
order queue therefore waits while the immediate FIFO holds a beat of its own
ID. The flag that shows this is registered, so the head may wait one cycle more
after that beat has left.

Fill Slots, Victims and Line Tracker
====================================

Fill slots
----------

A fill slot follows one check line from its fill READ until the last read
counted on it has returned. The block has ``FILL_SLOTS`` (28) slots. A slot
holds the check line address, the way reserved for its install, a count of
outstanding counted reads and its state. Fields are held only in the
``LINE_BUFFERS`` (2) shared line buffers of 512 bits, each with a 16-bit mask of
fields written while pending and a 16-bit mask of lines with counted reads. A
slot takes a line buffer at its miss when one is free, or later when a write or
a read needs one. Every returned line is also held in the fill register until
the next fill returns. The slot states are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - State
     - Entered
     - Use
   * - free
     - at reset, or when closed and returned with no counted read left
     - none
   * - pending
     - fill READ sent
     - matched by lookups, counts reads, takes field updates if it has a line
       buffer
   * - returned
     - fill data returned
     - with a line buffer, as pending, and waits for its install; without one,
       waits in the fill register for its install
   * - closed
     - installed, dropped, given up for a new slot, or returned with no
       reserved way
     - serves only the reads already counted on it

Lookups match a slot while it is pending, or returned with a line buffer.
Lookups of a check line whose fill waits in the fill register are held at L1,
and one that passed L1 before that hold reserves no way (section 5.2). A
field update to a line whose check line is in a slot with a line buffer is
written into the buffer and merged over the fill data at the install, under
the conditions of section 5.1.

Reads counted on a slot without a line buffer take their fields from the fill
register. They are counted only while the slot's fill is the newest one, so they
return before the next fill replaces the register. A read miss that matches an
older slot without a line buffer gives it a free buffer, or else closes that
slot and sends a new fill READ on a new slot. A buffer taken after reads were
counted marks every line of the check line as read. A fill that returns before
its victim is taken and has no line buffer is dropped without install when the
next fill returns first.

A miss on a check line whose slot is closed allocates a new slot and a new
fill READ, because the installed line may already have been evicted and a field
written into the old slot would be lost.

A slot whose line buffer holds all 16 fields written and which has no counted
read outstanding needs nothing from its fill. It is installed from its buffer
as soon as its victim has gone, also while it is pending, and the buffer is
freed at that install. The slot is then closed, its fill returns later and is
not kept, and the slot is freed at the return. A stream of full writes
therefore holds a line buffer for about 22 cycles instead of a round trip
(section 7.3).

Victims and write-backs
-----------------------

The victim is chosen at the miss. The L3 decision that allocates a fill slot
also reserves the way that the fill will replace. That is a way that no other
open slot of the set has reserved, an invalid way first, and otherwise the least
recently used way. When other slots have reserved both ways of the set, the
slot reserves none, and its fill serves only the reads counted on it and is not
installed.

A reserved way that holds a valid check line is evicted without waiting for the
fill, and a dirty victim is normally written back before its fill returns. The
check cache has ``WB_BUFFERS`` (2) write-back buffers of 512 bits, which leave
in the order of their row reads. The eviction takes the following steps.

#. Slots that wait for their victims are taken one at a time, in turn from the
   last one taken. The victim of a fill that already waits in the fill register
   goes first. The slot taken in a cycle is passed over in that cycle, so the
   next candidate is in the candidate register in the cycle after a take.
#. From the cycle in which a candidate is in the candidate register, lookups
   of every line of its set are held at L1, except lookups of the fill's own
   check line. The candidate settles a cycle later, once its dirty bit has been
   read.
#. The victim is taken when its candidate has settled and LA to L4 hold no
   lookup of the set other than lookups of the fill's own check line. A lookup
   of the victim that passed L1 before the hold would otherwise hit the victim
   after its rows were read, or miss and send its fill READ ahead of the
   write-back WRITE.
#. A clean victim is dropped by clearing its valid bit. For a dirty victim the
   check cache waits until no bank buffer is full or holds a row of the
   victim and a write-back buffer is free. It then reserves L1 and reads the
   four rows into that buffer, which clears the valid and dirty bits. The set
   stays held while the rows load, and after that while an older write-back
   waits in the other buffer.
#. Lookups of the victim's check line stay held at L1 while it is in the
   oldest write-back buffer. ``cmd_issue`` takes the write-back WRITE into its
   output register after the queued commands of data lines in that check line
   (section 5.2), and the hold ends there. The other buffer then becomes the
   oldest.
#. The fill is installed in the reserved way once its victim is gone and its
   fill has returned, or its line buffer holds every field (section 6.1), in an
   L1 cycle reserved for it. It waits meanwhile in its line buffer or in the
   fill register.

L1 sees the eviction through the three holds listed below. Each is a register,
so the compares at L1 start at flops.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Hold
     - Compare
     - In force
   * - candidate set
     - set, the fill's own check line passes
     - while a slot is in the candidate register
   * - rows set
     - set, the fill's own check line passes (nothing passes for a flush)
     - while rows load into a buffer, and while the newer buffer waits
       behind the oldest
   * - write-back line
     - check line
     - while the oldest buffer holds loaded rows, until ``cmd_issue`` takes
       its WRITE

The order stays safe for the following reasons.

* A lookup of the victim's check line cannot pass L1 from the candidate hold
  until the write-back WRITE is in the command output register. The candidate
  hold gives way to the rows hold in the cycle after the row read, and the
  rows hold to the write-back line hold when the buffer is loaded and the
  oldest, with no cycle between. Every lookup that passed earlier has left L4
  before the rows are read. A later miss on the victim therefore sends its fill
  READ behind the write-back WRITE.
* The fill's own check line is never the victim, and it is not cached while
  its slot is open, because a second slot of a check line opens only after the
  first has closed. Its lookups pass the set holds and miss into the slot, so
  they cannot hit the victim and push no row of it.
* Row reads are at least three cycles apart, because a new candidate settles in
  the second cycle after a take. At most one buffer loads at a time, and both
  buffers are busy only while the oldest is loaded, so one rows hold and one
  line hold cover both buffers.
* Write-backs leave in the order of their row reads. ``cmd_issue`` notes the
  queued commands of a write-back's check line when the write-back is first
  offered, which for the newer buffer is when it becomes the oldest. By then
  every lookup of that check line that passed L1 before its row read has
  queued its commands, so none of them is left behind the write-back.
* The rows are read only when no update of the victim is in LA to L4 or in a
  bank buffer, so the write-back carries every field update.
* The valid bit is cleared when the rows are read, and the set is held until
  then, so no lookup can hit the victim after its write-back was taken.
* The fill is installed only after its victim has gone, so no check line is
  overwritten before it has been written back.
* An install before the fill returns takes every field from the line buffer,
  and no read counted on the slot is outstanding to need the buffer later. The
  fill READ returns to the closed slot and its data is not used. If the
  installed line is evicted before that, its write-back WRITE reaches
  ``sch_cmd`` after the fill READ.
* From the miss to the install the new check line is matched in its slot, or
  held at L1 while its fill waits in the fill register. A field update either
  goes into the slot's line buffer or waits for the install (section 5.1).

AXI lookups are held while eight or more fills wait for their victims, so that
fills rarely return before their victims have left.

A flush first waits until the tracker, the fill slots, the write-back buffers
and the bank buffers are empty and no lookup is in LA to L4. It then reads each
dirty check line into a write-back buffer in an L1 cycle reserved for it, one
at a time while both buffers are free.

Line tracker
------------

The tracker has ``TRACKER_ENTRIES`` entries, each with a line address in a CAM,
a state, the B queue index and response of its write, a row for its write data
and a row for the old data of its RMW in the merge buffer. Every AXI write with
strobes takes an entry at L1 and keeps it until its B is marked done. The entry
states are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Held while
     - Next
   * - pipe
     - the write is in LA to L4
     - the state that its L3 decision gives
   * - issued
     - its WRITE or WRITEX waits in ``cmd_issue``
     - marked, a cycle after the command handshake
   * - wait old
     - RMW head, its old-data READ is outstanding
     - ready when the old data is written into its merge buffer row, or merge
       when the merge sequencer is free
   * - ready
     - RMW head with its old data
     - merge, when the sequencer starts it
   * - member
     - merged into the RMW head of its line
     - marked, a cycle after the handshake of the head's WRITE or WRITEX
   * - wait
     - chained behind the live tail of its line until that entry issues its
       command, or waiting for a fill slot to close
     - merge, when the sequencer starts its replay
   * - merge
     - its merge buffer rows are read and the completion or replay is in L1
       to L3
     - the state that its L3 decision gives
   * - marked
     - its B waits to be marked done
     - free, when ``write_resp`` takes the mark

An entry is open to merging only as an RMW head that is waiting for old data or
ready. A write that reaches L3 merges into the open entry of its line (strobes
ORed, bytes merged), or chains behind the live tail of the line. A merge starts
only when no write of its line will be in L3 or L4 in the next cycle, and a
write that is in L2 at that time sees the head closed at its L3 decision. A
write is therefore never merged into an entry whose merge buffer rows have
already been read.

The sequencer starts one completion or replay at a time, completions first.
Each kind is picked round-robin from the entry after the last one started. A
ready head whose line will have a write in L3 or L4 in the next cycle is passed
over, and another head can start in its place, so merges can start in an order
other than that of their old data. Old data that returns while the sequencer is
idle is merged at once. Slot events reach the tracker one cycle late, so an
entry that waits for a slot wakes one cycle after the slot closes.

The B of every write merged into a head is marked done in the cycle after the
head's command is accepted by the scheduler. The tracker passes at most two marks in a cycle,
and one in a cycle in which the pipeline marks a B of its own. A replay takes a
fresh decision, which can also place the entry in a wait state again (an RMW
READ, for example).

Old data returns through ``read_return``, corrected or zero-filled, with its
error status and poison. ``merge_buffer`` merges the strobed bytes over it, and
the completion re-enters L1. A partial write to a zero line is issued at its L3
decision and holds its entry only until its B is marked.

Row n of the merge data macros holds the write data of entry n, and row n of
the strobe register file its strobes. Up to 32 entries the old data of entry n
is held in row ``TRACKER_ENTRIES`` + n of the same macros. Above 32 entries
those rows are too few, and a second pair of 64x256 macros holds the old data
of entry n in its row n. Every head therefore has an old-data row of its own at
every size. The single port of the merge data macros is shared by the old-data
writes, the pre-writes at L1 and the merge reads. With the second pair an
old-data write holds back only a merge read of an old row. The memory of the
merge buffer at each accepted size is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``TRACKER_ENTRIES``
     - Merge data macros (fakeram7_64x256)
     - Strobe macros (fakeregfile_64x64)
     - Rows used of 64 (N entries)
   * - 24 to 32
     - 2 (4 KiB)
     - 1 (512 B)
     - write data 0 to N-1, old data N to 2N-1
   * - 33 to 48
     - 4 (8 KiB)
     - 1 (512 B)
     - write data 0 to N-1 of the first pair, old data 0 to N-1 of the second

The macros of section 4 and the floorplan are those of the default of 32
entries, 21 macros in all. A build with more than 32 entries has 23 macros and needs a
floorplan of its own.

Sizes and Margins
=================

The main sizes follow from the DRAM round trip, the partial-write rate and the
macro areas. The round trip is taken as 100 cycles from command acceptance to
read data. The resulting sizes are listed below. Values marked "implementation"
are set after trial synthesis, and the value shown is that of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Size
     - Value
     - Status
   * - read return queue, R order queue, B order queue
     - 128 each
     - planned
   * - return staging
     - 64 lines
     - planned (macro depth)
   * - immediate FIFO of ``return_stage``
     - 16
     - implementation
   * - ``TRACKER_ENTRIES``
     - 32
     - implementation, 24 to 48 accepted
   * - fill slots (``FILL_SLOTS``)
     - 28
     - implementation, at least 24
   * - fill line buffers (``LINE_BUFFERS``)
     - 2
     - implementation
   * - write-back buffers (``WB_BUFFERS``)
     - 2
     - implementation
   * - bank write buffer
     - 8 rows per bank
     - implementation
   * - command queue of ``cmd_issue``
     - 12 commands, 5 data lines
     - implementation
   * - synthesized cells
     - about 145,000
     - planned, corrected from the first estimate of about 50,000
   * - die outline
     - 305.64 x 278.10 um
     - fixed at RTL freeze

Queue depths
------------

At one line per cycle, a read occupies the read return queue from its command
to its return, about 100 cycles plus 2 for command output and 5 for the return
path. About 110 reads are therefore in flight, and the next power of two, 128,
leaves 18 entries for scheduler jitter. The R order queue holds a read from L4
until its beat leaves, which is the same span. The B order queue must hold the
writes that follow an RMW in order while its old data is read, about 112 at one
write per cycle, and 128 entries also serve there.

While R is ready, the immediate FIFO fills only when staged lines or beats of
the R order queue take the R output, and R then sends a beat in every cycle.
A full FIFO holds reads at L1 and costs no R cycle. Its depth is chosen so that the room check alone does
not hold reads while zero returns pass through the FIFO at one a cycle. A read
needs six free entries at L1 (one for itself and for each of the four reads in
LA to L4, and one to spare), and a pop is counted by the grant three cycles
later, so about nine entries serve the check. Sixteen entries leave seven for
beats that wait behind staged lines. In a directed run outside the testbench,
reads alone at one a cycle to lines of which a third are zero completed 2997
beats in 3000 cycles with 16 entries and 2919 with 8.

Tracker entries
---------------

A partial write to a non-zero line holds its tracker entry as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - L1, LA, L2 to L4 and the READ command register
     - 5
   * - command handshake
     - 1
   * - DRAM round trip
     - 100
   * - read data register, decode, correction, merge
     - 3
   * - completion through L1, LA, L2 to L4 and the WRITE command
     - 5
   * - total
     - 114

With N entries, partial writes run at one per 114/N cycles. The requirement of
one per five cycles needs N of at least 22.8. The planned 32 entries give one per
3.6 cycles (281 per 1000 cycles) and the accepted minimum of 24 gives one per
4.75 cycles (211 per 1000 cycles). A miss adds one cycle because the old-data
READ follows the fill READ. ``TRACKER_ENTRIES`` is set within 24 to 48 to bring
the cell count nearest 50,000, but not below what this rate needs.

The RTL holds an entry longer than the table shows, because the entry is taken
at L1 and freed only when its B is marked. With 32 entries the testbench
measures 246 partial writes per 1000 cycles on a warm check cache and 219.5 on
a cold one (test=partial, bench of this round), an entry hold of about 130 and
146 cycles. With 24 entries the cold rate fell below 200 per 1000 cycles on the
RTL with one write-back buffer, and 32 entries are kept (*Tracker Size*).

A cold stream of partial writes is bounded by the merge sequencer and by the
evictions, and not by the entries alone. The sequencer handles one
completion at a time and hands it to L1, and a fill install reserves L1 for a
cycle. A fill with a line buffer therefore does not reserve L1 in a cycle in
which a completion will reach L1 in the next one, and is installed later from
its buffer. That install is not reserved while a tracker request waits at L1,
within the 15-cycle count of section 3, and takes its reserved cycle even
when a tracker request has arrived since. Replays that wait for a way held by
the fill would otherwise keep it off L1 for good. Without this rule the LA cycle placed most installs on the
completions' L1 cycles, and partial writes that miss ran at 181 per 1000
cycles. A fill without a line buffer is not held back for a completion,
because a stream of completions would keep it waiting until the next fill
dropped it from the fill register. Evictions are derived in section 7.3.

Fill slots and buffers
----------------------

A slot that serves one miss is held for about 105 cycles (fill READ, the data
READ after it, the round trip and the return). Partial writes that miss each
need their own slot, and one per five cycles needs 105 / 5 = 21 slots. Eight
slots would limit them to one per 13 cycles. At least 24 slots are needed, and
the RTL has 28, which gives one per 3.75 cycles (about 267 per 1000 cycles) and
a random read-miss limit of about 0.27 lines per cycle.

A sequential read stream beyond the cache reach needs one fill READ for every 16
lines and runs at 16/17 of a line per cycle. Its slot is held about 118 cycles
while sixteen reads return through it. The stream needs seven or eight slots
and does not limit the partial-write case.

A partial write that misses on a warm check cache whose lines are all dirty
needs four L1 cycles (the write, its completion, the install and the victim
row read) and four commands (the fill READ, the old-data READ, the write-back
WRITE and the WRITE). L1 and ``sch_cmd`` therefore allow at most one such write
per four cycles (250 per 1000 cycles), and each needs one dirty eviction. A
dirty victim holds a write-back buffer for at least five cycles: the L1
reservation, the macro read in LA, the rows loaded at L2, the address added,
and the take by ``cmd_issue`` in the second cycle in which the write-back is
offered. One buffer limits evictions to one per five cycles, which is the
requirement itself, so any cycle lost elsewhere falls below it. On the RTL with
one buffer, test=partial measured 195.5 per 1000 cycles (commit 8f25dbc). Two
buffers allow one eviction per 2.5 cycles, and the candidate that follows a
take settles in the second cycle after it, so evictions are limited to one per
three cycles (333 per 1000 cycles). This lies above the 250 of L1 and
``sch_cmd``, and a third buffer would gain nothing. The bench of this round
measures 224.0 per 1000 cycles (test=partial,
``partial_writes_dirty_miss_per_kcycle``).

A sequential stream of full writes opens a check line every 16 cycles. If its
line buffer were held until the fill returns, about 105 cycles after the miss,
the stream would need 105 / 16 = 6.6 buffers, so seven or eight, about 550
flops each with an eight-way select of 512 bits into the install. A check line
whose 16 fields are all written is installed without its fill (section 6.1).
Its buffer is then held for the 16 writes, the 4 cycles of the last write from
L1 to L4 and about 2 cycles to the install, about 22 cycles in all. The victim
is gone by then, because a dirty eviction takes about 8 cycles from the miss.
Two buffers cover 32 cycles of the stream, and ``LINE_BUFFERS`` stays at 2. A
stream that leaves fields of its check lines unwritten still holds each buffer
for the round trip.

The full-write stream sends 16 WRITEs, one fill READ and, for a dirty victim,
one write-back WRITE per check line, and L1 takes 16 writes, one install and
one victim row read. It is thus limited to 16/18 of a line per cycle (889 per
1000 cycles) over dirty victims and 16/17 (941) over clean or invalid ones. The
bench of this round measures 847.2 over dirty victims (test=stream,
``write_stream_lines_per_kcycle``). About one more cycle per check line is lost
to the data lines of ``cmd_issue``: the fill READ keeps a WRITE in the queue
for a cycle, and a grant needs all five data lines free (section 3). The set
holds of a victim let the fill's own check line pass (section 6.2). Without
that the stream waited three to four cycles at every check line (730.8 per
1000 cycles on the RTL of commit 844085e).

The cold read stream past the cache's reach meets the same holds, because each
of its fills evicts a clean victim in the set of its own check line. On the RTL
before the pass (commit 8f25dbc) it lost six command cycles at every such check
line and ran at 727.3 lines per 1000 cycles from check line 512 on. With the
pass it runs at 941.2, which is 16/17, both over the whole stream and past the
cache's reach (test=stream, ``cold_stream_evicting_lines_per_kcycle``).

Cell area and outline
---------------------

The macro area is the sum over the table of section 4.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Area each (um2)
     - Total (um2)
   * - fakeram_256x128
     - 8
     - 1,404.5
     - 11,235.8
   * - fakeram7_256x32
     - 2
     - 351.1
     - 702.2
   * - fakeram7_64x256
     - 2
     - 1,556.1
     - 3,112.2
   * - fakeregfile_64x64
     - 9
     - 234.1
     - 2,106.7
   * - total
     - 21
     -
     - 17,157

The first plan estimated about 50,000 cells in 12,000 um2, of which about
20,000 were scan flops. The full-size design at 32 tracker entries synthesizes
to 142,758 cells in 20,524 um2, so the planned size is corrected to about
145,000 synthesized cells. The flops are a third more than estimated, and the
logic around them (field selects, CAM compares, queue muxes and the Hsiao
decoders) is about three times the estimate. The count of the frozen RTL is
broken down by unit below (the flow's synthesis of runs z1 and e3, which give
the same netlist). No logic is added or removed for the count.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Unit
     - Flops
     - Clock gates
     - Logic cells
     - Total
   * - ``check_cache``
     - 9,287
     - 90
     - 40,888
     - 50,265
   * - ``line_tracker``
     - 2,503
     - 33
     - 16,324
     - 18,860
   * - ``cmd_issue``
     - 4,385
     - 19
     - 13,483
     - 17,887
   * - ``return_stage``
     - 4,411
     - 161
     - 8,823
     - 13,395
   * - ``read_return``
     - 5,672
     - 158
     - 8,086
     - 13,916
   * - ``lookup_pipe``
     - 2,589
     - 4
     - 7,155
     - 9,748
   * - ``merge_buffer``
     - 582
     - 1
     - 4,455
     - 5,038
   * - ``axi_front``
     - 1,607
     - 24
     - 2,882
     - 4,513
   * - ``write_resp``
     - 1,599
     - 257
     - 2,774
     - 4,630
   * - ``cfg_regs``
     - 299
     - 4
     - 1,948
     - 2,251
   * - ``write_path``
     - 88
     - 1
     - 1,444
     - 1,533
   * - ``check_maint``
     - 78
     - 0
     - 599
     - 677
   * - ``reset_sync`` and top level
     - 2
     - 0
     - 43
     - 45
   * - total
     - 33,102
     - 752
     - 108,904
     - 142,758

The RTL of this round has not been synthesized. Counted as flop bits after
the Yosys ``proc`` pass, it holds 2,921 flops more than the RTL of commit e86d93b
before the round, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Change
     - Flops
     - Unit
   * - second write-back buffer and its holds at L1
     - 586
     - ``check_cache``
   * - tags and compares that let the fill's own check line pass the holds
       of its victim
     - 95
     - ``check_cache``
   * - four more rows in each bank write buffer (row data, set, way, valid
       and drain block)
     - 2,224
     - ``check_cache``
   * - valid flags of the immediate FIFO entries and the ID flag of the
       order queue head, less two burst flags
     - 15
     - ``return_stage``
   * - read announcement flag of the read register
     - 1
     - ``axi_front``
   * - total
     - 2,921
     -

The install of a fully written check line adds no flop, because the line
buffer count stays at two (section 7.3).

Slots with room for sixteen written fields each would hold about 14,000 more
flops. The RTL therefore keeps written fields only in its line buffers, and
each slot holds an address, a way, a count and its flags.

At 45% utilization the core needs (17,157 + 20,524) / 0.45 = 83,736 um2. At a
width to height ratio of 1.1 this gives a core of 303.48 by 275.94 um, and with
1.08 um from the die edge a die of 305.64 by 278.10 um (84,998.5 um2). The
outline was fixed at RTL freeze and is given to the floorplan as fixed
numbers. Logic added after the freeze raises the utilization inside it.

Clock insertion and skew
------------------------

The clock enters at the southwest corner, 287 um (Manhattan) from the core
centre, and the farthest leaf drivers lie about 290 um beyond the centre (run
t1). Every sink, whether a register or a macro clock pin, hangs on a leaf
driver of one tree, which the flow builds in four steps:

* ``flow/cts_pre.tcl`` builds a trunk of three BUFx24 on a double-width,
  double-spacing rule, one at the port, one midway and one at the core centre.
* It then makes the last stage of the tree. Each clock gate is cloned into
  ICGx5 copies that each drive at most 24 registers within 40 um, ungated
  registers are grouped in the same way behind BUFx6f leaf buffers, and each
  macro clock pin gets a BUFx12f leaf buffer of its own beside it.
* The tree builder joins the leaf drivers to the trunk end with BUFx12f, one
  at least every 80 um, in five or six stages.
* ``flow/cts_post.tcl`` puts a BUFx2 ahead of each leaf driver whose output
  leads the latest by more than 70 ps of late arrival at SS.

Clock nets are routed on M6 and M7. The latency budget at SS below is set for
the tree stage with placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Segment
     - Derivation
     - Delay (ps)
   * - port to trunk end
     - the port's driver and three BUFx24 over two links of 143 um
     - 105
   * - trunk to root
     - the root buffer beside the trunk end
     - 1
   * - root to leaf driver
     - five stages over the 290 um to the farthest leaf driver
     - 196
   * - leaf driver
     - an ICGx5 or a leaf buffer with up to 24 registers within 40 um
     - 35
   * - leaf net
     -
     - 5
   * - extracted wires
     - the gap between placement estimates and extraction in run e3
     - 8
   * - total, against 350
     -
     - 350

The skew limit of 80 ps holds for the macro clock pins as for the registers,
since each macro clock pin is a leaf of the same tree. The leaf balance of
``flow/cts_post.tcl`` keeps the leaf drivers within 70 ps of each other at SS,
which leaves 10 ps to the leaf nets and the routed wires. About 3,000 macro
inputs each need about 55 ps of hold at every corner (the typical macro view
with its 10% derate and the 8 ps hold uncertainty). The macros get no early
clock, so delay cells cover all of it. Hold is repaired in one pass with a
margin of 15 ps at the tree stage and again at global route, and then with a
margin of 5 ps on the extracted wires at SS, TT and FF after the ECO stage. An
endpoint that this last repair leaves gets an HB1xp67 delay cell at its pin. The
registers on port paths must lie within the sign-off window around the mean
clock arrival.

IR drop
-------

The limit is 3% of the supply on each rail, 18.9 mV at 0.63 V, from the SoC's
supply to the cells. The drop of the top's grid down to the block's M9 straps
and the drop of the block's own grid add, so the limit is shared. The block takes
2% (12.6 mV) from its M9 straps down, and 1% (6.3 mV) is left to the top. The
sign-off configuration holds the block to 2% by a goal on its drop figure.
The macro powers are estimates given in the requirements, and the cell power is an
estimate until the workload run gives its activity.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Load
     - Count
     - Power each (mW)
     - Total (mW)
   * - fakeram_256x128
     - 8
     - 4
     - 32
   * - fakeram7_64x256
     - 2
     - 2
     - 4
   * - fakeram7_256x32
     - 2
     - 1
     - 2
   * - fakeregfile_64x64
     - 9
     - 1
     - 9
   * - standard cells (estimate)
     -
     -
     - 25
   * - total
     -
     -
     - 72

The total draws about 115 mA. The eight check data macros take 51 mA in the
row along the north edge, and the nine register files draw theirs through the
straps over them, which are therefore denser over every macro than in the core. The block's share is split between its grid
levels as follows. The grid of run i1 (straps on M7 to M9 every 10.8 um, and
M5 and M6 straps over the macros every 1.08 to 2.7 um) gave an estimated worst
drop of 10.5 mV, at standard cells, with the powers of the table above.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Level
     - Budget (mV)
   * - M8 and M9 straps
     - 2
   * - M7 straps
     - 2
   * - M5 and M6 straps, including the macro M4 pin crossings
     - 3.6
   * - M1 and M2 rails and the via stacks
     - 5
   * - total of the block, each rail
     - 12.6

Clocks and Modes
================

There is one clock, ``clk``, and one clock domain. The modes are given below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Mode
     - Period
     - test_se
     - Use
   * - func
     - 889 ps
     - 0
     - functional operation and scan capture
   * - shift
     - 10 ns
     - 1
     - scan shift at 100 MHz

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Timing is signed off at
SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Port budgets count from the
mean clock arrival at the registers. The time left inside the block is the
period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - Outside delay
     - Inside budget
     - Pin edge
   * - ``axi_*``
     - 440 ps
     - 422 ps
     - north
   * - ``sch_*``
     - 355 ps
     - 507 ps
     - south
   * - ``err_*``, ``test_*``, ``rst_n``
     - 440 ps
     - 422 ps
     - west

Every output comes from a flop and every input goes to a register first. Each
port path holds one register and the wire to its pin. Every register group
of 32 bits or more with a load enable is clock gated through ``clock_gate``,
whose test enable is ``test_se``. SLVT cells are limited to 25% of all cells
and LVT cells are not limited.

Scan
====

All flops are scan flops. Synthesis maps to DFFHQN and the database swaps them
to SDFH, because scan replacement in the flow fails on ASAP7. The flops form 16
chains stitched by placement and balanced to one flop. The chain lengths and the
load time of the layout are given in *Orlop-IECC Integration Notes*, section 7.
``test_si`` and ``test_so`` are on the west edge. Clock gates are transparent
while ``test_se`` is high. Capture runs with ``func`` timing. The macros are
outside the chains.

Reset
=====

The block has one clock domain and one reset. ``rst_n`` is asserted
asynchronously by the SoC and passes the two-stage synchronizer ``reset_sync``.
Every flop then has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Macros are not reset, and no macro row is used after a reset
before it has been written.

A reset returns the block to its reset state. The check cache is discarded,
dirty check lines included, and the tracker, fill slots, write-back buffers and
every queue are emptied. A flush or init that is running stops. Registers take
their reset values and the error log is cleared. Requests accepted before the
reset get no response. DRAM keeps its contents, carve-out included, so software
must flush before a reset when DRAM must stay consistent with its check lines.

No port accepts a transfer while the block is in reset. Every ready and valid
output is low while the internal reset is asserted. The scheduler must be reset
together with the block and must drop the commands it holds, because read data
of a READ issued before the reset would find an empty read return queue after
it. The exact cycles are given in *Orlop-IECC Interface*, section 10.

Floorplan and Clocking
======================

The floorplan follows the data flow. Fabric pins are on the north edge,
scheduler pins on the south edge, and error, test and reset pins on the west
edge. The macros are placed by ``flow/floorplan.py`` in the regions below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - north row
     - check cache: the eight data macros in one row along the core's north
       edge, as four bank pockets. The two ways of a bank face each other
       across a 16 um channel that opens to the south. The two tag macros
       face each other across 12 um between banks 1 and 2.
   * - west column
     - read path from south to north: the eight staging macros in two facing
       columns of four at the core's west edge, below a band of 8% of the
       core height that is kept for the fabric registers
   * - east edge
     - write path: merge data and strobe macros at the core's east edge below
       the row, facing west
   * - rest of the core
     - lookup pipeline, tracker, fill slots, write-back buffers and command
       issue, placed by the placer between the macro groups

A macro blocks M1 to M4, so east-west wiring over it has only M6, which also
carries supply straps. The first floorplan placed the data macros in four
bank columns of two around two logic spines. A trial global route of that
placement (RTL of eda4247) left 51,581 overflows after its first pass, all of
them over the macro columns. With the row, nothing sits behind a macro and
the bank logic reaches every pin edge from the south. The same trial gave
2,988 first-pass overflows and none after nine further passes, and setup at
placement improved from -783 ps to -452 ps. The fabric nets cross the row
on M5 to M7 to their registers below it.

The clock tree is described in section 7.5. Flops are LVT, and clock buffers may
be SLVT through the buffer list of the tree builder. Clock-pin slew must stay
within 60 ps at the typical corner.

Power
=====

The grid uses M1 and M2 rails, M5 and M6 straps that also cross the macros' M4
supply pins, M7 straps, and wide M8 and M9 straps. The block's supply pins are its M9
straps, and signals route on M2 to M7. Static IR drop must stay within 3% on
each rail with the budget of section 7.6. The sustained workload run of the
testbench gives the activity for the power analysis.

ECO Provisions
==============

Two functional ECOs follow the routed base. Each may add or resize at most 200
cells and move at most 2% of placed cells (about 1,000). New flops join existing
gated clock leaves and existing scan chains, and no clock buffer is added.

ECO 1 retires a partial write to a zero line whose merged line is still zero,
with a B and no device command. It changes the L3 decision at the zero detect's
output, which is registered beside the strobes (the outputs of ``write_path``),
and the decision register keeps the stable name ``decision_q``. ECO 2 adds one
control bit that disables Write-X. WRITEX then becomes a WRITE of an encoded
zero line. It needs the flop ``writex_disable_q`` in ``cfg_regs``, which reads 0 and
is not written in the base revision, and a change of the WRITEX opcode to
WRITE. The write-path decision region and ``cfg_regs`` are placed with local
density below 60%. The 200 new cells then fit without moving more than 2% of
the cells. The two revisions are specified in sections 15 and 16.

Verification
============

Reference model
---------------

The specification and a Python reference model (``model/orlop_ref.py``) come
before the RTL. The model covers the Hsiao code, the check field with its votes
and precedence, the issue decision of section 5, the address map, packets,
registers and the B and R order rules, and it runs requests one at a time
against a DRAM image. ``model/gen_vectors.py`` writes the check-field vectors in
``tests/cases``. The tests of the model (``tests/test_ref_model.py``) have been
run and pass, including a test that a corrupted H column is caught.

Protocol models
---------------

Two Murphi models of the ordering protocol are checked with rumur v2025.02.02
before ``line_tracker``, ``lookup_pipe`` and ``check_cache`` are written. The
rules that they decided are stated in sections 3, 5 and 6. ``make model`` runs
both models and their variants outside CI in about four minutes. The C output
of rumur is compiled with -O2 and -mcx16 and searched on four threads, and a
deadlock is detected as stuttering.

The message model (``model/messages.m``) contains AXI requests, the tracker,
fill slots with shared line buffers, two write-back buffers, the check cache
and a DRAM that executes commands in order. Its lookup is one atomic step at
L3, which compares tags, slots, the write-back buffers and the CAM. As in the
RTL, the L3 decision that allocates a slot reserves the way of its install,
and the victim of that way leaves without waiting for the fill (section 6.2).
Tracker completions and replays enter L1 ahead of AXI writes, and AXI reads
enter in any order with them, because an untimed model cannot hold the bounded
wait after which an old request goes first (section 3).
A slot whose line buffer holds every field of its check line and which has no
read counted is installed without its fill, and the fill that returns later
is dropped. A fill, old-data or speculative return that its slot or entry does
not expect is an error. The model checks the following properties.

* A read returns the value of its line in lookup order, and every ECC decode
  agrees (field equal to the data, or zero flag set).
* When the model is idle, DRAM data equals the lookup-order value and the
  effective check field (cache way, else DRAM) agrees with it.
* A check line has at most one copy in the cache and the write-back buffers.
* A B leaves in acceptance order and only after its write has taken effect.
* No return arrives that its slot or entry does not wait for.
* Nothing deadlocks while requests remain.

The pipeline model (``model/pipeline.m``) steps L1 to L4 cycle by cycle over
one bank of one way, with three rows (sets), the bank write buffer, the victim
row read of set 0 and installs of other check lines. L1 decides each bank
access (lookup read, drain, victim row read or install) and the bank is
accessed in LA in the next cycle, as in the RTL. No stage after L1 stalls. The
model has the RTL's rules for the buffer: a pushed row replaces a waiting copy
of the same row, a row does not drain while a lookup of its set is in LA, L2
takes the buffer row with the push of its cycle applied, and a held L1
candidate leaves its bank to the drains. Reads are held only when the buffer
is full and L4 will push a row in the next cycle, and writes while the rows
and the writes in LA to L4 would exceed the buffer by one. L1 is reserved a
cycle ahead for the victim row read and for installs, and the reserved cycle
takes the bank only while the buffer is below full in that cycle (review case
D1). A copy of a row (bank, buffer, L4, or a lookup's bank data) is tracked
only as fresh or stale, and every field update is taken to change its row, so
no stale copy can equal the newest row by chance. The model checks the
following properties.

* Every L3 lookup and the victim row read see the newest row.
* The bank serves one access in a cycle, and the buffer never overflows.
* From every state the buffer can drain below full, and a chosen victim can
  be read.
* Nothing deadlocks.

The sizes are the smallest at which the rules of each model meet. The message
model needs a third check line in the set so that both write-back buffers can
be busy, and four requests reach every counterexample below. A fifth request
raised the state count past 108 million in ten minutes without finishing. The
pipeline model needs three sets with two buffer rows, because the overflow of
review case D1 takes one waiting row and two pushes of other sets. Three rows
and four sets did not finish the liveness check in under seven minutes. The sizes
and the results of ``make model`` on this revision, searched on three threads,
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 8 14

   * - Model
     - Size
     - States
     - Time
     - Result
   * - messages
     - one set of one way, check line CA (lines A and A+1), CB (line B, full
       writes and reads) and CC (line C, reads only), lines of two halves,
       2 tracker entries, 2 fill slots, 1 line buffer, 2 write-back buffers,
       4 AXI requests, 4 outstanding B, 2 outstanding reads
     - 7,490,118
     - 37 s
     - pass
   * - pipeline
     - one bank of one way, 3 sets, 2 buffer rows, LA, installs and one victim
     - 476,770
     - 34 s
     - pass, both liveness properties hold

Each rule that the models check against a fault of *Orlop-IECC Design Review*
has a switch in its model. ``make model`` also builds a copy of the model with
each switch turned off and requires that copy to report an error. The
counterexamples of these variants are listed below. Each variant fails within a
few seconds. The search runs on four threads, so the state count and the trace
can differ from one run to the next. Lines A and A+1 share check line CA, A+4
lies in the same 128-bit row as A, and lines B and C have check lines CB and CC
in the same set as CA. PW is a partial write of the low 32 bytes, W a full write
of non-zero data unless marked zero, and R a read. Cycles of the pipeline model
are counted from the request's entry into L1.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Switch off
     - Counterexample
     - Fault
   * - ``VICTIM_HOLD``
     - W(A+1, zero), W(A), W(B). CA installs dirty and the miss of CB evicts
       it into a write-back buffer. R(A) passes L1 without a hold, and its fill
       READ of CA leaves ahead of the write-back, so R(A) returns the old
       value.
     - R2
   * - ``WRITE_ADMISSION``
     - W(A), PW(A+1), PW(A), W(A, zero). The tracker is full when a completion
       enters L1 behind a write that must chain behind a closed entry. The
       model deadlocks.
     - R4
   * - ``CLOSE_AT_COMPLETION``
     - PW(A), then W(A), which merges into the entry after its completion has
       entered L1. The completion writes the older merge, and DRAM disagrees
       with lookup order when idle.
     - H1
   * - ``INSTALLED_SLOT_PRIVATE``
     - PW(A+1), PW(A), R(C), R(A). R(A) matches the closed slot of CA, which
       the miss of CC has evicted after its install, and does not return the
       newest value.
     - H3
   * - ``EVICT_AFTER_DRAIN``
     - R(C), W(A), W(B), R(A). CA installs dirty and is evicted while R(A) is
       already past L1. R(A) misses and its fill READ of CA leaves ahead of the
       write-back, so R(A) returns the old value.
     - M1
   * - ``SECOND_WB_HOLD``
     - W(A), W(B), R(C), W(B). CA and then CB are evicted dirty, so both
       write-back buffers are busy. Only the head is held, W(B) passes L1 and
       misses, and CB is installed again while its write-back still waits.
     - D3
   * - ``EARLY_INSTALL_COMPLETE``
     - W(A), W(B): CA installs dirty and is written back. W(A+1, zero), R(A):
       CA misses again, and its slot is installed from the line buffer with
       only A+1 written, so R(A) reads zeros.
     - D4
   * - ``LATE_FILL_KEEPS_SLOT``
     - W(A+1, zero), W(A, zero). CA is installed from its full line buffer
       before its fill returns and the slot is freed. The fill then returns to
       a slot that does not wait for it.
     - D4
   * - ``B_AFTER_WRITE``
     - PW(A). Its B is sent when the old data returns, before the completion
       has taken effect.
     - R5
   * - ``WRITE_BUFFER``
     - W(A), then an install reserved while W(A) is in L2. The row write at
       L4 meets the install's bank access in LA.
     - R1
   * - ``VICTIM_READ_WAITS``
     - W(A), then CA is chosen as victim. Its row is read while the write is
       still in L2 to L4, and the row is stale.
     - H2
   * - ``DRAIN_BLOCK``
     - W(A), three cycles without a request to the bank, R(A). The row drains
       in the cycle in which R(A) reads the bank in LA, and at L2 R(A) no
       longer finds it in the buffer.
     - H6, LR1
   * - ``RESERVED_ROOM``
     - Writes of three sets of one bank beside an install. The buffer holds
       one row when L1 is reserved, fills at the end of the reserving cycle,
       and the reserved cycle drains nothing while L4 pushes a row of the third
       set.
     - D1
   * - ``HELD_L1_FREES_BANK``
     - Writes of two sets fill the buffer, and a read of the victim's set is
       held at L1 by the set hold. The held read keeps its bank from the
       drains, the victim waits for room, and the model deadlocks.
     - section 3
   * - ``VICTIM_IGNORES_L1``
     - A read of set 0 waits at L1 under the victim's set hold, and the victim
       row read waits for it. The victim is never read (liveness).
     - section 6.2

Neither model reports an error on the rules of this revision, so no
counterexample stands against the design. The counterexamples of the first
eight switches, found on the plan's first form, became directed tests in
test=hazards, and every one of them passes on the RTL of this revision. Every
test checks all B responses and their order, the final read data, and that no
ECC error is logged. For the two-way cache, a third check line of the same set
is read so that it is the most recently used way when CB misses, which makes CA
the victim. The RTL evicts CA right after the miss of CB (section 6.2), and the
three eviction tests require that CA is written back in at least one of their
variants. Request cycles are counted at the AXI handshake. A read listed after
writes is sent once their AW and W have been taken and two cycles more, because
a read goes ahead of a write that reaches L1 with it (section 3). The tests are
listed below. The case of ``RESERVED_ROOM`` is case 10 of test=cases, and the
rates of review cases D3 and D4 are measured in test=partial and test=stream.
The cases of ``SECOND_WB_HOLD``, ``EARLY_INSTALL_COMPLETE``,
``LATE_FILL_KEEPS_SLOT``, ``HELD_L1_FREES_BANK`` and ``VICTIM_IGNORES_L1`` have
no directed test of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Test
     - Sequence
     - Expected
   * - hazard_victim_rmw
     - Cold cache. PW(A), W(A, zero), W(A+1), R(B). The fill of CA returns first
       and CA installs dirty, then the fill of CB evicts CA while the RMW of A
       waits for old data. The old data of A returns next, so that the
       completion re-enters while CA is in the write-back buffer, and A+1 is
       read right after it.
     - A reads zeros, A+1 reads its data, the fill READ of CA follows its
       write-back WRITE
   * - hazard_admission
     - ``TRACKER_ENTRIES`` partial writes to distinct non-zero lines, then
       writes to the first of them back to back, so that one is in L1 to L3
       when that line's completion re-enters. Old data returns in order after
       100 cycles.
     - no hang, one merged WRITE per line, every B, data equal to the byte
       merge in AW order
   * - hazard_closed_entry
     - A cached and non-zero. PW(A), then W(A, zero), whose acceptance is swept
       from 6 cycles before to 4 cycles after the ``sch_rd`` beat of the old
       data of A, also with ``sch_cmd_ready`` low. Then R(A).
     - R(A) reads zeros, both B in order
   * - hazard_installed_slot
     - Cold cache. W(A+1), R(B), R(A). The fills of CA and CB return, and
       ``sch_rd_valid`` stays low for 20 cycles before the data of R(A) while
       the install of CB evicts CA. W(A) is sent during the hold, and A is read
       again after the data of R(A) has returned. A second version has the
       completion of PW(A) as the write that misses after the eviction.
     - first R(A) reads the old data without error, second R(A) the new data,
       a second fill READ of CA
   * - hazard_evict_in_flight
     - Cold cache. W(A+1), W(A+1, zero), W(A), R(B), R(A). The fill of CA
       returns and CA installs dirty, then the fill of CB returns 0 to 3 cycles
       after R(A) is accepted. A second version has the completion of PW(A) in
       place of R(A).
     - R(A) reads the data of W(A), the fill READ of CA follows its write-back
       WRITE
   * - hazard_row_distance
     - CA cached, nothing else in flight. W(A) in cycle 0, no request to the
       bank of A in cycles 1 and 2, R(A) in cycle 3. Repeated at distances 1 to
       6, and with R(A+4) in place of R(A).
     - every read returns the newest data
   * - hazard_drain_stall
     - hazard_row_distance at distance 3 with R or the command channel held
       for 1 or 3 cycles from 4 to 7 cycles after W(A), and W(A), R(A),
       R(A+4), R(A) in consecutive cycles. A hold stops requests at L1, because
       no stage after it stalls.
     - every read returns the newest data
   * - hazard_victim_row_read
     - CA cached and dirty. W(A+4), two cycles without a request to the bank
       of A, R(A), W(A), then a miss in the set whose fill returns 1 to 3
       cycles after W(A), so that CA is the victim. Then R(A) and R(A+4),
       which refill CA from DRAM.
     - both reads return the written data

The message model leaves out the following.

* a second way and LRU replacement
* poisoned and uncorrectable data, flush, init and configuration packets
* R channel order, ``return_stage`` and the immediate FIFO (review case D5)
* reordering by the scheduler across addresses (a command executes when it is
  accepted)
* the fill register that serves slots without a line buffer, and fills
  dropped from it (reads counted on a slot take its fill data)
* the pass of the set holds for the fill's own check line
* the decision of ECO 1

The pipeline model reduces the decision to a read or a field update, treats
requests to other banks as idle cycles, and shows the victim row read and
installs in one bank of the four. It has no tags, so installs write only rows of
other check lines, and it leaves out the flush walk, the late install from a
line buffer, the yield of reserved cycles to arriving reads and the second
write-back buffer. Neither model covers an install of tags racing a lookup
between LA and L3 (*Orlop-IECC Design Review*, fault A1). The RTL must make
an install or an eviction visible to L3 no later than to the lookups that
enter L1 after it.

The RTL departs from the models in the following points. The tests of
test=hazards, test=cases and test=backpressure cover them in simulation only.

* The bank buffer has eight rows and the RTL has four banks, so at most the
  rows of one set are blocked in a bank while the other banks drain freely.
  The pipeline model has two rows of one bank and one macro, so it drains one
  row a cycle. The RTL holds writes for the buffer only in the cycle of a push
  into a full buffer, as it holds reads, and a full write to the line of the
  full write ahead of it reads no bank. Neither is in the model.
* The R output priority, the immediate FIFO and the per-ID order across the
  two queues (section 5.3) are in neither model. test=zero checks the return
  bound beside immediate beats.

Testbench
---------

The self-checking testbench is written from *Orlop-IECC Interface* by an
engineer other than the RTL's author. It has eleven tests in twelve runs,
listed below. The twelve runs take about 20 s together, one after the other on
one thread. In the bench of this round (``signoff run --only
lock,design,bench`` on commit bb424be) every run passes except test=stream and
the two runs of test=random. Those three fail only on the read hit bound among
misses with dirty victims and installs: 724 of 1120 judged hits late in
test=stream, 169 of 309 and 128 of 276 in test=random, worst 8 and 10 cycles
against 6.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - test=workload
     - sustained reads and full writes on a warm check cache, R and B always
       ready; prints ``FIGURE lines_per_kcycle``; power activity; the read hit
       and read return bounds
   * - test=partial
     - partial writes to non-zero lines at a 100-cycle round trip, warm and
       cold; prints ``FIGURE partial_writes_per_kcycle``; flood with more writes
       than tracker entries; merge flood on one line with commands held, a full
       write of the next line and four writes more than tracker entries;
       partial writes that miss on a check cache of dirty lines, at least 200
       per 1000 cycles (``FIGURE partial_writes_dirty_miss_per_kcycle``)
   * - test=stream
     - cold read stream beyond 512 KiB, one fill READ per check line and at
       least 894.1 lines per 1000 cycles (95% of 16/17) over the whole stream
       and from check line 512 on; prints
       ``FIGURE cold_stream_lines_per_kcycle``; set thrash and bank load; the
       read hit bound judged exactly on hits among misses with dirty victims;
       sequential full writes over dirty victims, at least 844.4 lines per 1000
       cycles (95% of 16/18, ``FIGURE write_stream_lines_per_kcycle``)
   * - test=zero
     - zero reads, WRITEX, partial writes to zero lines; the zero-return bound
       with ``sch_cmd_ready`` held low while dirty victims wait; the read
       return bound beside zero reads of fresh IDs and beside a bad read of
       256 beats
   * - test=hazards
     - row updates at distances 1 to 4, dirty eviction and immediate access,
       four quarter-line writes to one line, heads with two joined writes on
       every third tracker entry, write miss then flush then reset, LRU
       replacement, an install of a dirty fill while a miss of its set is in
       LA, and the directed tests of section 14.2
   * - test=cases
     - the six hazard cases of *Orlop-IECC Design Review*, section 2, and
       cases 7 to 9 of its section 6: read hits and zero returns swept across
       installs and victim row reads, SET_CARVE with a fill pending or just
       installed, a bank write buffer filled under reads of its sets; field
       updates beside a reserved L1 cycle (case 10), reads beside a full bank
       buffer (case 11), read hits and writes without strobes beside waiting
       dirty victims (cases 12 and 13); ``+case=N`` runs one case alone
   * - test=errors
     - check-field vectors, CE, UE, poison, bad bursts on both channels, DECERR
   * - test=config
     - flush, init, carve-out change, register reads; a sweep of every set one
       round trip apart that counts fill READs and write-backs and requires
       that no clean check line is written back
   * - test=backpressure
     - back-pressure on R, B and the scheduler; staging filled with fill and
       old-data returns behind it, where ``sch_rd_ready`` may not drop for a
       single cycle unless the next return is a data read and staging is full;
       bursts of row updates that meet an install with a full bank buffer
   * - test=reset
     - reset alone, reset in mid-traffic, access in the first cycle after reset
   * - test=random
     - seeded random traffic, in two runs (seed 1, and seed 2 at a 40-cycle
       round trip); the read hit bound judged exactly on a random stream of
       hits, misses and full writes

The bench of the sign-off command sets no parameter of the block, so the rate
of the largest tracker is measured by a bench of its own, ``tb/entries_tb.sv``
(``make bench-entries``, run in CI). It builds the block with 48 tracker
entries, caches 128 check lines with one read each, and then offers partial
writes with random strobes and non-zero bytes to 1000 distinct non-zero lines
of them in every cycle, at a 100-cycle round trip. It requires at least 200
B per 1000 cycles over the 2000 cycles after the first 300, OKAY on every B,
every WRITE equal to the byte merge, and no fill READ. Built with other values
of its parameter ``ENTRIES``, the bench measures the rates below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``TRACKER_ENTRIES``
     - 24
     - 32
     - 40 and 48
   * - partial writes per 1000 cycles
     - 200.0
     - 249.5
     - 273.0 and 273.5

The throughput goals are 1000 lines per 1000 cycles for the workload and 200
partial writes per 1000 cycles. The figures are listed below. The first column
comes from the sign-off run of ``make mutants`` on commit a8f5cc2, the RTL with
the fixes of the review of the macro access stage (*Orlop-IECC Design Review*,
section 6). The second comes from the sign-off run of ``make mutants`` on commit
b3a5664, the RTL of the review round with its timing rounds, the macro write
data gates and the kept read count sums (figures unchanged from 6be56b9). The bounds are the worst latencies
that the runs judged, and the bar of each mutant figure is the sign-off bar.

.. list-table::
   :header-rows: 1
   :widths: 38 20 26 16

   * - Figure
     - a8f5cc2
     - This round
     - Bar
   * - workload
     - 1000.0
     - 1000.0
     - 1000
   * - partial writes, warm and cold
     - 246.0 and 213.5
     - 249.0 and 231.5
     - 200
   * - partial writes that miss (test=cases, case 5)
     - 202.6
     - 236.3
     - 200
   * - partial writes that miss on a dirty check cache
     - not measured
     - 222.0
     - 200
   * - cold stream, whole and from check line 512 on
     - 907.1 and not measured
     - 941.2 and 941.2
     - 894.1
   * - write stream over dirty victims
     - not measured
     - 888.8
     - 844.4
   * - read hit bound, worst
     - 6 cycles
     - 6 cycles in every run (1,120 hits judged in test=stream, 361 and 297 in
       test=random, of which 54 and 75 were let off as queued at L1)
     - 6
   * - zero return bound with commands held, worst
     - 6 cycles
     - 6 cycles at most (checked; the worst is not printed)
     - 6
   * - read return bound, worst
     - 3 cycles
     - 3 cycles in test=workload, 5 beside immediate beats
     - 5
   * - mutants caught
     - 30 of 30
     - 30 of 30
     - 26 of 30
   * - mutants caught in control logic
     - 18 of 20
     - 19 of 20
     - 14 of 20
   * - line coverage
     - 99.3%
     - 99.3%
     - 90%
   * - branch coverage
     - 98.1%
     - 98.4%
     - 90%

Two control mutants survived the first run, and only mutant 91 the second. The first (mutant 91) removes the
reset of ``flush_start_q`` in ``cfg_regs`` and cannot be seen at the ports
(*Orlop-IECC Design Review*, row MU2). The second (mutant 94) reserved L1 for
a victim row read while the write-back buffer was still busy. With two
write-back buffers the term is ``wb_full`` in ``evict_next``, and the draw no
longer holds it. Applied by hand, it delays writes without strobes beside
waiting victims under a command stall, which case 13 of test=cases now
bounds (row MU1). Sign-off is
the installed ``signoff`` command with the configuration in ``signoff/``.

Revision ECO 1
==============

Revision ECO 1 retires a partial write that leaves a zero line zero. The write
is answered OKAY in B order, no command is sent and the field is not updated,
so the line stays a zero line and its check line is not made dirty. The change
is confined to the L3 decision of ``lookup_pipe``, at the output of the zero
detect of ``write_path``. For a partial AXI write that output (``line_zero``)
is the zero detect of the strobed bytes merged with zeros, so it is 1 exactly
when every strobed byte is zero. The patch is ``eco/eco1-rtl.patch``.

Decision
--------

The new row and the rows that it splits are listed below. They replace the row
"partial write, hit, zero" of the table in section 5.1. Every other row, and
the order in which the rows are checked, stays as in the base revision.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Request
     - Check state
     - Action
   * - partial AXI write, strobed bytes all zero
     - hit, zero
     - retired with OKAY, no command, no field update; the tracker entry is
       freed at L4 and the pipeline marks the B
   * - partial AXI write, a strobed byte not zero
     - hit, zero
     - as in the base revision: WRITE of the strobed bytes merged with zeros,
       field update
   * - partial write replayed by the tracker
     - hit, zero
     - as in the base revision, also when the strobed bytes are all zero

The decision sets ``t_action`` to ``T_FREE`` with ``t_update``, and
``done`` with the B index of the request (``l3.bidx``) and OKAY. ``main`` and
``row_push`` stay clear. ``line_tracker`` frees an entry on ``T_FREE``, which
the base revision already decodes, and ``write_resp`` takes the mark on its
port 0 as for a write without strobes. The entry was never a live tail, so no
entry can wait behind it.

A replay is excluded because its B index is held only in its tracker entry,
and the tracker marks an entry's B only at the handshake of its command.
Retiring a replay would need a new entry state and its decode in all 32
entries, about 150 cells, against the 200 cells of the ECO. A replay of a
partial write is sent, as in the base revision, as a WRITE of zeros whose
field keeps the zero flag.

A partial write that misses is not changed. Its fill READ and old-data READ
are sent, the old data is zero-filled, and the completion takes the decision
of a full write, so a merged line that is zero is sent as WRITEX and sets the
zero flag.

Ordering
--------

The outcomes at the ports are given in *Orlop-IECC Interface*, section 11.
They follow from the order of lookups, as below.

* An older write to the same line that is in LA to L4 has its field update
  forwarded to L3 (section 3.1). A line that it makes non-zero is therefore
  not retired, and the partial write takes the RMW row.
* An older write whose command still waits in ``cmd_issue`` keeps its B
  ahead in the B order queue. The B of the retired write therefore leaves
  after that command has been accepted.
* The tracker CAM is checked before the field. A partial write to a line with
  an open RMW head is merged into it, and one behind a closed entry is
  chained and replays as above.
* A younger read is looked up after the write and finds the unchanged zero
  field, so it returns zeros without a DRAM read. A younger write finds no
  tracker entry of the retired write.
* A flush waits until the tracker is empty, which the retired entry leaves at
  L4. The check line is written back only if another update made it dirty.
* A retirement needs a hit, so the cache holds a valid check line at that
  time and a SET_CARVE packet behind it is refused with SLVERR, as for any
  cached line. An INIT flushes the cache first, and the next partial write to
  a line in its range misses.
* A reset discards a retired write whose B has not left, as every other
  request.

A retired write holds its tracker entry from L1 to L4 only, five cycles,
which leaves the throughput of section 7.2 unchanged. The message model of
section 14.2 leaves out this decision, so these rules rest on the tests below
and have not been model-checked.

Size and verification
---------------------

The patch adds one row to the decision and touches the next-state logic of
about twelve bits of ``decision_q`` (``main``, ``main_has_entry``,
``main_has_data``, ``main_op``, ``t_action``, ``tail_clear``, ``row_push``,
``done``, ``done_resp`` and the gating of ``done_idx``). It is estimated at 20
to 40 cells and adds no flop and no clock gate. The estimate is not a
synthesis result.

The reference model takes the revision with the switch ``eco1`` (section
14.1). The testbench patch ``eco/eco1-tb.patch`` lets a partial write that
leaves a zero line zero retire without a command in the checks of every run,
and adds the directed tests of test=zero listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Expected
   * - zero partial writes to cached zero lines, then reads of them
     - no command for the writes, no READ for the reads, every B OKAY
   * - zero partial write right behind a full zero write, a full write of
       data or a partial write of data to the line
     - one WRITEX only; one READ and two WRITEs; one READ and two WRITEs
   * - zero partial write right ahead of a read, a full write or a partial
       write of data to the line
     - no command; one WRITE; one WRITE
   * - zero partial write to an uncached zero line
     - one READ and one WRITEX of the line
   * - zero partial writes to a clean check line, then SET_CARVE and FLUSH
       right behind them
     - SET_CARVE refused, no READ for reads of the lines, the check line not
       written back

Revision ECO 2
==============

Revision ECO 2 is applied on top of revision ECO 1. It adds the Write-X
disable, CONTROL bit 0, for DRAM devices that must not receive WRITEX. With
the bit set, every line that the base revision would send as WRITEX is sent as
a WRITE with 512 zero bits of data. The field of the line is the same as for
WRITEX (32'h0070_0000), whose check bits are the Hsiao check bits of a zero
line, so the line is written encoded and keeps its zero flag. Reads of the
line return zeros without a DRAM read, as before. The reset value of the bit
is 0, which keeps the behaviour of revision ECO 1. The patch is
``eco/eco2-rtl.patch``.

Register bit
------------

``cfg_regs`` loads ``writex_disable_q`` from word 1 bit 0 of the packet
(``pkt_data[32]``) at the L4 cycle of every SET_CONTROL packet, and clears it
at reset. The other bits of word 1 are ignored. The flop is clocked by ``clk``
with a load enable, so it needs no clock gate, and it joins an existing clock
leaf and scan chain. It drives CONTROL bit 0 of the register line and the new
input ``writex_disable`` of ``lookup_pipe``. The base revision holds the flop
at its reset value, so synthesis can have removed it as a constant, and the
ECO then adds it as one flop.

Decision
--------

The direct-write branch of the L3 decision sends WRITEX only when the line is
zero, the write is a full write or a completion, and ``writex_disable`` is
clear. Otherwise it sends WRITE with ``main_has_data``, and the command data
is the line itself (zeros). The rows of section 5.1 that change with the bit
set are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Request
     - Check state
     - Action with CONTROL bit 0 set
   * - full write of zeros
     - hit, or miss with a slot write
     - WRITE of zeros; field 32'h0070_0000
   * - RMW completion whose merge is zero, not poisoned
     - any
     - WRITE of zeros; field 32'h0070_0000
   * - partial AXI write, strobed bytes all zero
     - hit, zero
     - retired, no command (revision ECO 1, independent of the bit)

A WRITE takes a command data slot, which L1 already reserves for every write
(section 3), so admission does not change. INIT writes check lines with WRITE
and is not affected.

Order of the bit
----------------

A SET_CONTROL packet changes the bit at its L4 cycle, and L1 admits no
request while a packet is in LA to L4 (section 3). Every decision after the
packet, including completions and replays of writes accepted before it, uses
the new value. A WRITEX decided before the packet stays WRITEX in
``cmd_issue``. It belongs to a write accepted before the packet, whose B
precedes the packet's B, so no WRITEX is shown after the B of a packet that
sets the bit until a packet that clears it is accepted. The rules at the ports
are given in *Orlop-IECC Interface*, section 12.

Size and verification
---------------------

The patch adds the flop and its load enable (a decode of the opcode, about
five cells), a term in the WRITEX condition and a change of ``main_op`` and
``main_has_data`` (about five cells), and CONTROL bit 0 of the register line,
which was a constant in the base revision (a few cells in the R data select).
It is estimated at 10 to 20 cells, one of them a flop, and adds no clock gate.
The estimate is not a synthesis result.

The reference model takes the revision with the switch ``eco2``, which
includes ``eco1``. The testbench patch ``eco/eco2-tb.patch`` tracks the bit
from SET_CONTROL, checks CONTROL in every register read, fails any WRITEX after
the B of a packet that set the bit, and expects a full zero write to become
one WRITE while the bit is set. Its directed tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Expected
   * - test=config, SET_CONTROL with bit 0 set, then with bit 0 clear and the
       other bits set
     - CONTROL reads 1, then 0
   * - test=config, with the bit set: full zero writes on a hit and on a miss,
       a partial write that merges a non-zero line to zero, a zero partial
       write to a zero line, then reads
     - one WRITE each, one READ and one WRITE for the RMW, no command for the
       zero partial write, no READ for the reads
   * - test=config, a full zero write right behind SET_CONTROL clearing and
       then setting the bit, then a flush and read-back
     - one WRITEX, then one WRITE; the written-back fields agree with the data
   * - test=reset, the bit set, then a reset alone
     - CONTROL reads 1 before the reset and 0 after it, and a full zero write
       is one WRITEX
