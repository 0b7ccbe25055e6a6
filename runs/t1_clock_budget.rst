===========================
Clock Latency Budget (t1)
===========================

.. sectnum::
   :suffix: .

Budget
======

The clock enters at the southwest corner, 287 um (Manhattan) from the centre
of the core, and the farthest leaf drivers lie about 290 um beyond the
centre. Every path from the port to a sink therefore runs close to 577 um.
``scripts/clock_budget.tcl`` (``make clock-budget``) splits the insertion
delay of every sink, macro clock pins included, into five segments, each
read as the mean of the early and late rising arrival, so that the segments
of a sink add up to its insertion delay. The budget at SS below is set for
the tree stage with placement estimates. It keeps 8 ps for the extracted
wires, the gap between the two on run e3, so its total is 342 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Segment
     - Derivation
     - Share (ps)
   * - port to trunk end
     - the port's driver and three BUFx24 over two links of 143 um, about
       40 ps a link on the M6 and M7 estimate
     - 105
   * - trunk to root
     - the root buffer beside the trunk end
     - 1
   * - root to gate
     - five stages over the 290 um to the farthest leaf driver
     - 196
   * - gate
     - an ICGx5 with up to 24 registers within 40 um
     - 35
   * - leaf
     - the leaf net
     - 5
   * - total
     - against 350 less the 8 ps of extraction
     - 342

Cause
=====

Run t0 is the tree stage of the flow of commit 4462178 on the placement of
commit 28f7308 (8 threads, 4_cts). The tree of that flow misses insertion by
104 ps and now skew as well. The segment that overruns its share is the tree
from the root to the gates, by 95 ps at the latest sink:

.. code-block:: text

   clock_budget: corner slow, 33660 sinks (30 macro pins) below clock_core, 1 root, levels 7 to 8 from root to gate
     trunk arrivals    clock_trunk_1/Y 51.6, clock_trunk_2/Y 81.5, clock_trunk_3/Y 122.1
     segment               worst   median   spread   latest
     port to trunk end     122.1    122.1      0.0    122.1
     trunk to root           0.5      0.5      0.0      0.5
     root to gate          292.3    249.6     90.0    290.8
     gate                   46.2     31.5     28.8     35.2
     leaf                    5.6      0.7      5.6      5.6
     insertion  454.3 ps
     skew       106.4 ps

Three things made the tree slow. Clock wire was estimated on M5 in both
directions, though horizontal clock wire can only run on M6 (19 against 12
ohm/um). The tree builder put seven or eight BUFx24 stages between the root
and the gates, each over a short wire, where a BUFx24 at SS takes 24 ps even
lightly loaded. The first trunk buffer stood 72 um from the port, so the
port's driver drove that wire. The skew came from a register leaf with one
flop that the tree builder hung one stage above the others (347.8 ps,
about 25 ps ahead of the next), from the BUFx4 register leaves (40 ps against 31 ps for a
gate) and from the macro clock pins, which were the latest sinks because
one BUFx12f drove both 25 fF clock pins of a register file.

Change
======

The tree is built for the wire it runs on:

* Clock nets are routed on M6 and M7 only (``MIN_CLK_ROUTING_LAYER``), and
  ``flow/parasitics.tcl`` estimates horizontal clock wire on M6 and vertical
  on M7.
* The trunk has three BUFx24, the first at the port, one midway and the last
  at the centre (``flow/cts_pre.tcl``). The tree builder moves the last to
  the centre in any case, as it makes it its root.
* The tree builder uses BUFx12f alone and a buffer at least every 80 um, which
  gives five or six stages from the root to the gates (``CTS_ARGS``).
* Clock gate clones are ICGx5 and register leaves BUFx6f, which match the
  gates' delay, and each macro clock pin has a BUFx12f leaf of its own.
* ``flow/cts_post.tcl`` puts a BUFx2 in front of each leaf driver whose
  output leads the latest by more than 70 ps of late arrival
  (``CTS_SKEW_WINDOW``). On t1 that took four buffers.

The SLVT cells of the tree stay within the limit (16.8% of 163,853 logic
cells on t1, 16.8% on t0).

Runs
====

Tree trials ran on the same placement at 4 threads without detailed
placement or repair, each in about two minutes. Each row below adds its
change to the row above, unless it is marked as not kept.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Trial
     - Insertion at SS (ps)
     - Skew at SS (ps)
   * - flow of t0, tree alone
     - 453.5
     - 105.0
   * - clusters of 30 within 60 um (not kept)
     - 463.7
     - 99.2
   * - clock wire estimated on M6 and M7
     - 413.1
     - 87.6
   * - tree of BUFx12f alone
     - 377.3
     - 88.1
   * - trunk of three BUFx24 from the port, ICGx5 gate clones, BUFx12f
       register leaves, BUFx24 macro leaves
     - 376.1
     - 94.5
   * - a tree buffer every 120 um
     - 365.4
     - 99.8
   * - a tree buffer every 80 um, BUFx6f register leaves, BUFx12f macro
       leaves again
     - 350.1
     - 93.7
   * - macro leaves one stage up in the tree (not kept)
     - 362.7
     - 103.8
   * - leaf balance with a 55 ps window, macro leaves one stage up (not
       kept, 2,482 buffers)
     - 361.2
     - 57.1
   * - leaf balance with a 70 ps window (4 buffers)
     - 350.1
     - 64.0
   * - the same, estimated on M5 to M7 (not kept)
     - 362.2
     - 64.3
   * - one leaf buffer for each macro clock pin
     - 346.3
     - 64.7

Run t1 is ``do-cts`` of the changed flow on that placement at 4 threads, in
20 min, with ``cts_post.tcl``'s repair:

.. code-block:: text

   cts_pre: trunk of 3 stages, 3597 clock gates (753 before), 313 register leaves, 30 SRAM leaves on clock_core
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 4.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 5.
   cts_post: 4 delay buffers ahead of early leaf drivers, latest 374.4 ps
   cts_post: hold misses at 549 endpoints, setup at 1229
   worst slack min -34.90
   worst slack max -176.98
   tns max -31637.31

``make clock-budget`` on its database read:

.. code-block:: text

   clock_budget: corner slow, 33660 sinks (30 macro pins) below clock_core, 1 root, levels 5 to 6 from root to gate
     trunk arrivals    clock_trunk_1/Y 28.9, clock_trunk_2/Y 70.9, clock_trunk_3/Y 109.6
     segment               worst   median   spread   latest
     port to trunk end     109.6    109.6      0.0    109.6
     trunk to root           0.5      0.5      0.0      0.5
     root to gate          205.2    173.2     49.9    203.6
     gate                   44.6     31.2     31.6     33.9
     leaf                    5.3      0.7      5.3      1.4
     median by group       sinks  drivers  to gate     gate     leaf  arrival
     behind gates          28381     3597    173.1     31.9      0.7  287.5 to 348.9
     behind buffers         5249      313    174.6     27.6      0.6  288.0 to 333.5
     macro pins               30       30    182.6     27.2      3.1  301.0 to 346.3
     insertion  348.9 ps
     skew       61.5 ps

``make clock-check`` read the same insertion and skew at both corners and
passed there with placement estimates. The budget before and after is
compared below, segment by segment on the path of the latest sink.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Segment
     - Share (ps)
     - t0 (ps)
     - t1 (ps)
     - t1 against share
   * - port to trunk end
     - 105
     - 122.1
     - 109.6
     - +4.6
   * - trunk to root
     - 1
     - 0.5
     - 0.5
     - -0.5
   * - root to gate
     - 196
     - 290.8
     - 203.6
     - +7.6
   * - gate
     - 35
     - 35.2
     - 33.9
     - -1.1
   * - leaf
     - 5
     - 5.6
     - 1.4
     - -3.6
   * - insertion at SS
     - 342
     - 454.3
     - 348.9
     - +6.9
   * - skew at SS (limit 80)
     -
     - 106.4
     - 61.5
     -
   * - insertion and skew at FF
     -
     - 328.8 / 84.6
     - 246.6 / 50.4
     -

The tree stage's own figures before and after are listed below. Setup and
hold are read by ``cts_post.tcl`` at both corners with placement estimates,
hold with its 15 ps margin repaired first.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - t0
     - t1
   * - setup before repair
     - -270.3 ps on 3,544 endpoints
     - -268.4 ps on 3,075 endpoints
   * - setup after repair
     - -190.48 ps on 1,675 endpoints (-48.5 ns)
     - -176.98 ps on 1,229 endpoints (-31.6 ns)
   * - hold after repair
     - -52.08 ps on 941 endpoints
     - -34.90 ps on 549 endpoints
   * - hold buffers
     - 10,257
     - 9,625
   * - logic cells
     - 164,942
     - 163,853

The worst setup endpoint before repair is a clock gate enable of the AXI
front in both runs, and after repair the path to ``l1_busy`` of the check
cache in both, so the setup miss is not the tree's.

Limits
======

The target of 350 ps is met at the tree stage with 1.1 ps to spare, but the
budget with its 8 ps for extraction is exceeded by 6.9 ps, so about 357 ps
are expected with extracted wires, 7 ps over the limit. Distance and stage
count set it. The trunk covers its 287 um in 109.6 ps, about 40 ps for each
143 um link. The tree needs five stages over the 290 um from the centre to
the farthest leaf driver, and each stage costs 20 to 25 ps at SS however
short its wire, so the tree takes 204 ps and the gate 34 ps more. Fewer
stages would need a wider fanout at each stage than the tree builder's
binary tree gives. The trunk has a double-width rule, which halves its
resistance, but no estimate before extraction sees it, so the trunk may come
out some ps faster once extracted.

Not Checked
===========

No global route repair, detailed route or extraction has been run on the new
tree, so the sign-off insertion delay is not known, and the 8 ps gap comes
from the old tree on M5 to M7. A trial global route of the tree (without
repair) ended with no overflow after 13 extra passes with the clock on M6
and M7, and 16 with M5 to M7. Its global route parasitics read no wire on
the trunk nets and a detour of the nets into the channel between the
staging macro columns (one leaf net took 110 ps with 359 ps of slew), and
gave 403.0 ps on M6 and M7 against 387.9 ps on M5 to M7. They were not used
to judge, but the channel at the staging macros is a risk for the clock on
M6 and M7 that only a detailed route will settle. The tree has not been
through an equivalence check. Because ``flow/parasitics.tcl`` is an input of
every stage, ``make`` will build the floorplan and placement again, although
the clock estimate does not change them while the clock is ideal.
