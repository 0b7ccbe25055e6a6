=======================
Tracker Size (run z1)
=======================

.. sectnum::
   :suffix: .

Setting
=======

``TRACKER_ENTRIES`` stays at 32. It is the smallest setting at which partial
writes to non-zero lines run at one per five cycles or better on both a warm
and a cold check cache at a 100-cycle DRAM round trip. The specification asks
for the setting within 24 to 48 that comes nearest 50,000 cells without going
below that rate. Every setting is far above 50,000 cells, so the rate decides.

Runs
====

Run z1 took the RTL of commit eda4247 three times, with the parameter's
default in ``orlop_iecc`` set to 24, 32 and 40, through the testbench (all
twelve runs) and the flow's synthesis at 889 ps. The table below gives the
flow's synthesis report (cells with buffers and ties, macros included) and the
bench figures.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Entries
     - Cells
     - Area (um2)
     - line_tracker cells
     - Partial writes, warm (per kcycle)
     - Partial writes, cold (per kcycle)
   * - 24
     - 129,529
     - 35,446
     - 14,586
     - 204
     - 197.5
   * - 32
     - 134,073
     - 36,006
     - 19,093
     - 232
     - 224
   * - 40
     - 139,693
     - 36,624
     - 24,517
     - 152
     - 152

At 24 entries the bench fails one check, in test=cases:

.. code-block:: text

   CHECK case 5: partial writes that miss run at 199.7 per kcycle (at least 200) FAILED

An entry is held about 112 cycles by a partial write to a non-zero line, and
a little longer when its check line misses, so 24 entries give just under one
write per five cycles on a cold check cache.

At 40 entries the rate drops, because the 64 rows of the merge data macros
hold both the entries' data and the RMW old data. Above 32 entries fewer than
32 rows are left for old data, old-data rows are shared between entries, and
RMWs wait for their row.

Each eight entries add about 5,000 cells. The cell count stays near 134,000
against the specification's estimate of about 50,000, and below the sign-off
size bar of 150,000 synthesized cells. The estimate is open in
``signoff/pending`` under ``cell_count``.
