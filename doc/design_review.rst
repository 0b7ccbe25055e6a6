===========================
Orlop-IECC Design Review
===========================

.. sectnum::
   :suffix: .

The plan was reviewed against the requirements before design work. Concrete
cases were worked through it step by step and its budgets were recomputed. Each
fault below was shown with a failing case and then fixed in the plan, which is
now *Orlop-IECC Inline ECC Data Path: Specification*. A test marked "passes"
passes on the RTL of this revision, and one marked "planned" has not run yet.

Faults of the Plan
==================

The faults found in the plan, their fixes and the runs that cover them are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Row updates forwarded only from L4. Two writes to lines 0 and 4 of one
       check line, two or three requests apart: the second reads the row before
       the first writes it and writes back a stale field. At distance three the
       L1 read and the L4 write also meet on the single-port bank.
     - serious
     - Row write buffer per bank (two rows in the plan, four in the RTL),
       drained in free bank cycles. L3 forwards from L4 and the buffers,
       newest first.
     - test=hazards, row updates at distances 1 to 4 and hazard_row_distance
       (passes); pipeline model with ``WRITE_BUFFER`` off (run, fails)
   * - R2
     - A fill READ overtakes the write-back of the same check line. The victim's
       WRITE waits for a command slot while a miss on it sends the fill READ,
       and the scheduler returns the stale copy.
     - serious
     - Lookups that match the write-back buffer or a chosen victim are held
       until its WRITE is accepted. Write-backs go before fills. The victim is
       chosen when the fill has returned (see also M1).
     - test=hazards, dirty eviction and immediate access, hazard_victim_rmw
       (passes); message model with ``VICTIM_HOLD`` off (run, fails)
   * - R3
     - Four fill slots. A stream beyond 512 KiB needs a slot every 16 to 17
       cycles for about 118 cycles and runs at 0.54 lines per cycle.
     - serious
     - More fill slots (now at least 24, see case H5). The stream rate of 16/17
       and the random-miss limit are stated.
     - test=stream, ``FIGURE cold_stream_lines_per_kcycle`` (passes)
   * - R4
     - A full tracker deadlocks. The 33rd partial write stalls at L3 and the
       completions that would free entries wait behind it at L1.
     - serious
     - Admission at L1 keeps entries for the writes in L1 to L3. Completions
       and replays go ahead of writes at L1, and ahead of reads once they
       have waited 15 cycles (since D2).
     - test=partial, flood beyond the tracker size, and test=hazards,
       hazard_admission (passes); message model with ``WRITE_ADMISSION`` off
       (run, fails)
   * - R5
     - Partial writes to one line are serialized by chaining. Four quarter-line
       writes to one line take about 440 cycles.
     - serious
     - A write merges into the open entry of its line until its WRITE is
       issued, and its B goes with that WRITE.
     - test=hazards, four quarter-line writes: one WRITE, merged data, every B
       (passes)
   * - R6
     - A partial write that misses holds its entry for two round trips, which
       gives one per 6.7 cycles with 32 entries.
     - serious
     - The old-data READ follows the fill READ at once, zero-filled if the
       filled field says zero, and the decision is taken at re-entry.
     - test=partial, cold check cache (passes)
   * - R7
     - Under one global R order a zero return waits behind older reads of other
       IDs, about 108 cycles against the six-cycle bound.
     - serious
     - Zero, error and register reads leave ahead when no older read of their
       ID is outstanding.
     - bench assertion of the six-cycle bound with other-ID reads outstanding,
       and of same-ID order, in every run (passes)
   * - R8
     - Flush misses fields held in pending fill slots. A write misses, its B
       returns, the flush passes the set before the fill returns, the line is
       installed dirty afterwards and a reset loses it.
     - serious
     - Flush holds L1 and drains the tracker, fill slots and write-back buffer
       before its walk, and is done after its last WRITE is accepted.
     - test=hazards, write miss, flush, reset, read back (passes)
   * - R9
     - Clock insertion from the southwest corner estimated at 380 to 410 ps
       against 350 ps.
     - serious (estimate)
     - M7 double-width trunk, clock gates as the last stage, SLVT clock buffers
       with LVT flops.
     - first clock tree run and the insertion and skew script (planned)
   * - R10
     - About 3,000 macro inputs each need about 55 ps of hold at every corner,
       which is thousands of hold buffers at the macro pin edges.
     - moderate
     - Registers beside the macro pins, macro clock taps up to 40 ps early
       within the skew limit, delay cells for the rest, counted in the cell
       estimate.
     - hold repair count and hold slack at the first clock tree (planned)
   * - R11
     - A bad read burst gets one SLVERR beat where AXI needs ARLEN + 1.
     - moderate
     - Error entries keep the burst length and repeat the beat.
     - test=errors, bad bursts on both channels (passes)
   * - R12
     - The cell and area estimate is too low: 20,000 scan flops alone take
       7,300 um2, and the tracker size moves the count by only about 2%.
     - moderate
     - Cells about 12,000 um2 and a core of about 267 by 243 um.
       ``TRACKER_ENTRIES`` is set nearest 50,000 cells, not below the
       partial-write need.
     - first synthesis cell count (run s1, 218,935 cells; open) and test=partial (passes)

Hazard Cases
============

The hazards below were found in the fixed plan. The design must handle each of
them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - A write merges into a tracker entry whose completion has already read
       the merge buffer. Its bytes never reach DRAM although its B is sent.
     - serious
     - An entry is closed to merging from the acceptance of its completion
       into L1 until its L3 decision. A later write chains a new entry.
     - test=cases and test=hazards, hazard_closed_entry (passes); message
       model with ``CLOSE_AT_COMPLETION`` off (run, fails)
   * - H2
     - A victim write-back reads its rows while an update to that check line is
       still in L2 to L4 or in a bank buffer. DRAM receives a stale field.
     - serious
     - The write-back, and each step of a flush, waits until LA to L4 and the
       bank buffers hold nothing for that check line.
     - test=cases and test=hazards, hazard_victim_row_read (passes); pipeline
       model with ``VICTIM_READ_WAITS`` off (run, fails)
   * - H3
     - A field is written into a fill slot after the slot's check line was
       installed and evicted again. The update is lost.
     - serious
     - After the install a slot serves only its existing speculative reads. A
       new miss allocates a new fill.
     - test=cases and test=hazards, hazard_installed_slot (passes); message
       model with ``INSTALLED_SLOT_PRIVATE`` off (run, fails)
   * - H4
     - A later RMW over a poisoned line writes it clean, or its zero flag turns
       it into a zero line. Corrupt data then reads as good.
     - serious
     - Poison is carried until all 64 bytes have been written and takes
       precedence over the zero flag.
     - test=errors, poison surviving a partial write (passes); reference
       model tests (run, pass)
   * - H5
     - Eight fill slots limit partial writes that miss to about one per 13
       cycles, against the required one per five.
     - serious
     - At least 24 outstanding fills, with a few shared 512-bit buffers for
       returned check lines.
     - test=partial, cold check cache, ``FIGURE partial_writes_per_kcycle``
       (passes)
   * - H6
     - A bank buffer drains a row while a stalled lookup that read the bank
       before the drain is still short of L3. It then sees neither the buffer
       nor the new macro row.
     - serious
     - A row does not drain while a lookup of it is in LA, L2 or L3, so the
       lookup finds the new row in the bank buffer. The RTL later narrowed the
       block to a lookup in LA (LR1), which the pipeline model now checks.
     - test=hazards, row updates with stalls and hazard_drain_stall (passes);
       pipeline model with ``DRAIN_BLOCK`` off (run, fails)

Faults Found by the Protocol Models
===================================

The message and pipeline models of the ordering protocol were run on the fixed
plan. They confirm the fixes of R1, R2, R4, H1 to H3 and H6, and each variant
with one of these fixes turned off fails as the coverage column states. They
also found the fault below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - A read or completion of a check line is already past L1 when that check
       line is chosen as victim, so the hold at L1 misses it. It misses at L3
       and sends its fill READ ahead of the write-back WRITE, and the stale
       field returns. Lines 0 and 1 share a check line, which full writes to
       line 1 (non-zero, then zero) and to line 0 leave dirty. A read of line 2
       misses on another check line of the set, and its install evicts the
       dirty one while a read of line 0 is past L1. That read returns the old
       value.
     - serious
     - The eviction and the install wait until no lookup of the victim's check
       line is past L1 (LA to L4).
     - test=hazards, hazard_evict_in_flight (passes); message model with
       ``EVICT_AFTER_DRAIN`` off (run, fails)

Review of the Check-Data Row
============================

The floorplan was changed after placement from the plan's four bank columns
to one row of bank pockets along the north edge (run g1). The change was
reviewed in the same way, on the placed row database of run g1 and its trial
clock tree. The review found that the row removes the congestion over the
macro columns, that the north edge holds its 1,242 fabric pins on M5 at an
average pitch of 0.24 um, and that the fabric port budget leaves about 280 ps
for wire where crossing the row takes 25 to 35 ps. The faults it found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - The address, enable and write data pins of the data macros sit 40 to
       84 um up the pockets and are driven through logic from the lookup
       pipeline, which is placed 120 um or more to the south. At placement
       the address inputs fail setup by 270 to 398 ps and the write data by
       154 to 244 ps, of which wire is 96 to 181 ps. With the trial tree the
       write data pins of banks 0 and 1 also fail hold at FF by 47 to 126 ps.
     - serious
     - Every input of each check data and check tag macro (enable, write
       enable, address and write data) is driven straight from a flop of that
       macro's own wrapper, through one inverter in the netlist. L1 loads these
       access registers and the macro is accessed in a new stage LA, a cycle
       later. Every rule that covered L2 to L4 now also covers LA, write-back
       rows load a cycle later, and ``cmd_issue`` holds 12 commands and 5 data
       lines (*Orlop-IECC Inline ECC Data Path: Specification*, section 3).
       The read hit and zero return bounds are met at their limit of six
       cycles.
     - all bench runs (pass): read hit worst 6 cycles, partial writes 246
       warm and 213.5 cold per 1000 cycles, case 5 at 202.6; mutants and
       coverage (pass); placement of the RTL of 5014ec5 at SS with placement
       parasitics: WNS +2.7 ps, no failing endpoint, every one of the 1,188
       check macro input pins starts at a flop of its own wrapper (1,148
       through the inverter alone, 40 with buffers that placement added),
       with at least 523.9 ps of slack (pass); global route and hold at the
       first clock tree that repairs hold (planned)
   * - F2
     - The macro clock pins sit at the closed north end of the pockets and are
       joined to the nearest ungated register leaf after the tree. Bank 0
       arrives 90 to 101 ps after the registers of its leaf at SS, the other
       check macros 17 to 60 ps after, where the plan takes them up to 40 ps
       early. This late clock causes the hold misses of F1.
     - moderate
     - A clock buffer at the north end of each pocket, driven to arrive 20 to
       40 ps ahead of the pocket's registers, checked by the clock script.
     - scripts/clock_tree.py at the first clock tree that meets its targets
       (planned)
   * - F3
     - Static IR drop with 25 mW spread evenly over the cells reads 36.3 mV
       (5.8%) against the block's share of 2%. The worst cells lie in a strip
       east of x 288.3 um with no M7, M8 or M9 straps, and in the staging
       channel. The M7 strap that collects the current of the row's data
       macros drops about 4.8 mV alone.
     - serious
     - M7 to M9 straps every 10.8 um over the whole core and denser M5 and
       M6 straps over the macros. The estimate fell to 10.5 mV (1.67%), at a
       cost of 60 ps of setup at placement (run i1).
     - drop estimate of run i1 (run, passes); signoff ir on the first routed
       database (planned)
   * - F4
     - The clock budget of the specification was derived from the plan's core
       of 267 by 243 um. The core is 298 by 271 um, and the same method then
       gives 327 ps of insertion instead of 300.
     - minor
     - The budget is derived again from the core of the row floorplan.
     - clock budget in the specification (planned)

Faults of the Macro Access Stage
================================

The fix of F1 adds the stage LA between L1 and L2. Every hazard rule of the
specification was worked through the extra cycle, and the bench and the
protocol models were run on the result. The faults found are listed below,
and *Review of the Macro Access Stage* below gives those of a second review
made without these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - With LA, an install granted while a lookup of the same set is in LA
       writes its tag after that lookup's tag read, and its valid bit is set
       at the end of the lookup's L2 cycle. Applying that pending install to
       the hit pairs the new valid bit with the old tag, which can hit the
       evicted check line. Leaving it out of the way choice lets a miss
       reserve the way just installed, with no victim, because the
       installing slot has already dropped its reservation.
     - serious
     - The hit takes the valid bits as they stood at the tag read. The way
       choice still applies the pending install.
     - test=hazards, install of a dirty fill while a miss of its set is one
       stage behind, which fails without the way-choice rule; dirty eviction
       and immediate access, which fails when the hit applies the pending
       install (both pass)
   * - A2
     - With LA, a stream of partial writes that miss (test=cases, case 5)
       runs at 181 per 1000 cycles against 200. The fill installs reserve L1
       in the cycles in which the merge sequencer's completions arrive there,
       so each completion waits a cycle and the sequencer falls behind the
       old data.
     - serious
     - A fill with a line buffer does not reserve L1 when a completion will
       reach L1 in the next cycle, and is installed later from its buffer.
       Case 5 then runs at 202.6 and the cold partial writes at 213.5. A fill
       without a buffer is not held back, because the next fill would drop it.
     - test=cases, case 5, and test=partial, cold (pass); margin on case 5 is
       1.3%
   * - A3
     - With LA, a dirty victim takes five cycles from its L1 reservation to the
       write-back WRITE in the command output register, one more than before,
       so evictions run at one per five cycles at most.
     - minor
     - No change. The cold partial-write rate of 213.5 per 1000 cycles meets
       its goal at this eviction rate.
     - test=partial, cold (pass)
   * - A4
     - The pipeline model (``model/pipeline.m``) had no LA stage, so it no
       longer checked the bank port order of the RTL.
     - moderate
     - LA added to the model. Stalls of L2 and L3 are allowed only while LA is
       empty, to keep the run under five minutes. The message model takes the
       lookup as one step at L3 and needs no change.
     - ``make model`` (run, 2 models pass and 8 variants fail as expected;
       15 variants since the models follow review cases D1, D3 and D4)
   * - A5
     - The long wires into the pockets now end at the D inputs of the access
       flops. At placement the enable flops of the data macros keep only 4.6
       to 21.5 ps, worst on ``we_q`` of way 1, bank 3. The path starts at the
       LA line register of ``lookup_pipe``, compares it for the install check
       (no lookup of the fill's check line in LA to L4), and reaches ``we``
       and ``ce`` of every data macro through the L1 op select.
     - moderate
     - None yet. The install and victim checks could be registered a cycle
       ahead as the reservations are, if global route shows these paths
       failing.
     - global route of this RTL (planned)

Review of the Macro Access Stage
================================

The stage LA and the access registers of the check macro wrappers were then
reviewed again from the specification and the RTL of 33a570f, before the
rows above were read. Each hazard rule was worked through the extra cycle,
and each suspected fault was run as a directed case in a copy of the
testbench, and on the RTL before the stage (2bce1e9) to see whether the stage
causes it. The review read ``lookup_pipe`` and ``check_cache`` in full, the
check macro wrappers, ``check_maint``, and the parts of ``line_tracker``,
``cmd_issue``, ``return_stage`` and ``cfg_regs`` that meet the stage. It did
not read ``axi_front``, ``write_path``, ``merge_buffer``, ``read_return``,
``write_resp`` or the Murphi models. The faults found are listed below, with
their fixes (merged at 6512f70). Cases 7 to 9 of test=cases repeat their
sequences.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - LR1
     - A row may not drain while a lookup of its set is in LA, L2 or L3, and
       L1 holds a lookup only when its bank buffer holds four rows. Five
       writes and ten reads to bank 1, back to back, fill the buffer with
       rows of sets 40 and 41 while reads of both sets are in LA and L2. The
       write to set 42 admitted before the buffer filled finds no row at L4,
       and its field update is lost (SLVERR and ``err_ue`` on every read-back).
     - serious
     - A lookup takes its buffer row at L2, so only a lookup in LA blocks a
       drain. At most two rows are blocked in a cycle, and a full buffer
       drains a row in every cycle in which it holds L1. A row reservation at
       L1 also fixed the case but cost the workload 1.6 lines per 1000 cycles.
     - test=cases, case 9 (passes); test=hazards, test=backpressure and
       test=random fail with no drain block at all
   * - LR2
     - A read hit or zero return whose L1 cycle meets an install or a victim
       row read waits a cycle and takes 7 cycles against 6. A zero read sent
       right after eight back-to-back full writes to its bank, with no request
       waiting at L1, waits for the full bank buffer to drain and took 10
       cycles in a directed run outside the bench, also on the RTL before LA.
     - moderate
     - An install or a victim row read is not reserved for a cycle in which an
       AXI read, and since D2 an AXI write, arrives at L1 without having
       waited, and waits for a cycle with no such arrival. Writes are
       held while the rows of their bank buffer and the writes of that bank in
       LA to L4 are five or more, and a read of a full buffer is held only in a
       cycle in which a write of its bank is in L4 (commit ca1e18d, "Keep bank
       write buffers from holding reads after write bursts"; specification,
       section 3.1). Still open: five back-to-back full writes to distinct rows
       of bank 2, followed by reads of that bank in every cycle, left 21 of 60
       reads at 7 cycles, 2 of 8 zero reads among them, in a directed run
       outside the bench on the RTL of bb424be. The first late read of each
       round is the one at L1 while the fifth write pushes its row at L4,
       because the reads before it kept the rows from draining.
     - test=cases, case 7 (``case 7: bound judged on 52 of 52 reads, worst
       6, bound 6``) and case 11 (``case 11: reads beside a full bank buffer:
       76 judged, 0 late, worst 6, zero reads worst 6``), both pass; case 11
       had 7 of 73 reads late before commit ca1e18d; the burst of five writes
       is not in the bench
   * - LR3
     - The testbench judged the read hit and zero return bounds at 7 cycles and
       the read return bound at 6, which hid LR2.
     - moderate
     - Each wait fails at the first sample at which its bound is missed.
     - every run that judges a bound (passes)
   * - LR4
     - SET_CARVE is accepted while a fill is pending. The fill installs a check
       line read from the old carve-out and writes it back to the new one.
     - moderate
     - SET_CARVE also needs every fill slot free.
     - test=cases, case 8 (passes)
   * - LR5
     - ``cache_empty`` takes an install two cycles after its op. A full-write
       miss frees its slot one cycle earlier, and a SET_CARVE decided in that
       cycle is accepted with a valid line in the cache.
     - minor
     - ``cache_empty`` also falls on the pending install.
     - test=cases, case 8, which fails with LR4 fixed alone (passes)
   * - LR6
     - A fill that returns without a line buffer while a lookup of its check
       line is in LA to L4 is dropped and read again.
     - minor
     - Fixed with row P3: the fill is installed whatever lookups of its
       check line are in flight, and those lookups reserve no way.
     - test=cases, case 17 (passes)
   * - LR7
     - Full writes offered one a cycle to random lines under 512 cached
       check lines ran at 983.3 B per 1000 cycles, and at 927.7 when half of
       them rewrote the line written just before (round trip 100). Writes
       were held while the rows of their bank buffer and the writes of that
       bank in LA to L4 were five or more. A rewrite counted as a new row,
       and a bank that a lookup read in every cycle could not drain.
     - serious
     - Writes are held for the buffer only in the cycle of a push into a
       full buffer, as reads are. A free bank drains a row of each way,
       and each buffer has eight rows (2,224 flops). A first form that let
       a full write to the line of the full write in LA skip its bank read
       put a 34-bit compare into the L1 grant and was taken out (e97326c)
       after run f1 read -188.5 ps at placement. The sizing is derived in the specification, section 3.1.
       Lines of one bank alone still run at half a line per cycle. The reads
       after five writes to one bank that row LR2 leaves open now find room
       for every push, which no bench run checks.
     - test=workload, cached writes and rewrites (``cached writes: 1000.0
       lines per kcycle, at least 1000``, ``cached rewrites: 1000.0 lines
       per kcycle, at least 1000``, passes; 983.3 and 927.7 before the fix),
       also with ``+seed=11`` to ``22``; a first fix
       that let any write to the same row skip the bank lost a field in
       test=hazards (updates to one row at distances 1 to 4)

Review of the Departures from the Plan
======================================

The victim reservation at the miss, the bank buffers with drain blocking, the
stall-free stages after L1 and the stage LA were then reviewed against the
requirements, reading the specification and the interface as they stood. The
faults found are listed below with their fixes, each named by its commit.
Row D6 was found by a bench check of the same round. The CHECK lines quoted
are those of the bench of this round (``signoff run --only lock,design,bench``
on commit bb424be), and the figures before each fix come from the bench on
the RTL without it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - An install or a victim row read reserves L1 a cycle ahead, while every
       bank buffer has room. A row pushed at L4 at the end of the reserving
       cycle fills the buffer of bank 1. If the op then took every bank in
       its reserved cycle, that buffer could not drain, and a write admitted
       before it filled would find no row at L4. The specification did not
       say in which cycle the op's room is judged.
     - moderate
     - No RTL change. The op is judged again in its reserved cycle on the
       rows as they stand then, and gives up the cycle to the drains when a
       buffer is full. The specification states the rule (section 3.1), and an
       assertion checks that no op takes the banks while a bank buffer is full
       (commit 3226e18, "Assert that no op takes the banks while a bank buffer
       is full"). On a copy of ``check_cache`` that judges the op only at its
       reservation, the assertion fails in test=reset and test=stream and the
       overflow assertion of the bank buffers in test=backpressure.
     - test=cases, case 10, writes that fill the bank 1 buffer swept over 17
       offsets of a reserved victim row read and of an install, every line
       read back (``case 10: writes beside a victim row read kept in 17 of 17
       rounds``, ``case 10: writes beside an install kept in 17 of 17
       rounds``); the assertion in every run (passes)
   * - D2
     - The six-cycle read hit bound fails in ordinary read streams. Hits at
       edges 0 and 1 meet an install that waits for the first and takes the
       cycle of the second, whose READ is shown from edge 8. A read miss and a
       read hit at edges 0 and 1 put the fill READ at edge 6 and the miss's
       data READ at edge 7, so the hit's READ waits to edge 8, and a ready
       write-back goes ahead of queued hits. In the hit streams of test=stream
       and test=random (seed 1), 724 of 1120 and 198 of 261 hits were late
       on the RTL of 4462178 (worst 8 and 10 cycles).
     - serious
     - The first command of an L3 decision is loaded into the command output
       register at the end of L3 when that register would otherwise stay
       empty, so an idle command cycle leaves the next hits a cycle for a
       fill READ or a write-back. A ready write-back lets data and fill READs
       and that command go first, for 15 cycles at most. Installs and victim
       row reads leave L1 to arriving writes as well as reads. The orders
       that must hold at the scheduler port are stated in *Orlop-IECC Inline
       ECC Data Path: Specification*, section 5.2. In the random hit stream
       a hit still lost its L1 cycle to a write or completion that arrived
       with it, because completions went first and reads and writes took
       turns, and the reads behind it came from the spare a cycle late and
       lost more cycles to unannounced ops. L1 now grants reads ahead of
       tracker requests and writes until those have waited 15 cycles, and a
       read that lost its L1 cycle to an op is announced again, with the
       read behind it (specification, section 3). Open: requests with
       commands in consecutive cycles around a read miss, with no idle
       command cycle before them, need one command cycle more than the
       bound leaves, so a later hit is shown after 7 cycles. Only a fill
       READ after the hit, with the miss's data line held in
       ``read_return``, or staging in READ order would meet the bound there.
       A fill without a line buffer also still takes the L1 cycle of an
       arriving read when another fill returns in the next cycle.
     - test=stream, hit stream (passes: 1120 hits, worst 6 cycles);
       test=random, hit stream (passes: 361 and 297 hits judged, 0 late,
       worst 6, for seed 1 and for seed 2 at a 40-cycle round trip; 18 of
       337 and 13 of 326 late on the RTL of 1d700e9). The open command case
       was seen outside the bench's runs: test=random at seeds 1 to 9 and a
       100-cycle round trip left 2 and 3 hits at 7 cycles at seeds 5 and 7,
       each granted in its first L1 cycle, and none at the others; seeds 1
       to 8 left 12 to 37 late hits each on the RTL of 1d700e9
   * - D3
     - Partial writes that miss on a warm check cache whose lines are all
       dirty need one dirty eviction each. The single write-back buffer is
       busy for five cycles a victim, and the next candidate took five cycles
       to settle, so the writes ran at 195.5 per 1000 cycles against 200.
     - serious
     - Two write-back buffers leave in the order of their row reads. The
       candidate passes over the slot taken in its cycle and its set hold comes
       from the candidate register, so a victim row read can follow every third
       cycle (commit b866e33, "Overlap dirty evictions with a second write-back
       buffer (review case D3)"; specification, sections 6.2 and 7.3). The
       buffer and its holds add 586 flops.
     - test=partial (``partial writes that miss on a dirty cache: 224.0 per
       kcycle, at least 200``, passes; 195.5 on the RTL of 8f25dbc)
   * - D4
     - Sequential full writes to check lines beyond the cache's reach open a
       check line every 16 cycles. Each check line held one of the two line
       buffers from its miss to its install, about 105 cycles, so later
       writes waited in tracker entries until AW stopped, and the stream ran
       at 391.5 lines per 1000 cycles over dirty victims against 844.4 (95%
       of the 16/18 that ``sch_cmd`` allows). The holds of each victim also
       stopped the stream's next writes to the fill's own check line at L1
       for three to four cycles at every check line.
     - serious
     - A check line whose 16 fields are written and which has no counted read
       is installed from its buffer once its victim has gone, without waiting
       for the fill (commit e52b220, "Install a fully written check line
       without waiting for its fill (review case D4)"). Lookups of the fill's
       own check line neither delay the victim nor are held by it (commit
       844085e, "Let lookups of a fill's own check line pass its victim's
       in-flight check (review case D4)", and commit 82f8752, "Let a fill's own
       check line pass the set holds of its victim (review case D4)").
       ``LINE_BUFFERS`` stays at 2, and the compares add 95 flops
       (specification, sections 6.1, 6.2 and 7.3).
     - test=stream (``write stream: 847.2 lines per kcycle, at least 844.4``,
       passes; 391.5 on the RTL of 8f25dbc, and 730.8 on that of 844085e,
       before the set holds let the check line pass)
   * - D5
     - Immediate beats take the R output ahead of a returned line. Data read D
       (ID 1) returns with ``axi_rready`` high and staging empty and would be
       shown after edge 3. Younger zero reads of IDs 2, 3 and 4, none with a
       read outstanding, take the output first, and D took 6 cycles against 5.
       A younger bad read with ARLEN 255 kept the output for its burst, and D
       took 259 cycles. The same priority let reads at one a cycle, a third of
       them to zero lines, complete only 761 beats per 1000 cycles.
     - serious
     - A data line read from staging and any head of the R order queue that
       is not a data read come before the immediate FIFO, and a line on the
       staging bypass comes last. A line that yields its bypass cycle is sent
       from staging at the fifth edge. Bad bursts join the R order queue. The
       head of that queue waits while the immediate FIFO holds an older beat of
       its ID. The FIFO keeps 16 entries, whose room L1 already checked (commit
       b0cd938, "Give a staged data line the R output ahead of immediate beats
       (review case D5)"; *Orlop-IECC Inline ECC Data Path: Specification*,
       sections 5.3 and 7.1). In directed runs outside the testbench D then
       took 5 cycles beside the zero reads and 3 beside the burst, and the read
       stream completed 999 beats per 1000 cycles.
     - test=zero (``read return beside zero reads of fresh IDs: 10 of 10
       judged, 0 late, worst 5, bound 5``, ``read return beside a bad read
       of 256 beats: 10 of 10 judged, 0 late, worst 3, bound 5``, passes; 1
       and 4 of 10 rounds late on the RTL of e86d93b). The order across the
       two queues within one ID is not covered: a copy of the RTL without the
       ID flag passes every run that passes here, and fails only a directed
       run outside the testbench.
   * - D6
     - The cold read stream past the cache's reach evicts a clean victim in
       the set of each new check line. The holds of that victim stopped the
       stream's next reads of its own check line at L1, and six command
       cycles were lost at every such check line. From check line 512 on the
       stream ran at 727.3 lines per 1000 cycles against 894.1 (95% of 16/17)
       on the RTL of 8f25dbc, and at 907.1 over the whole stream on that of
       a8f5cc2.
     - serious
     - The pass of the fill's own check line of row D4 (commits 844085e
       and 82f8752). The fix of LR2 (ca1e18d) does not change this
       figure: the bench on the RTL of 8f25dbc, which has that fix and not
       these, reads 727.3.
     - test=stream (``cold stream: 941.2 lines per kcycle, at least 894.1``,
       ``cold stream past the cache's reach (check lines 512 to 587): 941.2
       lines per kcycle, at least 894.1``, passes; 16/17 is 941.2)

Surviving Mutants
=================

Two control mutants survived the mutant run of the macro access stage round
(commit a8f5cc2), and mutants 24 and 108 survived the run of commit 2f441af.
Each was worked through the RTL as it now stands. The results are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - MU1
     - Mutant 94: the write-back buffer term of the next-victim reservation
       stuck at 0 (now ``wb_full`` in ``evict_next`` of ``check_cache``). L1
       is then reserved for a victim row read while both write-back buffers
       are busy, and the reserved cycle finds nothing to do. Reservations
       yield to a read that has not waited, so read hits and zero returns keep
       their bounds, and only requests that already wait at L1 lose cycles.
       Six read misses evict dirty victims and ``sch_cmd_ready`` is held low
       after the first write-back, so two victims wait behind full buffers.
       Thirty-two writes without strobes, one a cycle, then had their last B
       at edge 120 after the first AW instead of edge 39.
     - minor
     - No change to the design. The term changed with the second write-back
       buffer, so the current draw no longer holds this mutant, and it was
       applied by hand to a copy of the RTL.
     - test=cases, case 13: last B at edge 39 against 42 (passes); edge 120
       with the mutation (fails)
   * - MU2
     - Mutant 91: the reset of ``flush_start_q`` in ``cfg_regs`` removed.
     - none
     - None possible. The flop is loaded at every edge from ``flush_accept``,
       which needs the packet flag of ``decision_q`` in ``lookup_pipe``. That
       register is reset at the first edge of the internal reset, so
       ``flush_start_q`` is 0 from the second edge on. The internal reset
       lasts at least four edges (*Orlop-IECC Interface*, section 10), and
       the loads of the flop (``check_maint`` and the packet checks of
       ``cfg_regs``) are in reset or idle while it lasts, so no port sees the
       difference.
     - none; read from the RTL, and the mutant survives every run
   * - MU3
     - Mutant 24: the bank 0 term of ``banks_ok`` in ``check_cache`` stuck
       at 1. An install reserved for the cycle in which a write in L4 pushes
       a new row into the full bank 0 buffer then takes the banks, no row
       drains, and the push is lost. The check field of that line keeps its
       old value.
     - minor
     - No change to the design. Case 10 ran its sweeps on bank 1 alone, so
       no field update met an op while the bank 0 buffer was full.
     - test=cases, case 10, bank 0 rounds with one sample after the writes
       left free: 9 of 9 kept (passes); with the mutation, the read-back of
       line 6000E0 in the round with gap 5 shows an error that was never
       injected (fails)
   * - MU4
     - Mutant 108: the allocation condition of ``last`` inverted in tracker
       entry 16. The entry's last member then returns to the entry itself in
       every cycle without an allocation, so a join that comes two or more
       cycles after the previous one links from the head, and the member
       between is left out of the merge.
     - minor
     - No change to the design. The joined writes placed their heads on
       every third entry from 0, which never reaches entry 16.
     - test=hazards, joined writes after one and after two lead writes
       (heads on entries 1 to 22 and 2 to 23): every WRITE and read-back
       matches (passes); with the mutation, the WRITE of line 3195 carries
       data of no write in flight and its read-back differs (fails)

Clock Gate Enables
==================

The setup misses of sign-off run e3 were traced to their causes. Of its
206 failing endpoints at SS, 204 are clock gate enables: 163 in the check
cache, 28 in the return stage, 12 in the line tracker and 3 in the AXI
front. The fault and its fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - A clock gate at the last stage of the tree is clocked about 100 ps
       before its flops and needs 44 to 72 ps of setup on its enable, and
       the clones of one gate share one enable net. Enables that take the
       L1 grant (bank buffer rows, tracker entries and request line, AW and
       AR check and spare registers), ``axi_rready`` (R output) or the end
       of the beat selection (order queue pointer) missed setup by up to
       83.0 ps with the extracted wires of e3, worst on a bank buffer row.
     - serious
     - Each such gate opens on a condition formed from registers, wider
       than the load where needed, and the late term selects at the flops,
       which hold their value in the extra cycles (commits 4fa38f1, 8a16703
       and efbbe94). The bank buffer row is picked ahead of the grant, and
       the tracker's grant meets the free entry decode in the last gate
       (9a3e35c, de46c30), so the grant still reaches those enables through
       one to three cells. Every register loads exactly as before. The W
       main registers and the merge accumulator keep the grant in their
       enables, and the check macro write data registers the L1 op select,
       because holding their 576, 576 and 1,024 bits at the flops would
       cost a select cell for each bit.
     - ``scripts/rtl_equiv.sh`` against the revision before the change
       (1d700e9), outputs and the next state of every register of
       ``axi_front``, ``return_stage`` and ``line_tracker`` (passes); every
       bench run gives the same result and FIGURE lines as on that revision
       (passes); setup at SS on a routed database of this RTL (planned)

Setup Cones of the Review Round
===============================

The placed database of the review round (run b1) misses setup at SS by
96.0 ps on 824 endpoints with ideal clocks. The worst cone was traced on
that database and is fixed as listed below. The other cones of b1 (the
victim candidate, the line buffer fields and the command register loads)
are unchanged in this revision.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - ``reads_held`` of the command issue unit, -96.0 ps at placement in
       b1 (``u_cmd_issue/reads_held[4]``, arrival 935.1 ps against 839.1 ps
       required). The fill or main valid of L4 reaches the unit at
       674.7 ps and then passes an 8-bit adder, the decrement and the
       select of the scheduler's ready.
     - serious
     - The count is summed from its register alone (one less, one and two
       more). The early offer, the pop and the arrivals choose among those
       sums, and the L4 valids and ``sch_cmd_ready`` only select. The count
       loads exactly as before.
     - ``scripts/rtl_equiv.sh`` against ff6a147, outputs and next state of
       every register of ``cmd_issue`` at depth 1 and 2 (passes); every
       bench run (passes); setup at SS on a placement of this RTL at 4
       threads, timed as b1: ``reads_held[3]`` -64.4 ps, still the worst
       endpoint, with 57 failing endpoints (-0.87 ns). Synthesis made the
       count a flop with a load enable, and the late terms reach it at
       642 ps through nine cells (open)
   * - T2
     - ``reads_held`` of the command issue unit after T1, -64.4 ps at
       placement of 47a7482 (``reads_held[3]``, arrival 890.1 ps against
       825.7 ps required). The path starts in the check cache at L3, and
       the early offer's decision of lookup_pipe (``early_live`` and the op
       of ``early_cmd``) reaches the unit at 642.2 ps. Synthesis made the
       count a flop with a load enable, and the decision passes nine cells
       into its enable and data.
     - serious
     - The count is formed as two sums, without and with the early offer,
       from the register, the arrivals, the pop and the room for the
       offer. The offer's decision selects between them at the register,
       which loads every cycle, so synthesis finds no load enable. The
       count loads exactly as before.
     - ``scripts/rtl_equiv.sh`` against 47a7482, outputs and next state of
       every register of ``cmd_issue`` (passes); a generic yosys synthesis
       of the unit gives a flop without load enable for the count; every
       bench run (passes); setup at SS on a placement of this RTL (not run)
   * - T3
     - ``sch_cmd_addr`` and ``rrq_push_entry`` of the command issue unit,
       -50.3 ps at placement of 47a7482 (``sch_cmd_addr[31]``, arrival
       888.5 ps against 838.3 ps required), one of 21 failing endpoints
       of the two outputs (-50.3 to -0.4 ps). The fill select of the L3
       decision (fanout 33, 651.1 ps) picks the early command's fields in
       lookup_pipe, which reach the unit at 743.6 ps and then pass five
       cells of the source priority chain, because the early command was
       its last choice.
     - serious
     - The other sources are chosen first from their own selects, and the
       early command meets their result in one final mux whose select is
       formed from those selects alone. The output register and the read
       and issue reports load exactly as before.
     - ``scripts/rtl_equiv.sh`` against 47a7482, outputs and next state of
       every register of ``cmd_issue`` (passes); every bench run (passes);
       setup at SS on a placement of this RTL (not run)
   * - T10
     - Bank buffer row gates of the check cache, the worst misses of e3
       (-83.0 ps with the extracted wires). On the placement of 47a7482
       timed as b1 the enable of ``g_buffer[3].g_row[3].u_gate`` arrives at
       732.7 ps (+84.4 ps with ideal clocks, before the 60 to 100 ps that
       the tree takes from a gate enable). The L1 grant leaves the lookup
       pipe at 514.8 ps and the row pick, the kept and drained targets and
       the push reach the gate through six more cells.
     - serious
     - The gate opens on every push to its bank (``u_row_push`` and the L4
       bank, both registers), and the row pick selects at the set, way and
       row flops, which hold their value when another row of the bank is
       loaded. The row flops load exactly as before. The push leaves its
       register at 63.7 ps on that database.
     - ``scripts/rtl_equiv.sh`` against 47a7482, outputs and next state of
       every register of ``check_cache`` (passes; fails when the row flops
       also load on the drain pick); every bench run (passes); setup at SS
       on a placement of this RTL (not run)
   * - T20
     - The tail outputs of the line tracker start the path to
       ``u_cmd_issue/sch_cmd_addr[31]``, -50.3 ps at placement of 47a7482
       at 4 threads (arrival 888.5 ps against 838.3 ps required). From
       ``state[61]`` the live decode, the tail match and the index encode
       bring ``t_tail_entry`` to the decision stage at 259.8 ps.
     - serious
     - The tail of a live entry and of an open entry are registers, loaded
       from the next tail and state, so the line match and the index encode
       alone follow their flops. The tail outputs keep their meaning and
       every port is unchanged.
     - ``scripts/rtl_equiv.sh`` against 47a7482, outputs and next state of
       every register of ``line_tracker`` at EQUIV_DEPTH=2 (passes, and
       fails with the start term removed from the next live flag); every
       bench run (passes); setup at SS on a placement of this RTL (not run)
   * - T21
     - ``u_line_tracker/trk_line[28]``, -7.0 ps at placement of 47a7482.
       The old entry register of the read return drives the 32-way line
       select through a buffer tree of about 900 loads and reaches the
       tracker's first cell at 517.9 ps.
     - minor
     - The old entry is decoded once and selects one-hot. The lines of the
       complete and replay picks are selected in parallel from registers,
       and the late start chooses among the three.
     - As row T20
   * - T22
     - ``u_read_return/rrq_free[4]``, -4.8 ps at placement of 47a7482.
       The push from the command port reaches the unit at 553.1 ps and
       then passes the count's adder in seven cells.
     - minor
     - The count loads only when exactly one of push and accept is seen,
       so the accept, which arrives from the scheduler port with a
       registered ready, selects the direction. The push stays on the gate
       enable only.
     - ``scripts/rtl_equiv.sh`` against 47a7482, ``read_return`` at depth 1
       (passes); every bench run (passes); setup at SS on a placement of
       this RTL (not run)

Check Cache Write and Field Gates
=================================

After the clock tree a clock gate is clocked about 105 ps before the
registers that start its enable path, and its enable needs 46 ps of setup,
so an enable path with less than about 110 ps of slack at placement fails
after the tree. The gates of the check cache listed below were found on the
placement of bd7f964 (run b3, SS, ideal clocks) and were changed as follows.

The changes of these rows were placed in run b4 (commit 4ba2760) and taken
back at commit 3600449. Setup at placement read -68.8 ps and -142.9 ns
against -16.6 ps and -0.29 ns on bd7f964 (run b3), because the hold muxes
bring the late load terms to the D pins of every gated register. The rows
stay as the record of the attempt, and their gates remain open items.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G10
     - Write gates of the eight check data macros
       (``g_way[*].g_bank[*].u_data/u_write_gate``), 5.3 to 22.0 ps at
       placement of b3, so about -100 ps after the tree (-68.9 ps on the
       older tree of b2). The enable is the macro's ``ce & we`` of the
       cycle, and it takes the L2 line compare of the staged fill
       (``stage_hold_cline[20]`` to the gate at 819.7 ps).
     - serious
     - Each gate opens on its own register in the wrapper
       (``write_open_q``), loaded from a superset of a write in the next
       cycle: a fill, staged line or late install candidate of its way, or
       a row of its way that stays in, or is pushed to, its bank buffer. The
       gate is also open in reset, and the reset reaches the wrappers at
       576.7 ps on b3, so the enable is expected at about +215 ps at
       placement and +110 ps after the tree (estimate). The write selects
       at the 128 data flops, which hold in the other cycles, so they load
       exactly as before. Cost: eight flops, 1,024 hold selects, and the
       data flops are clocked whenever a row of their way waits in the
       bank buffer or an install to their way is pending. The late
       ``ce & we`` now ends at the hold selects of flops that lose nothing
       to the tree, but it needs a buffer tree to 128 loads there, and the
       write data (5.5 ps at placement of b3) passes the select as well,
       so about -20 to -50 ps is expected on those D pins at placement
       (estimate, not run).
     - ``scripts/rtl_equiv.sh`` against bd7f964, ``check_cache`` at
       EQUIV_DEPTH=2, with its cut changed to keep the macro input
       registers and to share the macro outputs (passes; fails when the
       waiting rows are left out of the superset). The script as committed
       deletes the macro input registers with the macros, so it does not
       compare them, and its two-cycle proof of ``check_cache`` fails on
       bd7f964 against itself. Every bench run (passes), with the wrapper
       assertion that every write finds its gate open, which fires in 10
       of the 12 runs when the waiting rows are left out. Setup at SS on a
       placement of this RTL (not run)
   * - G11
     - Write gates of the two check tag macros (``g_way[*].u_tag/u_write_gate``),
       33.9 and 36.1 ps at placement of b3. The enable is the install of
       the op select, with the same L2 line compare.
     - serious
     - As row G10, with the install part of the superset alone. Cost: two
       flops, 32 hold selects per way, and the tag flops are clocked while
       an install to their way is pending.
     - As row G10
   * - G12
     - Line buffer field gates (``g_linebuf[1].g_field[13]`` and ``[15]``
       ``u_gate``), 103.0 and 107.5 ps at placement of b3, and the other
       30 field gates from 129.8 ps. The enable compares the write and
       fill slots with the buffer's owner, which takes the L4 buffer take
       (``u_close_slot[0]`` to the gate at 712.9 ps).
     - minor
     - The gate opens on a fill while its buffer is used or a buffer is
       taken, or on a write of its field's offset. Its enable comes from
       registers of the lookup pipe, the read return and the buffer
       through three or four cells, since the next values of those
       registers are not seen in the check cache. Those registers reach
       the check cache at about 200 ps on b3, so the enable is expected
       above +300 ps after the tree (estimate). The field flops had 81.1 ps
       at placement and lose about one select to the hold. The owner compare
       selects at the 32 flops, so they load exactly as before. Cost:
       1,024 hold selects, and the field flops of a used buffer are
       clocked on every fill.
     - As row G10, and ``scripts/rtl_equiv.sh`` as committed at depth 1
       (passes). The two-cycle proof fails when the buffer take is left out
       of the gate's condition, and the assertion that every load finds its
       gate open then fires in test=random (seed 1) but not in test=partial
       or test=cases

Front Clock Gate Enables after the Tree
=======================================

On the placement of bd7f964 (run b3, SS, ideal clocks) a clock gate at
level five of the tree is clocked about 105 ps before the leaf registers
that start its enable path, and the gate needs 46 ps of setup. An enable
with less than about 110 ps of slack at placement therefore fails after
the tree. The gates of the AXI front, the line tracker, the read return
and the merge buffer below that margin are listed below.

The changes of these rows were placed in run b4 (commit 4ba2760) and taken
back at commit 3600449. Setup at placement read -68.8 ps and -142.9 ns
against -16.6 ps and -0.29 ns on bd7f964 (run b3), because the hold muxes
bring the late load terms to the D pins of every gated register. The rows
stay as the record of the attempt, and their gates remain open items.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G20
     - The eight W slice main gates (``g_w_slice[*].u_main_gate``) take
       ``w_main_enable``, whose last term is the L1 grant's
       ``wreq_ready``. On b3 the enable of slice 5 arrives at 783.5 ps
       with 36.9 ps of slack, from ``u_check_cache/wb_hold_cline[10]``
       through the lookup pipe, which leaves about -70 ps after the tree.
     - serious
     - The gates open when the main register is empty or an address is
       in check, and a beat is in the skid register or on ``axi_wvalid``.
       That is one cell from three registers and the W valid port, the
       inputs of the skid gates, which had 152.7 ps on b3. The main flops
       load on ``w_main_take``, the old enable restated for an open gate
       with ``wreq_ready`` alone in its last term, and hold otherwise.
       Cost: 576 hold selects, and the flops are clocked while a full
       main register waits for ``wreq_ready``. A generic synthesis of the
       unit puts five cells between ``wreq_ready`` and a main flop, the
       third of which drives the 576 selects. With that tree buffered in
       three levels of about 45 ps, as the critical enable nets of b3,
       about +50 ps is expected at placement (an estimate), which the
       tree does not reduce. The unbuffered select trees of b3 take 260
       to 390 ps for 576 loads, so the figure rests on timing repair.
     - ``scripts/rtl_equiv.sh`` against bd7f964, outputs and next state
       of every register of ``axi_front`` (passes, and fails with the
       hold removed or with the last beat term left out of
       ``w_main_take``); every bench run (passes); setup at SS on a
       placement of this RTL (not run)
   * - G21
     - The alloc gates of the tracker entries (``g_entry[*].u_alloc_gate``)
       take ``alloc_here``, the L1 grant ``alloc_valid`` with the free
       entry decode. On b3 entries 4, 12, 15 and 18 have 92.5 to
       109.6 ps of slack from the same start point, which the tree takes
       away.
     - serious
     - The gates of entries 1 to 31 open on the entry's free state, one
       cell from its state register, and ``line_q`` and ``bidx_q`` load
       on ``alloc_here`` alone. Entry 0 keeps the exact enable
       (170.4 ps on b3), because the decode also points at entry 0 when
       no entry is free, which its free state does not cover. Cost:
       1,271 hold selects (31 entries of 41 bits), and the line and index
       flops of every free entry are clocked each cycle, idle cycles
       included. In a generic synthesis the grant reaches these flops
       through four cells, against two before the gate on b3, and each
       grant term drives 41 selects, so about +50 ps is expected at
       placement (an estimate, buffered as in row G20).
     - ``scripts/rtl_equiv.sh`` against bd7f964, ``line_tracker``
       (passes, and fails with entry 0 on its free state or with the hold
       removed); every bench run (passes); setup at SS on a placement of
       this RTL (not run)
   * - G22
     - The free count gate of the read return (``u_free_gate``) takes the
       push, which is ``sch_cmd_ready`` through the command issue unit,
       XOR the accept. On b3 it has 108.6 ps of slack, about 4 ps after
       the tree.
     - serious
     - No register of the unit covers the push, so no superset gate is
       exact (a gate on ``rst``, ``ready_q`` or ``pending_q`` with the
       exact load fails the proof). The gate is removed and the eight
       count flops load on the plain clock. The push and the accept pick
       the up, down or held count in an AND-OR select of two kept sums.
       Without the kept sums a generic synthesis shares one adder and
       puts the push ahead of its carry (nine cells, the fault of row
       T22), and with them the push passes four cells. Cost: eight flops
       clocked every cycle and their selects.
     - ``scripts/rtl_equiv.sh`` against bd7f964, ``read_return``
       (passes, and fails for the superset gate named); every bench run
       (passes); setup at SS on a placement of this RTL (not run)
   * - G23
     - The accumulator gate of the merge buffer (``u_acc_gate``) takes
       ``merge_valid`` or ``old_fast``. The line tracker forms
       ``old_fast`` from the L3 stage of the lookup pipe
       (``u_lookup_pipe/l3[71]``), and the enable arrives at 708.8 ps
       with 106.6 ps of slack on b3, about 2 ps after the tree.
     - serious
     - Not fixed. No earlier register holds ``old_fast``. A gate on
       ``merge_valid`` or ``old_valid`` with the exact load fails the
       proof of the unit, because ``old_fast`` is an input there and is
       bounded by ``old_valid`` only in the whole block. A load enable
       passes the proof but was left out, because ``old_fast`` reaches
       the unit at 659.6 ps on b3 and would then drive 576 selects
       through a buffer tree, about -45 ps when buffered as in row G20
       (an estimate), worse than the gate. A fix forms ``old_fast``
       earlier in the line tracker.
     - Setup at SS with the tree (open)
   * - G24
     - Mutant 101 of the mutant check on this revision: ``free_vector[9]``
       of the line tracker inverted. Entry 9 then reads as free while it
       is live and as taken while it is free. The draw differs from that
       of bd7f964 because the netlist changed.
     - minor
     - No change to the design. The same change made to bd7f964 also
       passed every bench run, where the partial-write rates fell from
       231.5 to 226 per kcycle cold and from 249 to 245.5 warm, still
       above 200, so the gap was in the testbench and not from rows G20 to
       G22. A free entry 9 reads as taken and so cannot be allocated,
       which leaves a tracker of 31 entries, as the count of held READs
       below shows. No run held every entry long enough to count them.
     - test=partial, tracker capacity: 33 partial writes to cached
       non-zero lines with every scheduler return held show exactly 32
       old-data READs and no other command (passes); with the mutation,
       31 READs (fails). The mutant check of b4bc7ae catches 101 with
       test=partial, control mutants 19 of 20 (survivor 91, row MU2)

Macro Write Data Gates on Registers
===================================

Run b3 (bd7f964) ended its tree stage at -52.9 ps after repair, worst on the
write gates of the check data macros. The same RTL repeated in run b5a gave
the same repair line (-52.664 ps, -8,897.2 ps, 779 endpoints, worst
``u_check_cache/g_way[0].g_bank[0].u_data/u_write_gate/u_icg/ENA``). The
round of rows G10 and G11 (run b4) kept the macro write data registers
exact with hold selects, which brought the late write decision to their D
pins. The rows below drop that: the registers load a superset, and the
value they take in a cycle that does not write never reaches the macro.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G30
     - Write gates of the eight check data macros
       (``g_way[*].g_bank[*].u_data/u_write_gate``): the enable is the
       cycle's ``ce & we``, whose drain term waits for ``look_block``, the
       L1 grant of the lookup pipe with its line compares. The gate is
       clocked about 105 ps before the registers that start that path.
     - serious
     - The wrapper takes a third input, ``load``, for its gate. The check
       cache raises it for a held install reservation of the way
       (``res_install_q`` and ``op_way``), and otherwise for a drain pick of
       the way, before the grant is known. Both come from registers. Every
       write falls under it. The write data register then loads in cycles
       that do not write, when a lookup takes the bank or a reserved
       install finds nothing to do. The macro reads ``wd_in`` only with
       ``ce_q`` and ``we_q`` high, which follow a cycle with ``ce`` and
       ``we`` high, and that cycle loaded the register, so a value taken
       in any other cycle is never written. The register contents differ
       from bd7f964 in those cycles, and nothing else reads them. The D
       pins are unchanged. Cost: the 128 flops are clocked while a row of
       their way waits for a drain.
     - ``scripts/rtl_equiv.sh`` against afbc58b, every unit (passes), with
       its rule for macro write data: such a register is compared only in
       cycles that load it for a write and the pin only in cycles that
       write; the proof fails when the drain term is left out of
       ``load``, and the script stops when the register has another load
       (both seen once). Every bench run (passes, same figures); the
       wrapper assertion that every write finds ``load`` high fires in
       every run when the drain term is left out. The mutant and coverage
       checks on 6be56b9: 30 of 30, control 19 of 20 (survivor 91, row
       MU2), 99.3% of lines and 98.4% of branches. The reference model
       (108 tests) and both Murphi models pass, with their 15 variants
       failing as expected. Setup with the tree in run b5 (below).
   * - G31
     - Write gates of the two check tag macros (``g_way[*].u_tag/u_write_gate``),
       with the install of the op select as enable.
     - serious
     - As row G30, with ``load`` the held install reservation of the way
       (``res_install_q`` and ``op_way``), without the bank buffer room
       that an install also needs. With ``op_slot_held`` in it the proof
       failed, since the proof also takes states that reset does not reach,
       where an install runs without the reservation held.
     - As row G30

Run b5 placed and built the tree of the RTL of commit cba3ba4 (row G30, and
row G31 with ``op_slot_held``) at 8 threads with the flow of afbc58b. Timed
by the tree stage (SS, placement estimates, propagated clock):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage, after its setup and hold repair
     - b5a (afbc58b, as b3)
     - b5 (cba3ba4)
   * - setup, worst
     - -52.88 ps, data macro write gate
     - -44.08 ps, write slice main gate from ``axi_wvalid``
   * - setup, failing endpoints
     - 767
     - 586
   * - setup, TNS
     - -9.43 ns
     - -5.35 ns
   * - hold, worst and failing endpoints
     - -22.85 ps, 823
     - -21.28 ps, 697

The data and tag macro write gates are off the list of b5. What remains at
the tree stage is, by unit and pin (586 endpoints): 22 write slice gates of
the AXI front (-44.1 ps, from ``axi_wvalid`` with its input budget of
440 ps), 30 ``reads_held`` and command flops of the command issue unit
(-40.8 ps, from the tracker's ``tail_live[31]``), 30 ``complete_pick``
flops of the tracker (-39.8 ps, from the lookup pipe's ``l2_line_out``), 239
R output data flops of the return stage (-25.8 ps, from ``axi_rready``), 144
flops of the check cache (-23.6 ps, ``evict_kept_q`` worst), and 95 gate
enables of the tracker, check cache, return stage, write response and read
return (-19.4 ps and better).

Read Count Select of the Command Issue Unit
===========================================

After the global route repair of run b6 (6be56b9) the worst setup path at SS
ends on ``u_cmd_issue/reads_held[7]`` (-46.9 ps, 25 cells): it starts at the
tracker's ``equal_q[31]``, reaches the early offer's decision
``early_live`` through the lookup pipe at 1,029.6 ps, and then passes six
gates of the command issue unit (OR4, OR4, AOI21, AND4, OAI21, AOI21,
207 ps) before the register. The RTL sums both counts without the decision
and selects last, but the synthesized netlist had folded the select into
the carry logic of the sum. After the Vt swaps of the ECO stage on the
extracted wires of b6 the nine endpoints left (-26.8 ps worst) are of the
same count.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G32
     - ``reads_held`` of the command issue unit, from the early offer's
       decision ``early_live`` through the folded sum and select.
     - serious
     - Both sums (``reads_with_early``, ``reads_without_early``) are kept
       wires, as the check cache already does for its reservation
       selects, so that synthesis must build them whole and the decision
       selects after them. In the synthesized netlist of the change each
       bit of the count is an OR2 and an OA211 behind its two sums, with
       the select on one input of each. No logic function changes.
     - ``scripts/rtl_equiv.sh`` against 74d8c5f for ``cmd_issue``
       (passes, 176 registers of 4,396 bits); every bench run (passes,
       same figures); the mutant and coverage checks on b3a5664: 30 of
       30, control 19 of 20 (survivor 91, row MU2), 99.3% of lines and
       98.4% of branches. The reference model and the Murphi models were
       not run again, since no behaviour changed. Setup at global route
       in run b7 (below).

Run b7 took the RTL of b3a5664 to global route with its repair (SS,
estimates): -14.17 ps on 81 endpoints (-0.30 ns) against -46.93 ps on 123
endpoints (-0.76 ns) for b6, with 0 overflow after 20 extra passes and
-5.95 ps of hold on 2 endpoints. Its worst paths were not read (record
*Macro Write Data Gates on Registers (b5, b6)*, section on b7).

L1 Reservation of Ops
=====================

Three faults of the L1 reservation of check cache ops were found by directed
runs at the ports, and the placement of their fix then missed setup in the
cones that the fix and the eight-row bank buffers of row LR7 had lengthened.
All rows change ``check_cache``. Rows Y1 to Y3 are covered by test=cases. The
figures before each of them come from the bench on the RTL before that fix
with the new case added (90b6808 for rows Y1 and Y2, cafd146 for row Y3).
Row T30 is timed on a placement of the RTL of rows Y1 to Y3 and LR7, with
estimated wires at SS after placement repair, and row T31 on the routed
wires of that RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Y1
     - Full writes to four check lines of one set at a 20-cycle round trip.
       The first two misses reserve both ways. Their late installs are
       reserved in a cycle without a tracker request at L1 and then give up
       the reserved cycle when a replay of the other two check lines has
       arrived (``late_ok`` held ``~trk_waiting``), which happens in two
       cycles of three. Neither fill is installed and the set livelocks.
     - serious
     - The late install takes its reserved cycle whatever waits at L1,
       since L1 is held for it anyway. A waiting tracker request only keeps
       the reservation back, within the count of row Y2 (commits 998bb8b
       and cafd146).
     - test=cases case 14 (``60 full writes to four check lines of one
       set: 60 B, last at 180``, passes; 2 of 60 B after 3000 cycles and
       then no progress before the fix)
   * - Y2
     - Read hits in other sets at one per cycle beside a full write that
       misses in a set with two dirty ways. The victim row read, like every
       install, gave L1 to each arriving AXI request with no limit, so it
       waited until the stream paused and the fill returned first.
     - serious
     - Each kind of op (install from the fill register, late install,
       victim row read) counts the cycles in which it could have reserved
       L1 and did not, and from 15 on yields to no request until it is
       done (commit cafd146). The read-hit and zero-return bounds of
       *Orlop-IECC Interface*, section 8, gain the condition that no
       install or write-back row read has waited 15 cycles.
     - test=cases case 15 (``write miss beside read hits: 0 of 4 rounds
       late, write-back 39 after the fill READ``, passes; 4 of 4 late,
       write-back 227 cycles after the fill READ, before the fix).
       test=random seed 1 fails its read-hit bound after these rows (two
       hits at 7 cycles behind a write-back WRITE); the RTL of 90b6808
       fails the same check at seeds 5, 7, 12 and 13, so that miss is not
       caused by these rows and stays open.
   * - Y3
     - Reads of random lines of one uncached check line at one per cycle.
       Its fill returns into a slot with a line buffer, and the install from
       that buffer waits while a lookup of the check line is in LA to L4,
       which the reads, counted on the slot, keep true. The count of row Y2
       did not rise in those cycles, and a lookup admitted in the reserving
       cycle could spoil the reserved one, so the install waited for the
       stream to end.
     - serious
     - The late install also counts the cycles in which lookups of its own
       check line keep it off. From 15 on, L1 holds every request to that
       check line until the install is done (commit 3d98491). The install
       from the fill register and the victim row read already hold the
       lookups that they wait for. The hold falls under the condition that
       row Y2 added to the bounds of *Orlop-IECC Interface*, section 8.
     - test=cases case 16 (``reads of one check line during its install: 1
       fill READ, last line READ 22 after the fill data, at most 40``,
       passes; 200 after the fill data, when the stream ended, before the
       fix)
   * - T30
     - Setup at SS after placement repair of the RTL of rows Y1 to Y3 and
       LR7: -129.7 ps on 3,921 endpoints, against -43.8 ps on 25 before
       that round. The worst path runs from ``evict_set_q[4]`` through a
       250 ps buffer tree, the set compare against all 32 bank buffer rows
       (``evict_pending_row``) and its OR tree, which end at 602 ps, into
       ``evict_ok`` and ``evict_next`` and on to the reservation and its
       yield counts (``evict_wait_q[1]`` -123.4 ps, ``evict_kept_q``
       -121.6 ps, ``l1_busy`` -120.6 ps, ``late_wait_q``, ``l1_reserve_q``,
       ``stage_wait_q``, ``evict_set_q``, ``evict_onehot_q`` and
       ``wbb_tag`` down to -51.5 ps). The L2 forward from the buffer rows
       compares all 32 rows with ``l2_set`` before its 128-bit select
       (``l3_buf_rows[250]`` -63.7 ps).
     - serious
     - A victim acts only once its candidate is stable, and its set and way
       are then those of the cycle before. Each buffer row registers its
       match with the candidate as it loads or keeps its row, and each
       lookup stage its set match a stage earlier, so the row read decision
       starts from flops. Each row also registers its bank and set match
       with the lookup in LA, so only the valid and way bits gate the L2
       select. No latency changes and the ports see the same cycles.
     - Assertions in ``check_cache`` that compare each registered match
       with the full compare (seen to fire when the load term is left out);
       every bench run with the same logs and figures as 06a625d (passes,
       test=random,seed=1 fails as listed in row Y2); setup at SS on a
       placement of this RTL (not run). ``drain_block`` (-54.2 ps) and
       ``u_line_tracker/last`` (-48.9 ps) start at ``evict_tag_q`` through
       the pass compare of the L1 hold in the lookup pipe and are not
       changed (open)
   * - T31
     - Setup at SS on the extracted routed wires of run f1g, before the ECO
       stage: -159.4 ps at the enables of the bank buffer 3 row clock
       gates. The row push left its L4 flop through an OR3x1 at 209 ps of
       slew and a chain of four large buffers (31 to 35 loads each, 31 to
       79 ps of wire between them), because the same net also reaches the
       LRU and dirty bits of every set, and the gate is clocked 90 ps
       before the launching register.
     - serious
     - Each bank's row clock gates and row loads take a row push register
       of their own (``row_push_bank_q`` in ``lookup_pipe``, kept), loaded
       with the decision's row push and the L3 bank (commit 6a681a9). No
       latency changes.
     - An assertion in ``check_cache`` that compares each copy with the row
       push and L4 bank (seen to fire when the copy decodes the wrong line
       bits); every bench run with the same results; setup on a routed
       layout of this RTL (not run)

Cases at the Ports after Layout
===============================

The cases below were found by directed runs at the ports of the laid-out
RTL. Each fix is covered by a test of the project's own that fails on the
RTL without it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - Two partial writes in consecutive cycles to a line with a double
       error in DRAM (check line not cached, round trip 100) merge into one
       RMW, and their strobes cover all 64 bytes. The merged line was
       written with poison and both B got SLVERR, and a later read of the
       line returned SLVERR. A partial write followed by a full write of
       zeros gave a WRITE with poison instead of WRITEX. The coverage term
       of the completion's poison applied only to a poisoned old line.
     - serious
     - The completion at L1 keeps poison only when its merged strobes
       leave a byte uncovered, for an uncorrectable and a poisoned old line
       alike (``l1.poison`` in ``lookup_pipe``). The B response, the
       poison flag of the field and the choice of WRITEX all follow from
       that flag. The old line's ``err_ue`` and its count are unchanged
       (*Orlop-IECC Interface*, section 5).
     - test=errors, ``merged writes that cover an uncorrectable line:
       OKAY, clean``: both B, one READ and one WRITE (or WRITEX), the read
       from the cache and from DRAM after a flush, the written-back field,
       and the UE count (passes; SLVERR on every B and read, and a WRITE
       with a poisoned field in place of WRITEX, on the RTL of 90b6808)
   * - P2
     - With 48 tracker entries, partial writes to distinct non-zero lines
       whose check lines are cached, offered in every cycle at a 100-cycle
       round trip, completed 80.0 per 1000 cycles against 249.5 with 32
       entries. Above 32 entries the old-data rows of the merge macros
       (rows ``TRACKER_ENTRIES`` to 63) were shared by entry number, and a
       head waited for its row, so 48 entries shared 16 rows.
     - serious
     - Above 32 entries a second pair of 64x256 merge macros holds the old
       data, row n for entry n, and an old-data write holds back only a
       merge read of an old row. Every head has a row of its own at every
       size (*Orlop-IECC Inline ECC Data Path: Specification*, section 6.3,
       with the memory at each size). The L3 decision therefore has no wait
       for a row, and the tracker no wait state for one.
     - ``make bench-entries`` (``tb/entries_tb.sv``, 48 entries, at least
       200 per 1000 cycles): passes at 273.5, and at 200.0, 249.5 and 273.0
       with 24, 32 and 40 entries. On the RTL of 482ca85 it gives 80.0 at
       48 entries and 152.5 at 40. ``scripts/rtl_equiv.sh`` against 482ca85
       for ``merge_buffer`` at 32 entries (passes)
   * - P3
     - After a flush, one request to each of the 256 sets in turn (full
       writes, partial writes and reads at random, each a miss into an
       invalid way) at round trips of 100 and 60 sent 257 or 258 fill
       READs. A full write without a line buffer waits for its fill, and
       its replay, or a completion, passes L1 just before or in the fill's
       return cycle, ahead of the fill register's hold of that check line.
       The lookup then kept the install from the fill register off, the
       register dropped the fill at once or when the next fill returned,
       and the lookup missed and read the check line again.
     - medium
     - A fill without a line buffer is installed from the fill register
       whatever lookups of its check line are in flight, and is kept while
       its victim leaves. A lookup that reaches L3 with its check line
       staged without a buffer, returning, or installed after its tag read
       (``c_staged``) reserves no way: a write waits for the slot and is
       replayed, and a read takes its field of the staged line as a hit
       does (row P4). A fill with a line buffer still waits for lookups of
       its check line, which join its slot.
     - test=cases case 17 (``one miss to each set, 0 of 4 rounds with a
       fill read again or a write-back``, passes; 4 of 4 rounds with 257
       fill READs on the RTL of 1bc064c)
   * - P4
     - Round trip 100, after a flush. Two read misses of other sets take
       both line buffers, then a read of line 0x37_0037 misses on check
       line 0x3_7003. A read of line 0x37_0038 reaches L3 as that fill
       returns without a buffer: it finds the check line staged, reserves
       no way and sends a fill READ of its own on a new slot, which stays
       pending beside the installed line. A full write to line 0x37_0039
       then hits the installed line, two misses of set 0x03 evict it, and
       a read of 0x37_0039 matches the pending slot and takes the field
       that it read before the write: OKAY with ``err_ce`` and wrong data,
       or SLVERR with ``err_ue``. A partial write takes the old field the
       same way.
     - serious
     - A lookup that finds its check line staged, returning or just
       installed (``c_staged``) allocates no slot. A read takes its field
       of that line (``c_staged_field``) and is decided as a hit: READ L
       with the field, or a zero return. The field is taken at L2 from the
       fill register or the returning fill, at LA for a line installed in
       that cycle, and at L3 from the fill that returns then. No slot is
       then allocated while its check line is staged or installed.
     - test=cases case 18, the case with the second read taken from 8
       cycles before to 6 after the fill data (``15 offsets: 0 with a
       second fill READ, 0 with a port error``, passes; 4 offsets with a
       second fill READ and 3 with a port error on the RTL of 6a681a9)
   * - P5
     - Round trips 100 and 60, after a flush. One request to each of the
       256 sets in turn (full writes, partial writes and reads), and to
       each set a read of another line of the same check line a round trip
       and 1 to 40 cycles after the first request was accepted. Between a
       fifth and a third of the check lines are read twice. The read meets
       the first fill still pending, not the newest fill, with no line
       buffer free, and closes that slot and sends a new fill READ (the
       specification's rule for a read miss that matches an older slot
       without a line buffer). It follows a write in most cases, whose
       lookup runs about 15 cycles behind its acceptance.
     - medium
     - Open. Reads counted on a slot without a buffer take their fields
       from the fill register and must return before the next fill
       replaces it, and the two line buffers are taken by newer misses.
       Serving such a read without a second fill READ needs a field store
       for it beyond the two line buffers, which this design does not
       have. The data, responses and order stay exact.
     - test=cases cases 19 (first requests one per 4 cycles) and 20 (as
       fast as AXI takes them), which fail: 88 and 40, and 89 and 54 check
       lines read twice at round trips 100 and 60 (listed in
       ``signoff/pending``); the case 18 share of them no longer occurs
