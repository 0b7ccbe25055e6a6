======================================
Third Timing Round and Placement Repair
======================================

.. sectnum::
   :suffix: .

Cause
=====

Run i1 placed the RTL of 54c29a7 with a worst setup slack of -214 ps. Nearly
every failing path started at the W strobe registers of ``axi_front`` and
spent 250 ps in the OR of the 64 strobes before the write candidate of the
L1 grant. Two smaller groups started at the beat counter compare
(``beat_q`` to the tracker's entry state, -144 ps) and at the scheduler's
ready input (``sch_cmd_ready`` to the init state of ``check_maint``,
-73 ps).

The placements of runs p4 to i1 had no timing repair. The flow's placement
stage only resized cells for slew and capacitance, while the clock tree
stage of run c3 showed that a bounded setup repair took the same netlist
from -343 to -61 ps with the tree in place.

Changes
=======

Two RTL changes were placed at 4 threads on their own branches, and a third
set of lookup core changes was placed beside them.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Commit
     - Change
     - Report line that called for it
   * - 6c988f7
     - The W skid and main registers carry the OR of their strobes as a flag,
       formed from the input port as the strobes load, and the last-beat
       compare is registered a cycle ahead.
     - ``main_strb_n_q`` to the check-data ``ce_in``, -214 ps;
       ``beat_q[4]`` to ``line_tracker/poison``, -144 ps
   * - aa53c3f
     - INIT writes of ``check_maint`` enter a spare register in ``cmd_issue``,
       so the init state no longer sees this cycle's scheduler ready.
     - ``sch_cmd_ready`` to ``check_maint/init_addr``, -73 ps
   * - b4d7850
     - ``flow/place_repair.tcl`` repairs setup on the worst endpoint (800 moves
       at most) after the placement's electrical repair and before
       legalisation.
     - run c3, -343 to -61 ps in 800 moves after the tree

Results
=======

Every figure below was read at the slow corner with placement parasitics,
ideal clocks and the functional SDC. The trials ran at 4 threads, and run p7
at the flow's 8 threads on main.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Endpoints
     - Note
   * - i1 (54c29a7)
     - -214
     - -84.8
     - 1,468
     - no repair
   * - 6c988f7
     - -159.1
     - -55.7
     - 954
     - no repair
   * - aa53c3f
     - -141.2
     - -52.9
     - 1,216
     - no repair
   * - lookup core trial, 8d60585
     - -238.3
     - -33.8
     - 587
     - no repair, not merged
   * - p7 (b4d7850)
     - -12.6
     - -0.14
     - 67
     - with placement repair

In run p7 the repair started at -143.5 ps (the flow's SDC, in which the scan
enable is free) and ended at +0.3 ps after 566 moves and 98 s, with 161
cells resized (145 of them to a faster threshold voltage), 4 buffers added
and 2 removed. Read with the functional SDC after legalisation, 6 check-data
macro inputs miss by up to 12.6 ps and 60 ``wp_data`` registers of
``lookup_pipe`` by up to 3.8 ps. The placement has 137,506 cells, 15.7% of
them SLVT, 30,354 scan flops and 39,230 um2 of cells and macros, and its
worst hold slack with ideal clocks is -1.1 ps.

The lookup core trial (8d60585) took the tracker's allocation a cycle after
the grant, enabled the check-data banks of every L1 candidate and let each
candidate block its own drain rows. It cut the failing endpoints to 587 but
made the worst slack 24 ps worse, because its candidate picks reach the
north row only after the holds of ``check_cache`` cross the core (about
500 ps). It also left a drain-block mutant alive. It was not merged.

The placement picture of run p7, coloured by unit, is
``runs/p7_place.png`` (``make place-picture``).

Not run
=======

Run p7 passed the checks of CI (early sign-off, floorplan and scan check,
SLVT share, scan shift simulation), in this run and in the CI run of
473d88e, whose placement is identical. Its clock tree is run c4. No global
route of it has finished.
