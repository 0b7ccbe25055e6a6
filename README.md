# Orlop-IECC

Orlop-IECC is the zero-line-aware inline ECC data path of the LPDDR5X
controller of a mobile SoC. It sits between the SoC fabric (AXI4, 512-bit
data, 40-bit address) and the controller's command scheduler. Every 64-byte
line carries two Hsiao SEC-DED codewords and a triple-stored zero flag in a
32-bit check field, kept in a DRAM carve-out and cached in a 2-way check
cache. Reads of zero lines return zeros without a DRAM read, full-line zero
writes become the device's Write-X command, and partial writes are ordered by
a line tracker. The block is hardened flat as `orlop_iecc` in ASAP7 at
1.125 GHz (889 ps) with 21 SRAM macros. It has no hardened partitions, so
the flat timing of the sign-off run is the block's timing.

<img src="runs/f1d_units.png" width="320" alt="Placed cells of run f1d, coloured by unit"> <img src="runs/f1g_layout.png" width="320" alt="Routed layout of run f1g before the ECO stage">

**The design is not signed off.** The RTL is that of commit 1bc064c, which
ends the port defect round (rows Y1 to Y3, P1, P2, LR7 and T30 of
*Orlop-IECC Design Review*). Its layout is routed in detail: run f1g, the
global route database of f1e (placement and tree of f1d, flow of commit
113be0c) routed with the macro grids' M6 straps thinned in the route stage
(commit 4f7f2d0), ended its 30 router iterations with 12 violations, all
Rect Only where the double-width clock trunk meets pins on M4 and M5. On
the extracted wires setup reads -162.9 ps before the ECO stage's Vt swaps
and -90.4 ps on 3,073 endpoints after them. The hold stage, which now also
sizes cells for setup, draws the trunk again at the layers' own width
below M6 and routes its repairs in a session of its own (commits 6707437,
705256e and 1420873), was still running when these figures were taken, so this RTL has no final database, no clock figure on
routed wires, no ECO layout and no sign-off run. Where the table gives a
final or sign-off figure, it is that of run b6 (RTL of 6be56b9, routed,
ECO and hold stages) or e3 (RTL of 7bd6e6b, the last whole sign-off run),
and says so. The bench figures are those of commit 1bc064c, and every
layout figure names its run in `runs/runs.rst`.

## Targets and results

The following table gives the latest figure for each target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, warm check cache | 1 line per cycle (1000 per kcycle) | 1000 per kcycle, also for cached full writes to random lines and for rewrites of the line before | bench test=workload |
| Partial writes to non-zero lines, 100-cycle round trip | 200 per kcycle or more | 231.5 cold, 249 warm, 220.5 on a dirty check cache, 273.5 with 48 tracker entries | bench test=partial and test=cases, `make bench-entries` |
| Cold stream beyond the cache's reach | 16/17 line per cycle (about 941 per kcycle) | 941.2 per kcycle | bench test=stream |
| Sequential full writes beyond the cache's reach | 95% of the 16/18 line per cycle that the command port allows (844.4 per kcycle) | 888.8 per kcycle | bench test=stream |
| Read hit, AR to command or zero return | 6 cycles at most | 6 cycles in 11 of the 12 bench runs; test=random with seed 1 shows two hits at 7 cycles (listed) | bench |
| Controller read data to AXI R | 5 cycles at most | 3 cycles (test=workload), 5 beside immediate beats (test=zero) | bench |
| Cells | about 145,000 synthesized (ceiling 290,000) | 198,437 logic cells at global route after repair, 179,794 placed | f1e, f1d |
| Tracker entries | 24 to 48 | 32; 48 entries give 273.5 partial writes per kcycle | `make bench-entries` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more at 889 ps | -90.4 ps on 3,073 endpoints (-44.2 ns) on the extracted routed wires after the ECO stage's Vt swaps, -162.9 ps on 5,353 before them; the hold stage's sizing then read -82.9 ps on 2,957 endpoints before its route, with estimates for the resized cells' nets; -30.2 ps on 2,037 endpoints at global route after repair | f1g, f1e |
| Hold at SS and FF | slack 0 or more | -12.1 ps on 66 endpoints at FF on the extracted routed wires before the hold stage, none at SS or TT; no figure after the hold stage on this RTL (b6: no miss at SS, TT or FF after it) | f1g |
| Clock insertion delay, skew | 350 ps, 80 ps at most | 345.1 ps and 78.2 ps at SS, 249.9 ps and 71.4 ps at FF, on the extracted wires of the routed database before the ECO and hold stages, with the double-width trunk (`make clock-check`); no figure on a final database of this RTL (b6, trunk at default width: 386.2 ps at SS) | f1g |
| SLVT share | 25% of cells at most | 16.3% of logic cells at global route after repair | f1e |
| Outline | 85,000 um2 at most, 1.1:1 | 305.64 x 278.10 um (84,998.5 um2), 1.100 | f1d |
| Global route overflow | none | 0 after 10 extra passes | f1e |
| Signal and power layers | M1 to M7, M8 and M9 | signals on M2 to M7 and the tree on M6 and M7 at global route, power on M8 and M9 | f1e |
| Slew, capacitance | Liberty's limits (320 ps slew) | no routed figure on this RTL (b6: 20 pins over 320 ps at FF, worst 364.4 ps; capacitance within) | b6 |
| DRC, LVS | no class of error beyond a stock block's | 12 router violations after the detailed route, all Rect Only on the clock trunk nets, which the hold stage draws again; no GDS of this RTL has been checked (pass on e4) | f1g, e4 |
| Static IR drop | 3% per rail (block 2%) | no sign-off figure on this RTL (e3: 1.64% on VDD and 1.16% on VSS, macro power an estimate); the flow's own probe of the grid of the route stage at TT reads 2.17% on VDD and 1.43% on VSS at the cells, with OpenSTA's default activity | e3, f1g |
| Mutants caught | 85% of all, 70% in control | cannot draw while test=random,seed=1 fails (listed); 29 of 30 and 19 of 20 with that run left out of a copy of `design.json` | `make mutants` on 1bc064c |
| Coverage | 90% of lines and branches | cannot run while test=random,seed=1 fails (listed); 99.4% and 98.7% with that run left out | `make mutants` on 1bc064c |
| Scan chains | 16 chains, balanced to one flop | 16 chains of 2,253 and 2,254 flops; the shift simulation passes | f1d |
| Sign-off | SIGNOFF PASS | no run on this RTL (e3: SIGNOFF FAIL) | e3 |

## What is closed and what is open

Closed:

- the specification, interface, design review and integration documents,
  the reference model with both ECOs behind switches, and the two Murphi
  models, with every failing variant seen to fail (`make model`);
- every case of the port defect round and of the design review, each with a
  test that fails on the RTL before its fix;
- the floorplan and scan check, the SLVT share and the scan shift
  simulation on the placed database of f1d, and the fixed outline;
- global route of this RTL with no overflow (f1e), and its detailed route
  with the macro grids' M6 straps thinned in the route stage (f1g).

Open, each with its figure in `signoff/pending` where sign-off judges it:

- test=random with seed 1: two read hits at 7 cycles behind a write-back
  WRITE that the command issue unit sends while they wait behind L4 and the
  L3 offer. The RTL before the port defect round misses the same way at
  seeds 5, 7, 12 and 13. While this run fails, the mutant and coverage
  checks cannot draw;
- setup at SS. On the routed wires of f1g the worst endpoints before the
  ECO stage are the enables of the bank buffer row clock gates, behind a
  chain of large buffers whose routed wires add 31 to 79 ps each, and after
  sizing the data registers of the bank buffer rows. The ECO stage's Vt
  swaps took -162.9 ps to -90.4 ps, and the hold stage's sizing went on
  from there (record *Layout of the Port Defect Round (f1)*);
- the hold stage, the final database and a sign-off run of this RTL. The
  detailed route of f1g left 12 Rect Only violations where the
  double-width trunk meets pins on M4 and M5, and the hold stage draws the
  three trunk nets again with the rule at the layers' own width below M6
  (record *Layout of the Port Defect Round (f1)*). On the routed
  wires of f1g the double-width trunk brings the insertion delay to 345.1
  ps at SS (386.2 ps on b6, against 350), with the skew at 78.2 ps against
  80, and the final database has not been measured;
- slew over 320 ps, 20 pins at FF on b6;
- both functional ECOs. Patches, benches and layout stages exist (`make
  eco-bench`, `make eco-cross`, `make eco1`, `make eco2`, eco/README.rst),
  and each revision's bench passes every run but the listed one. On the
  global route database of f1e, ECO 1 adds 67 cells and resizes 12 after
  its repair, and ECO 2's patch adds 14 (runs k7 and k8). No ECO layout has
  run on a routed database of this RTL, and no hand-off view or release has
  been built.

Weaknesses that are known and not closed:

- A fill without a line buffer is dropped, and read again by a later miss,
  when a lookup of its check line is admitted in its return cycle.
- A line buffer install is held off by lookups of its own check line for up
  to 15 cycles, after which they are held (row Y3).
- Lines of one bank alone run at half a line per cycle.
- Two cases outside the bench's runs miss the read hit bound by a cycle:
  three requests with commands in consecutive cycles around a read miss
  (row D2), and reads right after a burst of five writes to one bank (row
  LR2).
- A 48-entry build fails the set sweep of test=config (260 fill READs
  against 256), and 24 entries give exactly 200 partial writes per kcycle.
- The scoreboard does not model merged writes over a poisoned or
  uncorrectable line, which only the directed step of row P1 checks.
- The random runs let 54 and 75 hits off as queued at L1, since an L1 wait
  and a late pipeline look alike at the ports. Mutant 91 cannot be seen at
  the ports (row MU2).
- The order across the two R queues within one ID is not covered by a bench
  run (row D5), and coverage does not reach four check-cache lines and 14
  branches.
- The register equivalence script proves each unit against a revision
  register by register, over two cycles from reset (EQUIV_DEPTH=2), and
  cannot prove a new register whose next value depends on its own content.
  It compares a register that drives only a macro's write data pin only in
  cycles that load it for a write, so the write data registers of the check
  macros (rows G30, G31) are not shown equal to earlier revisions in other
  cycles, where nothing reads them.
- The merge buffer macros are still driven through logic.
- The tree builder leaves one gate copy of the read return without a clock
  net. The tree stage joins it to the nearest leaf net, and the cause in
  the builder was not found.
- Two DRC classes that stock blocks also break (M4.S.5, M5.S.5) grew about
  threefold on e4, from the router's line-end patches.
- The bench takes 43 to 48 s of wall time on this machine against 40 s.
- Detailed routing needs about 49 GB and swap, and a whole sign-off run
  about 3 h 30 min, most of it in the timing audit of each mode.

## RTL freeze

The RTL was frozen at commit 87a67e8. Every later change was made for a
report, a review case or a failing test, and has its row in *Orlop-IECC
Design Review* with the commit that made it.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog and Python 3 with pytest. `make model` also needs the
Debian package rumur, which it installs when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs `make ci` |
| `make ci` | reference model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share check and the scan shift simulation (about an hour on 15 cores) |
| `make bench-entries` | the partial-write rate of a 48-entry tracker (`tb/entries_tb.sv`, Verilator), also part of `make ci` |
| `make model` | the Murphi models with rumur (outside CI, about four minutes) |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make hold`, `make final` | flow stages into `build/flow`, each rerun only when its inputs change; 8 threads, and 14 for detailed routing, which must run alone and stops at once below 64 GB of memory and swap (`make route-memory`) |
| `make congestion`, `make congestion-picture` | trial global route of the placed design and its overflow picture |
| `make pictures` | layout and routing congestion pictures of `5_1_grt.odb` (or `PICTURE_ODB`) |
| `make unit-picture` | cells of `5_1_grt.odb` (or `UNIT_PICTURE_ODB`) coloured by unit, drawn by KLayout |
| `make eco-bench`, `make eco-cross` | the bench of each ECO revision on its patched tree, and on the RTL before its patch (eco/README.rst) |
| `make eco1`, `make eco2` | an ECO revision from the routed database before it: synthesis of the patched RTL, cone patch, legalization, repair, incremental route, final stage and `scripts/check_eco.py` (4 threads) |
| `make vt-swap-probe` | one round of the ECO's Vt swap loop on a copy of the placed database |
| `make clock-check` | insertion delay and skew over every sink, one corner to a session |
| `make clock-budget` | the clock latency budget by segment (port to trunk end, trunk to root, root to gate, gate, leaf) over every sink, one corner to a session |
| `make ir-probe` | static drop of `5_1_grt.odb` at TT with the floorplan's grid and with the grid that the route stage rebuilds, split into cells, regfiles and SRAMs (a design probe; `IR_PROBE_CORES`, 4 threads) |
| `make grid-diff` | supply shapes that differ between `5_1_grt.odb` and `5_2_route.odb` |
| `make wire-gap` | global route estimates against the extracted wires of a routed database, net by net and by term (length, capacitance and resistance per um, vias), and the slack of the worst endpoints |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the level from a clean checkout to GDS, then `signoff run` and the own checks on the final database, then each ECO revision from the final database before it, with its sign-off run, `scripts/check_eco.py` and the scan shift |
| `scripts/fourstate.sh` | the four-state Icarus run after reset |

`build/` is the only output folder and is never committed.

Detailed routing needs more memory than a 48 GB machine has (run d2). Add
swap before `make route` or `make signoff`, for example 32 GB:

    fallocate -l 32G /var/swapfile && chmod 600 /var/swapfile
    mkswap /var/swapfile && swapon /var/swapfile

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
