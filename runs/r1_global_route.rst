==========================
Global Route with the Tree
==========================

.. sectnum::
   :suffix: .

Run
===

Run r1 is the global route of the tree of run c3, on the placement of run i1
(RTL of 54c29a7), with ``make grt`` at 8 threads on branch ``run-r1``. The
clock nets are routed on M5 to M7 and the signals on M2 to M7. The flow's own
repair at this stage is skipped, and ``flow/grt_post.tcl`` repairs with
global route parasitics in its place.

Route
=====

Pin access took 17 minutes and the route 34, of which most went to 18 of
the 30 extra passes that remove overflow. The route then had no overflow on
any layer, 2,516,442 um of wire and 1,634,530 vias.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1615813        691027           42.77%             0 /  0 /  0
   M3             2250068       1158388           51.48%             0 /  0 /  0
   M4             1730858        658312           38.03%             0 /  0 /  0
   M5             1809718        676806           37.40%             0 /  0 /  0
   M6             1307168        374258           28.63%             0 /  0 /  0
   M7             1350982        167946           12.43%             0 /  0 /  0
   Total         10064607       3726737           37.03%             0 /  0 /  0

The overflow left after the fifteenth pass lay in a band just south of the
check-data row (y of about 189 um), where the macros' 128-bit read data
buses leave the row, one track over capacity at each spot.

Timing
======

The electrical repair added 414 buffers on 251 nets and resized 40 cells.
Setup with global route parasitics then read -266.8 ps at SS, with 3,495
failing endpoints and -166.0 ns of total slack, against -63.2 ps with
placement parasitics after the tree. The worst endpoints are the write data
and address pins of the check-data macros in the north row
(``g_way[1].g_bank[3].u_data/u_ram/wd_in``, ``g_bank[0].u_data/u_ram/addr_in``),
which the bank buffers and the L1 select reach over about 150 um of wire.
This is review fault F1: the macro inputs need registers in the pockets
beside the macros.

What failed
===========

The setup repair stopped after 370 moves with a router error, and the stage
wrote no database:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (410, 428) usage=65535 limit=3300
   Elapsed time: 1:18:25[h:]min:sec. ... Peak memory: 6558668KB.

A usage of 65535 is a count that has wrapped below zero. Up to that point the
repair had moved the worst slack from -266.8 to -187.2 ps, with single moves
that sent it to -763 ps and back. ``flow/grt_post.tcl`` now drops the
non-default rules of the trunk and root nets before any repair, keeping their
routes, and leaves buffer removal out of the setup repair.

Not run
=======

No detailed routing was started: setup at global route is far from met, and
the worst paths call for the RTL change of review fault F1 rather than more
repair.
