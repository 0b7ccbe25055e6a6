============================================
Layout of the Review Round Before Its Timing
============================================

.. sectnum::
   :suffix: .

Run
===

Run a1 took the RTL of the review round as first merged (commit 4462178:
review cases D1, D3, D4 and D5, LR2, the cold stream and the bank buffer row
pick) through synthesis, floorplan, placement, the tree and global route, at
8 threads, with the flow of commit 16f905e (the scan enable tree of a5e6d64
included). The outline is the fixed one of commit ad289ea. Synthesis gave
145,907 cells and 37,859 um2, and the floorplan started at 45.4%
utilization.

Findings
========

The round cost about 150 ps of setup at placement. Every one of the worst
paths starts at the fill slot valid bits of the check cache and runs through
the population count of the free slots (``slot_free_count``), the room check
of L1 in ``lookup_pipe`` and back into the reservation registers, about 30
levels of logic. The next cone starts at the victim's tag register and ends
in the LA registers and the line tracker.

::

   u_check_cache/res_late_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  839.70  995.86 -156.17 (VIOLATED)
   u_check_cache/l1_busy$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  832.17  987.14 -154.97 (VIOLATED)
   u_check_cache/res_walk_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  839.74  992.79 -153.05 (VIOLATED)
   u_check_cache/evict_tag_q[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.11  958.71 -125.60 (VIOLATED)

The scan enable tree of flow/se_tree.tcl ran in the tree stage. It removed
756 buffers, put 37,227 sinks on 1,026 leaf buffers with 269 buffers above
them, and legalization moved no cell more than 16.6 um. With placement
estimates the worst SE pin slew is 72.2 ps, and no SE pin is over 200 ps. On
the tree of e3 the worst was 318.6 ps, and 431.9 ps with the extracted wires.
The clock gate enables are not yet covered: 36 of the 3,597 ENA pins read
over 300 ps with placement estimates, the worst 316.8 ps on a clone of a
fill slot gate.

Global route found no overflow after its extra passes (24 min).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p10, c7, r6b (7bd6e6b)
     - a1 (4462178)
   * - setup at placement, SS
     - -7.1 ps
     - -156.2 ps, 256 endpoints, -11.3 ns
   * - setup with the tree, after repair
     - -80.7 ps
     - -190.5 ps, 1,675 endpoints, -48.5 ns
   * - hold with the tree after one pass, FF
     - -27.9 ps, 870 endpoints
     - -52.1 ps, 941 endpoints (10,257 hold buffers)
   * - setup at global route, after repair
     - -38.6 ps, 507 endpoints
     - -201.4 ps, 1,146 endpoints, -21.6 ns
   * - hold at global route, after repair
     - -7.7 ps, 4 endpoints
     - -3.9 ps, 10 endpoints
   * - worst SE pin slew, tree stage
     - 318.6 ps
     - 72.2 ps
   * - logic cells
     - 158,580 with the tree (c7)
     - 170,584 at global route
   * - SLVT share
     - 15.1% placed (p9)
     - 17.1% at global route

The placement figure of a1 is a separate timing of its 3_place.odb at SS with
ideal clocks and placement estimates. The placement stage's own repair ended
at -197.8 ps before detailed placement. The floorplan and scan check passes on
the placed database (16 chains of 2,101 and 2,102 flops) and so does the
cell share check.

Not Run
=======

a1 was not routed in detail, because setup at global route is far from met.
No extracted figure of the scan enable tree exists yet. The RTL timing of the
round is fixed on later commits, which a new run must place.
