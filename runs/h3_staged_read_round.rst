=====================================
Layout of the Staged Read Round (h3)
=====================================

.. sectnum::
   :suffix: .

Runs
====

Run h3 carries the RTL of commit c44468c: the RTL of 6a681a9 with the mend
of row P4 of *Orlop-IECC Design Review*, by which a read that finds its
check line staged, returning or just installed takes its field of that
line and sends no fill READ of its own. The flow is that of run h2 (commit
2d63768), at 8 threads, in a build folder that held h2's databases, so
every stage from synthesis on ran again because its RTL changed.

Each figure is the stage's own at SS with the flow's estimates.

Function
========

The bench was run on the RTL of c44468c with ``make bench`` and with the
benches of both ECO revisions (``signoff run ... --only lock,design,bench``
for each). Cases 18 to 20 of test=cases are new in this round.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - RTL of 6a681a9 (scratch build of this bench)
     - RTL of c44468c
   * - 18: a read taken from 8 cycles before to 6 after its check line's
       fill data, then a write, an eviction and a read-back
     - 4 of 15 offsets with a second fill READ, 3 with a port error
       (``err_ue`` and SLVERR, or ``err_ce`` and wrong data)
     - 0 and 0 (passes)
   * - 19: a later read to each set, first requests one per 4 cycles,
       run alone on 6a681a9
     - 105 and 59 of 256 check lines read twice at round trips of 100
       and 60
     - 88 and 40 (fails, listed)
   * - 20: the same as fast as AXI takes the requests, run alone on
       6a681a9
     - 115 and 83
     - 89 and 54 (fails, listed)

A scratch copy of ``lookup_pipe`` that printed every read at L3 that
allocated a fill slot (not kept) showed, in case 19 run alone on c44468c,
170 reads that matched a pending slot without a line buffer, not the
newest fill, with no buffer free, and closed it for a new slot, and no
read that allocated with its check line staged. A scratch copy of the
bench that printed each request and command (not kept) placed 81 of the
83 second fill READs of one round at round trip 100 behind a write: a
partial write's fill READ left 15 cycles after its AW was taken, so a read
presented a round trip and up to about 14 cycles after the AW met the fill
still pending.

``make bench`` on c44468c ends OPEN on test=cases alone (cases 19 and 20).
test=random with seed 1 passes on the base, with 343 hits judged and none
late, and still shows two hits at 7 cycles at cycle 30,157 in both ECO
revisions. Sixty random runs outside the bench (seeds 3 to 14 at round
trips of 20, 32, 40, 60 and 100) failed 8 times on c44468c and 7 times on
6a681a9, all in the hit stream step: hits at 7 cycles at seeds 5, 7, 9 and
13 on both (six runs on each), and fewer than the step's 200 judged hits
in two runs on c44468c (seed 3 at 60, seed 9 at 20) and one on 6a681a9
(seed 10 at 60). None had a data, response or order error or an
assertion.

A scratch build of the bench with 48 tracker entries (the RTL's and the
bench's default changed from 32 to 48 in a copy, not kept) passed
test=partial, test=hazards and test=random with seed 2 at a round trip of
40, and case 18 of test=cases, and failed cases 19 and 20 (80 and 57, and
94 and 58 check lines read twice) and test=random with seed 1 (two hits at
7 cycles at cycle 29,879). Eighteen more random runs on it (seeds 4 to 12
at round trips of 40 and 100) failed five times, all in the hit stream
step (hits at 7 cycles at seeds 5, 7 and 12, and 194 judged hits at seed
11), with no data, response or order error.

With test=cases ended after case 18 (``+case_last=18``) in a copy of
``design.json``, ``signoff run --only design,bench,mutants,coverage`` on
c44468c caught 29 of 30 mutants and 19 of 20 in control (survivors 3 and
91, as before), and reached 99.3% of lines (2,210 of 2,226) and 98.6% of
branches (782 of 793).

Synthesis and Placement
=======================

Synthesis gave 179,785 cells (41,910 um2), against 176,061 for h1. The
placement repair ended::

    final | 5 | 1608 | 89 | 11 | 41 | +0.0% | -73.827 | -17365.7 | -76329.4 | 3650 | u_cmd_issue/reads_held\[6\]$_SDFF_PP0_/D

against -101.2 ps on 3,652 endpoints for h1. A timing session on the
placed database with placement estimates and ideal clocks read -71.4 ps.
Its sixty worst endpoints are the R data registers of slice 0 of the
return stage from ``axi_rready`` (-71.4 ps), the write data registers of
LA from the tracker's line (-70.2 ps), the R ID registers and
``evict_set_q`` of the check cache (-64.2 ps). None runs through the new
field logic of row P4.

The placed database passes the project's checks::

    check_floorplan: PASS (16 chains of 2260 to 2261 flops, 36167 scan flops)
    check_cells: PASS (SLVT 14.0% of 185861 logic cells, utilization 54.8%)
    scan_shift: PASS in 74 s (all 16 chains shift the pattern)

``signoff run --early`` on it passes lock, placement, sdc, constrained and
exceptions.

Clock Tree
==========

The tree stage took 1 h 22 min (h1: 1 h 49 min). Its setup repair reached
its bound of 800 iterations and its hold repair put in 8,641 hold buffers::

    final | 9 | 1172 | 74 | 2 | 47 | +0.0% | -80.890 | -26586.7 | -98904.1 | 4676 | u_cmd_issue/reads_held\[5\]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 8641 hold buffers.
    cts_post: hold misses at 499 endpoints, setup at 4664
    worst slack min -27.39
    worst slack max -81.21

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree stage's repairs
     - h1 (6a681a9)
     - h3 (c44468c)
   * - Setup WNS (ps), failing endpoints
     - -71.5, 5,414
     - -81.2, 4,664
   * - Setup TNS (ns)
     - -129.8
     - -98.9
   * - Hold WNS (ps), failing endpoints
     - -24.4, 296
     - -27.4, 499
   * - Hold buffers
     - 7,688
     - 8,641

``scripts/clock_tree.py`` (the steps of ``make clock-check``, run by hand
beside the global route stage) on the tree stage's database, with
placement estimates that price the trunk at single width::

    clock_tree: corner slow, 36197 sinks on 5038 clock nets (30 macro pins), parasitics estimated
      insertion   354.3 ps (limit 350.0)
      skew         52.0 ps (limit 80.0)
    clock_tree: corner fast
      insertion   246.7 ps (limit 350.0)
      skew         37.5 ps (limit 80.0)

On the same estimates h1 read 365.1 ps and 64.2 ps at SS.

Global Route
============

The global route stage stopped twice before it ended. Both times the main
route had ended with no overflow after 11 extra passes (3,160,009 um, M3
the fullest layer at 54.1%), and ``flow/grt_post.tcl``'s electrical repair
stopped about halfway (102,548 nets left) when the router rerouted a net
that it had changed::

    [ERROR GRT-0183] Net u_check_cache/_073998_: heap underflow during 3D maze routing.

The second start caught that error and routed every net again with the
stage's options (commit 714b65a). That route warned of missing routes on
the clock nets (EST-0350) and stopped with ``[ERROR GRT-0171] Invalid index
for position (323, 356)``, so the router's state does not survive the
first error, and the fallback was removed. The third start (commit
e89d5e5) keeps the nets of ``GRT_REPAIR_KEEP_NETS`` (``u_check_cache/_073998_``)
out of the repair and releases them after it. It ended in 46 min with no
ERROR line::

    grt_post: 1 nets kept out of the repair
    grt_post: 12 scan output buffers added
    grt_post: hold misses at 909 endpoints, setup at 5358
    worst slack min -38.35
    worst slack max -97.51

A timing session on a copy of that database with global route estimates
and propagated clocks read the slew at the kept net's five pins (a driver
and four loads, 25.4 to 26.0 fF) as 209.8 to 216.1 ps, under the 320 ps
limit less the stage's 30% margin (246 ps), so keeping it out cost the
repair nothing there.

Before the timing repair, h3 reads -97.5 ps on 5,358 endpoints and hold
-38.4 ps on 909, against -101.3 ps on 6,064 and -26.6 ps on 472 for h2.

The timing repair (``flow/grt_repair.tcl``) then ran for 27 minutes.
Its setup pass ended at -83.7 ps, its hold pass put in 4,490 hold buffers,
and after the incremental route of its moves::

    final | 0 | 1848 | 55 | 1 | 41 | +0.0% | -83.660 | -17446.9 | -61482.0 | 3756 | u_cmd_issue/reads_held\[6\]$_SDFF_PP0_/D
    final | 0 | 4490 | 0 | +0.7% | -14.917 | -82.319 | u_cmd_issue/cmd_mem[60]$_DFF_P_/SI
    grt_repair: hold misses at 12 endpoints, setup at 3786
    worst slack min -13.90
    worst slack max -84.54
    tns max -61469.36

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS, global route estimates, after repair
     - h1 (6a681a9)
     - h3 (c44468c)
   * - setup: worst, failing endpoints, total
     - -82.51 ps, 4,684, -94.43 ns
     - -84.54 ps, 3,786, -61.47 ns
   * - hold: worst, failing endpoints
     - +3.67 ps, 0
     - -13.90 ps, 12
   * - extra passes to no overflow
     - 10
     - 11

The worst endpoints of h3 after the repair were not read in a timing
session of their own; the repair's worst setup endpoint is
``reads_held[6]`` of ``cmd_issue`` and its worst hold endpoint a scan input
of ``cmd_issue``'s command memory. The detailed route of h3 was not
started.

``make unit-picture`` on a copy of the stage's database (before the timing
repair):

.. image:: h3_units.png
   :width: 420

The check cache (blue) lies in two parts, under the macros and around the
read return (pink), as in h1.
