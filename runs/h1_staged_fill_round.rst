======================================
Layout of the Staged Fill Round (h1)
======================================

.. sectnum::
   :suffix: .

Runs
====

The machine was new and its build folder empty, so the chain was built again
from committed files at 8 threads. Run h1 carries the RTL of commit 6a681a9:
the port defect round of run f1 and two changes made in this round, the
install of a staged fill past older lookups of its check line (row P3 of
*Orlop-IECC Design Review*) and a row push register for each bank's row
clock gates (row T31). The flow is that of run f1g (commit 1420873 and the
route stage's grid of commit 4f7f2d0).

A first start of h1 on the RTL of 6b69f4d (row P3 alone) was stopped in
synthesis, after 11 minutes, when the row push copies were added.

Each figure is the stage's own at SS with the flow's estimates.

Function
========

Case 17 of test=cases sends, after a flush, one request to each of the 256
sets in turn (full writes, partial writes with non-zero bytes and reads at
random, each a miss into an invalid way, at most three waiting) and counts
fill READs and check-line writes. It runs four rounds, at round trips of
100, 60, 100 and 60 cycles. The table below gives its lines on each RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - RTL
     - Case 17
   * - 1bc064c
     - 257 fill READs for 256 misses in each round, one check line read
       twice, no check-line write (4 of 4 rounds fail)
   * - 6b69f4d, 6a681a9
     - 256 fill READs, none read twice, no check-line write in every round

A monitor on the fill register (a scratch copy of the testbench, not kept)
showed the cause on 1bc064c: in each dropped case the fill's first cycle in
the register found a lookup of its check line in LA, L2, L3 or L4, so
``stage_clear`` was low, ``stage_keep`` was low and ``stage_drop`` dropped
the fill at once::

    stage slot 23 cline 000b40e6 clear 0 keep 0 drop 1 inst 0 res 1 look 0101 l0 000b40e6

The twelve bench runs give the same results on 6a681a9 as on 1bc064c, with
the listed read-hit miss of test=random,seed=1 now at cycle 30,086 (30,185
in both ECO revisions). ``signoff run --only lock,design,bench`` on
6a681a9 ends OPEN on that row alone, as do ``make eco-bench`` for both
revisions, and ``make eco-cross`` fails each revision's new tests on the
RTL before its patch (test=zero for ECO 1, test=config and test=reset for
ECO 2). The ECO 1 RTL patch was carried over the new partial-write branch
with the same 13 and 1 lines.

Sixty random runs outside the bench (seeds 3 to 14 at round trips of 20,
32, 40, 60 and 100 cycles) raised no assertion on 1bc064c, 6b69f4d or
6a681a9. Seven failed on each RTL, all in the hit stream step of
test=random, at partly different seeds. On 1bc064c five had one to three
hits at 7 cycles and two judged 175 and 151 hits, below the step's
minimum of 200, with none late. On 6b69f4d and 6a681a9 (the same seven
runs) six had one to three hits at 7 cycles and one judged 175 hits with
none late.

With test=random,seed=1 left out of a copy of ``design.json``,
``signoff run --only design,bench,mutants,coverage`` on 6a681a9 caught 29
of 30 mutants and 19 of 20 in control (survivors 3 and 91, as before), and
reached 99.3% of lines and 98.6% of branches. ``make bench-entries`` gives
273.5 partial writes per kcycle at 48 entries. A 48-entry scratch build
passed test=config (set sweep at 256 fill READs in every phase) and
test=cases on both 1bc064c and 6a681a9, so the 260 fill READs that an
earlier 48-entry build showed there were not seen again.

The row push copies carry an assertion in ``check_cache`` that compares
each copy with the row push and L4 bank that it replaces. It fired at
1,025 ns of test=workload on a scratch copy whose copies decode line bits
2 and 1, and holds in every bench run of 6a681a9.

Placement
=========

Placement repair, final line::

    final | 2 | 1112 | 23 | 2 | 14 | +0.0% | -101.221 | -17054.6 | -82759.8 | 3652 | u_check_cache/walk_set_q\[2\]$_DFF_P_/D

A timing session on the placed database with placement estimates read
-105.2 ps on 3,108 endpoints. The worst paths start at ``walk_group`` of
the flush walk, which selects 16 sets of the valid and dirty bits through
a buffer tree across the check cache (a BUFx12f stage of 86 ps) into the
priority pick of ``walk_set_q``. The next are the victim tag and set
(``evict_tag_q``, -76.2 ps, from ``s_valid``), the tracker's ``last``
links and the bank buffer 2 rows (-56 ps), from the tracker line through
the L1 line compare and grant, as in f1. None runs through the new
``c_staged`` logic.

The placed database passes the project's checks::

    check_floorplan: PASS (16 chains of 2256 to 2257 flops, 36099 scan flops)
    check_cells: PASS (SLVT 14.0% of 181183 logic cells, utilization 54.3%)
    scan_shift: PASS in 74 s (all 16 chains shift the pattern)

``signoff run --early`` on it passes lock, placement, sdc, constrained and
exceptions.

Clock Tree
==========

The tree stage's setup repair reached its bound of 800 iterations and
its hold repair put in 7,688 hold buffers. The stage took 1 h 49 min::

    final | 12 | 1786 | 103 | 8 | 43 | +0.0% | -71.499 | -23545.5 | -129937.0 | 5402 | u_check_cache/walk_way_q$_DFF_P_/D
    [INFO RSZ-0032] Inserted 7688 hold buffers.
    cts_post: hold misses at 296 endpoints, setup at 5414
    worst slack min -24.36
    worst slack max -71.50

The table below compares the tree stage with that of f1d (RTL of
1bc064c, same flow).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree stage's repairs
     - f1d
     - h1
   * - Setup WNS (ps)
     - -82
     - -71.5
   * - Setup TNS (ns)
     - -67.1
     - -129.8
   * - Hold WNS (ps)
     - -23.1
     - -24.4

``make clock-check`` on the tree stage's database, with placement
estimates that price the trunk at single width::

    clock_tree: corner slow, 36129 sinks on 4934 clock nets (30 macro pins), parasitics estimated
      insertion   365.1 ps (limit 350.0)
      skew         64.2 ps (limit 80.0)
    clock_tree: corner fast
      insertion   257.7 ps (limit 350.0)
      skew         50.7 ps (limit 80.0)

On the same estimates the tree of f1e read 385.4 ps at SS, and the routed
wires of f1g, with the trunk at double width, 345.1 ps.

Global Route
============

The global route stage routed 197,598 nets with no overflow after 10 extra
passes (3,047,338 um, with M3 the fullest layer at 53.4%) in 18 minutes, and the
stage took 48 minutes with its pin access and its own repairs. Its
figures after the stage's own scan output buffers, before the repair::

    grt_post: hold misses at 472 endpoints, setup at 6064
    worst slack min -26.63
    worst slack max -101.33

The timing repair (``flow/grt_repair.tcl``) ran for 73 minutes. Its setup
pass reached -55.3 ps after about 200 moves and then swung between -55
and -113 ps as moves rerouted their nets, before it ended::

    final | 0 | 893 | 87 | 5 | 23 | +0.0% | -66.028 | -23400.2 | -91017.9 | 4640 | u_check_cache/g_buffer\[2\].g_row\[4\].row_q\[37\]$_DFFE_PP_/D
    grt_repair: hold misses at 0 endpoints, setup at 4684
    worst slack min 3.67
    worst slack max -82.51
    tns max -94434.45

The table below compares h1 with f1e at the same stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS, global route estimates, after repair
     - f1e (1bc064c)
     - h1 (6a681a9)
   * - setup: worst, failing endpoints, total
     - -30.23 ps, 2,037, -19.33 ns
     - -82.51 ps, 4,684, -94.43 ns
   * - hold: worst, failing endpoints
     - -7.39 ps, 4
     - +3.67 ps, 0
   * - extra passes to no overflow
     - 10
     - 10

A timing session on a copy of the database with global route estimates
read -82.52 ps on 4,658 endpoints. The forty worst endpoints are the set
and data registers of the bank buffer rows (bank 1 row 3 from -82.5 ps,
bank 2 row 4 from -67.1 ps), with ``bank_full[0]``, ``walk_way_q`` and
``rrq_push_entry`` of ``cmd_issue`` among them. The worst path starts at
``stage_hold_cline``, passes the fill register's hold compare in the L1
line check of the lookup pipe (an XNOR and three AND levels) and the L1
grant, reaches the bank buffer's row choice (``look_block``, ``target``)
at 901 ps, and fans out through a BUFx6f and a BUFx10 (31 loads, 56 ps)
to the NAND2 and OA21 of each register's load select::

    382.3  clock at stage_hold_cline[19] (propagated)
    901.4  u_check_cache/place41081 (BUFx6f), out of the lookup pipe
   1124.9  u_check_cache/place40600 (BUFx10), 31 loads
   1253.3  g_buffer[1].g_row[3].set_q[5]/D
   1170.8  required (clock 315.3 ps, 67 ps before the launch)

The row registers sit behind their row clock gate, so they are clocked 67
ps before the launching register, and the row choice takes the L1 grant
of the same cycle (the comment on the row gates in ``check_cache`` says
so), so each register's load select carries the whole L1 decision. This
is the path that f1g's hold stage left worst after sizing (the data
registers of bank buffer 0 row 2). The row push copies of row T31 take
only the gate enables off this tree. A fix needs the row choice, or the
load select, to leave the L1 grant, which is an RTL change.

``make unit-picture`` on a copy of the database:

.. image:: h1_units.png
   :width: 420

The check cache (blue) lies in two parts, around the read return (pink),
as in f1d.

``make ir-probe`` read the static drop of the database at TT with the
floorplan's grid::

    ir_split: VDD cells: 14.27 mV (2.04%)
    ir_split: VDD register files: 5.61 mV (0.80%)
    ir_split: VDD SRAMs: 2.82 mV (0.40%)
    ir_split: VSS cells: 9.29 mV (1.33%)
    ir_split: VSS register files: 6.75 mV (0.96%)
    ir_split: VSS SRAMs: 4.18 mV (0.60%)

With the grid that the route stage rebuilds (M6 straps thinned over the
macros) the cells read the same, and the register files and SRAMs more::

    ir_split: VDD register files: 7.27 mV (1.04%)
    ir_split: VDD SRAMs: 4.67 mV (0.67%)
    ir_split: VSS register files: 8.79 mV (1.26%)
    ir_split: VSS SRAMs: 5.91 mV (0.84%)

The cells drop 0.89 mV less on VDD than those of f1e with the same grids
(15.16 mV), and the macros within 0.02 mV of f1e. It is a design probe,
not the sign-off ir check.

Not Run
=======

The detailed route of h1 was started by ``make final`` and stopped in its
pin access, since setup at global route missed by 52 ps more than that of
f1e, whose route ended 133 ps below its global route figure. So there is
no routed or final database of this RTL, no clock figure on routed wires,
no ECO layout, no hand-off view and no sign-off run. The build folder
keeps the global route database (``5_1_grt.odb``), and its digests are
current at the committed flow, so ``make final`` would go on from the
detailed route. ``make model`` was not run (the models were not changed).
