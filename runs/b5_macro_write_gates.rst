===========================================
Macro Write Data Gates on Registers (b5, b6)
===========================================

.. sectnum::
   :suffix: .

Runs
====

The machine was new, so the chain was built again from committed files at 8
threads with the flow of afbc58b.

* b5a: the RTL of afbc58b (that of bd7f964 with the tracker capacity step
  of the bench), synthesis, floorplan, placement and the tree. It repeats b3
  and was stopped after the tree.
* b5: the RTL of commit cba3ba4, which adds rows G30 and G31 of *Orlop-IECC
  Design Review*: the write data registers of the check data and tag macros
  load on a registered superset of a write (``load``), so the L1 grant no
  longer reaches their clock gates. Synthesis to the tree, beside b5a.
* b6: the RTL of commit 6be56b9, which is that of b5 with ``op_slot_held``
  taken out of the tag macros' ``load`` (row G31; the proof takes states
  that reset does not reach), from synthesis through global route and its
  timing repair.

Each figure is the stage's own at SS: the flow's placement estimates up
to the tree and its global route estimates at global route, with the
propagated clock from the tree on.

Results
=======

b5a repeats b3 to the last digit at the tree (-52.664 ps in the repair's
final line, -52.88 ps, 767 and 823 endpoints after hold repair, 9,790 hold
buffers), so the machine change does not move the figures.

Placement repair, final lines::

    b5a  final | 2 | 1069 | 41 | 1 | 30 | +0.0% | -19.125 | -2518.6 | -437.5 | 71 | u_cmd_issue/reads_held\[5\]$_SDFF_PP0_/D
    b5   final | 7 | 1147 | 61 | 1 | 51 | +0.0% | -28.353 | -2820.7 | -116.5 | 17 | u_cmd_issue/reads_held\[7\]$_SDFF_PP0_/D

Tree stage::

    b5a  cts_pre: trunk of 3 stages, 3822 clock gates (753 before), 298 register leaves, 30 SRAM leaves on clock_core
    b5a      0* | ... | -278.223 | -70901.0 | ... | 4927 | u_axi_front/g_w_slice\[1\].u_main_gate/u_icg_copy2/ENA
    b5a  final | ... |  -52.664 |  -8897.2 | ... |  779 | u_check_cache/g_way\[0\].g_bank\[0\].u_data/u_write_gate/u_icg/ENA
    b5a  cts_post: hold misses at 823 endpoints, setup at 767
    b5a  worst slack min -22.85, worst slack max -52.88, tns max -9425.41

    b5   cts_pre: trunk of 3 stages, 3807 clock gates (753 before), 303 register leaves, 30 SRAM leaves on clock_core
    b5   cts_post: u_check_cache/g_wb\[0\].u_gate/u_icg_copy28 had no clock net, joined clknet_leaf_228_clock_core 0.5 um away
    b5       0* | ... | -298.566 | -76753.6 | ... | 3337 | u_axi_front/g_w_slice\[0\].u_main_gate/u_icg_copy2/ENA
    b5   final | ... |  -44.642 | -12000.0 | ... |  579 | u_axi_front/g_w_slice\[0\].u_main_gate/u_icg_copy2/ENA
    b5   cts_post: hold misses at 697 endpoints, setup at 586
    b5   worst slack min -21.28, worst slack max -44.08, tns max -5352.67

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - b5a (afbc58b)
     - b5 (cba3ba4)
   * - setup with the tree, after setup and hold repair
     - -52.88 ps, 767 endpoints, -9.43 ns
     - -44.08 ps, 586 endpoints, -5.35 ns
   * - hold with the tree after one pass
     - -22.85 ps, 823 endpoints
     - -21.28 ps, 697 endpoints
   * - hold buffers of the tree stage
     - 9,790
     - 9,970
   * - worst class
     - check data macro write gates
     - write slice main gates of the AXI front, from ``axi_wvalid``

The 586 failing endpoints of b5 fall into these classes, read from the
tree database with the flow's placement estimates and the propagated clock
(a script outside the repository, single run)::

      22 worst   -44.08  u_axi_front ICG/ENA
      30 worst   -40.81  u_cmd_issue FF/D
      30 worst   -39.79  u_line_tracker FF/D
     239 worst   -25.80  u_return_stage FF/D
     144 worst   -23.60  u_check_cache FF/D
       2 worst   -23.51  u_merge_buffer fakeram7_64x256/addr_in[3]
       1 worst   -20.11  u_read_return FF/D
      15 worst   -19.43  u_check_cache ICG/ENA
      45 worst   -17.77  u_line_tracker ICG/ENA
       6 worst   -17.75  u_write_resp FF/D
      17 worst   -15.01  u_return_stage ICG/ENA
       5 worst   -11.78  u_write_resp ICG/ENA
      12 worst    -5.91  u_read_return ICG/ENA
       (and 9 more endpoints between -9.6 and -1.9 ps)

The write slice gates start at ``axi_wvalid``, whose input budget is 440 ps.
The command issue flops start at the tracker's ``tail_live`` and pass about
25 cells through the lookup pipe (-28.5 ps on b5a for ``reads_held[5]``).
The tracker's ``complete_pick`` flops start at the lookup pipe's
``l2_line_out``, a weak scan flop with a 99 ps output slew on four loads.
The R output data flops of the return stage start at ``axi_rready``.

Clock Latency with the Tree
===========================

``make clock-budget`` on the tree of b5a, with placement estimates::

    clock_budget: corner slow, 33815 sinks (30 macro pins) below clock_core, 1 root, levels 4 to 5 from root to gate
      segment               worst   median   spread   latest
      port to trunk end     115.1    115.1      0.0    115.1
      root to gate          200.9    184.2     53.2    193.2
      gate                   43.5     31.4     25.5     43.5
      leaf                    6.6      0.7      6.6      5.5
      insertion  357.7 ps
      skew        62.9 ps
    clock_budget: corner fast ...
      insertion  244.6 ps
      skew        38.8 ps

A clock gate's own delay is 31.4 ps at the median and 43.5 ps at worst at
SS. Its clock pin is reached 184.2 ps after the root at the median, with a
spread of 53.2 ps across the leaf drivers. A gate's enable path starts at a
register whose clock arrives after the gate's own clock pin by the gate
delay of that register's driver plus the difference of the two arrivals at
root to gate, so by about 30 ps typically and by up to the gate delay and
the spread together (about 97 ps, derived from the table, not read path by
path), on top of the gate's 40 to 46 ps of setup. Insertion delay at SS
(357.7 ps) is over the 350 ps target by 7.7 ps with placement estimates.

Committed RTL (b6)
==================

b6 built the RTL of 6be56b9 from synthesis at 8 threads. Its placement and
tree differ from b5's by the tag macros' ``load`` term and by the placer's
response to it::

    b6   final | 5 | 1026 | 57 | 0 | 29 | +0.0% | -43.811 | -3995.8 | -231.2 | 25 | u_cmd_issue/reads_held\[7\]$_SDFF_PP0_/D   (placement repair)
    b6   cts_pre: trunk of 3 stages, 3841 clock gates (753 before), 305 register leaves, 30 SRAM leaves on clock_core
    b6   cts_post: 0 delay buffers ahead of early leaf drivers, latest 375.9 ps
    b6       0* | ... | -215.657 | -43748.4 | ... | 3967 | u_axi_front/g_w_slice\[0\].u_main_gate/u_icg_copy4/ENA
    b6   final | ... |  -47.238 |  -6565.5 | ... |  411 | u_cmd_issue/reads_held\[7\]$_SDFF_PP0_/D
    b6   final | 0 | 9999 | 0 | +1.6% | -26.348 | -5608.677 | u_axi_front/aw_skid_q[21]$_DFF_P_/D   (hold repair)
    b6   cts_post: hold misses at 729 endpoints, setup at 408
    b6   worst slack min -26.36, worst slack max -47.69, tns max -3276.30

Global route ended with no overflow after 13 extra passes (21 min) and its
timing repair ran whole::

    b6   [INFO FLW-0009] Clock clk slack -53.235
    b6   grt_post: hold misses at 744 endpoints, setup at 838
    b6   worst slack min -32.56, worst slack max -53.23, tns max -10344.27
    b6       0* | ... | -53.235 | -10371.5 | -10344.3 | 838 | u_cmd_issue/reads_held\[7\]$_SDFF_PP0_/D   (timing repair)
    b6   final | 0 | 1023 | 40 | 0 | 11 | +0.0% | -46.397 | -6027.8 | -749.2 | 122 | u_cmd_issue/reads_held\[7\]$_SDFF_PP0_/D
    b6   grt_repair: hold misses at 0 endpoints, setup at 123
    b6   worst slack min 1.37, worst slack max -46.93, tns max -756.16

The chain from synthesis through the global route repair took 2 h 4 min at
8 threads. The 123 endpoints that still fail after the repair, read from
its database with the global route estimates (same script as above)::

      14 worst   -46.93  u_cmd_issue FF/D
      14 worst   -16.19  u_return_stage FF/D
      22 worst   -12.41  u_lookup_pipe FF/D
      21 worst   -12.04  u_check_cache FF/D
       8 worst   -11.52  u_merge_buffer fakeram7_64x256/wd_in[*]
      13 worst   -11.29  u_line_tracker FF/D
       9 worst   -10.12  u_check_cache ICG/ENA
       6 worst    -7.83  u_write_resp ICG/ENA
       3 worst    -6.76  u_axi_front FF/D
      12 worst    -5.86  u_line_tracker ICG/ENA
       1 worst    -2.18  u_write_resp FF/D

Only the read hold count of the command issue unit is beyond -16.2 ps:
``reads_held[1]`` to ``[7]`` from the tracker's ``equal_q[31]`` through the
lookup pipe, -46.9 to -16.0 ps. The rest are the R output data flops behind
``axi_rready`` (-16.2 ps), tracker and lookup flops from ``trk_line``
(-12.4 ps), the check cache's ``l3_hit`` (-12.0 ps), merge buffer write
data pins from ``old_valid`` (-11.5 ps), and gate enables of at most
-10.1 ps, among them the data macro write gate of way 0, bank 0 from
``res_late_q``, the install part of its new ``load``.

The worst path after the repair, timed alone on a copy of the database
with the global route estimates (``report_checks -format
full_clock_expanded``, clock network lines left out)::

    Startpoint: u_line_tracker/equal_q[31]$_DFF_P_
    Endpoint: u_cmd_issue/reads_held[7]$_SDFF_PP0_
                    31.5    1.1  388.8 ^ u_line_tracker/equal_q[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.5   44.3   76.8  465.6 ^ u_line_tracker/equal_q[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    2.5   33.6   49.6  599.5 v u_line_tracker/_32435_/Y (OR5x1_ASAP7_75t_SL)
         3   12.7   56.9   46.8  747.3 v u_lookup_pipe/_07834_/Y (AO21x2_ASAP7_75t_SL)
         4   15.1   66.6   41.8  965.4 v u_lookup_pipe/_07850_/Y (OA21x2_ASAP7_75t_SL)
         2    2.5   30.8   43.8 1073.4 v u_cmd_issue/_29854_/Y (OR4x1_ASAP7_75t_SL)
                    42.1    0.1 1236.9 ^ u_cmd_issue/reads_held[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                    33.7    2.3 1223.2 ^ u_cmd_issue/reads_held[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                          -46.9   slack (VIOLATED)

The path passes 25 cells from the tracker through the lookup pipe to the
command issue unit, and its launch flop is clocked 58.2 ps after its
capture flop (388.8 ps against 330.6 ps from the clock edge, after the
clock port's 3.6 ps). The same path with the two flops clocked alike would
pass by about 11 ps.

``make clock-budget`` on the tree of b6 (placement estimates)::

    clock_budget: corner slow, 33815 sinks (30 macro pins) below clock_core, 1 root, levels 5 to 5 from root to gate
      port to trunk end     115.3    115.3      0.0    115.3
      root to gate          200.2    182.5     37.8    189.2
      gate                   44.9     31.2     27.8     44.9
      leaf                    6.3      0.7      6.3      4.2
      insertion  353.9 ps
      skew        52.6 ps
    clock_budget: corner fast ...
      insertion  245.3 ps
      skew        39.1 ps

With the tree, b6 fails setup at 408 endpoints for -3.28 ns, against 767
and -9.43 ns on b5a, and its worst endpoint is a command issue register,
not a clock gate. No gate copy was left without a clock net in b6.

Detailed Route of b6
====================

Detailed routing of b6 (``make route``, 14 threads, alone, with 48 GB of
swap) started from the global route database after its repair. Pin access
took about 30 minutes. The router printed::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 81548.
    [INFO DRT-0267] cpu time = 05:35:05, elapsed time = 00:28:41, memory = 43142.76 (MB), peak = 47734.66 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 15692.
    [INFO DRT-0267] cpu time = 06:41:39, elapsed time = 00:39:22, memory = 37870.53 (MB), peak = 47734.66 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.

The machine held 46 to 47 GB resident with 14 GB in swap. The counts follow
those of d3 (80,489 and 16,226 after the first two iterations, 0 after
eight). It went on::

    [INFO DRT-0195] Start 2nd optimization iteration.     Number of violations = 12241.
    [INFO DRT-0195] Start 3rd optimization iteration.     Number of violations = 392.
    [INFO DRT-0195] Start 4th optimization iteration.     Number of violations = 25.
    [INFO DRT-0195] Start 5th guides tiles iteration.     Number of violations = 2.
    [INFO DRT-0195] Start 6th guides tiles iteration.     Number of violations = 2.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:42:19, elapsed time = 01:43:16, memory = 39999.45 (MB), peak = 47734.66 (MB)
    Total wire length = 2362745 um.
    Elapsed time: 1:53:08[h:]min:sec. CPU time: user 68395.28 sys 5218.25 (1084%). Peak memory: 48880288KB.
    [INFO DPL-0001] Placed 267154 filler instances.

The current RTL routes with no router violation after eight iterations, in
1 h 54 min with the fill stage, at a peak of 48.9 GB. Its wire length is
2,362,745 um routed against 2,741,025 um at global route.

ECO, Hold and Final Stages of b6
================================

The routed database of b6 went through ``make eco hold final`` at 8 threads
with the flow of 74d8c5f. The ECO stage renamed 1,671 nets, extracted the
routed wires (183,531 nets) and swapped cells to a faster Vt on the worst
paths, timed at SS on the extracted wires::

    worst slack max -48.68
    tns max -4656.43
    eco before: setup misses at 406 endpoints, hold at 19
    eco: 28225 of 180229 cells are SLVT, limit 43254
    eco: round 1, 407 endpoints under the margin, 1000 cells swapped
    eco: round 2, 25 endpoints under the margin, 59 cells swapped
    ...
    eco: round 8, 9 endpoints under the margin, 0 cells swapped
    eco: 1095 cells swapped to another Vt
    worst slack max -26.76
    tns max -109.77
    eco after: setup misses at 9 endpoints, hold at 19

The hold stage timed each corner in a session of its own before and after
its repair, which added 53 delay cells and routed 106 nets again::

    hold_check: 5_5_eco.odb slow setup -26.76 ps on 12 endpoints, hold 28.56 ps on 0 endpoints
    hold_check: 5_5_eco.odb typical setup 90.53 ps on 0 endpoints, hold 9.11 ps on 0 endpoints
    hold_check: 5_5_eco.odb fast setup 128.25 ps on 0 endpoints, hold -6.33 ps on 16 endpoints
    hold_route: 53 cells added, 0 resized, 106 nets to route again
    hold_check: 5_route.odb slow setup -26.77 ps on 14 endpoints, hold 30.54 ps on 0 endpoints
    hold_check: 5_route.odb typical setup 90.53 ps on 0 endpoints, hold 16.20 ps on 0 endpoints
    hold_check: 5_route.odb fast setup 128.54 ps on 0 endpoints, hold 5.03 ps on 0 endpoints

Its detailed route ran beside the global route of b7, with up to 39 GB in
swap, and ended with no router violation and 2,362,797 um of wire after
1 h 52 min (``cpu time = 08:26:25, elapsed time = 01:52:10``, peak
46.8 GB). The final stage then wrote the GDS
(6_final.gds) and the SPEF of the final database. With the extracted wires
before the swaps, setup read 1.8 ps worse at the worst than the global
route repair of b6 (-46.9 ps) and failed at 406 endpoints against 123
(-4.66 ns against -0.76 ns). The endpoints left after the swaps are the
read count of the command issue unit (row G32).

The routed layout of b6's final database (``make pictures``, all layers):

.. image:: b6_layout.png
   :width: 420

Kept Count Sums (b7)
====================

Run b7 took the RTL of b3a5664 (row G32: both sums of the read count kept
as wires) from synthesis to global route with its repair, at 8 threads with
the flow of 74d8c5f, beside the hold stage of b6. In the synthesized
netlist each count bit is an OR2 and an OA211 behind its two sums.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS, estimates
     - b6 (6be56b9)
     - b7 (b3a5664)
   * - tree, after repair: setup, failing endpoints, TNS
     - -47.69 ps, 408, -3.28 ns
     - -35.63 ps, 404, -3.36 ns
   * - tree, after repair: hold
     - -26.36 ps, 729
     - -23.23 ps, 740
   * - global route, before repair: setup, TNS
     - -53.2 ps, -10.3 ns
     - -49.00 ps, -7.82 ns
   * - global route, after repair: setup, failing endpoints, TNS
     - -46.93 ps, 123, -0.76 ns
     - -14.17 ps, 81, -0.30 ns
   * - global route, after repair: hold
     - +1.37 ps, 0
     - -5.95 ps, 2
   * - overflow
     - 0 after 13 extra passes
     - 0 after 20 extra passes
   * - wire at global route
     - 2,741,025 um
     - 2,754,622 um

The global route repair of b7 inserted 4,883 hold buffers, and 182,037
cells stood after it. Its worst paths were not read, and b7 was not routed
in detail.

Tighter Leaf Balance Tried (b5s)
================================

The spread of 53 ps at the gate clock pins suggested delaying the early
leaf drivers, so that a gate's clock pin comes nearer its launching
registers. Run b5s took b5's placement through the tree stage again with
``CTS_SKEW_WINDOW`` at 30 ps instead of 70 ps: ``cts_post.tcl`` puts a
delay buffer ahead of every leaf driver clocked more than the window before
the latest one. The ORFS tree step was run by hand on a copy of b5's
placement with the flow of cba3ba4 and that one setting changed, at 8
threads::

    b5s  cts_post: 2081 delay buffers ahead of early leaf drivers, latest 378.5 ps
    b5s      0* | ... | -299.380 | -75958.0 | ... | 3163 | u_axi_front/g_w_slice\[0\].u_main_gate/u_icg/ENA
    b5s  final | ... |  -51.443 | -11363.9 | ... |  797 | u_cmd_issue/reads_held\[7\]$_SDFF_PP0_/D
    b5s  cts_post: hold misses at 923 endpoints, setup at 799
    b5s  worst slack min -19.20, worst slack max -51.44, tns max -8200.53

Against b5 (-44.08 ps on 586 endpoints, -5.35 ns), setup is worse, since
the delayed drivers also delay the capture of paths that start behind
other drivers and the registers they clock now launch later. Hold improves
by 2 ps at the worst and fails at more endpoints. The setting stays at
70 ps.

Not Run
=======

b5, b5a and b5s were not taken past the tree, and b7 not past global
route. ``make wire-gap`` did not run on b6. The insertion delay of the
trees of b5, b5s and b7 was not read.
