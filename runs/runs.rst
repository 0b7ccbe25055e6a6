====================
Orlop-IECC Run Table
====================

.. sectnum::
   :suffix: .

Runs
====

Each row is one run of the flow on the full design at 889 ps. Slack is at the
slow corner (SS, 0.63 V, 100 C, 5% OCV) with the parasitics of the stage
reached, and hold is taken with ideal clocks before the clock tree. A figure
that the stage does not give is marked none.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 10 10 8 10 8 10 10

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - s1
     - working tree of 16:45, before the first RTL commit
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 218,935
     - 44,425
   * - p1
     - f1233bd with later core edits (working tree of 18:24)
     - global route (trial)
     - -1,633
     - -6,661
     - -9.5
     - 729
     - none
     - 194,827
     - 41,296
   * - p2
     - a744ff3 with later core edits (working tree of 20:02)
     - placement
     - -1,520
     - -5,033
     - -5.7
     - none
     - none
     - 148,169
     - 40,081
   * - p3
     - c13eef1 (the CI run of that commit)
     - placement
     - -1,619
     - -5,240
     - -3.0
     - none
     - none
     - 147,363
     - 39,786
   * - p4
     - eda4247
     - placement
     - -783
     - -1,491
     - -5.6
     - none
     - none
     - 140,923
     - 39,506
   * - g1
     - eda4247, row floorplan
     - global route (trial)
     - -452
     - -780
     - none
     - 0
     - none
     - 140,108
     - none
   * - p5
     - f4156c0 (first round of timing fixes, row floorplan)
     - placement
     - -264
     - -137
     - -4.3
     - none
     - none
     - 137,457
     - 39,152
   * - p6
     - 54c29a7 (second round of timing fixes)
     - placement
     - -154
     - -59
     - -0.3
     - none
     - none
     - 138,813
     - 39,299
   * - c1
     - eda4247, row floorplan
     - clock tree
     - none
     - none
     - -59.7 (FF)
     - none
     - none
     - 154,416
     - none
   * - c2
     - 54c29a7, row floorplan
     - clock tree
     - -313
     - -235
     - -73.8
     - none
     - none
     - 142,676
     - 40,456
   * - i1
     - 54c29a7, denser grid
     - global route (trial)
     - -214
     - -85
     - 0.35
     - 0
     - none
     - 138,739
     - 39,290
   * - c3
     - 54c29a7, placement of i1, branch run-r1
     - clock tree
     - -63.2
     - -44.5
     - -41.0 (FF)
     - none
     - none
     - 149,786
     - none
   * - r1
     - 54c29a7, tree of c3, branch run-r1
     - global route (repair stopped)
     - -266.8
     - -166.0
     - none
     - 0
     - none
     - none
     - none
   * - p7
     - 87a67e8 (third round, edge units), placement repair
     - placement
     - -12.6
     - -0.14
     - -1.1
     - none
     - none
     - 137,506
     - 39,230
   * - c4
     - 87a67e8, placement of p7
     - clock tree
     - -46.8
     - -3.6
     - -25.4 (FF)
     - none
     - none
     - 148,635
     - none
   * - p8
     - 2bce1e9 (RTL 87a67e8)
     - placement
     - -12.6
     - -0.14
     - -1.1
     - none
     - none
     - 137,506
     - 39,230
   * - c5
     - 2bce1e9, placement of p8
     - clock tree
     - -44.3
     - -3.6
     - -25.4 (FF)
     - none
     - none
     - 148,635
     - not read
   * - r2
     - 2bce1e9, tree of c5
     - global route (stopped in repair)
     - -196.0 before repair
     - -39.3
     - not read
     - 0
     - none
     - not read
     - not read
   * - r2b
     - 2bce1e9 with 6308845, tree of c5
     - global route
     - -17.9
     - -0.59
     - -10.5 (FF), 4 endpoints
     - 0
     - none
     - not read
     - not read
   * - d1
     - 2bce1e9 with 6308845, global route of r2b
     - detailed route (stopped, out of memory)
     - none
     - none
     - none
     - 0
     - 17,455 at 40% of the first iteration
     - not read
     - not read
   * - p9
     - 08098b3 (macro access stage)
     - placement
     - +2.7
     - 0
     - -5.5
     - none
     - none
     - 144,380
     - not read
   * - c6
     - 08098b3, placement of p9
     - clock tree
     - -35.5
     - -3.6
     - -36.8 (FF)
     - none
     - none
     - not read
     - not read
   * - r3
     - f9400cf (RTL of 08098b3), tree of c6
     - global route
     - -17.8
     - -1.33
     - +6.6 (FF)
     - 0
     - none
     - 161,438 in the legalizer
     - not read
   * - d2
     - ecb2764, global route of r3
     - detailed route
     - none
     - none
     - none
     - 0
     - 1 (a short on M6) after 30 iterations; 80,568 / 16,606 / 13,386 / 420 after iterations 1 to 4
     - not read
     - not read
   * - p10
     - 7bd6e6b (macro access stage review fixes LR1 to LR5)
     - placement
     - -7.1 (estimates, read by the Vt swap test)
     - not read
     - not judged
     - none
     - none
     - 144,539 logic
     - not read
   * - c7
     - 7bd6e6b, placement of p10
     - clock tree
     - -80.7 on 760 endpoints
     - -16.4
     - -27.9 on 870 endpoints
     - none
     - none
     - 158,580
     - not read
   * - r4
     - 7bd6e6b, tree of c7
     - global route and repair
     - -66.7 on 924 endpoints before repair, -37.5 on 507 after
     - -14.3 before, -4.33 after
     - -32.9 before, -7.66 on 4 endpoints after
     - 0
     - none
     - not read
     - not read
   * - r5
     - 7bd6e6b with the flow of 75b6839 (scan output buffers), placement and tree of p10 and c7 built again
     - global route and repair
     - -66.7 on 924 endpoints before repair, -37.5 on 507 after (225 of them clock gate enables)
     - -14.3 before, -4.33 after
     - -32.9 before, -7.66 on 4 endpoints after
     - 0
     - none
     - not read
     - not read
   * - r5b
     - as r5, with layer adjustments of 0.50 on M2 and 0.35 on M3
     - global route
     - none
     - none
     - none
     - 175 after 30 extra passes (172 on M6)
     - none
     - none
     - none
   * - d3
     - 75b6839, global route of r5
     - detailed route and fill
     - none
     - none
     - none
     - 0
     - 0 after 8 iterations; 80,489 / 16,226 / 13,669 / 591 after iterations 1 to 4
     - not read
     - not read
   * - e2
     - 75b6839, routed database of d3
     - ECO (Vt swaps on the extracted wires)
     - -94.9 on 1,347 endpoints before, -83.0 on 197 after
     - -27.1 before, -3.91 after
     - -12.8 on 5 endpoints
     - none
     - not read
     - 163,116
     - not read
   * - e3
     - 680d5cd, routed database of d3
     - ECO, final stage and sign-off run
     - -83.0 on 206 endpoints (sign-off, SS)
     - -3.99
     - -10.7 on 5 endpoints (sign-off, FF)
     - none
     - 78,299 router rules; 44,188 V1.M2.EN.2 and 5,623 other deck markers on 174 of 868 windows
     - 163,116
     - 79,473 with fill (flow report)
   * - r6
     - 680d5cd with a slew margin of 30% and clock gate enable buffers, tree of c7
     - global route and repair
     - -98.9 on 1,086 endpoints before repair, -71.3 on 862 after
     - -24.4 before, -13.9 after
     - -32.9 before, -2.24 on 3 endpoints after
     - 0
     - none
     - not read
     - not read
   * - r6b
     - 680d5cd with a slew margin of 30%, tree of c7
     - global route and repair
     - -66.9 on 932 endpoints before repair, -38.6 on 524 after
     - -15.0 before, -4.90 after
     - -33.0 before, -2.20 on 3 endpoints after
     - 0
     - none
     - not read
     - not read
   * - e4
     - 1540523, routed database of d3
     - ECO carried over to the router's wires, final stage
     - as e3
     - as e3
     - as e3
     - none
     - 0 router rules; no judged deck class on 174 of 868 windows (9,146 M4.S.5 and 1,938 M5.S.5, not judged)
     - 163,116
     - not read
   * - a1
     - 4462178, review round before its timing fixes
     - placement, tree, global route
     - -201
     - -21.6
     - -3.9
     - 0
     - none
     - 170,584
     - not read
   * - x1d
     - a1b2216, global route database after the electrical repair
     - global route estimates only, platform values and corrected values
     - -213.7 on 1,957 endpoints, -222.8 on 2,362 corrected
     - -52.1, -70.1 corrected
     - not read
     - 0
     - none
     - not read
     - not read
   * - t0
     - 28f7308 (placement), flow of 4462178
     - clock tree
     - -190.5 on 1,675 endpoints
     - -48.5
     - -52.1 on 941 endpoints
     - none
     - none
     - 164,942
     - not read
   * - t1
     - 28f7308 (placement of t0), tree built for M6 and M7
     - clock tree
     - -177.0 on 1,229 endpoints
     - -31.6
     - -34.9 on 549 endpoints
     - none
     - none
     - 163,853
     - not read
   * - k1
     - bb424be with the ECO 1 patch, on a copy of the tree stage database of the same RTL
     - ECO 1 patch, legalization and repair (no routing)
     - -190.5 in the design, -16.4 through the ECO's cells
     - not read
     - -52.1 in the design, +33.5 through the ECO's cells
     - none
     - none
     - 164,989
     - not read
   * - k2
     - bb424be with the ECO 1 and ECO 2 patches, on the database of k1
     - ECO 2 patch, legalization and repair (no routing)
     - -190.5 in the design, -4.4 through the ECO's cells
     - not read
     - -52.1 in the design, +33.4 through the ECO's cells
     - none
     - none
     - 165,001
     - not read
   * - k3
     - bb424be with the ECO 1 patch of 5666f43 (B index off the hit), on the start of k1
     - ECO 1 patch, legalization and repair (no routing)
     - -194.2 in the design (as the start), -3.2 at t_action[0]
     - not read
     - -35.7 in the design, +50.2 through the ECO's cells
     - none
     - none
     - 164,993
     - not read
   * - k4
     - bb424be with the ECO 1 and ECO 2 patches of 5666f43, on the database of k3
     - ECO 2 patch, legalization and repair (no routing)
     - -194.2 in the design, +6.2 through the ECO's cells
     - not read
     - -35.7 in the design, +44.4 through the ECO's cells
     - none
     - none
     - 165,005
     - not read
   * - b1
     - 2f441af, review round with its timing and L1 priority changes
     - global route, before its timing repair (tree: -124, -26.8, -23.8)
     - -145
     - -36.4
     - -29.3
     - 0
     - none
     - 167,916
     - not read
   * - b2
     - 47a7482's flow on the RTL of 2f441af (b1 repeated on a new machine)
     - global route after its timing repair (tree: -124, -26.8, -23.8)
     - -146
     - -14.2
     - -15.2
     - 0
     - none
     - 173,353
     - not read
   * - b3
     - bd7f964, two timing rounds on the review round (rows T1 to T22)
     - global route, before its timing repair (placement: -16.6, -0.29; tree: -53, -9.4, -22.9)
     - -57
     - -10.7
     - -32.3
     - 0
     - none
     - 157,117 synthesized
     - not read
   * - b4
     - 4ba2760, clock gate round on bd7f964 (rows G10 to G23), taken back
     - placement, SS, ideal clocks
     - -69
     - -142.9
     - none
     - none
     - none
     - not read
     - not read
   * - b5a
     - afbc58b (b3 repeated on a new machine)
     - tree, after setup and hold repair (placement repair: -19.1 on 71 endpoints)
     - -53
     - -9.4
     - -22.9
     - none
     - none
     - not read
     - not read
   * - b5
     - cba3ba4, macro write data gates on registers (rows G30, G31)
     - tree, after setup and hold repair (placement repair: -28.4 on 17 endpoints)
     - -44
     - -5.4
     - -21.3
     - none
     - none
     - not read
     - not read
   * - b6
     - 6be56b9, as b5 with the tag macros' load of row G31 as committed
     - global route after its timing repair (placement repair: -43.8 on 25 endpoints; tree: -47.7, -3.28, -26.4; before repair: -53.2, -10.3, -32.6)
     - -47
     - -0.76
     - +1.4
     - 0
     - none
     - not read
     - not read
   * - b6 (route)
     - 6be56b9, global route database of b6
     - detailed route and fill
     - none
     - none
     - none
     - 0
     - 0 after 8 iterations; 81,548 / 15,692 / 12,241 / 392 / 25 after iterations 1 to 5
     - not read
     - not read
   * - b6 (final)
     - 6be56b9 with the flow of 74d8c5f, routed database of b6
     - ECO Vt swaps (1,095 cells), hold repair (53 cells, 106 nets routed again), final stage; SS on the extracted wires (before the swaps: -48.7 on 406 endpoints, -4.66 ns); clock tree at SS 386.2 ps, skew 70.8 ps
     - -26.8
     - -0.11 (after the swaps)
     - +5.0 (FF)
     - none
     - 0 (hold stage's route)
     - 180,229 logic cells at the ECO stage
     - not read
   * - b7
     - b3a5664, read count sums kept (row G32), flow of 74d8c5f
     - global route after its timing repair (tree: -35.6, -3.36, -23.2; before repair: -49.0, -7.82)
     - -14
     - -0.30
     - -6.0
     - 0 after 20 extra passes
     - none
     - 182,037 cells after the repair
     - not read
   * - f1
     - 1bdcb2a, port defect round (rows Y1 to Y3, P1, P2, LR7)
     - placement repair (stopped in the tree's repair at -231.2)
     - -188.5
     - not read
     - none
     - none
     - none
     - not read
     - not read
   * - f1b
     - e97326c, f1 without the same-line skip of the bank read
     - tree, setup repair stopped at its 200th iteration (placement repair: -129.7 on 3,921 endpoints)
     - -151.9
     - not read
     - not read
     - none
     - none
     - not read
     - not read
   * - f1c
     - 1bc064c, f1b with registered buffer row matches (row T30)
     - placement repair (tree: -75.2 on 8,182 endpoints when its repair was stopped)
     - -67.7
     - not read
     - none
     - none
     - none
     - 181,434 logic cells placed
     - not read
   * - f1d
     - 1bc064c, placed again at a target density of 0.55 (f13f89f)
     - tree, after setup and hold repair (placement repair: -33.9 on 714 endpoints)
     - -82
     - -67.1
     - -23.1
     - none
     - none
     - not read
     - not read
   * - f1d (grt)
     - 1bc064c, tree of f1d, flow of f13f89f
     - global route, stopped with GRT-0116 after 30 extra passes
     - none
     - none
     - none
     - 1,118 (1,004 on M6 and M7)
     - none
     - not read
     - not read
   * - f1e
     - 1bc064c, tree of f1d, flow of 113be0c (no capacity reduction on M6 and M7)
     - global route after its timing repair (before repair: -77.8 on 4,325 endpoints, -20.9 ns, hold -54.6 on 823)
     - -30.2 on 2,037 endpoints
     - -19.3
     - -7.4 on 4 endpoints
     - 0 after 10 extra passes
     - none
     - 198,437 logic cells
     - not read
   * - f1e (route)
     - 1bc064c, global route database of f1e, flow of 113be0c
     - detailed route, stopped after 12 iterations and 3 h 40 min
     - none
     - none
     - none
     - 0
     - 1,367 after iteration 11 (119,124 / 28,436 / 24,389 / 4,035 after iterations 0 to 3); 1,078 of 1,500 on M6 after iteration 10
     - not read
     - not read
   * - f1f
     - 1bc064c, repaired netlist of f1e, working copy of the flow with M6 at 0.15 before detailed routing
     - global route again, stopped with GRT-0116 after 30 extra passes (46 min)
     - none
     - none
     - none
     - 509 after layer assignment (163 on M6, 346 on M7), 2 after the last extra pass
     - none
     - not read
     - not read
   * - f1g
     - 1bc064c, global route database of f1e, macro grids' M6 straps thinned in the route stage (4f7f2d0)
     - detailed route, 30 iterations in 2 h 50 min; extracted wires before the ECO stage's swaps
     - -162.9 on 5,353 endpoints
     - -146.4 at SS alone
     - 76 endpoints miss
     - 0
     - 12 Rect Only on the trunk nets (117,058 / 26,791 / 22,682 / 2,216 after iterations 0 to 3)
     - 198,437 logic cells
     - not read
   * - h1
     - 6a681a9, flow of f1g
     - placement, after placement repair
     - -101.2 on 3,652 endpoints
     - -82.8
     - none
     - none
     - none
     - 181,183 logic cells
     - not read
   * - h1 (tree)
     - 6a681a9, flow of f1g
     - tree, after setup and hold repair
     - -71.5 on 5,414 endpoints
     - -129.8
     - -24.4 on 296 endpoints
     - none
     - none
     - not read
     - not read
   * - h1 (grt)
     - 6a681a9, tree of h1, flow of f1g
     - global route after its timing repair (before repair: -101.3 on 6,064 endpoints); detailed route not started
     - -82.5 on 4,684 endpoints
     - -94.4
     - +3.7
     - 0
     - none
     - not read
     - not read
   * - h2 (tree)
     - 6a681a9, flow of 9534a2c, built again from committed files
     - tree, after setup and hold repair (synthesis, placement and tree as h1)
     - -71.5 on 5,414 endpoints
     - -129.8
     - -24.4 on 296 endpoints
     - none
     - none
     - not read
     - not read
   * - h2 (grt)
     - 6a681a9, tree of h2, flow of 9534a2c
     - global route after its timing repair, as h1 (before repair: -101.3 on 6,064 endpoints, -173.6 ns, hold -26.6 on 472)
     - -82.5 on 4,684 endpoints
     - -94.4
     - +3.7
     - 0
     - none
     - not read
     - not read
   * - h2 (route)
     - 6a681a9, global route of h2, flow of 2d63768
     - detailed route (``make route``, 14 threads, jemalloc), stopped by hand at 40% of its first iteration
     - none
     - none
     - none
     - 0
     - 33,544 at 40% of the first iteration; peak 44.9 GB resident, none in swap
     - not read
     - not read
   * - m1, m2
     - 6a681a9, a global route of h2's placed database without tree or repair
     - detailed route, first iteration (7 threads; jemalloc, C library)
     - none
     - none
     - none
     - not read
     - 84,188 after the first iteration; peak 27.5 GB and 29.4 GB
     - not read
     - not read
   * - m3, m4
     - the same database as m1
     - detailed route, first iteration (14 threads; jemalloc, C library)
     - none
     - none
     - none
     - not read
     - 84,188 after the first iteration; peak 28.3 GB and 30.3 GB
     - not read
     - not read
   * - m5
     - 6a681a9, global route of h2 before its repair
     - detailed route, first iteration (14 threads, jemalloc)
     - none
     - none
     - none
     - 0
     - 98,837 after the first iteration; peak 44.1 GB resident, 57.6 GB with swap
     - not read
     - not read
   * - h3
     - c44468c, flow of 2d63768
     - placement, after placement repair
     - -73.8 on 3,650 endpoints
     - -76.3
     - none
     - none
     - none
     - 185,861 logic cells (179,785 synthesized)
     - not read
   * - h3 (tree)
     - c44468c, flow of 2d63768
     - tree, after setup and hold repair
     - -81.2 on 4,664 endpoints
     - -98.9
     - -27.4 on 499 endpoints
     - none
     - none
     - not read
     - not read
   * - h3 (grt)
     - c44468c, tree of h3, flow of e89d5e5
     - global route, after the stage's electrical repair and before its timing repair (two earlier starts stopped on router errors GRT-0183 and GRT-0171)
     - -97.5 on 5,358 endpoints
     - not read
     - -38.4 on 909 endpoints
     - 0 after 11 extra passes
     - none
     - not read
     - not read
   * - h3 (grt repair)
     - c44468c, global route of h3, flow of e89d5e5
     - global route after its timing repair; detailed route not started
     - -84.5 on 3,786 endpoints
     - -61.5
     - -13.9 on 12 endpoints
     - 0
     - none
     - not read
     - not read
   * - m6
     - 6a681a9, global route of h2 after its repair
     - detailed route (route stage's settings, 7 threads, jemalloc), beside the stages of h3
     - none
     - none
     - none
     - 0
     - 116,284 after the first iteration, 27,116 after the second and 627 after the fourteenth, when it was stopped by hand; peak 44,379 MB resident (router's figure), 56.7 GB with swap (sampled)
     - not read
     - not read
   * - b5s
     - cba3ba4 with CTS_SKEW_WINDOW at 30 ps, on the placement of b5
     - tree, after setup and hold repair
     - -51
     - -8.2
     - -19.2
     - none
     - none
     - not read
     - not read
   * - k5
     - 6be56b9 with the ECO 1 patch, on the tree of b6
     - ECO 1 patch, legalization and repair (no routing)
     - -68.9 in the design, -65.3 through the ECO's cells
     - not read
     - -26.4 in the design, +62.4 through the ECO's cells
     - none
     - none
     - 175,011 placed at the start
     - not read
   * - k6
     - 6be56b9 with the ECO 1 and ECO 2 patches, on the database of k5
     - ECO 2 patch, legalization and repair (no routing)
     - -75.7 in the design, -72.2 through the ECO's cells
     - not read
     - -26.4 in the design, +21.3 through the ECO's cells
     - none
     - none
     - 175,034 placed at the start
     - not read
   * - k7
     - 1bc064c with the ECO 1 patch, on the global route database of f1e
     - ECO 1 patch, legalization and repair (no routing)
     - -84.4 in the design, -14.6 through the ECO's cells (placement estimates)
     - not read
     - -5.6 in the design, +65.3 through the ECO's cells
     - none
     - none
     - not read
     - not read
   * - k8
     - 1bc064c with the ECO 1 and ECO 2 patches, on the patched database of k7
     - ECO 2 patch alone (14 cells added, 1 of them a register)
     - not read
     - not read
     - not read
     - none
     - none
     - not read
     - not read
   * - z1
     - eda4247, TRACKER_ENTRIES at 24, 32 and 40
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 129,529 / 134,073 / 139,693
     - 35,446 / 36,006 / 36,624

Records
=======

The record of each run that decided something is kept beside this table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Record
   * - s1, p1
     - *First Synthesis and Placement*
   * - p2, p3
     - *Second Placement*
   * - z1
     - *Tracker Size*
   * - g1
     - *Check-Data Row*
   * - p4, p5, p6
     - *Timing Rounds*
   * - c1, c2
     - *Clock Trunk*
   * - i1
     - *Denser Power Grid*
   * - c3, c4
     - *Scan Order and Tree Repair*
   * - r1
     - *Global Route with the Tree*
   * - p7
     - *Third Timing Round and Placement Repair*
   * - p8, c5, r2, r2b, d1
     - *First Full Pass*
   * - p9, c6
     - *Macro Access Stage*
   * - r3, d2
     - *Routed Pass*
   * - r5, r5b, d3, e2
     - *Global Route of the Reviewed RTL*
   * - d3 (layout)
     - *DRC Classes of the d3 Layout*
   * - e3, r6, r6b, e4
     - *First Sign-off Run*
   * - e4 (layout)
     - *Parallel Run Markers of e4*
   * - a1
     - *Layout of the Review Round Before Its Timing*
   * - x1a to x1d
     - *Wire Estimates against Extracted Wires*
   * - t0, t1
     - *Clock Latency Budget*
   * - b1, b2
     - *Layout of the Review Round (b1)*
   * - k1 to k4
     - *ECO Stages Rehearsed on the Tree Stage*
   * - b3, b4
     - *Timing Rounds of the Review Round (b3)*
   * - b5a, b5, b5s, b6, b7
     - *Macro Write Data Gates on Registers (b5, b6)*
   * - k5 to k8
     - *ECO Stages Rehearsed on the Tree Stage*
   * - f1, f1b, f1c, f1d, f1e, f1f, f1g
     - *Layout of the Port Defect Round (f1)*
   * - h1
     - *Layout of the Staged Fill Round (h1)*
   * - h2, h2 (route), m1 to m6
     - *Memory of the Detailed Route (m1)*
   * - h3
     - *Layout of the Staged Read Round (h3)*
