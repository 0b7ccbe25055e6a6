======================================
Timing Rounds of the Review Round (b3)
======================================

.. sectnum::
   :suffix: .

Run
===

Run b3 took the RTL of commit bd7f964 through synthesis, floorplan,
placement, the tree and global route at 8 threads with the flow of b2. The
RTL adds two timing rounds to that of b2, rows T1 to T3, T10 and T20 to T22
of *Orlop-IECC Design Review*: the read hold count of ``cmd_issue`` loads
every cycle from sums of its register, the early command of L3 joins the
command register in the last mux level, the bank buffer row gates open on
the bank push, the tracker's tail flags are registers and its old entry
selects one-hot, and the free count of the read return takes its direction
from the accept. On bd7f964 the bench passes 15 of 15 with the figures of
b2's RTL, and the mutant and coverage checks pass (30 of 30, control 19 of
20, survivor 91).

Setup at placement is a separate timing of 3_place.odb at SS with ideal
clocks and the flow's placement estimates (3 threads). The tree figures are
the stage's own.

Results
=======

The following table compares b3 with b2, whose RTL is that of b1.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - b2 (RTL of 2f441af)
     - b3 (bd7f964)
   * - cells synthesized
     - not read
     - 157,117
   * - setup at placement, SS
     - -96.0 ps, 824 endpoints, -12.9 ns
     - -16.6 ps, 59 endpoints, -0.29 ns
   * - setup with the tree, before repair
     - not read (2,937 endpoints)
     - -278.2 ps, 4,927 endpoints
   * - setup with the tree, after repair
     - -124.2 ps, 1,258 endpoints, -26.8 ns
     - -52.9 ps, 767 endpoints, -9.4 ns
   * - hold with the tree after one pass, FF
     - -23.8 ps, 726 endpoints
     - -22.9 ps, 823 endpoints
   * - hold buffers of the tree stage
     - 9,412
     - 9,790

At placement the worst endpoints of b3 are the R output data registers of
``return_stage`` (-16.6 ps), whose path starts at ``axi_rready`` with its
input budget of 440 ps, and a few command slots of ``cmd_issue``. Every cone
that the two rounds aimed at is off the list.

With the tree the picture changes. A clock gate hangs at level five of the
tree, about 105 ps ahead of the leaf registers that start its enable path,
and its setup time is 46 ps, so every enable with less than about 110 ps
at placement fails. Before repair the worst were the write slice gates of
``axi_front``; after it, the data macro write gates of the check cache and
the tracker's alloc gates remain::

    0* | ... | -278.223 | -70901.0 | ... | 4927 | u_axi_front/g_w_slice\[1\].u_main_gate/u_ic...
    final | ... | -52.664 | -8897.2 | ... | 779 | u_check_cache/g_way\[0\].g_bank\[0\].u_data...
    cts_post: hold misses at 823 endpoints, setup at 767
    worst slack max -52.88

At placement of b3, 26 gates have enables with less than 110 ps: the
eight data macro write gates (5.3 to 22.0 ps), the two tag macro write
gates (33.9 and 36.1 ps), the eight write slice main gates of
``axi_front`` (36.9 ps), four tracker alloc gates (92.5 to 109.6 ps), two
line buffer field gates, the merge buffer's accumulator gate and the read
return's free count gate (103.0 to 108.6 ps). The fix is in the RTL: each
such gate opens on a register or a registered superset of its load, and
its registers take the exact load through a hold mux (rows G10 to G12 and
G20 to G23).

Not Run
=======

Global route ended with no overflow after 20 extra passes. Before its
timing repair it reads::

    [INFO FLW-0009] Clock clk slack -57.477
    grt_post: hold misses at 874 endpoints, setup at 832
    worst slack min -32.26
    tns max -10651.27

against -144.5 ps and -36.7 ns on b2 at the same point. The insertion
delay, skew and SLVT share of b3's tree were not read. b3 was not routed in detail.
The gate changes of rows G10 to G12 and G20 to G23 came after bd7f964 and
have not been placed.

Clock Gate Round Placed (b4)
============================

Run b4 placed the RTL of commit 4ba2760 at 8 threads with the same flow.
It adds the clock gate round of rows G10 to G12 and G20 to G23: the check
data and tag macro write gates and the line buffer field gates open on a
registered superset of their load, the write slice main gates of
``axi_front`` and the tracker's alloc gates open on registers, the read
return's free count loses its gate, and every such register takes its
exact load through a hold mux. Timed as b3:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - b3 (bd7f964)
     - b4 (4ba2760)
   * - setup at placement, SS
     - -16.6 ps, 59 endpoints, -0.29 ns
     - -68.8 ps, -142.9 ns
   * - placement repair, final line
     - -39.6 ps, 3,683 endpoints
     - -68.8 ps, 5,120 endpoints

Of the 300 worst endpoints of b4, 252 are ``wdata_q`` of the check data
macros, whose hold muxes now carry the late write decision, ten are the
data registers of the write slices, whose hold muxes carry ``wreq_ready``,
and the new ``write_open_q`` registers miss by -67.6 ps. The gates that
the tree costs b3 (-52.9 ps on 767 endpoints after repair) are cheaper
than that, so the round was taken back at commit 3600449 and the design
is at bd7f964's RTL again. b4 was not taken through the tree. The gate
enables stay open: a fix must take the late term off both the enable and
the D pins, for example by deciding the write a stage earlier.
