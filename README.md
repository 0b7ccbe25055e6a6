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

<img src="runs/p3_place.png" width="320" alt="Placement of run p3">

**The design is not signed off.** It has been placed but not routed, and it
misses the cell estimate and setup timing by far. The bench figures below were
measured on commit e8f7a55 and again on the revision that carries this README,
with the same results. The layout figures come from run p3 (runs/runs.rst),
the flow that CI ran on commit c13eef1, whose RTL is that of this revision.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, warm check cache | 1 line per cycle (1000 per kcycle) | 1000 per kcycle | bench test=workload |
| Partial writes to non-zero lines, 100-cycle round trip | 200 per kcycle or more | 232 per kcycle (232.5 cold, 232 warm) | bench test=partial |
| Cold stream beyond the cache's reach | 16/17 line per cycle (about 941 per kcycle) | 916.4 per kcycle | bench test=stream |
| Read hit, AR to command or zero return | 6 cycles at most | 5 cycles (bench assertion) | bench |
| Controller read data to AXI R | 5 cycles at most | 3 cycles (bench assertion) | bench |
| Cells | about 50,000 | 147,363 placed (136,241 synthesized, 122,713 without buffers and ties) | p3 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more at 889 ps | -1,619 ps (placement) | p3 |
| Hold at SS and FF | slack 0 or more | not measured (no clock tree) | none |
| Clock insertion delay, skew | 350 ps, 80 ps at most | not measured | none |
| SLVT share | 25% of cells at most | 16.7% | p3 |
| Utilization, aspect | 45% start, about 1.1:1 | 45.0% start, 1.100 | p3 |
| Signal layers, power layers | M1 to M7, M8 and M9 | set in the flow, not yet routed | p3 |
| Static IR drop | 3% per rail (block 2%) | not measured | none |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.8% of branches | signoff coverage |
| Sign-off | SIGNOFF PASS at every target | not run past placement | none |

## What is closed and what is open

Closed:

- the specification, interface, review and integration documents, the
  reference model and the two Murphi models of the ordering protocol;
- the RTL of every unit, which passes all twelve runs of the self-checking
  testbench, with the throughput goals, the mutant bars and coverage met;
- the four-state Icarus run (`scripts/fourstate.sh`), in which no control
  output is unknown after reset;
- the constraints of both modes and the flow through placement, which passes
  the early sign-off checks and the floorplan and scan check.

Open, each with its figure in `signoff/pending`:

- setup timing (-1,619 ps at placement): the L1 admission decision chains the
  check cache, the lookup pipeline and the line tracker in one cycle, and must
  be split over registers;
- the cell count, three times the estimate, though below the sign-off size bar;
- the clock tree, routing, GDS and every sign-off check that needs them
  (gate-level simulation, equivalence, crossings, power, IR drop, DRC, LVS);
- the scan shift simulation and the clock insertion and skew script;
- RTL freeze, both ECOs and the hand-off views, which follow from a routed
  database.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog and Python 3 with pytest. `make model` also needs the
Debian package rumur, which it installs when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs `make ci` |
| `make ci` | reference model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check (about an hour on 15 cores) |
| `make model` | the Murphi models with rumur (outside CI, under three minutes) |
| `make place`, `make cts`, `make route`, `make final` | flow stages into `build/flow`, each rerun only when its inputs change |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the level from a clean checkout to GDS, then `signoff run` |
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
| `scripts/` | the project's own checks (floorplan and scan, four-state run) |
| `tests/` | reference model tests and vectors |
