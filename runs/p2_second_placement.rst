================
Second Placement
================

.. sectnum::
   :suffix: .

Cause and change
================

Run p1 showed that the check cache held most of the cells and that the L1
admission decision chained through five units in one cycle. Between p1 and p2
the check cache was reduced to two shared fill line buffers and 32 lean fill
slots, and the edge units were reworked for area. The admission path was not
restructured yet.

Results
=======

The flow ran from synthesis to detailed placement at 889 ps and 8 threads on
the RTL of 20:02. The figures below were read from the flow's synthesis report,
from the placed database by a short OpenROAD query, and from an OpenROAD timing
session at the slow corner with placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p1
     - p2
   * - synthesized cells (flow report, buffers included)
     - 189,050
     - 138,031
   * - placed cells (taps and macros aside)
     - 194,827
     - 148,169
   * - flops
     - 31,686
     - 30,162
   * - core (um)
     - 318.98 x 290.25
     - 299.16 x 272.43
   * - utilization after placement
     - 49.1%
     - 49.2%
   * - SLVT share of cells
     - 12.6%
     - 18.5%
   * - worst setup slack (ps)
     - -1,633
     - -1,520
   * - total negative slack (ns)
     - -6,661
     - -5,033
   * - worst hold slack, ideal clocks (ps)
     - -9.5
     - -5.7

The early sign-off run on the placed database gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing (130,193 timed endpoints).

The worst path is the same loop as in p1:

.. code-block:: text

   u_lookup_pipe/stage_look[2] (SDFHx1)           77
   u_check_cache  set hold and victim checks      686
   u_lookup_pipe  admission                      1230
   u_line_tracker allocation                     1371
   u_lookup_pipe  L1 select                      1657
   u_check_cache  bank write data mux            2312
   .../g_bank[1].u_data/u_ram/wd_in[109]  slack -1520

Next step
=========

The L1 decision must take its hold, busy and admission inputs from registers
computed a cycle ahead, and the bank write data must leave a register next to
the macros. This is an RTL change in ``lookup_pipe``, ``check_cache`` and
``line_tracker``. The size is still three times the estimate, although it now
passes below the sign-off size bar of 150,000 synthesized cells.

Run p3
======

Run p3 is the flow that CI ran on commit c13eef1, whose RTL differs from p2's
by the set-thrash fix in the check cache and the B-queue decode. It was read
with the same timing session. Setup is -1,619 ps (TNS -5,240 ns), worst hold
with ideal clocks -3.0 ps, 147,363 placed cells with 29,532 scan flops, SLVT at
16.7%, and a core of 298.19 by 271.08 um. Synthesis gave 136,241 cells, of
which 122,713 count against the size bar (buffers and ties aside). The worst
endpoints are again the check-data macro address and write data pins behind
the L1 loop. The floorplan, scan and supply check passed on this database.

.. image:: p3_place.png
   :width: 60%
