===========================
Scan Order and Tree Repair
===========================

.. sectnum::
   :suffix: .

Cause
=====

After the trunk of run c2, hold repair at the tree did not finish. About
16,600 of the 18,200 hold misses were scan inputs: the placement stitch joins
neighbours that often hang on different leaf drivers, and the skew between
two leaves is larger than a flop's clock-to-output at FF. Setup with the tree
was -312.5 ps, and no setup repair had been run at any stage.

Changes
=======

``flow/scan_restitch.tcl`` runs in the tree stage after the leaves exist. Each
chain keeps its flops and its ports and visits them one clock leaf at a
time, in the order of the placement stitch. The reset synchronizer's stages
stay next to each other. ``flow/cts_post.tcl`` then repairs setup on the worst
endpoint (800 moves at most) and hold in one pass at FF with the 15 ps
margin. Global route routes the tree on M5 to M7, where every stage
estimates it, and ``flow/grt_post.tcl`` repeats the repair with global route
parasitics.

Run
===

Run c3 built the tree on the placement of run i1 (RTL of 54c29a7) on branch
``run-r1`` with ``make cts`` at 8 threads, in 45 min 37 s and 3.9 GB.

.. code-block:: text

   cts_pre: trunk of 3 stages, 3454 clock gates (737 before), 295 register leaves, 21 SRAM leaves on clock_core
   scan_restitch: 21792 scan inputs moved
   [INFO RSZ-0046] Found 5722 endpoints with hold violations.
   cts_post: hold misses at 103 endpoints, setup at 1909
   worst slack min -41.03
   worst slack max -63.16
   tns max -44531.56

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before repair
     - After repair
   * - setup WNS at SS
     - -343.5 ps
     - -63.2 ps
   * - setup failing endpoints
     - 3,377
     - 1,909
   * - hold WNS at FF, 15 ps margin
     - -70.9 ps
     - -41.0 ps (no margin)
   * - hold failing endpoints
     - 5,722
     - 103
   * - cells
     - none
     - 149,786 (17.3% SLVT)

The setup repair resized 1,672 cells (1,481 of them to a faster threshold
voltage), added 106 buffers and removed 23. ``make clock-check`` read
438.6 ps of insertion and 81.0 ps of skew at SS (registers 370.6 to
431.2 ps, macro clock pins 357.6 to 438.6 ps) and 313.7 ps and 62.0 ps at FF.

What failed
===========

An unbounded setup repair, as the flow runs it, took 50 minutes to reach
-60.9 ps at 1,690 moves and was still in its total-slack phase when it was
stopped. The hold repair stops improving at about -1.1 ns of total slack,
after some 1,800 of its iterations, and keeps adding and removing buffers.
Two tries without a pass limit were stopped after more than ten minutes of
that. With one pass it ended by itself after about 4,750 iterations, at the
same figures. The worst hold
endpoints after the pass are input port registers (``aw_skid_q`` of
``axi_front``, ``g_in_slice`` of ``read_return``) and the first flop of
scan chain 15. A session on the database after the setup repair read the
latter at FF:

.. code-block:: text

   267.6   clock network delay (propagated), the mean arrival
     0.0   input external delay
   285.1   data arrival time at .../skid_data_q[44]$_DFF_P_/SI
   331.1   clock network delay (propagated) at the flop
   -60.5   slack (VIOLATED)

A session on the finished tree (functional SDC, FF only, placement
parasitics) reads 95 hold misses: -36.7 ps at that same flop, then at most
-15.5 ps elsewhere, 59 of them on the input slice registers of
``read_return``. These registers are clocked 40 to 60 ps after the mean
arrival that the port budgets count from, so they also fall outside the sign-off window for port
registers. They need an early branch of the tree, which was not built.

Run c4
======

Run c4 built the tree on the placement of run p7 (the frozen RTL) with the
same scripts on main, where the scan order now follows the chains through
the buffers that the placement repair adds (one such buffer was left without
a load and removed). It took 1 h 32 min beside other runs, and 4.0 GB.

.. code-block:: text

   cts_pre: trunk of 3 stages, 3475 clock gates (738 before), 300 register leaves, 21 SRAM leaves on clock_core
   scan_restitch: 21874 scan inputs moved, 1 buffers left without load removed
   [INFO RSZ-0046] Found 5958 endpoints with hold violations.
   cts_post: hold misses at 199 endpoints, setup at 345
   worst slack min -25.35
   worst slack max -46.76
   tns max -3643.23

Setup with the tree went from -317.4 ps (2,844 endpoints) to -46.8 ps (345
endpoints, -3.6 ns), and hold at FF from 5,958 misses to 199, the worst
-25.4 ps. The design has 148,635 cells, 18.0% of them SLVT. ``make
clock-check`` read 431.0 ps of insertion and 72.6 ps of skew at SS and
304.4 ps and 54.1 ps at FF, so skew now meets its limit at both corners and
insertion misses at SS by 81 ps.

The worst setup endpoint after the repair is the first stage of the reset
synchronizer. The bound on ``rst_n`` (``set_max_delay 889
-ignore_clock_latency``) ignores the capture latency, while its input delay
of 440 ps counts from the mean clock arrival, which the tree moves to about
400 ps at SS. Before the tree the path had 350 ps to spare. The constraint
has to be settled before sign-off, since the specification's port budget
fixes the input delay.

Not run
=======

No extraction was run at this stage; every figure uses placement
parasitics. No global route was run on the tree of c4.
