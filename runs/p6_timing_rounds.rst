=============
Timing Rounds
=============

.. sectnum::
   :suffix: .

Cause
=====

Run p3 missed setup by 1,619 ps. Its worst paths ran from the lookup
pipeline's stage registers through the check cache's hold checks, the L1
admission, the tracker's allocation and the L1 select to the check-data
macro pins, across five units in one cycle. Other paths came from the fill
slot query of the read return side, the tracker states feeding the B queue
decode, and the L3 slot search.

Changes
=======

Three rounds of RTL changes were placed one after the other. The first
(eda4247, run p4) registered the tracker's free flag and split the L1
reservation checks. The second (f4156c0, run p5) took every L1 hold, busy and
room input from registers computed a cycle ahead, made the fill slot query
one-hot from registers, registered the B done marks and the queue entries a
cycle after their push, and gave the AW and AR check stages a spare slot. Run
p5 also used the check-data row floorplan (run g1). The third (54c29a7, run
p6) kept the room, order and data checks for both outcomes of the grant,
selected and registered the check fields at L2, picked the lookup line from
the winning candidate, kept cmd_issue's free counts in registers and
registered the write-back address.

Results
=======

Each run placed the design at 889 ps and 8 threads, and was read in an
OpenROAD session at the slow corner with placement parasitics and ideal
clocks. The table below gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - p4
     - p5
     - p6
     - p6 edge only
   * - worst setup slack (ps)
     - -783
     - -264
     - -154
     - -272
   * - total negative slack (ns)
     - -1,491
     - -137
     - -59
     - -207
   * - failing endpoints
     - 8,166
     - 1,244
     - 1,145
     - 1,515
   * - worst hold slack, ideal clocks (ps)
     - -5.6
     - -4.3
     - -0.3
     - none
   * - placed cells (taps aside)
     - 140,923
     - 137,457
     - 138,813
     - none
   * - SLVT share
     - 13.2%
     - 14.4%
     - 14.7%
     - none

The column "p6 edge only" placed the third round's edge unit changes without
its lookup core changes, and showed that the core changes gave most of the
third round's gain.

The worst path of p6 still runs through the L1 grant:

.. code-block:: text

   u_axi_front/aw_check_q[0] (SDFHx1)                  107
   u_lookup_pipe  admission and grant                   646
   u_check_cache  bank enable                           958
   .../g_way[1].g_bank[2].u_data/u_ram/ce_in    slack  -154

The failing groups of p6 are the check-data macro enables (-154), the merge
macro addresses (-136), the tracker's entry state on allocation (-126 to
-102), the bank drain blocks (-89), the tag macros (-79) and a few edge
registers above -70.

Next step
=========

The grant is ready at about 650 ps and then crosses 150 um of the core to
the pockets of the north row. The macro inputs must leave registers in the
pockets (review fault F1), with the candidates' addresses registered there
and only a late select sent up. The tracker's allocation must take the grant
as a final select, as the room checks now do.

Not run
=======

No clock tree, global route or hold analysis with propagated clocks was run
on p5 or p6. The edge-only run was not checked by the early sign-off run.
