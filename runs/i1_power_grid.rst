===========================
Denser Power Grid (run i1)
===========================

.. sectnum::
   :suffix: .

Cause
=====

The review of the check-data row (fault F3) estimated a static drop of 5.8%
with 25 mW spread over the cells, against the block's share of 2%. With the
specification's macro powers added (72 mW in all) the same analysis gave
42.6 mV (6.77%) at the strobe register file. The grid had no M7, M8 or M9
strap east of x 288.3 um, M7 straps stood 27 um apart, and the register files
at 1 mW each drew their current through few M5 and M6 straps.

Change
======

``flow/pdn.tcl`` now places M7, M8 and M9 straps every 10.8 um, with offsets
that reach both core edges. The data, tag and merge macros get M5 straps
every 2.16 um and M6 straps every 2.7 um over them, and the register files
every 1.08 um and 1.35 um, each with its own vias. The M6 to M7 vias use a
cut pitch of 0.34 by 0.08 um in every grid, because the generated arrays
stand closer than the V6 spacing rule allows.

Runs
====

The drop was analysed with ``analyze_power_grid`` on the placed row database
of eda4247, with the grid ripped up and rebuilt by pdngen, sources over all
of the M9 block pins, the specification's macro powers and 25 mW spread over
the cells. The table below gives the worst drop.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - VDD worst
     - VSS worst
     - Where
   * - before
     - 42.6 mV (6.77%)
     - 43.0 mV (6.83%)
     - strobe register file
   * - denser M7 to M9 only
     - 19.8 mV (3.14%)
     - 20.2 mV (3.21%)
     - staging and strobe register files
   * - committed
     - 9.4 mV (1.49%)
     - 10.5 mV (1.67%)
     - standard cells near (274, 211) um

The straps take 12.0% of the M7 tracks in the core (4.7% before), 31.7% of
M8 and 32.3% of M9.

A variant with M7 straps every 13.5 um left every VSS pin of the register
files unconnected (PSM-0069), and the cause was not found, so the result
depends on the M7 pitch and offset.

The grid was then run through the flow: the placement of the RTL of
54c29a7 (run p6's netlist) was made again with this grid at 8 threads, and
read in the same way as p6. The table below compares the two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p6 (previous grid)
     - i1 (this grid)
   * - worst setup slack at placement (ps)
     - -154
     - -214
   * - total negative slack (ns)
     - -59
     - -85
   * - failing endpoints
     - 1,145
     - 1,468
   * - trial global route
     - not run (0 after 9 passes in g1)
     - 0 after 16 extra passes
   * - placed cells (taps aside)
     - 138,813
     - 138,739

The worst groups are the same in both, and each is 10 to 60 ps worse with
this grid, the check-data macro pins most. The placer's routability mode
sees the denser M5 and M6 straps over the macros, and the trial route needed
more passes, so the loss is probably the grid's and not noise. Early
sign-off, the floorplan and scan check, the cell-share check and the scan
shift simulation passed on the i1 placement.

Not run
=======

Sign-off's ir check, DRC on the new via arrays and any current density check
need a routed database, and none was run. The cell power of 25 mW is an
assumption, not a power analysis.
