==============================
First Synthesis and Placement
==============================

.. sectnum::
   :suffix: .

Synthesis
=========

The first synthesis of the whole RTL (run s1) gave 218,935 cells and 35,583
flops, four times the specification's estimate of about 50,000 cells. The
check cache alone held 113,629 cells, most of them multiplexers around eight
512-bit fill line buffers and 24 fill slots. The counts by unit came from the
flow's hierarchical synthesis report.

.. code-block:: text

   check_cache   113629      line_tracker   22269
   return_stage   20499      read_return    18064
   cmd_issue      15845      lookup_pipe     8299
   write_resp      7118      axi_front       4663

The line buffers were cut to two and the edge units were reworked (per-entry
clock gates in place of enable multiplexers, split index decoders, narrower
queue entries). Run p1 was made on the RTL of that point, with 189,050 cells
and 32,027 flops, of which 166,660 cells count against the sign-off size bar
of 150,000 (buffers and ties aside). The size stays open.

Placement
=========

The floorplan generator sized the core at 318.98 by 290.25 um (45.0%
utilization from the netlist, aspect 1.099) and placed the 21 macros in the
planned regions, R0 or MY. Placement reached 49.1% utilization, with SLVT at
12.6% of cells and 31,686 scan flops in 16 chains of 1,980 or 1,981. The early
sign-off run on the placed database passed lock, placement and taps, sdc,
constrained and exceptions (SIGNOFF PARTIAL).

Setup missed by 1,633 ps. The worst paths, read from the placement timing
report, have four causes in the RTL:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Slack (ps)
     - Path and cause
   * - -1,633
     - ``check_cache`` eviction set to the L1 busy flag, through the
       ``lookup_pipe`` admission, tracker allocation and the merge port busy
       flag, back to the check-data macro address and the write request
       ready. About 2.4 ns of logic across five units in one cycle.
   * - -696
     - ``read_return`` fill-slot query into ``check_cache`` and back to the
       syndrome register in the same cycle.
   * - -557
     - ``lookup_pipe`` slot search at L3 into ``decision_q``.
   * - -528
     - ``line_tracker`` state to the B queue done index decode in
       ``write_resp``.

Congestion
==========

A trial global route of the placed database, before any clock tree, took 17
minutes and left 729 overflows (532 on M6, 171 on M4) at 39% resource use.
Almost all of it lies over the check-data macro columns, where east-west
signals have only M6, which also carries power straps.

.. image:: p1_congestion.png
   :width: 60%


Not run
=======

Clock tree, routing and sign-off were not run on this database, because the
design misses both the size bar and timing by far.
