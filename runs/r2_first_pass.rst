================
First Full Pass
================

.. sectnum::
   :suffix: .

Runs
====

This record covers the first pass of the frozen RTL (87a67e8) through the
tree, global route and detailed routing. Every stage ran at 8 threads and
detailed routing at 14, from commit 2bce1e9 with the global route change
of 6308845 applied on top, so that the RTL stayed that of the freeze while
main took the macro access stage.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Stage
     - Change against the runs before
   * - p8
     - placement
     - the bound on ``rst_n`` is one period plus the planned insertion delay
   * - c5
     - clock tree
     - root nets without a non-default rule
   * - r2
     - global route
     - none (stock layer assignment)
   * - r2b
     - global route
     - resistance-aware layer assignment of the most critical tenth of the
       nets, and timing repair in a step of its own
   * - d1
     - detailed route
     - none

Placement and Tree
==================

Run p8 reads the same figures as run p7: -12.6 ps of setup at SS, -0.14 ns
on 67 endpoints, 137,506 cells with 15.7% SLVT. The early sign-off run, the
floorplan and scan check, the cells check and the scan shift simulation pass
on it.

Run c5 took 1 h 37 min. Its tree equals that of run c4, and the clock check
read the same figures.

.. code-block:: text

   cts_pre: trunk of 3 stages, 3475 clock gates (738 before), 300 register leaves, 21 SRAM leaves on clock_core
   [INFO RSZ-0046] Found 5958 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7137 hold buffers.
   cts_post: hold misses at 199 endpoints, setup at 338
   worst slack min -25.35
   worst slack max -44.26
   tns max -3570.71
   clock_tree: FAIL at slow: insertion delay 431.0 ps over 350.0
   clock_tree: PASS at fast

The reset synchronizer is no longer the worst setup endpoint. Its path now
has 700 ps to spare before the tree. The worst endpoints after the repair
are clock gate enables and the read return free list, as in run c4.

Global Route
============

Runs r2 and r2b routed the tree of c5 from the same database, side by side.
Both removed the overflow in 18 of the 30 extra passes. The electrical
repair that follows added buffers on the nets that missed their slew limit,
and setup was then read with global route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r2
     - r2b
   * - global route time
     - 33 min
     - 49 min
   * - overflow
     - 0
     - 0
   * - wire
     - 2,504,774 um
     - 2,463,160 um
   * - buffers of the electrical repair
     - 387 on 238 nets
     - 313 on 171 nets
   * - setup WNS at SS, before timing repair
     - -196.0 ps
     - -59.2 ps
   * - failing endpoints
     - 1,644
     - 600
   * - TNS of the failing endpoints
     - -39.3 ns
     - -10.3 ns

In run r2, the worst endpoints were the bank buffer fields of the check cache
(``l3_buf_field``). The layers of their nets were not read. The repair inside the stage reached -40.9 ps after 525 moves, after which a
single move took over half a minute while the worst slack stood still. The
run was stopped there, and no database was kept. Run r2b weighs layer
resistance for the tenth of the nets with the least slack, and starts the
repair at -59.2 ps instead of -196.0 ps. The remaining worst endpoint is the
write data of a check-data macro (``g_way[0].g_bank[0].u_data/u_ram/wd_in[50]``),
review fault F1, which the macro access stage removes.

The timing repair now runs as a step of its own after the stage
(``flow/grt_repair.tcl``), with an iteration bound, on the database that the
stage writes. It started from the database of r2b after the electrical
repair, which the stage writes unchanged under the new hook, and read the
same -59.152 ps in its first row as the repair inside r2b had.

Congestion
==========

After five of the extra passes, run r2b still overflowed at 217 spots, each by
one track, all of them horizontal and most on the read data nets of the
check-data macros (``u_check_cache/data_rdata``). The picture below marks
them in red on the placement, whose cells are coloured by unit. They lie
over the macros of the check-data row and in the pockets between them, at a
height of about 217 to 237 um. After ten passes 31 remained, after fifteen 11, and
after 18 none. The map of the finished route was not written, because the repair
inside r2b was stopped before the hook reached that step, and ``make
pictures`` finds no congestion data in a database read from disk
(GUI-0066).

.. image:: r2b_overflow5.png
   :width: 480

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:net23845 net:u_check_cache/data_rdata\[471\] net:u_check_cache/data_rdata\[481\] ...
   	comment: capacity:6 usage:7 overflow:1
   	bbox = (231.9900, 217.1700) - (232.5600, 217.7400) on Layer -

Timing Repair
=============

``flow/grt_repair.tcl`` repaired setup through the worst tenth of the failing
endpoints, then hold at FF in one pass with the 15 ps margin, and routed the
changed nets again. It took 33 min.

.. code-block:: text

   [INFO RSZ-0094] Found 600 endpoints with setup violations.
       final |       0 |     940 |       70 |      0 |    13 |    +0.0% |  -18.220 |    -4837.9 |     -552.1 |    117 | u_check_cache/g_way\[1\].g_bank\[2\].u_data/u_ram/ce_in
   [INFO RSZ-0046] Found 1677 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1992 hold buffers.
   grt_repair: hold misses at 4 endpoints, setup at 125
   worst slack min -10.47
   worst slack max -17.89
   tns max -591.30

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before repair
     - After repair
   * - setup WNS at SS
     - -59.2 ps
     - -17.9 ps
   * - setup failing endpoints
     - 600
     - 125
   * - setup TNS
     - -10.3 ns
     - -0.59 ns
   * - hold misses at FF, 15 ps margin
     - 1,677
     - 4 (worst -10.5 ps, no margin)

The setup repair spent most of its moves on the check-data macro enables,
addresses and write data, which stood at -28.9 ps from its hundredth move to
its two hundredth. These pins are the ones that the macro access stage
registers (*Macro Access Stage*). The hold repair began at the read return
slices (-22.5 ps against the margin) and left 4 endpoints, which were not
read one by one.

Detailed Route
==============

With no overflow and setup within 18 ps, run d1 started detailed routing on
the database of r2b at 14 threads, beside the global route of the macro
access stage (about 6.5 GB). Pin access took 10 min. In the first iteration
the router's memory grew from 6.1 GB to 40.5 GB within 20 minutes, and the
kernel then stopped it for lack of memory, at 40% of the iteration:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:16, memory = 23065.80 (MB).
       Completing 20% with 14940 violations.
       elapsed time = 00:09:35, memory = 39869.91 (MB).
       Completing 30% with 17455 violations.
       elapsed time = 00:12:57, memory = 40424.32 (MB).
       Completing 40% with 17455 violations.
       elapsed time = 00:18:36, memory = 40500.78 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 23212 (openroad.bin) total-vm:43833512kB, anon-rss:42832288kB

The machine has 47 GB. The next attempt runs alone. Whether the memory
follows the thread count was not measured, so the count of 14 stands until a
run at fewer threads shows it.

Not Run
=======

No detailed routing result, extraction, GDS or whole sign-off run exists for
these runs. The layers that the router gave the worst nets of r2 were not
read, and neither were the first iteration's 17,455 violations of d1.
