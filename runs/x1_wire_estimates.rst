======================================
Wire Estimates against Extracted Wires
======================================

.. sectnum::
   :suffix: .

Runs
====

Setup with the extracted wires of e3 read 45 to 57 ps worse than the global
route estimates of r5 on long nets of many loads, and the record *First
Sign-off Run* left the cause open. No routed database of the design exists
since then, so this record takes the extraction apart from its rules, from
test structures and from a small routed block, and checks the corrected
estimates on a global route database of the design. The following table
lists the runs.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Run
     - Input
     - What was run
   * - x1a
     - extraction rules of sign-off, technology LEF
     - OpenRCX on straight test wires of every layer (alone, neighbours at
       one to eight tracks, crossing layers), 1 to 2 threads
   * - x1b
     - the same
     - OpenRCX on 40 um victims among random wires that fill 20 to 80% of
       the tracks on their own layer and the layers above and below, eight
       seeds for each layer and share
   * - x1c
     - the platform's stock gcd block
     - routed in about 2 minutes at 2 threads in a build folder of its own,
       then ``flow/wire_gap.tcl`` and ``scripts/wire_gap.py`` on its global
       route database against its final database and SPEF
   * - x1d
     - global route database of commit a1b2216, after the electrical repair
       and before the timing repair step (copied, read only)
     - the estimate view of ``flow/wire_gap.tcl`` with the parasitics file of
       int (4462178) and with the corrected one, on the 50 worst endpoints,
       the nets on their paths, the 50 nets of more than eight pins with the
       widest spread, and the tree nets of the worst launch

Sign-off extracts with OpenRCX and the platform's one rules file at every
corner. The rules hold no via table, so a via takes the cut resistance that
the database holds, which the flow sets from the platform's values at every
load. The ECO's own extraction (``define_process_corner``,
``extract_parasitics -ext_model_file``) matched sign-off's setup figure to
0.01 ps on e3, and x1 extracts the same way.

Cause
=====

The platform's per-layer values do not follow the rules layer by layer. The
resistance of M2 to M4 lies above the rules (M2 46.2 against 29.7 ohm/um),
while that of M5 to M7 is equal. The capacitance that the rules give depends
mostly on the neighbours on the same layer: a wire alone reads 0.06 to 0.10
fF/um, and one with neighbours at the minimum pitch on both sides 0.21 to
0.27. At the share of tracks that the global route of x1d fills, the rules
give 12% more than the platform on M6 and 23% more on M7, and 14% more on M3,
while M2, M4 and M5 lie within 7%. The estimate is therefore pessimistic on
the low layers and optimistic on the high ones, and most nets, which lie low,
agree or read better extracted. The nets that limit setup lie high: in x1d,
46% of the wire on the worst paths and 35% of the widely spread nets of many
loads lie on M6 and M7, against 20% of all wire.

This term does not reach the gap of e3. Corrected, the global route
estimate of the widely spread nets in x1d changes by -3% of wire delay
(median) and +4% of wire capacitance, because the lower resistance of M2 to
M4 offsets the higher capacitance above. The enable net of the worst path of
e3 took 46.3 ps of wire estimated and 90.3 ps extracted, nearly twice. The
rules allow that only where the wire has neighbours at the minimum pitch on
both sides for most of its length (M7 +82%, M6 +52%), or together with
another term. The gcd block shows the likeliest one. Its routed nets carry
1.46 times the vias of their global route (2,982 against 2,039), mostly
M2 to M3 steps, and on its most widely spread net (44 loads) 147 vias of 72,
whose 2,528 ohm exceed the 1,177 ohm of the wire itself. On gcd the
estimate's short pin wires on M1 (70.4 ohm/um) make up for the missing vias
in total, so its wire delay still agrees (10.3 against 8.2 ps). Whether they
do on nets of 20 to 40 loads over 100 um is not known.

Fix
===

``flow/parasitics.tcl`` now gives M2 to M7 the rules' resistance and the
capacitance that the rules give at the share of tracks that the global route
fills on each layer, with the grid's straps and rails counted as taken.
Placement takes the layer mix of the routed wire of d3 in each direction,
plus the global route's vias spread over its length, which brings its
resistance back near the platform's 32.3 ohm/um. The tree stays on the M5
values, because they gave an insertion delay only 8.1 ps under the extracted
one (440.5 ps on c7, 448.6 ps on e3), although x1d routes 96% of the tree's
wire on M6 and M7. Vias keep their resistance, which is the extraction's.
The values are not fitted to a routed database of this design, since none
exists, so ``make wire-gap`` is added to check them once one does.

Layers and Vias
===============

The following table gives, for a wire of minimum width, the resistance of the
rules and of the estimates (ohm/um) and its capacitance (fF/um): alone,
between neighbours at the minimum pitch on both sides, among random wires
on half the tracks of its own layer and of the layers beside it (x1b, mean of
eight seeds, standard error 0.002 to 0.007), and at the share of tracks of
x1d. "Platform" is ``setRC.tcl``, and "now" the corrected file.

.. list-table::
   :header-rows: 1
   :widths: 7 9 8 8 7 8 8 8 10 8 8 8

   * - Layer
     - Width, pitch (nm)
     - R rules
     - R platform
     - R now
     - C alone
     - C at pitch
     - C at 50%
     - Share of x1d
     - C at share
     - C platform
     - C now
   * - M1
     - 18, 36
     - 31.3
     - 70.4
     - 70.4
     - 0.100
     - 0.220
     - 0.176
     - none
     - none
     - 0
     - 0
   * - M2
     - 18, 36
     - 29.7
     - 46.2
     - 29.7
     - 0.063
     - 0.210
     - 0.185
     - 46%
     - 0.176
     - 0.185
     - 0.176
   * - M3
     - 18, 36
     - 31.3
     - 36.3
     - 31.3
     - 0.064
     - 0.216
     - 0.179
     - 47%
     - 0.175
     - 0.154
     - 0.175
   * - M4
     - 24, 48
     - 18.0
     - 20.3
     - 18.0
     - 0.067
     - 0.246
     - 0.202
     - 38%
     - 0.177
     - 0.189
     - 0.177
   * - M5
     - 24, 48
     - 19.0
     - 19.3
     - 19.0
     - 0.067
     - 0.250
     - 0.197
     - 35%
     - 0.170
     - 0.172
     - 0.170
   * - M6
     - 32, 64
     - 11.9
     - 11.9
     - 11.9
     - 0.095
     - 0.268
     - 0.205
     - 45%
     - 0.197
     - 0.176
     - 0.197
   * - M7
     - 32, 64
     - 12.5
     - 12.5
     - 12.5
     - 0.083
     - 0.267
     - 0.197
     - 40%
     - 0.180
     - 0.147
     - 0.180

The share of x1d is the mean, over every unit of global route wire, of the
other nets in its routing cell over the cell's tracks (0.57 um cells), with
the rails of M2 and the straps of M5 to M7 added as taken tracks (14%, 6%,
12% and 15%). Crossing layers add little once the neighbours are there: at
the minimum pitch, full crossing layers above and below raise M2 from 0.210
to 0.229 fF/um. The rules' resistance does not depend on spacing. Placement
signal wire is 29.3 ohm/um and 0.182 fF/um horizontal, 34.2 ohm/um and 0.174
fF/um vertical (platform 32.3 and 0.173), and the tree's M5 wire 19.0 ohm/um
and 0.170 fF/um (19.3 and 0.172 before).

Via resistance per cut is 17.2 ohm on V1 to V3, 11.8 on V4 and V5 and 8.2
on V6 and V7, in the estimates and in the extraction alike. A test net of
two 2 um wires and one via reads the database's value as one resistor:

.. code-block:: text

   *95:4 *95:6 17.2        (V1, platform values loaded)
   *95:4 *95:6 0.563166    (V1, no cut resistance in the database)
   [INFO RCX-0045] Extract 17608 nets, 460275 rsegs, 460275 caps, 16849 ccs

The global route of x1d holds 1,412,871 vias over 2,562,518 um of wire, as
``report_wire_length`` counts them (0.55 a um, 23.1 kohm in all, 9.0
ohm/um), most of them V1 (555,845) and V2 (514,408).

Small Block
===========

On gcd (run x1c), ``scripts/wire_gap.py`` reads:

.. code-block:: text

   view             worst (ps)     tns (ps)   misses
   placement           -246.89      -6709.7       44
   global_route        -267.48      -7495.3       44
   routed              -242.14      -6527.2       44
   370 nets, 1267 um at global route, 743 um routed (0.586)
   slack extracted less global route over 50 endpoints: median 22.20 ps, least 6.50 ps

The following table gives the medians of routed over global route by group.
Length is the estimate's own (its wire capacitance over its layers' value).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Nets
     - Length
     - C per um
     - R per um
     - Via ohm
     - Wire cap
     - Wire delay
   * - on the 50 worst paths
     - 0.49
     - 0.83
     - 0.52
     - 1.17
     - 0.44
     - none (under 0.5 ps)
   * - 8 of more than eight pins, widest spread
     - 0.83
     - 0.88
     - 0.56
     - 2.02
     - 0.75
     - 0.99
   * - random sample of 50
     - 0.54
     - 0.90
     - 0.53
     - 1.24
     - 0.46
     - 0.89

The block's nets are short (0.1 to 3 um on the worst paths), and the global
route, which counts whole routing cells, gives them about twice their routed
length. Extracted slack reads 22 ps better, all of it in cell delays (on the
worst endpoint 413.5 ps of cells estimated, 392.8 ps extracted, 3.3 and 2.9 ps
of wire), which is the direction that most nets of this design showed too.
The block has no net as long as those of the gap, so it tests the script and
shows the via count, and no more.

Design's Global Route
=====================

The following table gives the estimates of the database of x1d with the
parasitics file of int and with the corrected one (slow corner, 8 threads of
the chain, 2 threads here).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before
     - After
     - Change
   * - setup, global route estimates
     - -213.65 ps on 1,957 (-52.1 ns)
     - -222.81 ps on 2,362 (-70.1 ns)
     - -9.2 ps
   * - setup, placement estimates
     - -190.49 ps on 1,784 (-51.6 ns)
     - -193.16 ps on 1,982 (-60.4 ns)
     - -2.7 ps
   * - worst 50 endpoints at global route, median
     - 
     - 
     - slack -9.2, launch +15.2, capture +13.9, data wire -2.0, cells +11.1 ps
   * - 50 widest nets at global route, median
     - 
     - 
     - wire delay 0.97, wire capacitance 1.04, slew 0.98 times

Most of the change at global route is in the tree, whose wire lies on M6 and
M7 and gains capacitance there, and in the cells that drive the more heavily
loaded nets. The worst paths of this database are long chains of logic with
short nets (the worst from ``u_check_cache/s_valid[7]`` through 34 cells to
``u_check_cache/l1_busy``), not the enable nets of e3.

Not Checked
===========

No routed database of the design exists, so the corrected estimates have not
been compared with extracted wires of the design, and the gap of e3 is not
closed: the agreement within about 10 ps is open, and no margin is carried
for it yet. What ``make wire-gap`` must show on the next routed database
(``GAP_ROUTED_ODB`` and ``GAP_SPEF``, or an empty ``GAP_SPEF`` to extract as
sign-off does) is whether the routed nets of many loads carry about twice the
global route's vias, as on gcd, whether their routed length or local track
share exceeds the global route's, and the per-layer capacitance fit, which
replaces the shares assumed here. The chosen shares rest on global route
occupancy with straps counted as plain neighbours, and wide straps couple
more than that. M1 keeps the platform's values, whose short pin wires in the
global route estimate stand in for the pin vias. The flow's own drop analysis
now sees the lower M2 resistance on the rails, and sign-off's does not,
since it takes the kit's values. The corrected file changes the digests from
the floorplan on, so the chain starts again from there; it was not run
through the flow, the tree or the repair here.
