=======================
Clock Trunk (run c1)
=======================

.. sectnum::
   :suffix: .

Cause
=====

The stock tree of run g1 missed both clock targets by far: 1,022 ps of
insertion and 392 ps of skew at SS. It was built from the southwest corner,
the 741 clock gates got a tree of their own six to seven levels deep with the
registers at depth seven to eight, and the SRAM clock pins, hung on the
nearest leaf after the tree, came 250 to 300 ps late. Hold repair on that
tree did not converge, because the skew was larger than any hold margin.

Change
======

``flow/cts_pre.tcl`` now builds the upper tree itself. A three-stage trunk of
SLVT BUFx16f cells runs from the southwest port toward the core's centre on a
double-width, double-spacing rule. Each clock gate is split into copies that
drive at most 24 registers within 40 um, so that the gates are the last stage
above their registers. Ungated registers get leaf buffers, and each SRAM gets
a leaf buffer beside its clock pin, so no separate macro tree is built. The
tree builder then works on the trunk's end net alone, with SLVT buffers and
clusters of 16 sinks within 40 um. ``flow/cts_post.tcl`` buffers the scan
inputs and the gate-enable nets, which now fan out to many gate copies.

``scripts/clock_tree.py`` read the late arrival for both edges through the
Python binding. It now reads both through the timer's Tcl, and on one tree
its earliest early (322.6 ps) and latest late arrival (456.3 ps) equal those
of ``report_clock_latency``.

Runs
====

Every run built the tree on the row placement of the RTL of eda4247 at 8
threads, without extraction. The figures below come from
``scripts/clock_tree.py`` over every sink, macro clock pins included.

.. list-table::
   :header-rows: 1
   :widths: 26 19 19 20 16

   * - Run
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
     - Hold at FF, no repair
     - Time, memory
   * - stock tree (g1)
     - 1,022 / 392
     - 726 / 333
     - 11,237 endpoints, -286 ps
     - 8 min, 3.7 GB
   * - trunk, clusters of 24 within 60 um
     - 423.5 / 74.2
     - not run
     - 4,925 endpoints, -94.9 ps
     - tree only
   * - trunk, gates of input registers one stage up
     - 447.4 / 92.9
     - 325.0 / 77.4
     - 4,318 endpoints, -65.4 ps
     - 8 min 29 s, 3.5 GB
   * - trunk, clusters of 16 within 40 um (c1)
     - 433.6 / 61.4
     - 308.4 / 47.8
     - 3,472 endpoints, -59.7 ps
     - 7 min 11 s, 3.5 GB

In run c1 the registers arrive at 372.2 to 432.3 ps at SS and the macro clock
pins at 383.4 to 433.6 ps. The tree added 4,246 cells: 2,848 gate copies, 649
clock buffers, 122 dummy loads, 611 enable buffers and 16 scan input buffers.

Open
====

Skew meets its limit at both corners, and insertion meets it at FF but not at
SS (433.6 ps against 350). About 110 ps are spent from the port to the end of
the trunk, then seven to eight buffer stages and the gate. Clusters of 16,
24 and 30 sinks and an added BUFx24 stage all gave 423 to 454 ps, so the
trunk and upper levels must run on M7, which needs a layer setting at global
route.

Hold repair at the tree did not converge and was taken out of the tree
stage. About 16,600 of the 18,200 endpoints that miss with the 15 ps margin
are scan inputs. The repair then stalls on input-port registers of
``read_return``, which are clocked 30 to 50 ps after the mean arrival at FF;
the worst hold slack stayed at -32.8 ps while buffers were still being added.
Those registers also risk the sign-off window for port registers (30 ps of the
mean), and need an early branch of their own.

Run c2
======

Run c2 built the same tree on the placement of run p6 (RTL of 54c29a7) with
``make cts`` at 8 threads (4_1_cts in 451 s, 3.3 GB). The tree split 737
clock gates into 3,444 and gave 301 register leaves and 21 SRAM leaves.
``make clock-check`` read the figures below, and an OpenROAD session with
propagated clocks and placement parasitics read the slack.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Insertion / skew (ps)
     - Macro clock pins (ps)
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - SS
     - 439.1 / 67.8
     - 384.8 to 439.1
     - -312.5 ps / -234.9 ns
     - -73.8 ps / -26.3 ns
   * - FF
     - 313.8 / 52.8
     - 270.5 to 313.8
     - +70.5 ps
     - -69.7 ps / -48.2 ns

Setup at SS fell from -154 ps with ideal clocks to -312.5 ps with the tree:
the skew of 67.8 ps, the clock gates' setup time on enables that now drive
many gate copies, and the enable buffers all count against the L1 paths that
already missed.

Not run
=======

No global route was run with the tree, no global route was run
with it, and the split clock gates have not been through an equivalence
check.
