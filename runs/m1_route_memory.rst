==================================
Memory of the Detailed Route (m1)
==================================

.. sectnum::
   :suffix: .

Runs
====

``make signoff`` from a clean checkout stopped before the detailed route on
a machine of 47 GB with no swap, because the route stage asked for 64 GB of
memory and swap. The runs below measure where the router's memory goes and
what the route stage needs.

The chain was built again from committed files at 8 threads (run h2: the
RTL of 6a681a9 and the flow of commit 9534a2c, whose global route stage no
longer asks for a heat map; nothing else differs from the flow of h1). Its
tree stage repeats h1 exactly: 7,688 hold buffers, and hold misses at 296
endpoints and setup at 5,414 after the tree. Its global route reads setup
misses at 6,064 endpoints before the timing repair, and -82.5 ps on 4,684
endpoints with no hold miss after it, as h1 did.

The probes are the steps of ``make route-probe``: a global route without
the tree and without repair of a copy of h2's placed database at 6 threads
(``flow/route_probe_grt.tcl``, 2,796,855 um after 30 extra passes), done once
for m1 to m4, then the route stage's detailed route (``flow/route_pre.tcl``
first) with ``DETAILED_ROUTE_END_ITERATION=1``. Probe m5 took instead a copy
of h2's global route database as the flow's global route step wrote it,
before its timing repair (``ROUTE_PROBE_GRT_ODB``). Each probe was stopped in
its second iteration. They ran beside the tree and global route stages of
h2 (8 threads). Memory is the router's own progress line at each tenth of
the first iteration and its own peak (resident) at the iteration's end.

.. list-table::
   :header-rows: 1
   :widths: 8 20 16 8 10 10 12 10 8

   * - Probe
     - Allocator
     - Database
     - Threads
     - At 20%
     - At 100%
     - Peak, first iteration
     - After it
     - Time
   * - m1
     - jemalloc (``LD_PRELOAD``)
     - probe's global route
     - 7
     - 6.3 GB
     - 7.8 GB
     - 27.5 GB
     - 5.9 GB
     - 36 min
   * - m2
     - C library
     - probe's global route
     - 7
     - 22.4 GB
     - 28.3 GB
     - 29.4 GB
     - 27.6 GB
     - 39 min
   * - m3
     - jemalloc
     - probe's global route
     - 14
     - 6.9 GB
     - 9.3 GB
     - 28.3 GB
     - 6.0 GB
     - 18 min
   * - m4
     - C library
     - probe's global route
     - 14
     - 22.9 GB
     - 28.3 GB
     - 30.3 GB
     - 27.5 GB
     - 18 min
   * - m5
     - jemalloc
     - h2's global route, before its repair
     - 14
     - 9.9 GB
     - 9.1 GB
     - 44.1 GB resident, 57.6 GB with swap (sampled)
     - 4.4 GB
     - 37 min

Probes m1 to m4 found the same violations at every tenth of the iteration
(0, 14,431, 18,008, 18,008, 32,563, 36,002, 46,919, 49,472, 49,472 and
61,936) and 84,188 at its end, so the allocator and the thread count do not
change what is routed. Probe m5 ended its first iteration with 98,837.

With jemalloc, memory rises through each batch of regions and falls at its
end. Resident memory in m1, sampled every 30 s::

    06:30:42  4.0 GB   06:33:42 12.0 GB   06:36:43 20.4 GB   06:37:13  7.4 GB
    06:37:43  6.8 GB

With the C library's allocator the memory freed at a batch's end stays with
the process, and the next batch reuses it: m2 and m4 held 22.4 and 22.9 GB
from 20% on and grew only where a batch needed more. On the probe's
database both allocators peak within about 2 GB of each other, at 7 and at
14 threads.

The stage's own database needs about twice the memory of the probe's in
each batch: m5 held 24.9 GB at 10% against 13.7 GB in m3. It has 198,423
nets against 184,630 and 2,454,291 guides against 2,128,071; the cause of
the rest was not found. Its resident memory and its pages in swap, sampled
every 30 s, rose with each batch and fell to 7 to 10 GB between batches.
Resident memory stopped at about 44 GB, where the machine's memory ran
out, and the rest of each large batch went to swap: 39.4 GB in the first
batch, 44.5 GB at 09:17, 53.7 GB at 09:27 and 57.6 GB (41.8 GB resident and
15.8 GB in swap) in the last::

    09:16:53 41.5 + 0.0 GB   09:17:23 43.2 + 1.3 GB   09:18:23  7.1 + 3.0 GB
    09:35:56 43.9 + 3.2 GB   09:37:26 43.3 + 11.1 GB  09:38:26 41.8 + 15.8 GB
    09:39:56 31.2 + 3.3 GB   09:40:26  8.3 + 3.3 GB

The global route repair of h2 shared the machine's 47 GB during m5, so
part of what went to swap was the repair's doing.

Route Stage
===========

Detailed routing of this design needs more than the 47 GB of a 48 GB
machine whatever the allocator, so the route stage keeps its bound of
64 GB of memory and swap. Where a machine has less, ``make route-memory``
now adds a swap file of the difference (``ROUTE_SWAP_FILE``, root only) and
stops the stage at once where it cannot. Seen on this machine with its
swap file removed, as on the machines where ``make signoff`` stopped::

    route: 47 GB of memory and swap, 64 GB needed: adding 18 GB of swap at /var/swap/orlop-iecc-route
    route: 65 GB of memory and swap, 64 GB needed

and before that, with a 24 GB swap file, with a bound raised to 74 GB and
80 GB, and with a swap file asked for on ``/dev/shm``::

    route: 71 GB of memory and swap, 64 GB needed
    route: 71 GB of memory and swap, 74 GB needed: adding 4 GB of swap at ...
    route: 75 GB of memory and swap, 74 GB needed
    route: ... is already in use; add 6 GB of swap elsewhere
    route: no swap file could be added; add 6 GB of swap by hand

``make route`` then started the detailed route of h2 on its global route
database after the repair, alone, at 14 threads with jemalloc and the 18 GB
swap file, and was stopped by hand at 40% of its first iteration so that
this round could land. Its resident memory, sampled every 30 s, peaked at
39.6 GB in the first batch and 44.9 GB in the third, with no page in swap
yet; its progress lines read 25.1 GB at 10%, 9.8 GB at 20% (25,827
violations) and 37.9 GB at 40% (33,544), after 11 min. The larger batches
of m5 came later in the iteration, and the route stage's peak on this
database is therefore still to be read.

Both detailed route sessions of the flow (the route stage and the hold
stage's route of its new nets) run with jemalloc, which lets go of each
batch's memory, so that only the largest batches reach into swap.
``make route-memory`` installs the Debian package libjemalloc2 where it is
missing.

Route Stage at 7 Threads (m6)
=============================

Run m6 ran the route stage's detailed route (``flow/route_pre.tcl`` first,
the flow's own settings) on a copy of h2's global route database after its
repair, at 7 threads with jemalloc, in a work folder of its own under
``/var/cache`` (the ORFS step ``do-5_2_route`` with ``WORK_HOME`` there). It
shared the machine with runs h3 of the next round (placement, tree and
global route stages, 8 threads), on 47 GB of memory, the 18 GB swap file
of ``make route-memory`` and a second swap file of 20 GB added by hand, and
the router's out-of-memory score was set to its highest so that it, and not
h3, would be stopped if memory ran out. Its resident and swapped memory
was sampled every 20 s from ``/proc``; the samples are given in GB of
2^30 bytes, and the router's own peak as it prints it, in MB.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Iteration
     - Time
     - Violations after it
     - Router's own peak (resident, MB)
     - Sampled peak, resident and swap
   * - 0
     - 1 h 9 min
     - 116,284
     - 43,903
     - 55.9 GB (41.1 + 14.8 GB at 13:18)
   * - 1
     - 1 h 11 min
     - 27,116
     - 44,379
     - 56.7 GB (39.8 + 16.9 GB at 14:14)

Its later iterations held less memory (the router's peak stayed at its
second iteration's) and its violations fell to 627 after the fourteenth
iteration, about five hours after the router started, when it was stopped
by hand so that the round could land::

    iteration   violations   time
    2           22,632       39 min 51 s
    3            3,763       20 min 47 s
    4            2,013        7 min 29 s
    5 to 9       1,716 to 1,265, 4 to 6 min each
    10 to 12     1,151, 1,148 and 1,141, 9, 13 and 22 min
    13             627       12 min 10 s

As in m5, each batch's memory rose to 39 to 43 GB resident, where the
machine's memory ran out with h3 beside it, and the rest went to swap; it
fell to 5 to 10 GB between batches::

    12:39:25 42.3 + 0.0 GB   12:44:26  7.8 + 2.1 GB   12:58:08 40.5 + 11.5 GB
    12:59:49  4.8 + 3.6 GB   13:18:52 41.1 + 14.8 GB  13:44:37  8.6 + 2.4 GB

The route stage's router thus needs about 57 GB of memory and swap on
this database, within the 64 GB that ``make route-memory`` asks for, with
about 7 GB to spare; part of the resident share was taken by h3's stages
(5 to 7 GB). At 14 threads, h2's own route read 44.9 GB resident at 40% of
its first iteration with no swap used before it was stopped.

Not Run
=======

- Only m6 ran the route stage's database after the global route repair
  past its first iteration, at 7 threads beside other stages; no run of it
  at the stage's own 14 threads passed 40% of the first iteration.
- No probe ran past its second iteration. The later iterations of runs d2,
  b6 and f1g held less memory than their first.
- The ECO revisions' layout stages (4 threads, routing only the nets that
  an ECO touches) keep the C library's allocator; their memory was not
  measured.
- ``make route-probe`` itself was not run from end to end: the probes ran
  its steps by hand, with the global route done once for m1 to m4.
