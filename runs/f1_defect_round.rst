=====================================
Layout of the Port Defect Round (f1)
=====================================

.. sectnum::
   :suffix: .

Runs
====

The machine was new and its build folder empty, so the chain was built from
committed files at 8 threads. Both runs carry the RTL of the port defect
round: rows Y1 to Y3 (livelock and bounded yield of check cache ops), P1
(poison over a covering merge), P2 (old-data rows above 32 entries, which
leaves the 32-entry build without the row wait) and LR7 (bank write buffers
of eight rows) of *Orlop-IECC Design Review*. The flow restores the
double-width rule of the clock trunk before detailed routing
(``flow/trunk_rule.tcl``), which matters only from the route on.

* f1: the RTL of 1bdcb2a, from synthesis through placement and into the
  tree. It was stopped in the tree's timing repair.
* f1b: the RTL of e97326c, which takes the same-line skip of the bank read
  (the first form of row LR7) out of the L1 grant, from synthesis on.
* f1c: the RTL of 1bc064c, which registers the victim and forwarding
  matches of the bank buffer rows (row T30), from synthesis on.
* f1d: the netlist and floorplan of f1c, placed again with a target density
  of 0.55 instead of 0.50 (commit f13f89f), and taken on from there.
* f1e: the tree of f1d, routed globally again without the capacity
  reduction on M6 and M7 (commit 113be0c), after the global route of f1d
  stopped on its overflow, and then routed in detail until it was stopped.
* f1f: the repaired netlist of f1e, routed globally again in the route
  stage with M6 reduced by 0.15, on a working copy of the flow.
* f1g: the global route database of f1e, routed in detail with the macro
  grids' M6 straps thinned by the route stage (commit 4f7f2d0).

Each figure is the stage's own at SS with the flow's placement estimates.

Placement
=========

Placement repair, final lines::

    f1   final | 0 | 1014 | 36 | 10 | 24 | +0.0% | -188.474 |  -75105.7 | -831080.8 | 7570 | u_check_cache/bank_full\[1\]$_SDFF_PP0_/D
    f1b  final | 8 | 1740 | 73 |  1 | 40 | +0.0% | -129.675 |  -27082.8 | -107690.3 | 3921 | u_check_cache/evict_wait_q\[1\]$_SDFF_PP0_/D
    f1c  final | 9 | 1371 | 36 |  0 | 23 | +0.0% |  -67.710 |  -13724.0 |  -67274.7 | 3383 | u_check_cache/g_way\[1\].g_bank\[0\].u_data/wdata_q\[...
    f1d  final | 16 | 1426 | 69 | 2 | 44 | +0.0% |  -33.874 |   -3633.3 |   -6153.0 |  714 | u_return_stage/axi_rid\[0\]$_SDFFE_PP0P_/D

The worst path of f1 ran from the AXI write register through the line
compare of ``write_same_line`` (a 34-bit compare and a 64-bit strobe AND,
four OR levels of about 85 ps each) into ``look_block`` and on to the bank
buffer rows. The skip was not needed for the rate with eight rows
(test=workload gives 1000.0 lines per kcycle for random writes and for
rewrites without it, also with ``+seed=11`` to ``22``), so it was taken out.

The worst paths of f1b start at the victim's set and tag registers of the
check cache (``evict_set_q``, ``evict_tag_q``). The set is compared with
every bank buffer row, now 32 rows, and the result passes an OR tree into
the op reservation and its new wait counters::

    u_check_cache/evict_wait_q[1]/D   -123.4   from evict_set_q[4]
    u_check_cache/l1_busy/D           -120.6   from evict_set_q[4]
    u_check_cache/late_wait_q[2]/D    -113.4
    u_check_cache/l3_buf_rows[250]/D   -63.7   from l2_set[6] (L2 forwarding, 32 rows)
    u_check_cache/drain_block[9]/D     -54.2   from evict_tag_q[12]
    u_line_tracker/last[65]/D          -48.9   from evict_tag_q[12]
    u_return_stage/axi_rid[4]/D        -96.9   from axi_rready (input port)

The input port path into ``axi_rid`` passes no changed logic, and its
buffers read up to 148 ps with fanouts of 3 to 6, so part of the loss is in
the placement itself. The netlist fills 49.8% of the fixed core at the
floorplan, and global placement raised its target density to 0.534 after a
routability pass. The command issue paths that were worst on b6
(``reads_held``) pass by 2.7 ps.

Row T30 gives each buffer row registered flags for a match with the victim
and with the lookup, so the reservation and the L2 forwarding no longer
compare 32 sets. In f1c the victim class is gone from the worst paths. The
worst path runs from ``bb_valid`` into the write data register of a check
data macro (-68.7 ps), and the failing endpoints are spread over the LA
data register (152), the tracker's ``last`` (90), the check cache's
``valid_q`` (70), the tracker states and the AXI write register.

The netlist of f1c fills 50.0% of the core, so a target density of 0.50
left global placement no room, and ``make floorplan-check`` fails its
utilization item on it. The routability passes of f1b and f1c raised the
target to 0.534 and 0.531 on their own. f1d places the same netlist at
0.55 (its routability pass went on to 0.580), and placement repair ends at
-33.9 ps on 714 endpoints, the worst on the input path from ``axi_rready``
into the return stage.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - SS, estimates
     - b6 (6be56b9)
     - f1 (1bdcb2a)
     - f1b (e97326c)
     - f1c (1bc064c)
     - f1d (1bc064c, 0.55)
   * - placement repair: setup
     - -43.8 ps
     - -188.5 ps
     - -129.7 ps
     - -67.7 ps
     - -33.9 ps
   * - failing endpoints
     - 25
     - 7,570
     - 3,921
     - 3,383
     - 714
   * - scan flops, chains
     -
     - 35,985 in 16 of 2,249 and 2,250
     - 35,985 in 16 of 2,249 and 2,250
     - 36,053 in 16 of 2,253 and 2,254
     - 36,053 in 16 of 2,253 and 2,254

The placed cells of f1d, coloured by unit (``make unit-picture`` on a copy
of the placed database):

.. image:: f1d_units.png
   :width: 420

The check cache (blue) no longer lies in one piece below the check data
macros. A second part of it stands at the south edge, between the command
issue unit and the tracker, and a third at the east edge below the write
response unit, so its paths
to the macros and to the L1 grant cross the core. Whether this part holds
the bank buffer rows was not read. The return stage (light purple) spans
the west column from the north edge, where ``axi_rready`` enters, to the
middle of the core, which fits the long input path into its R registers.

Clock Tree
==========

The tree stage of f1b, from its log::

    cts_pre: trunk of 3 stages, 4647 clock gates (769 before), 335 register leaves, 30 SRAM leaves on clock_core
    cts_post: 2 delay buffers ahead of early leaf drivers, latest 388.9 ps
         0* | ... | -293.826 | ... | 9179 | u_merge_buffer/u_acc_gate/u_icg_copy32/ENA
       200+ | ... | -151.897 | ... | 8493 | u_check_cache/l1_busy$_SDFF_PP0_/D

The setup repair stood at -151.9 ps from its 190th iteration on and was
stopped at its 200th, when row T30 was ready and f1c was started. The tree
has 4,647 gate copies against 3,841 on b6, and its latest leaf driver output
(the maximum rise arrival at SS) is at 388.9 ps, where ``make
clock-budget`` gave b6 353.9 ps of insertion delay to the registers.

The tree of f1c has 4,689 gate copies, and its latest leaf driver output is
at 401.1 ps. Its setup repair went from -252.1 ps to -75.2 ps on 8,182
endpoints by its 450th iteration, where it was stopped for f1d.

The tree of f1d ran to its end::

    cts_pre: trunk of 3 stages, 4355 clock gates (769 before), 324 register leaves, 30 SRAM leaves on clock_core
    cts_post: 1 delay buffers ahead of early leaf drivers, latest 386.6 ps
        final | 3 | 828 | 29 | 0 | 23 | +0.0% | -81.790 | ... | 3615 | u_return_stage/axi_rid\[0\]$_SDFFE_PP0P_/D
        final | 0 | 7816 | 0 | +1.2% | -23.213 | -1544.846 | u_return_stage/g_r_slice[2].skid_data_q[16]$_DFF_P_/SI
    cts_post: hold misses at 249 endpoints, setup at 3630
    worst slack min -23.10, worst slack max -81.82, tns max -67065.15

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS, estimates, tree after repair
     - b6 (6be56b9)
     - f1d (1bc064c, 0.55)
   * - setup: worst, failing endpoints, total
     - -47.69 ps, 408, -3.28 ns
     - -81.82 ps, 3,630, -67.07 ns
   * - hold: worst, failing endpoints
     - -26.36 ps, 729
     - -23.10 ps, 249
   * - gate copies, latest leaf driver output
     - 3,841, insertion 353.9 ps (``make clock-budget``)
     - 4,355, 386.6 ps

The setup repair stood at -81.9 ps on the input path from ``axi_rready``
into the R registers of the return stage from its 210th iteration to its
end. That port feeds the load enables of the R data registers, which the
placement spreads along the west column. The tree is later than b6's by
about 33 ps with placement estimates, before the trunk's rule can act. The
flow went on to global route, which had not ended when this record was
written: it was in its 17th extra pass to remove overflow (b6 ended with
none after 13, b7 after 20).

Global Route
============

The global route of f1d (flow of f13f89f) did not end. After its 30 extra
passes the overflow stood at 1,118, and the stage stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1350862        551890           40.85%             2 /  1 / 574
    M7             1394146        347897           24.95%             1 /  2 / 430
    Total         10410531       4777886           45.89%             5 /  6 / 1118
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow swung between 570 and 1,230 from the 5th pass to the 30th,
and 1,004 of the last 1,118 lay on M6 and M7, mostly in the north-east
quarter around the write response unit and the east part of the check
cache. Those two layers carry the clock tree (``MIN_CLK_ROUTING_LAYER``
is M6) and the nets that layer assignment moves up for their resistance,
and no pin is reached on them. The platform takes 25% off the capacity of
every layer for the detailed router's pin access, so M6 and M7 offered 32%
less than their tracks. Commit 113be0c drops that reduction on M6 and M7
alone (``flow/grt_pre.tcl``), and run f1e routed the tree of f1d again::

    M6         Horizontal    1991390       1991390          0.00%
    M7         Vertical      2065445       2065445          0.00%
    Total         11722358       4490082           38.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3021722 um

The overflow fell to 6 after 5 extra passes and to 0 after 10, and the
wire length to 3,021,722 um from 3,244,491 um. The electrical repair then
gave these figures before the timing repair::

    grt_post: hold misses at 823 endpoints, setup at 4325
    worst slack min -54.62
    worst slack max -77.75

The failing endpoints before the timing repair, grouped by register (a
short script on a copy of the database with the same estimates, not
committed)::

    -77.7  2294  u_check_cache/g_buffer[*].g_row[*].row_q[*]
    -77.7    11  u_check_cache/bb_valid[*]
    -64.4    32  u_check_cache/drain_block[*]
    -64.1   136  u_check_cache/g_buffer[*].g_row[*].set_q[*]
    -55.9   116  u_lookup_pipe/la_data[*]
    -55.7    26  u_line_tracker/trk_line[*]
    -50.1   353  u_return_stage/g_r_slice[*].out_data_n_q[*]
    -51.0    15  u_line_tracker/g_entry[*].u_alloc_gate (gate enables)
    -44.7    22  u_check_cache/evict_tag_q[*]

More than half of the failing endpoints are the data registers of the bank
buffer rows (row LR7). Their worst path starts at the read request
register of the AXI front end, passes the line compare of the lookup pipe
(XNOR, AND5 and OR4 levels, about 220 ps) and the row select of the check
cache, where the gate behind a buffer of 25 loads takes 114 ps. Its launch register is clocked 398 ps after the edge and its capture
register 337 ps, so 61 ps of skew count against it. The input path from
``axi_rready``, worst with the tree, now reads -50.1 ps.

``make clock-budget`` on a copy of the database before the timing repair,
with placement estimates, which do not see the trunk's double width::

    clock_budget: corner slow, 36083 sinks (30 macro pins) below clock_core, 1 root, levels 5 to 5 from root to gate, parasitics estimated at placement
      trunk arrivals    clock_trunk_1/Y 28.9, clock_trunk_2/Y 85.7, clock_trunk_3/Y 139.0
      port to trunk end     139.0    139.0      0.0    139.0
      root to gate          210.1    186.0     44.0    206.3
      gate                   45.2     31.2     28.5     36.2
      insertion  385.4 ps
      skew        61.0 ps
    clock_budget: corner fast ...
      insertion  274.5 ps
      skew        45.2 ps

The tree of f1d is 31.5 ps later than that of b6 with the same estimates
(353.9 ps). The trunk takes 23.7 ps of it (139.0 ps against 115.3 ps),
and the levels from the root to the gates, which drive 4,355 gate copies
against 3,841, take most of the rest. The trunk's three BUFx24 stand at
(1.2, 5.1), (77.0, 72.1) and (151.7, 139.3) um, beside the root at the
core's centre, so each of the last two drives about 143 um of wire and
takes 53 to 57 ps with these estimates, which price the trunk at single
width. The database of b6 is gone, so the trunk of b6 could not be read
to find the difference.

The timing repair (``flow/grt_repair.tcl``, 73 minutes) worked through the
worst tenth of the failing endpoints and then the hold misses. A first run
of it was stopped, and make deleted the stage's database, so the stage ran
again from the tree with the same flow and wrote the same global route
(its database digest ``a5276006915dac2a1129`` both times)::

    final |       0 |    1023 |       82 |      4 |    20 |    +0.0% |  -28.376 |    -9575.2 |   -18289.4 |   1989 | u_check_cache/g_buffer\[0\].g_row\[5\].set_q\[1\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 1023 instances: 154 up, 0 up match, 0 down, 869 VT
    final |       0 |    3216 |            0 |    +0.6% |  -8.903 |  -9.225 | u_return_stage/g_r_slice[2].skid_data_q[16]$_DFF_P_/SI
    grt_repair: hold misses at 4 endpoints, setup at 2037
    worst slack min -7.39
    worst slack max -30.23
    tns max -19326.51

The following table compares f1e with b6 at the same stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS, global route estimates, after repair
     - b6 (6be56b9)
     - f1e (1bc064c)
   * - setup: worst, failing endpoints, total
     - -46.93 ps, 123, -0.76 ns
     - -30.23 ps, 2,037, -19.33 ns
   * - hold: worst, failing endpoints
     - +1.37 ps, 0
     - -7.39 ps, 4
   * - extra passes to no overflow
     - 13
     - 10

The worst slack is better than b6's, but the misses are spread over
sixteen times as many endpoints. Grouped by register after the repair
(the same script, which reads -30.24 ps and -18.70 ns)::

    -30.2     2  u_check_cache/g_buffer[*].g_row[*].way_q
    -30.0    65  u_check_cache/g_buffer[*].g_row[*].set_q[*]
    -29.3    11  u_axi_front/g_w_slice[*].u_main_gate (gate enables)
    -28.3  1103  u_check_cache/g_buffer[*].g_row[*].row_q[*]
    -27.9    31  u_check_cache/g_way[*].g_bank[*].u_data/wdata_q[*]
    -27.4    18  u_line_tracker/trk_line[*]
    -24.3    16  u_cmd_issue/sch_cmd_addr[*]
    -24.0   134  u_return_stage/g_r_slice[*].out_data_n_q[*]

The bank buffer rows still hold more than half of the misses. The hold
repair added 3,216 buffers and stopped at -8.9 ps on a scan input of
the return stage's skid register. The incremental route after the repair
wrote no congestion report. ``scripts/check_cells.py`` on the database
after the repair::

    PASS slvt_share             SLVT 16.3% of 198437 logic cells (LVT 32.0%, RVT 51.8%)
    INFO utilization            57.5% of the core in logic cells and macros, against the 45% start

Detailed Route
==============

``make final`` started the detailed route of f1e alone at 14 threads. Pin
access took 6 minutes, and the first four iterations 36, 55, 35 and 19
minutes, at a peak of 47.8 GB resident with up to 24 GB in swap. The
violations after each iteration were::

    iteration   0        1       2      3      4      5      6      7
    violations  119,124  28,436  24,389  4,035  2,769  2,392  2,236  2,182
    iteration   8        9       10     11
    violations  2,073    1,730   1,500  1,367

From the ninth iteration on each one took longer (7, 11 and 13 minutes)
and removed about a tenth of what was left, so the bound of 30 iterations
would have been reached after about four more hours with several hundred
violations. The route was stopped after 12 iterations, 3 h 40 min in,
and wrote no database. b6 had none left after its eighth iteration.

The router's report after its tenth iteration holds 1,500 violations: 630
shorts, 340 end-of-line keep-outs, 242 metal spacings and 201 cut spacings
on V5 and V6. 1,078 of them lie on M6, and 195 touch a supply net. Taken
by macro with its 2 um grid halo (counted for run f1g), 969 lie over
staging regfiles 5, 6 and 7 (218, 118 and 633), the east column, 427 over
data banks 2 and 3 of way 1 (122 and 305) in the top row, and 104 over no
macro; none lie over the west column. Every macro has its pins on its west
edge on M4 and blocks M1 to M4, so a net that crosses a macro east to west
has only M6. The east column is crossed by the nets of the channel between
the two columns. The macro grids run M6 straps of 0.288 um every 1.35 um
over a regfile and every 2.7 um over an SRAM, so about half of M6 over a
regfile is taken by straps, and wide metal needs 0.072 um of spacing, so
the tracks beside a strap are lost too. With no M6 reduction (commit
113be0c) the guides put more wire on M6 over the macros than its free
tracks hold. The guides of the global route before its repair cross the
middle of staging regfile 7 on M6 with 131 nets, against about 170 M6
tracks that the straps leave over its 28 um (at a pitch of 0.064 um, less
two straps, their gap and 0.072 um on either side every 1.35 um).

A second start (f1f) ran the route stage with a hook on a working copy, not
committed, that routed the repaired netlist of f1e globally again with M6
at 0.15 and M7 still without reduction. That adjustment took 22.8% off
M6 (1,537,919 against 1,991,390). Its last extra pass left an overflow of
2 (report of the 30th pass), but after layer assignment 509 remained, 163
on M6 and 346 on M7, and the stage stopped with GRT-0116 after 46
minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1537919        611803           39.78%             2 /  1 / 163
    M7             2065445        490591           23.75%             0 /  1 / 346
    Total         11268886       4821760           42.79%             2 /  2 / 509

Layer assignment weighs resistance for the tenth of the nets with the least
slack (``ENABLE_RESISTANCE_AWARE``), which draws them onto M6 and M7. Where
the 3D overflow lay was not read.

A reduction of M6 over the macros alone was tried first, with
``set_global_routing_region_adjustment`` over each macro and its 2 um grid
halo, and read from the router's resource table without routing. From
0.25 to 0.9 it left M6 with as much capacity as before or more, and the
cause was not found:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Region adjustment on M6
     - M6 resources
   * - none
     - 1,991,390
   * - 0.25, 0.5, 0.65, 0.7
     - 2,212,825, 2,117,450, 2,062,431, 2,027,949
   * - 0.8, 0.85, 0.9
     - 1,990,607, 1,991,835, 1,993,453
   * - 1.0
     - 1,541,932

So the global route of the placement of f1d overflows on M6 and M7 with
M6 reduced by 0.25 (f1d) or 0.15 (f1f), and without the reduction its
guides put more on M6 over the macros than the detailed router cleared in
twelve iterations. The next layout of this RTL needs more free M6 over the
staging regfiles and less demand for M6 and M7. Regfile straps as far
apart as the SRAMs' would serve the first, and call for the drop analysis
of record *Denser Power Grid (run i1)* again. The overflow of f1d lay in
the north-east, around the write response unit and the check cache.
Neither change was tried.

Macro Grid for the Detailed Route (f1g)
========================================

The route stage now rebuilds the grid before the router starts
(``flow/route_pre.tcl``): it rips the grid up and builds it again from
``flow/pdn.tcl`` with M6 straps every 2.70 um over the regfiles (1.35 in the
floorplan) and every 5.40 um over the SRAMs (2.70), the core's own pitch.
Cells do not move and the guides stay, so only the route stage and those
after it run again. That leaves about 300 M6 tracks over each regfile where
about 170 were free.

``make ir-probe IR_PROBE_CORES=1`` read the static drop of f1e's global
route database at TT with each grid: sources on every M9 block pin, the
macro powers of the sign-off limits (47 mW) and OpenSTA's cell power at its
default activity (0.19 W in all, against 0.193 W in the sign-off run e3). The following table gives the worst drop at the
supply pins of each group.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Grid of the floorplan, VDD / VSS
     - Grid of the route stage, VDD / VSS
   * - standard cells
     - 15.16 / 10.03 mV (2.17% / 1.43%)
     - 15.17 / 10.03 mV (2.17% / 1.43%)
   * - regfiles
     - 5.61 / 6.77 mV (0.80% / 0.97%)
     - 7.27 / 8.80 mV (1.04% / 1.26%)
   * - SRAMs
     - 2.82 / 4.19 mV (0.40% / 0.60%)
     - 4.67 / 5.92 mV (0.67% / 0.85%)

The worst drop stays at the standard cells, and the macros stay below it.
The probe is not the sign-off ir check, which reads the final database with
its own power figures. Before this, three probes of the same kind on
scratch copies (the floorplan's grid, the regfile change alone, and both
changes) gave the same figures, with the regfile change alone leaving the
SRAMs at 2.82 / 4.19 mV.

``make final`` then routed f1e's global route database in detail with this
grid, alone at 14 threads, in 2 h 50 min, at a peak of 48.8 GB resident
with up to 24 GB in swap. The violations after each iteration were::

    iteration   0        1       2       3      4      5    6    7    8    9
    violations  117,058  26,791  22,682  2,216  1,207  909  737  703  513  379
    iteration   10   11   12   13   14   15   16 to 29
    violations  156  90   45   45   14   14   12 to 18

Iterations 0 to 2 took 30, 50 and 29 minutes as in f1e, and each iteration
from the sixth on about 2 minutes. The route ended at the bound of 30
iterations with 12 violations, 2,647,037 um of wire and 2,937,697 vias.
All 12 are Rect Only, on M5 at three trunk buffer pins (clock_trunk_1
twice, clock_trunk_2 once) and on M4 at the clock port (clk), three markers
at each place: the trunk rule doubles the width on every layer, and where
the wide M4 or M5 wire meets the via and pin shapes the union is not a
rectangle. The trunk's guides lie on M6 and M7 except at the pins (146 um of
M6 and M7 on each trunk net, at most 1.1 um on each lower layer), so the
hold stage now sets the rule to each layer's own width and spacing on M1 to
M5 and draws the three nets again along their guides (commit 6707437).

``make pictures`` drew the routed database (``5_3_fillcell.odb``) with the
flow's own picture script:

.. image:: f1g_layout.png
   :width: 420

``make clock-check`` on the routed database with the wires that the ECO
stage extracted (before its swaps, and before the hold stage draws the
trunk again below M6) measured the tree with the trunk at double width on
every layer::

    clock_tree: corner slow, 36083 sinks on 5069 clock nets (30 macro pins)
      registers   36053  arrival  266.9 to  345.1 ps
      macro pins     30  arrival  283.0 to  336.9 ps
      insertion   345.1 ps (limit 350.0)
      skew         78.2 ps (limit 80.0)
    clock_tree: PASS at slow
    clock_tree: corner fast
      insertion   249.9 ps (limit 350.0)
      skew         71.4 ps (limit 80.0)
    clock_tree: PASS at fast

The routed b6, whose trunk lost its rule before routing, read 386.2 ps at
SS, and the tree of f1e read 385.4 ps with placement estimates.

Each new check was seen to fail once on a bad input: ``route_pre.tcl`` with
a grid name that ``pdn.tcl`` does not have (on the floorplan database),
``ir_split.py`` on a voltage file without a group and on a missing file,
``grid_diff.py`` on the synthesis database, which has no supply net, and
the hold stage's trunk check on the routed database with the trunk rule
taken off the nets.

``make grid-diff`` compared the supply shapes of the global route database
with those of the routed one: the routed grid lacks 487 M6 straps, 4,048
V5 arrays and 707 V6 arrays, and 48 M5 and 2 M7 pieces beside them are cut
differently. Every other supply shape and the block pins are the same.

The ECO stage extracted the routed wires and read setup at -162.9 ps on
5,353 endpoints and hold misses at 76 endpoints before its Vt swaps. A
timing session at SS alone on the same SPEF read -159.4 ps (-146.4 ns).
Its worst endpoints are the enables of the bank buffer 3 row clock gates.
The worst path runs from ``u_lookup_pipe/u_row_push`` through an OR3x1 at
209 ps of slew to a chain of four buffers (BUFx12 and three BUFx16f, with
31, 35, 32 and 35 loads) whose wires add 31.4, 53.2 and 78.9 ps, and
arrives 239 ps slewed at the gate's enable, which needs 67.2 ps of setup;
the gate is clocked 90 ps before the launching register. At global route
after its repair (f1e) the worst endpoint read -30.2 ps on 2,037
endpoints. The ECO stage swaps Vt only and cannot shorten those wires, so
the hold stage now repairs setup by sizing and buffering on the extracted
wires before its hold repair, without SLVT cells, pin swaps, gate clones or
buffer removal, at most 100 moves, and its nets are drawn again with the
hold cells' nets.

The ECO stage then swapped 4,571 cells to another Vt in 18 rounds, the
last without a swap, and read setup at -90.4 ps on 3,073 endpoints (-44.2
ns), with hold misses still at 76 endpoints (-19.1 ps).

Two trials of the setup repair ran at SS alone on the routed database
before the ECO stage, with the routed wires' SPEF, SLVT barred, and no pin
swap, gate clone or buffer removal. With buffering allowed, the first ten
moves (all sizing) took the worst endpoint from -159.4 to -94.8 ps, and the
repair then stopped with RSZ-0074 (no tree from the global routes of a net)
at -109.3 ps after inserting three buffers. With sizing alone it resized 810
cells (74 up, 736 to another Vt) in 185 s and ended at -84.3 ps on 4,441
endpoints (-92.5 ns, from -145.9 ns). The hold stage therefore sizes
without buffering. Its worst endpoints are then the data registers of bank
buffer 0 row 2.

The hold stage (``make final`` went on into it) read, at each corner alone
on the ECO stage's database and its extracted wires, setup at -90.37 ps on
3,184 endpoints at SS and none at TT or FF, and hold at -12.11 ps on 66
endpoints at FF and none at SS or TT. Its repair session, with all three
corners loaded, resized 265 cells for setup (58 up, 207 to another Vt),
which took the worst endpoint from -90.37 to -82.92 ps on 2,957 endpoints
(-40.6 ns), the worst now at the data registers of bank buffer 0 row 2. It
then put in 138 hold buffers, after which its own estimates showed no hold
miss, and set 766 nets and the three trunk nets to be drawn again. Its
detailed route ran in the same session at 8 threads, beside the three
loaded corners (21.8 GB before the router started), and went 30 GB into
swap; after 12.5 minutes its first iteration had done a fifth of its work.
It was stopped, and the stage now writes its database after the repairs
(``5_6_hold_repair.odb``) and routes it in a session of its own at 14
threads with no timing data (``flow/hold_drt.tcl``, commit 1420873). The
stage was started again with that split: its checks and repairs gave the
same figures, it wrote the repaired database after 35 minutes, and its
route reached a tenth of the first iteration in 1 min 20 s at 36 GB, where
this record ends.

Not Run
=======

The hold stage of f1g, started again with the split, had not ended when
this record was written, so the
final database, the trunk rule's effect on the insertion delay on routed
wires, the ECO layouts on a routed base, the views and a sign-off run of
this RTL are still to come. The build folder keeps the routed database
(``5_3_fillcell.odb``) and the ECO stage's (``5_5_eco.odb``), and the
digests are current at the flow of commit 1420873, so ``make final`` goes
on from the hold stage, or from its route where the repaired database has
been written. The placed database of f1d was written
without the flow's supplies step (its last placement steps were run by
hand after a stopped run), which global route covers with its own
``global_connect``, and its placement checks were run on a copy with the
supplies joined: the floorplan and scan check and the SLVT share check
(14.3%) pass, and the scan shift simulation passes through all 16 chains.
