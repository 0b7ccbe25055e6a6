==================
First Sign-off Run
==================

.. sectnum::
   :suffix: .

Runs
====

This record covers the first ``make signoff`` run that reached its verdict,
on the routed database of d3 (RTL of commit 7bd6e6b), and the trials that
its failures called for.

The following table lists the runs.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Stage
     - Change against the runs before
   * - e3
     - ECO, final stage, sign-off
     - the net rename of ``flow/eco.tcl`` for a net that keeps a port's name
       (commit 9d90be6), on the filled database of d3; flow of commit 680d5cd
   * - r6
     - global route and repair
     - slew repaired with a 30% margin at global route, and a buffer for each
       group of clock gate clones on one enable net (20 um half-perimeter)
   * - r6b
     - global route and repair
     - the slew margin of r6 alone
   * - e4
     - ECO and final stage
     - the ECO's renames and swaps carried over to the router's own wires
       (``flow/eco_replay.py``), from the filled database of d3

ECO and Final Stage
===================

Run e3 is ``make eco`` and ``make final`` of commit 680d5cd. The rename
rule for a net that bears a port's name matched one net, so the ECO renamed
333 nets where e2 renamed 332. The swap loop repeated e2 exactly (1,622
cells, setup -83.02 ps on 197 endpoints at SS, hold -12.78 ps on 5
endpoints), and the final stage wrote the GDS again.

Sign-off Verdict
================

``make signoff SIGNOFF_ARGS=--record`` ran on the final database of e3 from
00:40 (signoff 1.6d). The following table gives each check as it printed.
A check marked "row stale" failed only because its pending row no longer
covers a failure; every one of its own items passed.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure
   * - lock, size, design, bench, coverage, mutants
     - PASS
     - mutant survivors 91 and 94 (both control), as before
   * - structure, equiv, gatesim, rtl
     - row stale
     - the test_so[5] clash of d3 is gone; all 12 runs of the final netlist
       pass, and equivalence holds (315 of 103,348 compare points rest on
       20,000 random cycles)
   * - placement, grid, macros, crossings, corners, parasitics
     - row stale
     - all items pass
   * - power, ir
     - row stale
     - 0.193 W; static drop 1.64% on VDD (11.5 mV) and 1.16% on VSS, with
       ideal supplies at the M9 pins (28 on VDD, 29 on VSS), against the
       block's 2%; macro power is an estimate from Liberty
   * - clocks, sdc, constrained, exceptions
     - row stale
     - all items pass
   * - electrical
     - OPEN
     - slew over the 320 ps limit on 679 pins at SS, 277 at TT and 302 at
       FF, in both modes; worst 431.9 ps at SS on the SE pin of a check
       cache bank buffer gate clone
   * - slack
     - OPEN
     - setup -83.03 ps at SS on 206 of 71,860 endpoints (-3.99 ns), 204 of
       them clock gate enables, by unit 163 in the check cache, 28 in the
       return stage, 12 in the line tracker and 3 in the AXI front; the worst from
       ``bank_full[3]`` to the enable of
       ``g_buffer[2].g_row[2].u_gate/u_icg``; hold -7.23 ps at SS, -8.78 ps
       at TT and -10.65 ps at FF (5 endpoints, -18.1 ps in all), worst from
       ``sch_rd_addr[5]`` to ``u_read_return/in_addr_q[5]``
   * - drc
     - OPEN
     - on 174 of the 868 windows: V1.M2.EN.2 44,188, M3.S.6 4,700, M2.S.6
       863, V1.S.3 49, M4.S.2 8, M2.S.2 3; 31 wire pieces of the database
       missing from the GDS
   * - lvs
     - OPEN
     - the same 31 wire pieces; the metal and vias trace to the cells' pins
       otherwise

   * - routing
     - OPEN
     - 78,299 router rule violations on the final database, most of them
       minimum area (34,497 on M2, 6,256 on M4) and corner spacing (16,641
       on M3, 8,409 on M4); the check notes that no wire has a patch
   * - goals, record
     - row stale
     - the drop goal is now measured; 21 figures written to
       ``runs/signoff.csv``

The run ended in 3 h 25 min with this line:

.. code-block:: text

   SIGNOFF FAIL orlop_iecc (not signed off): 6 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, power, ir, corners,
   parasitics, clocks, sdc, constrained, exceptions, goals, record; open:
   routing, drc, lvs, slack, electrical

The timing audit of each mode at SS took most of the time (80 min for
shift, 60 min for func, each on one thread), and the routing check 29 min.
The project's own checks then ran on the final database:

.. code-block:: text

   check_floorplan: PASS
   PASS slvt_share             SLVT 17.2% of 163116 logic cells (LVT 33.6%, RVT 49.2%)
   INFO utilization            51.1% of the core in logic cells and macros, against the 45% start
   check_cells: PASS
   PASS shift              all 16 chains shift the pattern through 2058 to 2059 flops
   scan_shift: PASS in 64 s
   FOURSTATE PASS
   insertion   448.6 ps (limit 350.0)     skew   67.6 ps (limit 80.0)   slow
   insertion   322.0 ps (limit 350.0)     skew   54.1 ps (limit 80.0)   fast
   clock_tree: FAIL at slow: insertion delay 448.6 ps over 350.0

The pending list was brought to this verdict: the rows of every check that
now passes were removed, and each open check and the clock tree script
carry the figures above.

The DRC and LVS failures have one cause, found after the run and given in
the record *DRC Classes of the d3 Layout*: the ECO stage wrote its database
after extraction, which drops the router's patches. Run e4 below carries the
ECO over to the router's own wires.

Estimates against Extracted Wires
=================================

Setup with the extracted wires reads 45 to 57 ps worse than at global
route, and the electrical failures are all pins that the global route
estimates put just under the limit. To find where the two part, the
globally routed database of r5 was timed once with its global route
estimates and once with the extracted wires of e3 (read by net name), in
one session at 4 threads:

.. code-block:: text

   estimates   worst slack max -37.47   tns max -4336.63   setup misses 507
   extracted   worst slack max -87.74   tns max -21565.26  setup misses 1125

Over a sample of 3,953 register data pins, the slew ratio of extracted to
estimated has a median of 1.00 and a 99th percentile of 1.31, so most nets
agree. The gap lies on long nets of many loads. The scan enable net of the
worst slew pin (a BUFx16f to 39 gate SE pins over about 40 by 60 um) read
300.8 ps with the estimates and 431.9 ps extracted, and the enable net of
the worst setup path (a BUFx16f to 20 gate clones) took 46.3 ps of wire with
142 ps of slew estimated and 90.3 ps with 272 ps extracted. The rules file
of the extraction gives no more resistance per length than the flow's layer
values (M2 29.7 against 46.2 ohm/um, M4 to M7 equal), so the reason for the
difference on those nets was not found. With the estimates, 8,399 pins lie
over 224 ps (the limit less 30%), 2,428 over 260 ps, and 2 over 320 ps.

Global Route Trials
===================

Two trials of the global route stage ran from the tree of c7 at 8 threads,
beside the sign-off run, in a build folder of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Before repair (setup, hold)
     - After repair (setup, hold)
   * - r5
     - -66.65 ps on 924 (-14.3 ns), -32.92 ps
     - -37.47 ps on 507 (-4.33 ns), -7.66 ps on 4
   * - r6
     - -98.92 ps on 1,086 (-24.4 ns), -32.86 ps
     - -71.27 ps on 862 (-13.9 ns), -2.24 ps on 3
   * - r6b
     - -66.94 ps on 932 (-15.0 ns), -32.96 ps
     - -38.64 ps on 524 (-4.90 ns), -2.20 ps on 3

Both start from the same global route as r5 (2,562,664 um, no overflow
after 15 extra passes). The slew margin of 30% added 1,353 buffers and
resized 123 cells in the electrical repair. In r6, 2,154 enable buffers were
added for the groups of gate clones, and the worst path then ran through
two slew buffers (72 ps) and an enable buffer (45.3 ps, BUFx4f at LVT) to the
gate, so the split cost more delay than it took from the wire at the
estimates' view, and r6 was not kept. r6b keeps setup within 1.2 ps of r5
and improves hold, so its slew margin is kept in ``flow/grt_post.tcl``.
Neither was routed in detail, so whether the margin clears the slew
failures of the extracted wires is not known.

ECO on the Router's Wires
=========================

Run e4 is ``make eco`` and ``make final`` of commit 1540523 from the filled
database of d3, at 8 threads, in a build folder of its own. The ECO stage
printed the same figures as e3, and ``flow/eco_replay.py`` then applied its
renames and swaps to the router's database:

.. code-block:: text

   eco_replay: 333 nets renamed, 1622 cells swapped to another Vt

The GDS merge of its final stage gave no "Joining path" warning, where that
of e3 gave 36. The ECO's timing figures are those of e3, since the swaps were
chosen on the same extracted wires; the final stage extracts again with the
patches, and sign-off's timing of e4 is given below where it ran.

``signoff run --only lock,routing,drc,lvs`` then ran on the final database
of e4 in its own output folder. Routing, DRC and LVS pass there. The router
rules read no violation (78,299 on e3), no class beyond a
stock block's is left on the same 174 windows, and every wire of the
database is in the GDS. The following table compares the deck's markers of
e3 and e4 by class, where they differ.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Class
     - e3
     - e4
     - Judged
   * - V1.M2.EN.2
     - 44,188
     - 0
     - yes
   * - M3.S.6
     - 4,700
     - 0
     - yes
   * - M2.S.6
     - 863
     - 0
     - yes
   * - V1.S.3, M4.S.2, M2.S.2
     - 49, 8, 3
     - 0
     - yes
   * - M4.S.3, M4.S.4
     - 2,043, 1,699
     - 78, 53
     - no (stock blocks break them)
   * - M6.S.3, M6.S.4
     - 81, 71
     - 0
     - no
   * - M4.S.5
     - 2,810
     - 9,146
     - no
   * - M5.S.5
     - 662
     - 1,938
     - no

M4.S.5 and M5.S.5 (parallel run on adjacent tracks) grew about threefold
with the router's patches back, as on the clips; their cause was not found.
The rows of routing, DRC and LVS were removed from the pending list, since
the committed flow gives e4. The other checks have not run on e4.

``signoff run --only lock,slack,electrical`` on e4 (14 min) gave the
figures of e3 exactly: setup -83.03 ps on 206 endpoints (-3.99 ns), hold
-10.65 ps at FF on 5 endpoints, and 679, 277 and 302 slew pins at SS, TT
and FF. The patches change no timing figure that sign-off reports.

Not Run
=======

No whole sign-off run has used e4, and none has used the slew margin of
r6b, which has not been routed in detail. The hold misses were not
repaired, and no change to the clock gate enable paths was tried after r6.
