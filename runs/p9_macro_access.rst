===================
Macro Access Stage
===================

.. sectnum::
   :suffix: .

Cause
=====

With global route parasitics, setup on the RTL before this change was
-266.8 ps at SS on the write data and address pins of the check-data macros
(run r1), and -28.9 ps on the same kind of pin after the timing repair of run
r2b. These pins were driven through logic from the lookup pipeline, which
lies 120 um or more to the south of the macros (review fault F1).

Change
======

Every input of each check-data and check-tag macro is driven by a flop of
the macro's own wrapper, and the access is a new pipeline stage LA. The
hazard rules that covered L2 to L4 now cover LA as well
(*Orlop-IECC Inline ECC Data Path: Specification*, section 3, and the rows
A1 to A5 of the design review). The bench passes all 15 runs, with 1000 lines
and 213.5 partial writes per 1000 cycles on a cold check cache, and read
hits within their six-cycle bound, which is now met with no cycle to spare.
Mutants (30 of 30, 19 of 20 in control) and coverage (99.3% of lines and
98.1% of branches) pass.

Runs
====

Runs p9 and c6 ran the merge commit 08098b3 with the flow of that commit, at
8 threads, in a separate build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p8 and c5 (87a67e8)
     - p9 and c6 (08098b3)
   * - cells placed
     - 137,506
     - 144,380
   * - SLVT share, placed
     - 15.7%
     - 15.1%
   * - setup at placement, SS
     - -12.6 ps, 67 endpoints
     - +2.7 ps, none failing
   * - setup with the tree, before repair
     - -317.4 ps, 2,843 endpoints
     - -274.0 ps, 2,575 endpoints
   * - setup with the tree, after repair
     - -44.3 ps, 338 endpoints, -3.6 ns
     - -35.5 ps, 281 endpoints, -3.6 ns
   * - hold misses at FF before repair
     - 5,958
     - 7,064
   * - hold after one pass, FF
     - -25.4 ps on 199 endpoints
     - -36.8 ps on 479 endpoints
   * - hold buffers
     - 7,137
     - 9,399

The early sign-off run, the floorplan and scan check (16 chains of 2,058 and
2,059 flops), the cells check and the scan shift simulation pass on p9. At
placement every one of the 1,188 check macro input pins starts at a flop of
its own wrapper, 40 of them through buffers that placement added. The worst
endpoint at placement is the enable of a merge buffer macro
(``u_merge_buffer/u_data_high/u_ram/ce_in``, +2.7 ps), whose inputs are still
driven through logic, followed by the write enable flops of the data macros
(+4.6 ps and up).

The tree adds 2,262 hold buffers more than on the frozen RTL, and 479
endpoints keep a hold miss after the one repair pass.

Not Run
=======

The global route of c6 was started and stopped at its sixteenth extra pass,
at the landing of this work, so this RTL has no global route figures. No
detailed routing was run on it.
