=======================================
ECO Stages Rehearsed on the Tree Stage
=======================================

.. sectnum::
   :suffix: .

Runs
====

No routed database of the current RTL existed while the ECO stages were
written, so they were rehearsed on copies of the base's own earlier
databases of the RTL of commit bb424be, with the patches as carried onto that
RTL. Run k1 is ECO 1 from the database after the clock tree (``4_cts.odb``)
run k2 is ECO 2 from the result of k1 (``make eco2-layout
ECO1_START=... ECO2_START=...``, four threads). Runs k3 and k4 repeat them
with the patches as they now stand (sections 4 and 5), carried onto a tree
of bb424be, by the stages' own commands run by hand. The start has no wires, so
the layout stage legalized and repaired but routed nothing, and the final
stage and GDS did not run. The incremental route of the same script ran on a
copy of the routed ORFS asap7 ``gcd`` with an inverter pair patched in, where
it left no net without wires and ended with 0 router violations. The RTL of
commit 530ed53, onto which the patches were carried afterwards, has no
database of its own here, so no run has been repeated on it.

Changed logic
=============

The patch stage printed the following lines for k1 and k2.

::

    eco_patch: u_lookup_pipe: 5438 endpoints, 13 changed, 940 proved unchanged after restructuring, 0 removed
    eco_patch: u_lookup_pipe round 6: 26 cells to copy, 4 nets reused by structure, 16 by proof, 0 claims refused
    eco_patch: 31 cells added (0 registers), 18 removed, 13 pins rewired

    eco_patch: u_cfg_regs: 997 endpoints, 3 changed, 361 proved unchanged after restructuring, 0 removed
    eco_patch: u_lookup_pipe: 5438 endpoints, 2 changed, 1001 proved unchanged after restructuring, 0 removed
    eco_patch: 13 cells added (1 registers), 4 removed, 3 pins rewired

ECO 1 changes the next state of ``decision_q`` bits ``main`` (the register
``cmd_main_valid``), ``done``, ``done_idx``, ``t_action[0]``, ``row_push``,
``cmd_main[92]`` and the bit that synthesis named ``decision_q[0]``. ECO 2 changes ``cmd_main`` bits 92 and 93,
adds the register ``writex_disable`` of ``cfg_regs`` and drives bit 64 of
the register line and the new input ``writex_disable`` of ``lookup_pipe``.

A first rehearsal stopped at two faults of the method, both found by the
sign-off equivalence check (``signoff run ... --only equiv`` on the
rehearsal database, copied to ``6_final.odb`` with the net names that the
base ECO stage gives):

* With the whole new synthesis as ``files.synth``, 16 check bits of
  ``write_path``, a module that neither ECO touches, stayed undecided,
  because the new synthesis had mapped its XOR trees to other gates.
  ``eco/splice.py`` now takes every unchanged module from the base netlist.
* ``cmd_main_valid`` and ``cmd_main[92]`` differed from the patched
  netlist. The random patterns had not told them apart, and
  ``equiv_simple`` proved them equal beside a failed claim, because it takes
  every other ``$equiv`` of a cone as given. Failed claims are now dropped
  and the rest proved again, and ECO 1 grew from 11 to 13 changed endpoints
  and from 23 to 31 cells.

With both fixes, ``equiv`` passes on k1 and on k2 (6 of 6 items each, with
``test_se`` at 0 and the scan outputs not compared), and the scan shift
simulation of ``scripts/scan_shift.py`` passes through all 16 chains of k2.

Layout and limits
=================

Repair ran on the ECO's own nets and the cells on them, with placement
estimates and the propagated tree. The layout stage printed:

::

    eco_layout: before repair, worst setup slack through the ECO cells -300.161011, hold 38.248211
    eco_layout: after repair, worst setup slack through the ECO cells -16.369017, hold 33.474308; design -190.5, hold -52.1 (ps)
    eco_layout: repair added 13 cells and resized 17 old cells

``scripts/check_eco.py`` gave the figures below, and passed on both runs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - k1 (ECO 1)
     - k2 (ECO 2)
     - Limit
   * - cells added, of them repair buffers
     - 44, 13
     - 16, 3
     -
   * - cells resized
     - 17
     - 0
     -
   * - added plus resized
     - 61
     - 16
     - 200
   * - cells removed
     - 18
     - 4
     -
   * - cells moved, of the start's placed cells
     - 0 of 164,963
     - 0 of 164,989
     - 2% (3,299 and 3,300)
   * - clock buffers or gates added
     - 0
     - 0
     - 0
   * - new flop and its leaf
     - none
     - ``clock_leaf_231``, 20 sinks before
     - an existing leaf
   * - scan chains
     - 16 of 2,101 to 2,102
     - 16 of 2,101 to 2,102
     - balanced to one flop

The setup slack of the changed endpoints was read before and after k1 in a
session of its own (placement estimates, propagated tree). The table below
gives it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoint (register of ``u_lookup_pipe``)
     - Start (ps)
     - After k1 (ps)
   * - ``done_idx[0]`` to ``done_idx[6]``
     - +197.5 to +200.5
     - -16.5 to -11.1
   * - ``cmd_main_valid``
     - +3.6
     - +7.7
   * - ``done_valid``, ``t_action[0]``, ``cmd_main[92]``
     - +204.4, +67.7, +35.1
     - +1.1, +2.0, +2.2

The retirement put ``done_idx`` behind the hit of the check cache
(``c_hit``), whose path already ends within a few ps of the clock at
``cmd_main_valid``, and the patch's mux from ``l3.bidx`` added four levels to
it. Repair within the budget left -16.5 ps. The worst setup of the design
(-190.5 ps) and its worst hold (-52.1 ps) lie off the ECO's cells.

Run k3
======

``done_idx`` is read only with ``done`` (``write_resp`` takes it on port 0
only when the pipeline marks a B), so the ECO 1 patch now sets it to
``l3.bidx`` for every request, and the retirement row sets only ``done``,
its response and the tracker action. Run k3 repeats k1 with that patch,
carried onto the RTL of bb424be, from the same start. It changes the same
13 endpoints with 23 cells before repair and 24 repair buffers; with 14
cells resized, 61 cells count against the budget, no cell moved, no clock
cell was added, and ``equiv`` passes (6 of 6). The slack of the changed
endpoints was read for the start and for k3 in sessions of their own, as
below. The start read 4 to 8 ps lower here than in the session of k1 on the
same database, for a reason not found, so only figures of one session are
compared.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoint (register of ``u_lookup_pipe``)
     - Start (ps)
     - After k3 (ps)
   * - ``done_idx[0]`` to ``done_idx[6]``
     - +198.5 to +201.8
     - +400.9 to +408.7
   * - ``t_action[0]``
     - +63.3
     - -3.2
   * - ``done_valid``, ``cmd_main[92]``, ``cmd_main_valid``
     - +205.4, +27.5, -0.9
     - +2.5, +4.8, +6.4
   * - design (``u_check_cache/l1_busy``)
     - -194.2
     - -194.2

Run k4
======

Run k4 is ECO 2 with its current patch from the result of k3. It changes
the same six endpoints as k2 with 12 cells before repair (one flop) and 4
repair buffers; with one cell resized, 17 cells count against the budget,
no cell moved and no clock cell was added. The new flop joined
``clock_leaf_229`` (20 sinks before) and chain 14 after
``u_check_cache/l3_row_field[22]``, which leaves 15 chains of 2,102 flops and
one of 2,101. The layout stage read the ECO's cells at +6.2 ps of setup
after repair (-53.3 ps before) and the design at -194.2 ps as in k3.
``equiv`` passes (6 of 6), and the scan shift simulation passes through all
16 chains, on a copy with the nets renamed as the base ECO stage renames
them (Verilator stops on a net and an instance of one name, such as
``clock_leaf_142``, in the databases before that stage).

Runs k5 and k6 on the Current RTL
=================================

Runs k5 and k6 repeat the stages on the RTL of 6be56b9 with the patches as
they stand: k5 is ECO 1 from a copy of the tree database of run b6
(``make eco1-layout ECO1_START=build/eco/start/4_cts.odb``), and k6 is
ECO 2 from the result of k5 (``make eco2-layout`` with ``ECO2_START`` set to
k5's ``5_route.odb``), four threads each. The start has no wires, so
nothing was routed, and neither the final stage nor the GDS ran. The
patches apply exactly to 6be56b9 and both revisions' benches pass 15 of 15
there (``make eco-bench``). The stages printed::

    k5  eco_patch: changed modules lookup_pipe
    k5  eco_patch: u_lookup_pipe: 6057 endpoints, 17 changed, 1081 proved unchanged after restructuring, 0 removed
    k5  eco_patch: 34 cells added (0 registers), 23 removed, 18 pins rewired
    k5  eco_layout: before repair, worst setup slack through the ECO cells -330.772980, hold 62.395367
    k5  eco_layout: after repair, worst setup slack through the ECO cells -65.301872, hold 62.393951; design -68.9, hold -26.4 (ps)
    k5  eco_layout: repair added 12 cells and resized 11 old cells
    k5  eco_layout: 2 old cells moved

    k6  eco_patch: changed modules cfg_regs lookup_pipe orlop_iecc
    k6  eco_patch: 12 cells added (1 registers), 6 removed, 5 pins rewired
    k6  eco_layout: before repair, worst setup slack through the ECO cells -244.309799, hold 21.265516
    k6  eco_layout: after repair, worst setup slack through the ECO cells -72.234993, hold 21.265516; design -75.7, hold -26.4 (ps)
    k6  eco_layout: repair added 5 cells and resized 4 old cells
    k6  eco_layout: 1 old cells moved

``scripts/check_eco.py`` on the start and result of each run::

    k5  check_eco: 46 cells added, 11 resized, 23 removed, 0 fillers and taps placed anew
    k5  check_eco: 2 of 175011 placed cells moved (limit 3500, 2.0%)
    k5  check_eco: 0 clock buffers or gates added
    k5  check_eco: 16 chains of 2111 to 2112 flops, 0 scan flops off every chain
    k5  check_eco: PASS
    k6  check_eco: 17 cells added, 4 resized, 6 removed, 0 fillers and taps placed anew
    k6  check_eco: 1 of 175034 placed cells moved (limit 3501, 2.0%)
    k6  check_eco: 0 clock buffers or gates added
    k6  check_eco: new flop u_cfg_regs/writex_disable$_SDFFE_PP0P_ on leaf clock_leaf_102 (driver clock_leaf_102, 12 sinks)
    k6  check_eco: 16 chains of 2111 to 2112 flops, 0 scan flops off every chain
    k6  check_eco: PASS

Both revisions stay within the budget (57 and 21 cells added or resized
against 200, 2 and 1 cells moved against 3,500), add no clock cell, and
keep the chains balanced. Setup through the ECO's cells is not met: ECO 1
ends at -65.3 ps, where the tree of b6 reads -47.7 ps for the whole design,
and its repair left the design at -68.9 ps, worst on the command issue's
``reads_held[7]``, a path through the lookup pipe that ECO 1 changes. ECO 2
ends at -72.2 ps. The repair is held to the ECO's own nets and the cells
on them. ``equiv`` and the scan shift simulation were not run on k5 and
k6.

Patches k7 and k8 on the Port Defect Round
==========================================

Runs k7 and k8 take the patch step alone on the RTL of 1bc064c: k7 is ECO 1
on a copy of the global route database of run f1e after its repair (``make
eco1-patch ECO1_START=build/eco/start/5_1_grt.odb``), and k8 is ECO 2 on
the result of k7 (``make eco2-patch`` with ``ECO2_START`` set to k7's
``5_0_eco_patch.odb``), four threads each. The patched trees were built
with ``make eco-trees`` and synthesized with ``make eco1-synth`` and ``make
eco2-synth``. The stages printed::

    k7  eco_patch: changed modules lookup_pipe
    k7  eco_patch: u_lookup_pipe: 6050 endpoints, 17 changed, 1244 proved unchanged after restructuring, 0 removed
    k7  eco_patch: 31 cells added (0 registers), 25 removed, 20 pins rewired
    k8  eco_patch: changed modules cfg_regs lookup_pipe orlop_iecc
    k8  eco_patch: u_lookup_pipe: 6050 endpoints, 7 changed, 1250 proved unchanged after restructuring, 0 removed
    k8  eco_patch: 14 cells added (1 registers), 9 removed, 9 pins rewired

k7 then went through ``make eco1-layout`` with the same start. Its
timing uses placement estimates, and the start has global route guides but
no wires, so nothing was routed::

    k7  eco_layout: 31 new cells, 69 nets touched
    k7  eco_layout: before repair, worst setup slack through the ECO cells -267.823212, hold 95.751183
    k7  eco_layout: after repair, worst setup slack through the ECO cells -14.631074, hold 65.297516; design -84.4, hold -5.6 (ps)
    k7  eco_layout: repair added 36 cells and resized 12 old cells
    k7  eco_layout: 3 old cells moved

Both cones stay near their size on 6be56b9 (34 and 12 cells added in k5
and k6). ECO 1 adds 67 cells and resizes 12 in all, against 200, and moves
3 cells. Its own cells end at -14.6 ps, against -65.3 ps in k5. The
design's -84.4 ps is read with placement estimates, where the global
route estimates of the same start read -30.2 ps. ``scripts/check_eco.py``
was not run on k7, and the layout step was not run on k8.

Open
====

* ECO 1 leaves ``t_action[0]`` 3.2 ps short at the tree stage (run k3), an
  endpoint that had 63.3 ps before. Repair is held to the ECO's own nets
  and the cells on them. ECO 2 meets setup on its own cells (k4).
* The incremental route, the final stage and the GDS of both revisions, and
  every other sign-off check on them, wait for a routed base.
* Runs k1 to k4 used the RTL of bb424be; k5 and k6 use 6be56b9, where the
  ECO cells miss setup by 65.3 and 72.2 ps after repair at the tree stage.
