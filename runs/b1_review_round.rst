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

Repeat on a New Machine (b2)
============================

Run b2 took the same RTL (2f441af) through the same stages at 8 threads
with the flow of commit 47a7482, on a machine that had none of b1's
databases. Its tree stage gave b1's figures to the last digit: -124.18 ps
on 1,258 endpoints (-26.8 ns) after repair, hold -23.78 ps on 726
endpoints, 9,412 hold buffers. The tree stage with the join of commit
7b3e552 ran as a whole for the first time, and joined the same gate copy::

    cts_post: u_read_return/g_entry\[124\].u_gate/u_icg_copy7 had no clock net, joined clknet_leaf_32_clock_core 0.8 um away

Global route ended with no overflow after 18 extra passes (58 min), and
its timing repair, which b1 did not finish, ran to its end in 14 minutes::

    [INFO RSZ-0094] Found 1357 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 4258 hold buffers.
    grt_repair: hold misses at 23 endpoints, setup at 727
    worst slack min -15.18
    worst slack max -145.94
    tns max -14154.65

The following table gives the global route figures of b2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - before timing repair
     - after timing repair
   * - setup at SS
     - -144.5 ps, 1,357 endpoints, -36.7 ns
     - -145.9 ps, 727 endpoints, -14.2 ns
   * - hold at FF
     - -29.8 ps
     - -15.2 ps, 23 endpoints
   * - cells
     - not read
     - 173,353

The repair halved the failing endpoints and the total, but not the worst,
which stays on ``reads_held`` of ``cmd_issue``, a cone of the RTL. A timing
of b2's tree database at SS with propagated clocks shows the next class:
the data macro write gates of the check cache (``u_data/u_write_gate``)
are clocked at level five of the tree, 243 ps after the clock port, while
the register that starts their enable path is clocked at 347.7 ps at a
leaf. The gate loses that 105 ps and its 46.2 ps setup time, and misses by
-68.9 ps at the worst of its eight copies::

    ^ clkbuf_leaf_228_clock_core/Y (BUFx12f_ASAP7_75t_SL)      311.8
    ^ u_lookup_pipe/l2_line_out[28]$_SDFF_PP0_/CLK              347.7
    v u_check_cache/g_way[1].g_bank[1].u_data/_277_/Y (AND2x2)  1129.9
    ^ u_check_cache/g_way[1].g_bank[1].u_data/u_write_gate/u_icg_copy4/CLK  1132.3
      library setup time                                         -46.2
      slack (VIOLATED)                                           -68.9

Such an enable needs a register of its own beside the gate, which the next
RTL round gives. b2 was not routed.
