=====================================
Layout of the Review Round (b1)
=====================================

.. sectnum::
   :suffix: .

Run
===

Run b1 took the RTL of the review round with its timing and L1 priority
changes (commit 2f441af, whose RTL 719dba5 keeps) through synthesis,
floorplan, placement, the tree and global route at 8 threads, with the flow
of commit 485127f: the fixed outline, the scan enable tree, the tree built
for M6 and M7 (run t1) and the wire estimates of run x1. Two starts stopped
in the tree stage on one gate copy without a clock net (section 3).

Results
=======

The table below compares b1 with a1, the first merge of the round on the
flow before the tree and estimate changes. Setup at placement is a separate
timing of 3_place.odb at SS with ideal clocks. The tree figures are the
stage's own after its repair, and the clock budget is that of
``make clock-budget`` on the tree database, both with placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - a1 (4462178)
     - b1 (2f441af)
   * - logic cells placed
     - 150,086
     - 153,979
   * - setup at placement, SS
     - -156.2 ps, 256 endpoints, -11.3 ns
     - -96.0 ps, 824 endpoints, -12.9 ns
   * - setup with the tree, after repair
     - -190.5 ps, 1,675 endpoints, -48.5 ns
     - -124.2 ps, 1,258 endpoints, -26.8 ns
   * - hold with the tree after one pass, FF
     - -52.1 ps, 941 endpoints
     - -23.8 ps, 727 endpoints
   * - hold buffers of the tree stage
     - 10,257
     - 9,410
   * - insertion and skew at SS
     - 454.3 ps and 106.4 ps (t0)
     - 352.6 ps and 59.9 ps
   * - insertion and skew at FF
     - 328.8 ps and 84.6 ps (t0)
     - 242.8 ps and 40.5 ps
   * - worst SE pin slew, tree stage
     - 72.2 ps
     - 70.2 ps
   * - clock gate enable pins over 300 ps, tree stage
     - 36 of 3,597
     - 55 of 3,620
   * - logic cells with the tree, SLVT share
     - not read
     - 167,916, 16.1%
   * - global route overflow
     - 0 (24 min)
     - 0 (21 min)
   * - setup at global route after the slew repair, before timing repair
     - -213.7 ps, 1,957 endpoints, -52.1 ns
     - -145.2 ps, 1,366 endpoints, -36.4 ns
   * - hold at global route before timing repair
     - -40.4 ps, 815 endpoints
     - -29.3 ps, 806 endpoints

The worst endpoints at placement and with the tree are now the read hold
flags of ``cmd_issue`` (``reads_held``, -96.0 ps placed), which the command
order of review case D2 added, followed by the victim candidate of the check
cache (``evict_kept_q``, -56.0 ps) and the line buffer fields (-50 ps). The
corrected wire estimates read about 9 ps more pessimistic than the
platform's on the same database (run x1), so the placement figures of a1 and
b1 are not on the same scale. The clock budget of b1 is 2.6 ps over its
share of 350 ps with the corrected estimates (348.9 ps on t1 with the
platform's signal values). The floorplan and scan check and the SLVT share
check pass on the tree database.

Unclocked Gate Copy
===================

The tree builder left the gate copy
``u_read_return/g_entry\[124\].u_gate/u_icg_copy7`` with no net on its clock
pin, while its seven sibling copies sit on leaf nets of ``clock_core``. It
drives four registers, which therefore have no clock in b1. The leaf balance
of the tree stage stopped on it twice (RSZ-3014 from insert_buffer, then
ODB-0440), and the third start ran with the copy left out of the balance.
Commit 7b3e552 joins any such driver to the leaf net of the nearest clocked
one. On a copy of b1's tree database the copy joined
``clknet_leaf_32_clock_core`` 0.8 um away. Why the builder dropped this one
sink was not found.

Not Run
=======

The timing repair of the global route stage was started on b1 and stopped
at the landing of this work, so b1 has no figure after it. b1 was not routed
in detail, since setup is far from met. The tree
stage with the join of commit 7b3e552 has not been run as a whole. The
timing branch's later cones (``reads_held`` and others) are not in b1.
