# Orlop-IECC

Orlop-IECC is the zero-line-aware inline ECC data path of the LPDDR5X
controller of a mobile SoC. It sits between the SoC fabric (AXI4, 512-bit
data, 40-bit address) and the controller's command scheduler. Every 64-byte
line carries two Hsiao SEC-DED codewords and a triple-stored zero flag in a
32-bit check field, kept in a DRAM carve-out and cached in a 2-way check
cache. Reads of zero lines return zeros without a DRAM read, full-line zero
writes become the device's Write-X command, and partial writes are ordered by
a line tracker. The block is hardened flat as `orlop_iecc` in ASAP7 at
1.125 GHz (889 ps) with 21 SRAM macros.

<img src="runs/p7_place.png" width="320" alt="Placement of run p7, coloured by unit">

**The design is not signed off.** The RTL is frozen at commit 87a67e8 (see
below). Its placement at 889 ps (run p7) meets the placement bar with a worst
setup slack of -12.6 ps at SS, and its clock tree was built (run c4). The
design has not been routed: the one global route so far used the RTL of
54c29a7 (run r1), and setup with global route parasitics is far from met. The bench,
mutant and coverage figures below were measured on the frozen RTL, in a CI
run of commit 473d88e, whose RTL and flow through placement are those of this
revision. That run passed in 56 minutes, and its placement is bit for bit
that of run p7. The layout figures come from the runs named in the table
(runs/runs.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, warm check cache | 1 line per cycle (1000 per kcycle) | 1000 per kcycle | bench test=workload |
| Partial writes to non-zero lines, 100-cycle round trip | 200 per kcycle or more | 224 per kcycle (232 warm, 224 cold) | bench test=partial |
| Cold stream beyond the cache's reach | 16/17 line per cycle (about 941 per kcycle) | 911.6 per kcycle | bench test=stream |
| Read hit, AR to command or zero return | 6 cycles at most | 5 cycles (bench assertion) | bench |
| Controller read data to AXI R | 5 cycles at most | 3 cycles (bench assertion) | bench |
| Cells | about 50,000 | 137,506 placed, 148,635 with the tree and hold repair | p7, c4 |
| Tracker entries | 24 to 48, nearest 50,000 cells, not below one partial write per 5 cycles | 32 (24 misses the rate on a cold cache) | z1 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more at 889 ps (-45 ps at placement) | -12.6 ps at placement, -46.8 ps with the tree (placement parasitics); -266.8 ps at global route before repair on the RTL of 54c29a7 | p7, c4, r1 |
| Hold at SS and FF | slack 0 or more | -25.4 ps at FF on 199 endpoints after one hold repair pass with the tree | c4 |
| Clock insertion delay, skew | 350 ps, 80 ps at most | 431.0 ps and 72.6 ps at SS, 304.4 ps and 54.1 ps at FF | c4 |
| SLVT share | 25% of cells at most | 15.7% placed, 18.0% with the tree | p7, c4 |
| Utilization, aspect | 45% start, about 1.1:1 | 45.0% start, 1.100 | p7 |
| Global route overflow | none | 0 after 18 passes, with the tree and pin access | r1 |
| Signal layers, power layers | M1 to M7, M8 and M9 | signals M2 to M7 and the tree M5 to M7 at global route, power M8 and M9 | r1 |
| Static IR drop | 3% per rail (block 2%) | 1.67% estimated with the macro powers and 25 mW over the cells | i1 |
| Mutants caught | 85% of all, 70% in control | 30 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.8% of branches | signoff coverage |
| Scan chains | 16 chains, balanced to one flop | 16 chains of 1,897 and 1,898, shift simulation passes | p7 |
| Sign-off | SIGNOFF PASS at every target | only the early run on the placed database, which passes; no whole run yet | p7 |

## What is closed and what is open

Closed:

- the specification, interface, review and integration documents, the
  reference model and the two Murphi models of the ordering protocol;
- the RTL of every unit, which passes all twelve runs of the self-checking
  testbench, with the throughput goals, the mutant bars and coverage met
  (coverage is part of CI);
- setup at placement: -12.6 ps at SS against the -45 ps bar (run p7), after
  three rounds of RTL fixes and a bounded setup repair at placement;
- the tracker size (32 entries, run z1);
- the four-state Icarus run (`scripts/fourstate.sh`), in which no control
  output is unknown after reset;
- the scan shift simulation (`scripts/scan_shift.py`), which shifts a pattern
  through all 16 chains of the placed netlist, and the SLVT share check
  (`scripts/check_cells.py`), both in CI;
- the constraints of both modes and the flow through placement, which passes
  the early sign-off checks and the floorplan and scan check;
- the check-data row floorplan, whose trial global route has no overflow.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- the clock tree: the trunk and split clock gates meet skew at both corners
  but miss insertion delay at SS by 81 ps (run c4, review fault F2). With
  the tree and a bounded repair, setup is -46.8 ps at SS, on the first stage
  of the reset synchronizer, whose one-period bound ignores the capture
  latency while its input delay counts from the mean arrival. Reordering
  the scan chains by clock leaf cut the hold misses after the tree from
  about 18,200 to under 6,000 endpoints, and one repair pass leaves 199 at
  up to -25.4 ps at FF, on input port registers and scan inputs clocked 40 to
  60 ps after the mean arrival (run c3). Those registers also stand outside
  the sign-off window for port registers, and need an early branch of the
  tree;
- static IR drop from sign-off: the denser grid of run i1 brings the
  estimate to 1.67% against the block's 2% (review fault F3), but signoff's
  ir check needs a routed database;
- the cell count, near three times the estimate, though below the sign-off
  size bar;
- setup with global route parasitics: -266.8 ps at SS before repair (run
  r1, RTL of 54c29a7), on the write data and address pins of the check-data
  macros, which the bank buffers and the L1 select reach over about 150 um of
  wire. The macro inputs need registers in the pockets beside the macros
  (review fault F1). The repair at global route stopped on a router error
  (GRT-0228), for which the hook now drops the trunk's non-default rules;
- detailed routing, GDS and every sign-off check that needs them
  (gate-level simulation, equivalence, crossings, power, IR drop, DRC, LVS),
  the scan shift simulation of the final netlist, and the hand-off views,
  which `flow/views.tcl` writes but only trial databases have been through.
  The hand-off SDC still sources the sign-off command's helper and the
  shift-mode SDC is not yet among the views;
- both ECOs, which follow from a routed database;
- weaknesses found and not yet closed: mutant 106 (a tracker clock-gate
  enable) survives; mutant 92 (the reset of a flop that is reloaded in every
  reset cycle) cannot be seen at the ports; the victim reservation at the
  miss, the four-row bank buffers with drain blocking and the stall-free
  stages after L1 departed from the plan without their own design review;
  coverage does not reach two check-cache branches and the read return path
  for data that returns in the cycle after its READ.

## RTL freeze

The RTL is frozen at commit 87a67e8, the merge of the third timing round.
Every later RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog and Python 3 with pytest. `make model` also needs the
Debian package rumur, which it installs when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs `make ci` |
| `make ci` | reference model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share check and the scan shift simulation (about an hour on 15 cores) |
| `make model` | the Murphi models with rumur (outside CI, under three minutes) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages into `build/flow`, each rerun only when its inputs change; 8 threads, and 14 for detailed routing |
| `make congestion`, `make congestion-picture` | trial global route of the placed design and its overflow picture |
| `make pictures` | layout and routing congestion pictures of `5_1_grt.odb` (or `PICTURE_ODB`) |
| `make clock-check` | insertion delay and skew over every sink, one corner to a session |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the level from a clean checkout to GDS, then `signoff run` and the own checks on the final database |
| `scripts/fourstate.sh` | the four-state Icarus run after reset |

`build/` is the only output folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, macro models, four-state bench |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | ORFS configuration, floorplan generator, grid, scan and clock scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |
| `scripts/` | the project's own checks (floorplan and scan, cell shares, scan shift, clock tree, four-state run) |
| `tests/` | reference model tests and vectors |
