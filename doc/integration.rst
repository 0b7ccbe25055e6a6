==============================
Orlop-IECC Integration Notes
==============================

.. sectnum::
   :suffix: .

Block
=====

``orlop_iecc`` is the inline ECC data path of the LPDDR5X controller. It is
hardened flat in ASAP7 as one block with 21 SRAM macros, and the SoC has one
instance. Its AXI4 slave port faces the SoC fabric, and its command and read
data ports face the command scheduler of the controller. Function and ports are
defined in *Orlop-IECC Inline ECC Data Path: Specification* and
*Orlop-IECC Interface*.

The floorplan assumes that the block stands with its south edge beside the
scheduler and its southwest corner toward the clock generator of the memory
subsystem, which sits beside the PHY. The fabric pins on the north edge face
the system cache across the die.

Outline
=======

The outline is a rectangle of 305.64 by 278.10 um (84,998.5 um2), with the core
1.08 um inside the die edge on each side. It was derived from the netlist at RTL
freeze, whose cell and macro area divided by the starting utilization of 45%
gave the core area at a width to height ratio of 1.1, with the height in whole
rows of 0.27 um and the width in whole sites of 0.054 um. The outline is now
fixed, and the flow's configuration gives it as numbers.

The outline was sized for about 145,000 synthesized cells
(*Orlop-IECC Inline ECC Data Path: Specification*, section 7). The netlist of
run f1c fills 49.8% of the core with cells and macros at the floorplan.

Pins
====

Signal pins are placed on the die boundary of three edges, and the east edge
has none. The pins of run f1b are listed below, with positions in die
coordinates from the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 10 26

   * - Edge
     - Layer
     - Ports
     - Pins
     - Extent (um)
   * - north
     - M5
     - ``axi_*``
     - 1,242
     - x 2.2 to 303.4
   * - south
     - M5
     - ``sch_*``
     - 1,098
     - x 2.2 to 303.4
   * - west
     - M4
     - ``clk``, ``rst_n``, ``err_ce``, ``err_ue``, ``test_se``,
       ``test_si[15:0]``, ``test_so[15:0]``
     - 37
     - y 5.2 to 269.3

The AXI channels follow each other along the north edge from west to east in
the order R, AR, B, AW and W. Read data thus leaves above the read path in the
west column, and write data enters above the write path in the east column. On
the south edge the ``sch_rd_*`` pins take the western half and the ``sch_cmd_*``
pins the eastern half. Each group has a share of its edge in proportion to its
pin count. The west edge holds, from the south, ``clk``, ``rst_n``, then
``test_si[k]`` and ``test_so[k]`` for each chain k, with ``err_ce`` and
``err_ue`` after chain 3 and ``test_se`` after chain 7. ``clk`` is the lowest
pin, 5.2 um above the southwest corner.

Clock
=====

The block has one clock, ``clk``, and one clock domain. The clock comes from the
clock generator of the memory subsystem beside the PHY, so its pin sits at the
southwest corner, far from most registers. Inside the block it is carried by a
trunk of three buffers to the core centre and from there by a balanced tree,
whose leaf drivers clock the registers and each macro clock pin alike
(specification, section 7.5). The targets are as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Target
   * - period, functional mode
     - 889 ps (1.125 GHz)
   * - period, scan shift
     - 10 ns (100 MHz)
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - insertion delay, ``clk`` pin to registers
     - at most 350 ps
   * - skew within the block
     - at most 80 ps
   * - corners
     - SS, 0.63 V, 100 C with 5% OCV, hold also at FF

The port budgets of section 5 count from the mean clock arrival at the registers
of the block, which lies up to 350 ps after the ``clk`` pin. The top must
balance that arrival with the clock of the registers across each port, which are
the scheduler and PHY interface of the controller on the south side and the
fabric on the north side. The ``clk`` pin is therefore a sink of the top's tree
with the block's insertion delay. The arcs of the Liberty models (section 10)
count from the ``clk`` pin and include the delay measured after the clock tree.
Until then the target of 350 ps stands in for it.

Port Timing
===========

Every output is driven from a flop and every input goes to a register first, so
no path passes through the block. Input and output delays are outside delays
counted from the mean clock arrival at the registers of the block. The part of
each path in the top must fit within them, including any offset of the clock at
the register in the top from that mean. The budgets of the functional mode are
listed below. The inside budget is derived in the specification, section 8.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 18 20

   * - Ports
     - Edge
     - Outside delay, max
     - Outside delay, min
     - Inside budget
   * - ``axi_*``
     - north
     - 440 ps
     - 0
     - 422 ps
   * - ``sch_*``
     - south
     - 355 ps
     - 0
     - 507 ps
   * - ``err_*``, ``test_*``, ``rst_n``
     - west
     - 440 ps
     - 0
     - 422 ps

The fabric budget is the larger one because the system cache sits across the
die, while the scheduler is adjacent. The inputs are constrained with a
``BUFx4_ASAP7_75t_L`` driver and the outputs with a load of 5 fF. The top must
drive each input at least as strongly and load each output no more. At sign-off
the registers on port paths are held within a narrow window around the mean
arrival at each corner.

In scan shift all ports have an outside delay of 5 ns at the 10 ns period.
``rst_n`` is asynchronous. In the functional mode its path from the pin to the
first synchronizer stage is bounded at 1,239 ps without clock latency, one
period plus the planned insertion delay of 350 ps, and has no hold check.

Reset
=====

``rst_n`` is active low. The SoC asserts it asynchronously, and it passes a
two-stage synchronizer, after which all flops have a synchronous reset.
``clk`` must therefore run while ``rst_n`` is low, and ``rst_n`` must stay low
for at least four rising edges. The cycles are given in *Orlop-IECC Interface*,
section 10.

While the block is in reset all ready and valid outputs are low, and no port
accepts a transfer. Requests outstanding at the reset are discarded without a
response, so the fabric port must be idle or reset with the block.

The scheduler must be reset together with the block and must drop the commands
it holds. Read data of a READ issued before the reset must not reach
``sch_rd`` after it, because the read return queue that expects it is then
empty. The top therefore resets the scheduler from the same source as
``rst_n``.

A reset also discards the check cache, dirty check lines included. DRAM keeps
its contents, so a lost check line leaves stale fields in the carve-out. When
DRAM contents must survive a reset, software sends a FLUSH packet first and
waits until STATUS bit 0 reads 0.

Modes and Scan
==============

The block has a functional mode and a scan shift mode, selected by ``test_se``.
Capture cycles of scan test run in the functional mode. The modes are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 12 18 40

   * - Mode
     - ``clk``
     - ``test_se``
     - ``rst_n``
     - Use
   * - func
     - 889 ps
     - 0
     - functional
     - operation and scan capture
   * - shift
     - 10 ns
     - 1
     - held at 1
     - scan shift

All flops are scan flops in 16 chains, chain k running from ``test_si[k]`` to
``test_so[k]``. The placement of run h3 (RTL of c44468c) stitches its 36,167
scan flops into chains of 2,260 and 2,261 flops, so one load takes 2,261 shift
cycles, or 22.6 us at the 100 MHz shift clock. The chains are stitched by placement in
the layout database. In the RTL ``test_si`` is unused and ``test_so`` is tied
low, so scan is simulated on the netlist and not at RTL. Each ``test_so`` port
is driven by a buffer of its own placed beside it (``test_so_buffer_k``, added
at global route), so the chain's last flop keeps its functional loads and the
port sees one driver. The macros are outside the chains, and the clock gates
pass the clock while ``test_se`` is high. Chain lengths change with the netlist,
and by the flops that an ECO adds. ECO 1 adds no flop, and the one flop of
ECO 2 joins a chain that is one flop short (run k6 on the tree of b6), so the
load time is the same in every revision.

Power
=====

The block has one supply domain with the nets VDD and VSS. Its supply pins are
straps on M9 that run north to south over the full core height. The straps of
run f1b are as follows, with positions in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 16 16 30

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - First strap from the west
   * - VDD
     - M9
     - 28
     - 1.6 um
     - 10.8 um
     - x 3.88 um
   * - VSS
     - M9
     - 29
     - 1.6 um
     - 10.8 um
     - x 1.28 um

The grid inside uses M1 and M2 rails, M5 and M6 straps that also cross the M4
supply pins of the macros, and straps on M7, M8 and M9. M8 and M9 are reserved
for power. Signals use M1 to M7, with the router working on M2 to M7 and M1 used
inside the cells. The abstract view covers each layer that holds shapes of the
block with an obstruction over the whole outline. The top therefore routes no
signal across the block and connects its grid to the M9 straps.

The static IR-drop limit is 3% of the supply on each rail, 18.9 mV at 0.63 V.
The drop of the top's grid down to the M9 straps and the drop of the block's
grid below them add, so the limit is shared between the two levels as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Drop (mV)
     - Share of supply
   * - block, M9 straps to the cells
     - 12.6
     - 2.0%
   * - top, supply to the M9 straps of the block
     - 6.3
     - 1.0%
   * - total, each rail
     - 18.9
     - 3.0%

The block's sign-off feeds its analysis at the M9 straps and holds it to 2%
by a goal in its sign-off configuration, on top of the specification's 3%.
The analysis uses the per-macro powers that the specification gives as
estimates (47 mW for the 21 macros) with the activity of the workload run of the testbench. On the
routed layout of run e3 it gave 1.64% on VDD and 1.16% on VSS.

Configuration
=============

The configuration window is set by the parameter ``CONFIG_BASE``. The top
instantiates the block with no parameter override, so the hardened block holds
the defaults, and a different window needs a new hardening. The parameters and
the reset values of the carve-out registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Value
     - Meaning
   * - ``CONFIG_BASE``
     - 40'hFF_FFFF_F000
     - 4 KiB window at the top of the 40-bit address space
   * - ``TRACKER_ENTRIES``
     - 32
     - line tracker size, changes only throughput at the ports; above 32
       entries the block has two more merge data macros (23 in all)
   * - CARVE_BASE
     - 34'h2_0000_0000
     - first line of the carve-out, byte address 512 GiB
   * - CARVE_LIMIT
     - 34'h2_2000_0000
     - end of the carve-out (exclusive), byte address 544 GiB
   * - protected range
     - lines 0 to 34'h1_FFFF_FFFF
     - byte addresses 0 to 512 GiB

The address decode of the SoC sends the protected range, the carve-out and the
window to the block. Accesses to the carve-out or above the protected range get
DECERR (*Orlop-IECC Interface*, section 3). Software sets the carve-out with a
SET_CARVE packet while the check cache is empty, as it is after a reset. The
check lines in DRAM hold no valid fields after power-up, so software runs INIT
over the check lines that cover the memory in use before that memory is
accessed.

Hand-off Views
==============

``make views`` builds the hand-off views from the final database. Each Liberty
corner is written in a separate OpenROAD session, because a session that holds
several corners gives all views the slow clock-to-output. The views are
placed in ``build/flow/views`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Content
   * - layout
     - ``orlop_iecc.gds``
     - GDS of the final database
   * - abstract
     - ``orlop_iecc.lef``
     - outline, pins, and obstructions over each occupied layer
   * - timing, slow
     - ``orlop_iecc_slow.lib``
     - library ``orlop_iecc_slow``, SS, 0.63 V, 100 C
   * - timing, fast
     - ``orlop_iecc_fast.lib``
     - library ``orlop_iecc_fast``, FF, 0.77 V
   * - netlist
     - ``orlop_iecc.v``
     - final netlist with the scan chains
   * - parasitics
     - ``orlop_iecc.spef``
     - extracted parasitics of the routed block
   * - constraints, functional
     - ``orlop_iecc_func.sdc``
     - the functional constraints of the block
   * - constraints, scan shift
     - ``orlop_iecc_shift.sdc``
     - the scan shift constraints of the block

The Liberty models are timed with propagated clocks on the routed parasitics,
in the functional mode with ``test_se`` at 0. Their constraints are the
functional ones without the driving cell on ``clk`` (``views_slow.sdc`` and
``views_fast.sdc`` beside them), because the model would otherwise count the
driver of the clock port into each arc. Scan shift is not in the models and is
timed flat at the top with the netlist, the SPEF and the shift constraints of
the block. The SRAM arcs rest on typical-only views with a 10% derate, so the
models are estimates where they pass through a macro.

The GDS holds the 21 macros as empty cells, because the fakeram views of the
platform have no layout. The constraint files in the project obtain the mean
clock arrival from the ``sdc.tcl`` of the sign-off installation. The two
hand-off SDC files are written back from the timer on the final database at
SS, so each port delay names its reference register with ``-reference_pin``
and neither file needs that helper.

ECO Provisions
==============

Two functional ECOs are planned on the routed database of the base revision and
are applied in order. Each can add or resize at most 200 cells and move at most
2% of the placed cells. New flops join existing clock leaves and scan chains,
and no clock buffer is added. Neither ECO adds a port, so the outline, pins and
abstract view stay as in the base revision. The ECO revision is handed off with
a new GDS, netlist, SPEF, Liberty models and constraints. The changes seen at
the ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - ECO
     - Change
     - Waits for
   * - 1
     - A partial write to a zero line whose merged line is still zero retires
       with its B and sends no command to the scheduler.
     - approval of the ordering rule by the SoC coherency team
   * - 2
     - CONTROL bit 0, written by SET_CONTROL, disables Write-X. Full-line zero
       writes are then sent as WRITE of an encoded zero line.
     - qualification by the customer of a DRAM vendor with a Write-X erratum

The decision region of the write path and ``cfg_regs`` are placed at a local
density below 60%, so that the new cells fit without moving more than 2% of the
cells.

Status
======

The block is not signed off, and no hand-off view of section 10 has been
built yet. The current results against the targets are in the table of the
README, and each open miss is listed with its figure in ``signoff/pending``.
