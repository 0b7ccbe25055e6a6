===============================
Global Route of the Reviewed RTL
===============================

.. sectnum::
   :suffix: .

Runs
====

This record covers the RTL of commit 7bd6e6b (the fixes of the macro access
stage review) built again from synthesis on a new machine, through global
route and its repair, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Stage
     - Change against the runs before
   * - p10, c7 again
     - placement, clock tree
     - none (flow of commit 81156f8); the figures repeat those of p10 and c7
       exactly: -7.14 ps setup on 4 endpoints at placement with estimates,
       and -80.66 ps setup on 760 endpoints (-16.4 ns) and -27.93 ps hold
       on 870 endpoints after the tree
   * - r5
     - global route and repair
     - a buffer for each scan output in ``flow/grt_post.tcl`` (commit
       75b6839)
   * - r5b
     - global route
     - the layer adjustments of the global route raised to 0.50 on M2 and
       0.35 on M3 (0.25 on M4 to M7, as before), from the same tree
   * - d3
     - detailed route and fill
     - none (flow of commit 75b6839), from r5
   * - e2
     - ECO on the routed database (``make eco``)
     - its first run on a routed database

Clock Tree
==========

``scripts/clock_tree.py`` on the tree of c7 (placement estimates, every sink,
macro clock pins included, one corner to a session) reads:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Sinks
     - Arrival (ps)
     - Insertion (limit 350 ps)
     - Skew (limit 80 ps)
   * - SS
     - 32,959 (30 macro pins)
     - 373.9 to 440.5
     - 440.5, fails
     - 66.5
   * - FF
     - 32,959
     - 260.7 to 315.9
     - 315.9
     - 55.2

Scan Output Buffers
===================

The chains end on functional flops whose nets also drive logic, and the
stitching joins ``test_so`` to such a net. The probe sign-off of run d2 found
14 of the 16 scan outputs without a port buffer. Run r5 adds a BUFx4 beside
each port whose net has other loads or no buffer driver: 13 were added (three
outputs already had a hold buffer as their only driver), and detailed
placement moved them 20 um at most. A first form of the change made the
buffers before the repair of slew and capacitance and stopped it with
EST-0104 (inconsistent parasitics state); they are now made inside the
incremental route. The figures before repair equal those of r4 to the last
digit: setup -66.65 ps on 924 endpoints (-14.3 ns), hold -32.92 ps on 756.

Global Route
============

Run r5 routed in 17 min after 7 min of pin access and ended with no overflow
after 15 extra passes. The overflow reports of the passes read:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - After extra pass
     - Spots
     - Overflow summed
   * - 5
     - 336 (327 horizontal)
     - 362
   * - 10
     - 17
     - 25
   * - 15
     - 2
     - 2

After the fifth pass, 98 of the 336 spots lay in the 20 um square at x 20 to
40 um, y 180 to 200 um, where the staging register files of the return stage
sit between the west macro columns (as in r3), and the nets named in the
spots are of the check cache (882 mentions), the return stage (577) and top
level nets (427). The last two spots (after pass 15) lie at x 131 um, y 192
to 194 um, under the check-data macro row, on check-cache read data.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1673561        695810           41.58%             0 /  0 /  0
   M3             2336679       1167727           49.97%             0 /  0 /  0
   M4             1801370        648326           35.99%             0 /  0 /  0
   M5             1874559        623028           33.24%             0 /  0 /  0
   M6             1350862        428060           31.69%             0 /  0 /  0
   M7             1394146        234259           16.80%             0 /  0 /  0
   Total         10431177       3797210           36.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2562664 um

The congestion picture (``runs/r5_congestion.png``, from ``make pictures``)
shows the macros at full use and the core at 40 to 60% of its tracks, with a
warmer band across the lower left, where the return stage and the read
return sit. The picture of the cells by unit is ``runs/r5_units.png`` (from
``make unit-picture``): the check cache (blue) fills the band under the
check-data row and a block west of the centre, the line tracker (cyan) the
centre south, and the return stage (lilac) and read return (pink) the west.

Layer Adjustment Trial
======================

The detailed routing of d2 spent most of its first iteration on M2 (45,000
of 80,568 violations), so run r5b gave the global route less of M2 and M3 and
more reason to climb. It did not converge: after 30 extra passes 175 overflow
was left, 172 of it on M6 and 3 on M4, and the wire grew by 6.3% to
2,723,161 um (M2 46.7%, M3 55.2%, M6 35.2% used). The lower layers' demand
moved up into the M6 channels between the macros and the staging register
files. The change was not kept.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r3 (RTL of 08098b3)
     - r5 (RTL of 7bd6e6b)
   * - setup at SS before repair
     - -44.8 ps, 600 endpoints, -8.21 ns
     - -66.65 ps, 924 endpoints, -14.3 ns
   * - hold at FF before repair
     - -26.1 ps, 396 endpoints
     - -32.92 ps, 756 endpoints
   * - setup at SS after the repair step
     - -17.8 ps, 196 endpoints, -1.33 ns
     - -37.47 ps, 507 endpoints, -4.33 ns
   * - hold at FF after the repair step
     - +6.6 ps
     - -7.66 ps, 4 endpoints

The repair step took 17 min: 99 buffers, 977 cells resized (938 of them a
change of threshold voltage), 31 pin swaps and 4 clones, and 51 hold buffers
(3,051 endpoints under the hold margin of 15 ps). The 507 failing setup
endpoints after it, read from ``report_checks -format end`` on the repaired
database, fall in two kinds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Clock gate enables
     - Flop inputs
     - Worst (ps)
   * - check cache
     - 142
     - 152
     - -37.47 (enable), -19.54 (flop)
   * - line tracker
     - 23
     - 60
     - -19.30
   * - lookup pipe
     - 0
     - 32
     - -9.88
   * - return stage
     - 25
     - 6
     - -21.14
   * - read return
     - 18
     - 10
     - -16.37
   * - command issue
     - 0
     - 16
     - -18.08
   * - AXI front
     - 9
     - 0
     - -10.94
   * - merge buffer
     - 8
     - 5 (macro pins)
     - -22.24
   * - write response
     - 0
     - 1
     - -9.12

All 40 worst endpoints but four are clock gate enables, 33 of them of the
check cache's bank buffer rows. The worst path runs from a stage register of
the check cache through the lookup pipe's tag compare and the check cache's
row select to the enable of ``g_buffer[2].g_row[2]``:

.. code-block:: text

   442.0  clock network delay (propagated) at the launching flop
   516.9  u_check_cache/stage_hold_cline[25]$_DFF_P_/QN
   775.3  u_lookup_pipe/_05192_/Y (OR4x2, tag compare)
  1127.4  u_check_cache/place29964/Y (BUFx6f)
  1160.4  wire44028/Y (BUFx16f_ASAP7_75t_SL, fanout 20, 56.5 fF)
  1206.7  u_check_cache/g_buffer[2].g_row[2].u_gate/u_icg/ENA  (slew 141.8, wire 46.3)
   341.7  clock network delay at the gate's CLK
   -53.7  library setup time of ICGx4
   -37.5  slack

Two things cost this path what a flop path does not have to pay. The gate
stands at the last stage of the tree, so its clock arrives 100 ps before
the launching flop's (341.7 against 442.0 ps), and its setup time is 53.7
ps. And the tree's gate clones (``flow/cts_pre.tcl``, one for each group of
up to 24 registers) share one enable net: here 20 clones over the bank
buffer rows, where the last wire takes 46.3 ps and arrives with 141.8 ps of
slew. A copy of the enable's last gate for each cluster of clones would take
most of the wire off the path; that is a change of the tree stage and has not
been made.

The four hold misses are two skid registers of the AXI front's W slices
(-7.66 and -1.23 ps), a scan input of the command issue (-2.20 ps) and a
write data pin of a check-data macro (-1.40 ps).

Whether to Route
================

Global route has no overflow. Setup is 37.5 ps short on 507 endpoints, with
global route estimates. The estimates are known to read worse than the
extracted wires on this kit, and the ECO stage swaps Vt on the routed
database, so detailed routing was started (run d3).

Swap Loop Probe
===============

``make vt-swap-probe`` runs one round of ``flow/vt_swap.tcl`` on a copy of
the placed database with placement estimates. It read -7.14 ps on 4
endpoints (7 under the margin of 5 ps) before, swapped 38 cells, and read
+0.20 ps on 0 endpoints after the swaps and again after new estimates. The
disagreement of the earlier test (0 failing endpoints against a worst slack
of -61.98 ps) did not come back; that test's script was lost with its
machine, so its cause is not known.

Build Folder
============

A first form of the probe target depended on the placed database, and run at
4 threads it started the flow again from synthesis in the build folder. It
was stopped in global placement, after it had rewritten the synthesis and
floorplan databases, and before it reached the placed database or the tree.
The stage digests of synthesis, floorplan and placement were then written
again at 8 threads and the database dates set in stage order, so the build
folder's placement (18:16), tree (18:56) and global route of r5 are those of
the 8-thread runs, while its synthesis and floorplan databases are those of
the 4-thread start. The probe target no longer builds anything.

Detailed Route
==============

Run d3 is the detailed routing of r5 at 14 threads (``make route``, with 48
GB of swap added by hand beside the 47 GB of memory). Pin access took 5 min.
The iterations read:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Iteration
     - Time
     - Violations left
     - d2 (RTL of 08098b3)
   * - 1
     - 26.8 min
     - 80,489
     - 54 min, 80,568
   * - 2
     - 37.9 min
     - 16,226
     - 68 min, 16,606
   * - 3
     - 24.5 min
     - 13,669
     - 45 min, 13,386
   * - 4
     - 10.4 min
     - 591
     - 21 min, 420
   * - 5
     - 1.4 min
     - 19
     - not recorded
   * - 6 and 7 (guide tiles)
     - 0.2 min
     - 4
     - not recorded
   * - 8 (stubborn tiles)
     - 0.4 min
     - 0
     - 1 left after 30 iterations (a short on M6)

Memory rose to 41 GB resident in the first five minutes of the first
iteration, peaked at 47.7 GB, and swap use reached 22 GB during the second.
The violations of the first iteration are spread as in d2, most of them on
M2 (22,389 end-of-line keep-out, 9,532 rechecks, 6,235 shorts):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    902      0    444      0    600      0    767      0
   EOL                  0   4313      0   1119      0    643      0    112      0     69      0     12
   Metal Spacing      473   1694      0   3950      0    760      0    183      0    308      0     51
   Recheck             64   9532      0   7044      0   2512      0   1390      0    674      0     81
   Short                0   6235    280   1935     46   1060     98    513    201   1791     65    693
   eolKeepOut           0  22389      0   3610      0   2978      0    532      0    326      0     39
   [INFO DRT-0267] cpu time = 05:15:12, elapsed time = 00:26:50, memory = 43213.96 (MB), peak = 47726.56 (MB)

The counts after the first three iterations are within 3% of d2's, at half
its time a pass; the cause of d2's slower passes was not found (it was
started with swap added by hand while its first iteration ran). The router
ended after its eighth iteration with no violation, in 1 h 42 min (1 h 49
min for the stage, 48.9 GB peak), with 2,219,878 um of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 2219878 um.
   Total wire length on LAYER M2 = 331636 um.
   Total wire length on LAYER M3 = 682940 um.
   Total wire length on LAYER M4 = 437297 um.
   Total wire length on LAYER M5 = 350172 um.
   Total wire length on LAYER M6 = 258819 um.
   Total wire length on LAYER M7 = 159011 um.
   Total wire length on LAYER M8 = 0 um.
   Total wire length on LAYER M9 = 0 um.

No signal wire lies on M1, M8 or M9. Filler cells followed in 20 s.

ECO
===

Run e2 is ``make eco`` on the filled database of d3, at 8 threads. It renamed
332 nets that bore an instance's name, extracted 166,428 nets with OpenRCX
(2,125,787 resistor segments), and timed them at each corner. With the
extracted wires, setup at SS read -94.91 ps on 1,347 endpoints (-27.05 ns),
against -37.47 ps on 507 with the global route estimates of r5, and hold read
-12.78 ps on 5 endpoints. The swap loop then ran its 20 rounds:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Round
     - Endpoints under the 5 ps margin
     - Cells swapped one Vt step faster
   * - 1
     - 1,000 (the bound of the path search)
     - 1,377
   * - 2
     - 263
     - 166
   * - 3
     - 215
     - 37
   * - 14 to 20
     - 197
     - 3, 2, 2, 1, 2, 3, 0

.. code-block:: text

   eco: 27572 of 163116 cells are SLVT, limit 39147
   eco: 1622 cells swapped to another Vt
   worst slack max -83.02
   worst slack min -12.78
   tns max -3908.96
   eco after: setup misses at 197 endpoints, hold at 5

In the last round no cell on the worst paths of the 197 endpoints left
could be swapped: by the loop's rules each is SLVT already, has no faster
cell of its footprint, would become a don't-use cell, or carries a hold path
with less than the 10 ps guard. The cells of those paths were not read one
by one. Setup stays open by 83.02 ps, and the hold
misses are not repaired at this stage (no cell is added on the routed
database).

Final Stage and GDS
===================

``make final`` on the ECO's database wrote the final database, netlist,
SPEF and a GDS of 306 MB (the register file macro has no layout and is left
empty by ``GDS_ALLOW_EMPTY``), in 12 min. The flow's own report of that stage
counts 434,338 instances: 21 macros, 260,920 fill cells, 10,281 tap cells,
32,929 flops, 3,605 clock gates, 31,331 timing repair buffers, 78,852 other
logic cells and 14,628 inverters, with 79,473 um2 of cell area (36,399 of it
fill). Its drop analysis, at SS with the flow's own power estimate (0.225 W)
and its own source points, read 21.0 mV (3.34%) on VDD and 19.0 mV (3.01%) on
VSS. That analysis is not the sign-off's; the ir check of ``signoff run``
judges the block's 2%.

The routed layout is ``runs/d3_layout.png`` (from ``make pictures`` on the
final database), with M7 (pink, vertical) and M6 (cyan, horizontal) on top;
``runs/d3_units.png`` shows its cells by unit (``make unit-picture``).

The sign-off run of this database (``make signoff``) was started at once; its
outcome stands in the README and ``signoff/pending`` as far as it had
reached when they were last written.

Sign-off Run
============

``make signoff SIGNOFF_ARGS=--record`` started on the final database of d3 at
23:22 and was stopped by the end of the session while DRC and the later
checks ran, so it gave no verdict and wrote no ``runs/signoff.csv``. What it
had printed by then:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  antenna      nothing fails under the pending row orlop_iecc:antenna: remove the row
                      note: the kit has no antenna rules
   PASS  size         2 of 2 items passed
   OPEN  structure    6 of 7 items passed; drivers: test_so[5]
   PASS  bench        15 of 15 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  gatesim      12 of 24 items passed; every final netlist run fails
                      (err_ce pulse with no error injected, from cycle 131)
   PASS  mutants      2 of 2 items passed (survivors 91 and 94)
   OPEN  equiv        5 of 6 items passed; 7 of 32929 registers' next states differ

The three failures have one cause, read in the final netlist: the port bit
``test_so[5]`` is driven by ``wire43981`` (a placement repair buffer of the
read return's net ``_04991_``, read by ``load_slew43980``), whose net kept the
port's name, and, through ``assign test_so[5] = test_so_port_5``, by the scan
output buffer of the chain's flop (net ``_04977_``). The read return's loads
therefore read a net with two drivers of different signals. ``flow/eco.tcl``
now renames a net that bears a port's name while the port lies on another net
(commits 9d90be6 and 9d6d4c1); on the final database of d3 that rule matches
this one net. The ECO, final stage and sign-off have not been run again
since. The antenna row was removed from the pending list.
