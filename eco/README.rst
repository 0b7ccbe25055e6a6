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
     - 13, 1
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

The specification estimated ECO 1 at 20 to 40 cells with no flop (about
twelve bits of ``decision_q``) and ECO 2 at 10 to 20 cells with one flop
(``writex_disable_q``, its load enable, a term in the WRITEX condition and
CONTROL bit 0 of the register line). The cones derived from the synthesized
patches hold 23 and 12 cells before repair (section 3). Neither patch adds a
clock gate or a port of the block.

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
     - both benches, the second also when the first fails
   * - ``eco-cross``
     - the bench of each revision on the RTL before its patch (ECO 1 bench on
       the frozen RTL, ECO 2 bench on the ECO 1 RTL); these runs must fail,
       and the target ignores their status

Patches are applied with ``patch --fuzz=0``, so a patch whose context no longer
matches fails the build instead of landing on other lines. The two sign-off
configurations include ``signoff/orlop_iecc.limits.toml`` unchanged and take
the tree from ``[vars] tree``, which ``eco-cross`` overrides with ``-D``. They
name the netlist and databases of each revision under
``build/flow/results/asap7/orlop_iecc/eco1`` and ``eco2``, which the stages of
section 3 write, and have no ``[frozen]`` table yet.

ECO Stages on the Routed Database
=================================

Stages
------

The ECO scripts are make stages of ``eco/eco.mk``, one set for each revision.
Each revision is a flow variant of its own (``eco1``, ``eco2``) beside
``base``, so its results lie in ``build/flow/results/asap7/orlop_iecc/eco1``
and ``eco2``. The stages run at ``ECO_CORES`` threads (4). They are listed
below in their order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Work
   * - ``eco1-synth``
     - synthesis of the revision's tree with the settings of
       ``flow/config.mk`` (``1_2_yosys.v``), then ``eco/splice.py``, which
       takes every module whose source did not change from the base
       netlist (``1_2_yosys_eco.v``, the ``files.synth`` of the revision)
   * - ``eco1-patch``
     - ``eco/eco_patch.py`` on the start database: the changed cones of the
       new netlist are copied into a copy of it (``5_0_eco_patch.odb``)
   * - ``eco1-layout``
     - ``eco/eco_layout.tcl``: legalization, repair of setup and hold, and
       the incremental route (``5_route.odb``)
   * - ``eco1-final``
     - the flow's own final stage and GDS of the variant (``do-finish
       do-gds``: ``6_final.odb``, ``6_final.gds``, ``6_final.v``,
       ``6_final.spef``)
   * - ``eco1-check``, ``eco1``
     - ``scripts/check_eco.py`` on the start and the final database
   * - ``eco2-...``
     - the same for ECO 2

ECO 1 starts from the base's ``6_final.odb`` and ECO 2 from ECO 1's.
``ECO1_START`` and ``ECO2_START`` name another start (its ``.sdc`` beside
it) to rehearse the stages, and a stamp of the start's path and date makes
the stages run again when the start changes. The base netlist
(``base/1_2_yosys.v``) and the start must come from the RTL of ``rtl/``, since
the patch is found against it. Runs k1 and k2 ran through make while
``rtl/`` was at bb424be, the commit of their start, and runs k3 and k4 ran
the stages' commands by hand on trees of bb424be with the later patches.

Changed logic
-------------

A whole new synthesis maps even unchanged modules to other gates (the
cell mix differed in ``check_cache``, ``line_tracker`` and four other modules
between two runs of the same source), so the netlists are not compared gate
by gate. ``eco_patch.py`` compares only the instances of modules whose
source file changed (``lookup_pipe`` for ECO 1; ``cfg_regs``, ``lookup_pipe``
and the top for ECO 2). Inside each, its leaves are named in the module's
own terms (its input ports, its registers, the output ports of its
children), so both netlists give the same names to them. An endpoint (a
register input, a clock gate enable, an output port or a child's input) is
unchanged when its cone has the same structure. Where the structure differs
it is changed if a simulation of 4,096 random patterns tells the two apart,
and otherwise it is proved equal with yosys ``equiv_simple``, or else taken
as changed. ``equiv_simple`` takes every other ``$equiv`` cell in a cone as
given, so a claim proved beside one that failed can be false. The failed
claims are therefore dropped and the rest proved again until one run proves
all that are left. Without that step a first rehearsal proved
``cmd_main_valid`` (the register of ``decision_q.main``) unchanged, and the
sign-off equivalence check found it and ``cmd_main[92]`` different from the
patched netlist.

The cones of the changed endpoints are copied from the new netlist. A copy
stops at an old net of the same structure, or at one whose signature equals
the new net's (or its inverse, through one inverter) once yosys has proved
the two equal. A claim that the proof refuses is left out and the cone is
copied further, so a difference that the random patterns miss never makes a
wrong net reusable. Synthesis buffers are bypassed, as the flow removes them
too. Old nets are found in the database by the instance that drives them,
past buffers that the flow removed and ties that it replaced. The endpoints'
old pins, on the cell and on its tree copies (``_copy`` clones of a clock
gate), are moved to the new nets, and gates and buffers left without a load
are swept back to the registers.

A new register gets the scan twin of its cell (``SDFH``), joins the leaf of
its own clock (a copy of its clock gate, or a ``clock_leaf`` buffer of the
free clock) whose driver is nearest, and is stitched into the shortest chain
right after the nearest flop of that chain on the same leaf, never between
the stages of the reset synchronizer. Each patch also writes the old netlist
with its edits and the database's names (``build/eco/eco1-patch/
lineage.json``), which ECO 2 compares against, since ECO 1's database is no
longer the base netlist.

Layout
------

``eco_layout.tcl`` removes the fillers within two rows and four rows'
width of each new cell, locks every old cell, runs ``detailed_placement``
and sets the old cells back to PLACED, so only new cells move. Repair
(``repair_design``, ``repair_timing -setup`` without pin swaps, gate clones
or buffer removal, and ``-hold``) runs with every net but the ECO's own set
``dont_touch``, and every cell but those on them (clock nets and nets of more
than 32 pins aside), with buffer insertion bounded by half of the cells left
in the budget of 200. Its buffers, and old cells that it resized, are
legalized in the same way. A start from before the tree is timed with ideal
clocks. On a routed database the
touched nets (new nets, nets that lost or gained a pin, clock leaves and
scan links of new flops) have their wires destroyed between
``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route`` runs and the fillers are placed again.

``scripts/check_eco.py`` compares the start with the final database. It
counts cells added, resized, removed and moved (fillers and taps apart),
finds added clock buffers and gates by their loads, checks that each new flop
sits on a leaf that the start already had, traces every scan chain and fails
when more than 200 cells are added or resized, more than 2% of the start's
placed cells moved, a clock cell was added, a new flop is off an existing
leaf or off every chain, or the chains differ by more than one flop. It was
seen to fail on the placed base database against the same database after
its tree (17,278 cells added, 53,928 moved, 3,514 clock cells).

Rehearsal
---------

No routed database of the current RTL existed when the stages were
written. They were rehearsed on copies of the base's databases of the RTL of
bb424be, after the clock tree (runs k1 to k4, record *ECO Stages Rehearsed
on the Tree Stage*), where the layout stage legalizes and repairs but has
nothing to route. Run k1 used an ECO 1 patch that muxed ``done_idx`` behind
the check cache hit and left it 16.5 ps short of setup. The patch now sets
``done_idx`` to ``l3.bidx`` for every request, as it is read only with
``done``, and runs k3 and k4 repeat both ECOs with the current patches.
Their figures are listed below. Sign-off ``equiv`` passes on all four
rehearsal databases against the spliced netlists, and the scan shift
simulation passes through all 16 chains of k2 and k4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ECO 1 (k3)
     - ECO 2 (k4)
     - Limit
   * - changed endpoints
     - 13
     - 6
     -
   * - cells added (repair buffers), resized
     - 47 (24), 14
     - 16 (4), 1
     - 200 added plus resized
   * - cells moved
     - 0
     - 0
     - 3,299 (2%)
   * - clock cells added
     - 0
     - 0
     - 0
   * - worst setup of the changed endpoints after repair
     - -3.2 ps (``t_action[0]``)
     - +6.2 ps
     - 0

The incremental route of ``eco_layout.tcl`` ran only on a copy of the
routed ORFS asap7 ``gcd`` with an inverter pair patched in (0 router
violations, every net routed). The final stage, the GDS and every sign-off
check but ``equiv`` have not run on either revision, and the patches have
not been through the layout stages on the RTL of 530ed53.

Tests Before and After Each Patch
=================================

Each revision's new tests were run once on the RTL before its patch and once
on the patched RTL (``make eco-cross`` and ``make eco-bench``), with the RTL
and bench of commit 530ed53 (review case D2, the clock gate enables and the
mutant tests of this round) and the patches as carried onto it (section 6),
on four CPUs.
The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Bench
     - RTL
     - Bench items
     - Failed runs and checks
   * - ECO 1
     - base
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
       set, WRITEX after the B of the packet that disabled Write-X, and the
       checks of one WRITE for each; test=reset, 2 errors: CONTROL reads 1
       before the reset
   * - ECO 2
     - ECO 2
     - 15 of 15
     - none

Every other run of the ECO 1 bench passes on the base RTL, so its relaxed B
check (a write that may retire needs no command before its B) raises no false
failure on the base behaviour. A first version of the ECO 2 reset test passed
on the ECO 1 RTL, because it only read CONTROL as 0 after the reset. It now
also reads CONTROL as 1 before the reset.

Bench Results per Revision
==========================

The whole bench passes on each revision. The figures of the runs of
section 4 are listed below, beside the base bench of the same commit
(``signoff run signoff/orlop_iecc.toml --only lock,design,bench``).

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
   * - checks in test=zero, test=config, test=reset
     - 30, 55, 12
     - 45, 55, 12
     - 45, 67, 15
   * - workload, lines per 1000 cycles
     - 1000
     - 1000
     - 1000
   * - partial writes per 1000 cycles, warm and cold
     - 249, 231.5
     - 249, 231.5
     - 249, 231.5
   * - cold stream, lines per 1000 cycles
     - 941.2
     - 941.2
     - 941.2
   * - twelve runs together, simulation time
     - 22.4 s
     - 22.1 s
     - 22.2 s

The run times are the sums of the simulator's wall times on a shared machine
and vary from run to run by a few seconds. Mutants, coverage and gate-level
simulation have not been run on either revision.

Rebasing onto a Changed Base
============================

The base RTL can still change before the ECOs are applied to the final
database. The patches carry five lines of context and the blob names of
their preimages, so that ``git apply -3`` can merge them. The patches were
written against the RTL and bench of the previous freeze and carried in this
way onto those of commits bb424be, 884b44f, 530ed53 and 4da8923 (the port
defect round). ``git apply -3`` merged every hunk without a conflict each
time, although plain ``patch --fuzz=0`` refused one hunk of
``eco1-tb.patch`` and two of ``eco2-tb.patch`` at bb424be, and at 4da8923
the hunks whose context held the removed old-row wait of the tracker. The
patches written back apply with fuzz 0 and no offset, and still apply to
1bc064c. On 6b69f4d the partial-write hunk of ``eco1-rtl.patch`` met the new
``staged_wait`` branch, and the patch was written again over it with the
same lines. The patches apply to 6a681a9 and to c44468c (the staged-read
mend of row P4) with fuzz 0, some hunks at an offset. On c44468c each
revision's bench passes every run but test=cases, whose cases 19 and 20
are listed for the base (row P5), and test=random with seed 1, which the
base passes and both revisions miss by a cycle (listed).
The hunks lie in these places:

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
#. Apply ECO 1 with ``git apply -3 $ROOT/eco/eco1-rtl.patch
   $ROOT/eco/eco1-tb.patch``, where ``$ROOT`` is the checkout (``build/`` may
   be a link out of it, so a relative path can miss), resolve any conflict in
   the files, stage them and commit the result in the scratch worktree.
#. Apply ECO 2 in the same way on top of that commit, and commit it.
#. Write the patches back with ``git diff -U5 HEAD~2 HEAD~1 -- rtl`` and
   ``-- tb`` for ECO 1, and ``git diff -U5 HEAD~1 HEAD -- rtl`` and ``-- tb``
   for ECO 2, into ``eco/`` of the branch.
#. Remove the scratch worktree (``git worktree remove build/eco-rebase``).
#. Run ``make eco-bench`` and ``make eco-cross`` and update sections 4 and 5.

Open Items
==========

The following items are open.

* Neither revision has been built from a routed base. The incremental
  route, the final stage and the GDS wait for the base's final database of
  the current RTL, and so do the ``[frozen]`` tables and goals of the two
  sign-off configurations.
* ECO 1 left ``t_action[0]`` 3.2 ps short of setup at the tree stage in
  its rehearsal (k3), where it had 63.3 ps before. Repair is held to the
  ECO's own nets and the cells on them.
* ``eco_patch.py`` stops on a register that the new RTL removes, on a
  changed driver of a top-level port and on a new register that is not a
  plain flop; neither ECO needs them.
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
