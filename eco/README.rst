=============================
Orlop-IECC ECO Revisions
=============================

.. sectnum::
   :suffix: .

Revisions
=========

The two functional ECOs are kept as patches to the frozen RTL and testbench,
which stay as they are so that make still rebuilds the base database. Revision
ECO 1 retires a partial write that leaves a zero line zero, with its B and no
command. Revision ECO 2 is applied on top of it and adds the Write-X disable,
CONTROL bit 0. Their function is specified in *Orlop-IECC Inline ECC Data Path:
Specification*, sections 15 and 16, and at the ports in *Orlop-IECC Interface*,
sections 11 and 12. The patches are listed below with their size in changed
lines.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 28

   * - Patch
     - Files
     - Lines (+, -)
     - Applies to
   * - ``eco1-rtl.patch``
     - ``rtl/lookup_pipe.sv``
     - 11, 1
     - frozen ``rtl/``
   * - ``eco1-tb.patch``
     - ``tb/orlop_iecc_tb.sv``, ``tb/orlop_tb_pkg.sv``
     - 82, 4
     - frozen ``tb/``
   * - ``eco2-rtl.patch``
     - ``rtl/cfg_regs.sv``, ``rtl/lookup_pipe.sv``, ``rtl/orlop_iecc.sv``
     - 10, 3
     - ``rtl/`` of revision ECO 1
   * - ``eco2-tb.patch``
     - ``tb/orlop_iecc_tb.sv``, ``tb/orlop_tb_pkg.sv``
     - 86, 7
     - ``tb/`` of revision ECO 1

The cell counts of the RTL patches are estimated by hand from the logic they
change, as no synthesis of the patched RTL has been run. ECO 1 changes the
next-state logic of about twelve bits of ``decision_q`` and is estimated at 20
to 40 cells, with no flop. ECO 2 adds the flop ``writex_disable_q`` with its
load enable, a term in the WRITEX condition and CONTROL bit 0 of the register
line, and is estimated at 10 to 20 cells, one of them a flop. Neither adds a
clock gate or a port.

Building
========

``eco/eco.mk`` is included by the Makefile. Its targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Work
   * - ``eco-trees``
     - copies ``rtl/`` and ``tb/`` to ``build/eco/eco1`` and applies ECO 1,
       copies that tree to ``build/eco/eco2`` and applies ECO 2, and writes a
       ``design.json`` in each tree that names its files
       (``eco/revision_json.py``)
   * - ``eco1-bench``, ``eco2-bench``
     - the bench of one revision, ``signoff run --only lock,design,bench`` with
       ``signoff/orlop_iecc_eco1.toml`` or ``signoff/orlop_iecc_eco2.toml``
   * - ``eco-bench``
     - both benches
   * - ``eco-cross``
     - the bench of each revision on the RTL before its patch (ECO 1 bench on
       the frozen RTL, ECO 2 bench on the ECO 1 RTL); these runs must fail,
       and the target ignores their status

Patches are applied with ``patch --fuzz=0``, so a patch whose context no longer
matches fails the build instead of landing on other lines. The two sign-off
configurations include ``signoff/orlop_iecc.limits.toml`` unchanged and take
the tree from ``[vars] tree``, which ``eco-cross`` overrides with ``-D``. They
name the databases of each revision under
``build/flow/results/asap7/orlop_iecc/eco1`` and ``eco2``, which the ECO
scripts have yet to write, and have no ``[frozen]`` table yet.

Tests Before and After Each Patch
=================================

Each revision's new tests were run once on the RTL before its patch and once
on the patched RTL (``make eco-cross`` and ``make eco-bench``, on commit
d3ae649 of the patches, one CPU). The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Bench
     - RTL
     - Bench items
     - Failed runs and checks
   * - ECO 1
     - frozen
     - 14 of 15
     - test=zero, 7 errors: partial write of zero bytes to line 204b with no
       command, zero partial writes to cached zero lines with no command, zero
       partial write behind a full zero write, ahead of a read, a full write
       and a partial write, and the clean check line not written back by the
       flush
   * - ECO 1
     - ECO 1
     - 15 of 15
     - none
   * - ECO 2
     - ECO 1
     - 13 of 15
     - test=config, 14 errors: CONTROL reads 0 after SET_CONTROL with bit 0
       set, WRITEX of lines 7802, 7903, 7804 and 7807 after the B of the
       packet that disabled Write-X, and the checks of one WRITE for each;
       test=reset, 2 errors: CONTROL reads 1 before the reset
   * - ECO 2
     - ECO 2
     - 15 of 15
     - none

Every other run of the ECO 1 bench passes on the frozen RTL, so its relaxed B
check (a write that may retire needs no command before its B) raises no false
failure on the base behaviour. A first version of the ECO 2 reset test passed
on the ECO 1 RTL, because it only read CONTROL as 0 after the reset. It now
also reads CONTROL as 1 before the reset.

Bench Results per Revision
==========================

The whole bench passes on each revision. The figures of the runs of section 3
are listed below, beside the base run of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - bench items passed
     - 15 of 15
     - 15 of 15
     - 15 of 15
   * - workload, lines per 1000 cycles
     - 1000
     - 1000
     - 1000
   * - partial writes per 1000 cycles, warm and cold
     - 246, 213.5
     - 246, 213.5
     - 246, 213.5
   * - cold stream, lines per 1000 cycles
     - 907.1
     - 907.1
     - 907.1
   * - twelve runs together, simulation time
     - 19.9 s
     - 22.7 s
     - 16.1 s

The run times are the sums of the simulator's wall times on a shared machine
and vary from run to run by a few seconds. Mutants, coverage, gate-level
simulation and every layout check have not been run on either revision.

Rebasing onto a Changed Base
============================

The base RTL can still change before the ECOs are applied to the final
database. The patches carry five lines of context and the blob names of
their preimages, so that ``git apply -3`` can merge them. A dry run on the
branch ``bufs`` at b866e33, which changes ``check_cache`` and ``cmd_issue``,
applied all four patches with fuzz 0. The hunks lie in these places:

* ``lookup_pipe``: the tracker action constants, the partial-write branch of
  the L3 decision, the WRITEX condition of the direct-write branch, and the
  port list after ``carve_base``;
* ``orlop_iecc``: ``unused_write_path`` and the ``carve_base`` connection of
  ``u_lookup_pipe``;
* ``cfg_regs``: the load enables of the packet decode and the Control block;
* the bench: ``command_accepted``, ``accept_write``, ``apply_packet``,
  ``b_shown``, ``take_b``, ``register_beat``, ``discard_state``, the record
  types of the package, and the tests ``test_zero``, ``test_config`` and
  ``test_reset``.

To rebase the patches onto a new base commit:

#. Make a scratch worktree of the new base,
   ``git worktree add --detach build/eco-rebase BASE``, and change into it.
#. Apply ECO 1 with ``git apply -3 ../../eco/eco1-rtl.patch
   ../../eco/eco1-tb.patch``, resolve any conflict in the files, stage them
   and commit the result in the scratch worktree.
#. Apply ECO 2 in the same way on top of that commit, and commit it.
#. Write the patches back with ``git diff -U5 HEAD~2 HEAD~1 -- rtl`` and
   ``-- tb`` for ECO 1, and ``git diff -U5 HEAD~1 HEAD -- rtl`` and ``-- tb``
   for ECO 2, into ``eco/`` of the branch.
#. Remove the scratch worktree (``git worktree remove build/eco-rebase``).
#. Run ``make eco-bench`` and ``make eco-cross`` and update section 3 and 4.

Open Items
==========

The following items are open.

* The cell counts are hand estimates. The ECO scripts, which derive the
  changed cone from the patched RTL, give the counts that the limit of 200
  cells is judged by.
* The decision of ECO 1 is not in the message model, so its ordering rules
  rest on the directed tests and the bench's checks in every run.
* A partial write that is replayed by the tracker is not retired
  (specification, section 15.1). The rule at the ports allows this, but it
  departs from the plain reading of the requirement and waits, with the
  ordering rule itself, for the approval of the SoC coherency team.
* Outside the directed tests, the ECO 1 bench accepts either a retirement or
  a command for a partial write that may retire, so only the directed tests
  of test=zero require the retirement.
* The ECO 2 bench expects a full zero write to follow the bit as it stood at
  the write's AW. A write accepted before a SET_CONTROL packet whose command
  is decided after it (one that waited for a fill) may take the new value,
  which the interface allows, and the bench would report it as an error. The
  directed tests let the traffic drain before each packet, so no run meets
  this case.
