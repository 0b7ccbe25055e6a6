===========================
Check-Data Row (run g1)
===========================

.. sectnum::
   :suffix: .

Cause
=====

Run p1 left 729 global route overflows over the check-data macro columns, and
the placed design of eda4247 (run p4) gave far more in a trial global route.
The eight data macros stood in four columns of two, in facing pairs around
two logic spines. A macro blocks M1 to M4, so every east-west net across a
column had only M6, which also carries the M6 supply straps, and the spines
were walled in on both sides.

Change
======

``flow/floorplan.py`` now places the data macros in one row along the core's
north edge, as four bank pockets. The two ways of a bank face each other
across a 16 um channel that opens to the south, and the tag macros face each
other between banks 1 and 2. Nothing sits behind a macro, so the bank logic
reaches every pin edge from the south.

Runs
====

Each run took the synthesized netlist of eda4247 through the floorplan and
placement at 8 threads, and then through a trial global route without timing
repair (``flow/congestion.tcl``, which leaves out pin access and the clock
net). Setup is at the slow corner with placement parasitics. The table below
gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Floorplan
     - First-pass overflow
     - After further passes
     - Setup WNS / TNS
   * - bank columns (run p4)
     - 51,581 (M4 30,422, M3 8,092, M2 7,154, M6 4,314)
     - not run
     - -783 ps / -1,491 ns
   * - bank columns, 16 um spines, channel between the ways
     - 52,246
     - stopped at pass 11
     - -538 ps / -1,165 ns
   * - row of bank pockets (g1)
     - 2,988
     - 0 on every layer after 9 passes (5 minutes, 2.3 GB)
     - -452 ps / -780 ns

The row placement has 140,108 placed cells (taps aside) and 29,854 scan flops,
and the floorplan and scan check passed on it. Floorplan and placement took
about 35 minutes in at most 3.7 GB.

.. image:: g1_columns_overflow.png
   :width: 45%

.. image:: g1_row_overflow.png
   :width: 45%

The pictures show the first-pass overflow in red over the placement, for the
bank columns (left) and for the row (right).

Clock tree trial
================

A stock clock tree was built on the row placement with setup and hold repair
turned off, to see the tree alone (8 minutes, 3.7 GB, 7,997 cells added). It
misses both clock targets by far, so this database is no base for routing.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Registers (ps)
     - Macro clock pins (ps)
     - Insertion / skew (ps)
     - Hold WNS (ps)
   * - SS
     - 630 to 769
     - 717 to 1,022
     - 1,022 / 392
     - -258
   * - FF
     - 393 to 484
     - 437 to 726
     - 726 / 333
     - -286

The tree is built from the southwest corner, the 741 clock gates get a tree
of their own (depth 6 to 7), and the registers sit at depth 7 to 8. The SRAM
clock pins hang on the nearest leaf after the tree, which makes them 250 to
300 ps late. An earlier tree with hold repair on started at 22,895 violating
endpoints, mostly scan shift inputs, and after 34 minutes and 20,427 buffers
was stuck at -111.9 ps, so it was stopped. The skew must be fixed before hold
repair can converge.

Not run
=======

The flow's own global route with pin access, detailed routing and GDS were
not run on this placement.
