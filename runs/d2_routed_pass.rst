============
Routed Pass
============

.. sectnum::
   :suffix: .

Runs
====

This record covers the current RTL (merge commit 08098b3, the macro access
stage) from the tree of run c6 through global route, timing repair and
detailed routing. Global route and its repair ran at 8 threads from the flow
of commit f9400cf, and detailed routing at 14 threads from commit ecb2764,
which adds only the iteration bound of the router. The placement and tree are
those of runs p9 and c6, whose stage digests equal those of these commits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Stage
     - Change against the runs before
   * - r3
     - global route and timing repair
     - the settings of run r2b (resistance-aware layer assignment of the
       most critical tenth of the nets, repair in a step of its own), on the
       current RTL
   * - d2
     - detailed route
     - at most 30 iterations; run alone, with swap added by hand during its
       first iteration

Global Route
============

Run r3 took 42 min to route (1 h 15 min with the electrical repair of
``flow/grt_post.tcl``), with a peak of 6.9 GB, and ended with no overflow
after 16 extra passes. The overflow reports of the passes read:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - After extra pass
     - Spots
     - Overflow summed
   * - 5
     - 396
     - 436
   * - 10
     - 26
     - 27
   * - 15
     - 1
     - 1
   * - 16
     - 0
     - 0

After the fifth pass, 212 of the 396 spots lay in one window, x 21.7 to
31.4 um and y 160.7 to 194.9 um, all on the read data nets of the return
stage's staging register files (``u_return_stage/st_rdata``), and 345 of the
396 were horizontal. This is another place than in run r2b, where the read
data of the check-data macros crowded their row. The last spot (after pass
15) was vertical, at x 192.7 um and y 193.2 um, with check-cache read data
among its nets.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1678711        697295           41.54%             0 /  0 /  0
   M3             2343390       1153801           49.24%             0 /  0 /  0
   M4             1804275        643861           35.69%             0 /  0 /  0
   M5             1880810        619756           32.95%             0 /  0 /  0
   M6             1352708        430591           31.83%             0 /  0 /  0
   M7             1398815        232374           16.61%             0 /  0 /  0
   Total         10458709       3777678           36.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2546061 um

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r2b (frozen RTL)
     - r3 (current RTL)
   * - setup at SS before repair
     - -59.2 ps, 600 endpoints
     - -44.8 ps, 600 endpoints, -8.21 ns
   * - hold at FF before repair
     - not recorded
     - -26.1 ps, 396 endpoints
   * - setup at SS after the repair step
     - -17.9 ps, 125 endpoints, -0.59 ns
     - -17.8 ps, 196 endpoints, -1.33 ns
   * - hold at FF after the repair step
     - -10.5 ps, 4 endpoints
     - +6.6 ps, no endpoint failing
   * - hold buffers of the repair step
     - 1,992
     - 1,602

The repair step took 43 min. Its setup pass inserted 60 buffers, resized 817
cells (788 of them a change of threshold voltage) and swapped the pins of 30.
The worst setup endpoint after it is the enable of a clock gate of the check
cache's bank buffers
(``u_check_cache/g_buffer[2].g_row[3].u_gate/u_icg_copy6/ENA``); the
check-data macro pins of run r2b no longer lead.

.. code-block:: text

   final |  0 |  817 |  60 |  0 |  30 | +0.0% | -17.110 | -5090.6 | -1420.2 | 206 | u_check_cache/g_buffer\[2\].g_row\[3\].u_gate/u_icg_copy6/ENA
   [INFO RSZ-0046] Found 2752 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1602 hold buffers.
   grt_repair: hold misses at 0 endpoints, setup at 196
   worst slack min 6.57
   worst slack max -17.82
   tns max -1332.50

Detailed Route
==============

A first start of d2 with ``MALLOC_ARENA_MAX=4`` was stopped after 18 min:
its pin access used 8.8 cores, a fifth of the time in the kernel, and had
passed 30,000 of about 110,000 pin groups, where run d1 had finished all of
them in 10 min. Commit ecb2764 removed the setting, and d2 was started again.

Pin access took 9 min. The first iteration took 54 min and ended with 80,568
violations, most of them end-of-line keep-out and spacing on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    917      0    477      0    584      0    668      0
   EOL                  0      0   4502      0   1026      0    638      0    117      0     51      0     12
   Metal Spacing      479      0   1751      0   3783      0    739      0    161      0    242      0     45
   Recheck             60      0   9107      0   6580      0   2651      0   1518      0    729      0    125
   Short                0      1   6394    313   2054     41   1143     90    517    201   1786     76    550
   eolKeepOut           0      0  23175      0   3394      0   2970      0    588      0    269      0     42
   [INFO DRT-0267] cpu time = 11:14:46, elapsed time = 00:54:23, memory = 42912.50 (MB), peak = 47771.33 (MB)

Memory rose from 6.3 GB to 24.4 GB at 10% of the first iteration and 41.0 GB
at 20%, and reached 47.8 GB resident, with 11 GB more in swap, before the
iteration ended. The machine has 47 GB. Swap files of 32 GB in all were added
by hand at 46 GB resident, 17 min into the iteration; without them the run would have
been stopped as d1 was. Detailed routing of this design therefore needs
about 60 GB of memory, or swap beside 48 GB.

The second iteration took 68 min and left 16,606 violations (4,956 of them
end-of-line keep-out on M2), at 2,208,028 um of wire.
The third took 45 min and left 13,386, and the fourth 21 min and 420. The
router stopped at its bound of 30 iterations after 3 h 25 min in all, with
one violation left, a short on M6 between a net of a staging register file
of the return stage and VDD, in the window of the worst global route
overflow:

.. code-block:: text

   violation type: Short
   	srcs: net:u_return_stage/g_staging\[6\].u_regfile/net36956 net:VDD
   	bbox = (21.8700, 173.0760) - (21.9950, 173.0880) on Layer M6

The first three iterations cover the whole die; the later ones work only
where violations are left.

Not Run
=======

The fill, final stage and GDS of d2 had not ended when this record was
written, so there is no layout picture, extraction or sign-off run of it
yet. The final stage and ``make signoff`` follow from the same build folder.
