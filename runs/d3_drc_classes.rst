============================
DRC Classes of the d3 Layout
============================

.. sectnum::
   :suffix: .

Cause
=====

The final GDS of run d3 broke six classes of the kit's KLayout deck that
stock ASAP7 blocks do not break (V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3, M2.S.2,
M4.S.2), and 35 M2 wire pieces of the database were missing from it. The
router wrote 365,845 patch rectangles (192,826 on M2, 81,332 on M3, the rest
on M4 to M7) into 5_3_fillcell.odb. The ECO stage extracts parasitics on that
database, and extraction rewrites every wire in path order. The rewrite keeps
no patch, and 5_route.odb was written after it, so 6_final.def held no patch
at all. Running the same ordering (odb orderWires) on 5_3_fillcell.odb gives
the wire text of 6_final.def exactly, with no patch left. The stock final
stage writes its database before it extracts, which is why stock blocks keep
their patches.

The lost patches account for each class. Under each of about 143,000
VIA12-VIA23 stacks the router had widened the M2 pad, for example
``NEW M2 ( 226845 39465 ) RECT ( -23 -9 0 9 )``. Without it the kit's VIA12
leaves exactly 5 nm of M2 past the cut, which the deck's V1.M2.EN.2 does not
count. Every V1.M2.EN.2 marker of the sign-off windows (55,375 with the
overlaps of the windows) is such a stack with a bare 28 x 18 nm pad. Without
those patches the V1 edges also lose their end-cap, so they fall under
V1.S.3 (30 nm) instead of V1.S.2 (23 nm). The M2.S.6 and M3.S.6 markers are
pad corners on diagonal tracks, 8 nm apart along the track and 18 nm across
(19.7 nm), or 2 nm and 18 nm where a VIA34 pad meets a VIA23 pad. The
router's checker, run on a window of 6_final.odb, also flags them as corner
spacing, and it flags none on M2 or M3 in the same window of 5_3_fillcell.odb.

The ordering also joined a 3 nm M2 pin-access segment with an extension of 0
onto the end of the segment before it, as in ``( 224580 * ) ( 224577 * 0 )``.
The GDS merge joins such a short end segment into the path ("Joining path
... short-edged begin or end segments") and drops the 9 nm extension of the
segment before it. Each of the 35 pieces lost this way is 6 x 18 nm and lies
under the M2 pin of the cell, so the merged layout was the same, but the
GDS did not match the database.

Fix
===

flow/eco_replay.py applies the ECO's net renames and Vt swaps to
5_3_fillcell.odb and writes 5_route.odb, so the final stage gets the router's
own wires. eco.tcl now writes 5_4_eco.odb. On d3 it renamed 333 nets and
swapped 1,622 cells in 11 s, and its netlist is identical to that of d3's
5_route.odb. The merge of its DEF gives no joining warning, and every M2 wire
shape of the database is in the GDS.

Results
=======

The kit's deck was run on 20 clips of the die that were cut in the same way
from each layout (the window of a sign-off clip with 0.5 um around it). The
table gives the markers whose centre is inside the window. A first trial,
which widened the bare VIA12 pads of the d3 database by 1 nm on each side
with room, is given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20

   * - Class
     - d3
     - d3 with pads widened
     - ECO on the router's wires
   * - V1.M2.EN.2
     - 6,447
     - 8
     - 0
   * - M3.S.6
     - 876
     - 876
     - 0
   * - M2.S.6
     - 173
     - 173
     - 0
   * - V1.S.3
     - 21
     - 18
     - 0
   * - M2.S.2
     - 3
     - 3
     - 0
   * - M4.S.2
     - 2
     - 2
     - 0
   * - V1.S.4
     - 400
     - 52
     - 399
   * - M4.S.3
     - 429
     - 429
     - 15
   * - M4.S.4
     - 390
     - 390
     - 13
   * - M6.S.3 and M6.S.4
     - 36
     - 36
     - 0
   * - M4.S.5
     - 769
     - 769
     - 2,470
   * - M5.S.5
     - 236
     - 236
     - 668

Every other class was the same in the three layouts.

Open
====

M4.S.5 and M5.S.5 (parallel run under 44 nm on adjacent tracks) grew about
threefold with the router's wires. Both classes are already broken by d3.
About a third of those markers touch a router patch, and the cause of the
rest was not found. Whether a stock block of this tool version breaks them
as often was not checked. The clips cover 20 of the 174 sign-off windows,
the whole die was not run through the deck, and the flow itself (the eco
and final stages with the new script) was not run. The timing of the ECO
stage is unchanged, since it is still taken on the extracted wires.
