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

<img src="runs/h3_units.png" width="320" alt="Cells of run h3 at global route, coloured by unit"> <img src="runs/f1g_layout.png" width="320" alt="Routed layout of run f1g before the ECO stage">

**The design is not signed off.** The RTL is that of commit c44468c: the
RTL of 6a681a9 with the mend of row P4 of *Orlop-IECC Design Review*, by
which a read that finds its check line's fill returning, staged without a
line buffer or just installed takes its field of that line and sends no
fill READ of its own, so that no fill slot stays pending beside the
installed line. Commit 6a681a9 ended the port defect round (rows Y1 to Y3,
P1, P2, LR7 and T30) and added the install of a staged fill past older
lookups of its check line (row P3) and a row push register for each bank's
row clock gates (row T31). The layout of this RTL, run h3, was built from
committed files through the global route stage and its timing repair, with
no overflow, setup at -84.5 ps on 3,786 endpoints and hold at -13.9 ps on
12 endpoints; its detailed route was not started. The layout of 6a681a9
(runs h1 and h2) reached the same point at -82.5 ps, and h2's detailed
route was stopped by hand at 40% of its first iteration. This RTL has no routed database, no
final database, no ECO layout, no hand-off view and no sign-off run. The
last finished layout is run b6 (RTL of 6be56b9, final database after its
ECO and hold stages), and the last whole sign-off run is e3 (RTL of
7bd6e6b, SIGNOFF FAIL). Run f1g (RTL of 1bc064c, before rows P3 and T31)
was routed in detail. Where this RTL has no figure, the table gives that
of h1, f1g, b6 or e3 and says so. The bench figures are those of commit
c44468c, and every layout figure names its run in `runs/runs.rst`.

## Targets and results

The following table gives the latest figure for each target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, warm check cache | 1 line per cycle (1000 per kcycle) | 1000 per kcycle, also for cached full writes to random lines and for rewrites of the line before | bench test=workload |
| Partial writes to non-zero lines, 100-cycle round trip | 200 per kcycle or more | 231.5 cold, 249 warm, 220.5 on a dirty check cache, 273.5 with 48 tracker entries | bench test=partial and test=cases, `make bench-entries` |
| Cold stream beyond the cache's reach | 16/17 line per cycle (about 941 per kcycle) | 941.2 per kcycle | bench test=stream |
| Sequential full writes beyond the cache's reach | 95% of the 16/18 line per cycle that the command port allows (844.4 per kcycle) | 888.8 per kcycle | bench test=stream |
| Read hit, AR to command or zero return | 6 cycles at most | 6 cycles in all 12 bench runs; in both ECO revisions test=random with seed 1 shows two hits at 7 cycles (listed), and outside the bench seeds 5, 7, 9 and 13 of test=random do on this RTL | bench |
| Controller read data to AXI R | 5 cycles at most | 3 cycles (test=workload), 5 beside immediate beats (test=zero) | bench |
| Cells | about 145,000 synthesized (ceiling 290,000) | 179,785 synthesized, 185,861 logic cells placed | h3 |
| Tracker entries | 24 to 48 | 32; 48 entries give 273.5 partial writes per kcycle | `make bench-entries` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more at 889 ps | -84.5 ps on 3,786 endpoints (-61.5 ns) at global route after its timing repair, with global route estimates (h3; h1, RTL of 6a681a9: -82.5 ps on 4,684; f1e, RTL of 1bc064c: -30.2 ps on 2,037). Run f1g (RTL of 1bc064c) read -90.4 ps on 3,073 endpoints on the extracted routed wires after the ECO stage's Vt swaps, and -82.9 ps on 2,957 endpoints after the hold stage's sizing | h3, h1, f1g |
| Hold at SS and FF | slack 0 or more | -13.9 ps on 12 endpoints at global route after its timing repair, with estimates (h3; h1 had no miss there). Run f1g read -12.1 ps on 66 endpoints at FF on the extracted routed wires before its hold stage, and b6 had no miss at SS, TT or FF after its hold stage | h3, h1, f1g, b6 |
| Clock insertion delay, skew | 350 ps, 80 ps at most | no routed figure of this RTL; on the tree stage's database of h3, with placement estimates that price the trunk at single width, 354.3 ps and 52.0 ps at SS; run f1g read 345.1 ps and 78.2 ps at SS, 249.9 ps and 71.4 ps at FF, on the extracted wires before its ECO and hold stages, with the double-width trunk (`make clock-check`); b6 (trunk at default width) read 386.2 ps at SS | h3, f1g, b6 |
| SLVT share | 25% of cells at most | 14.0% of logic cells after placement | h3 |
| Outline | 85,000 um2 at most, 1.1:1 | 305.64 x 278.10 um (84,998.5 um2), 1.100 | h3 |
| Global route overflow | none | 0 after 11 extra passes | h3 |
| Signal and power layers | M1 to M7, M8 and M9 | signal pins up to M7 and supply on M9 after placement; routed layers of this RTL not read (f1e: signals on M2 to M7 and the tree on M6 and M7 at global route) | h3, f1e |
| Slew, capacitance | Liberty's limits (320 ps slew) | no routed figure of this RTL (b6: 20 pins over 320 ps at FF, worst 364.4 ps; capacitance within) | b6 |
| DRC, LVS | no class of error beyond a stock block's | no routed database or GDS of this RTL; f1g ended its detailed route with 12 router violations, all Rect Only on the clock trunk nets (GDS checks passed on e4) | f1g, e4 |
| Static IR drop | 3% per rail (block 2%) | no sign-off figure of this RTL (e3: 1.64% on VDD and 1.16% on VSS, macro power an estimate); the flow's own probe of the global route database at TT reads 2.04% on VDD and 1.33% on VSS at the cells with either grid (f1e: 2.17% and 1.43%) | h1, e3, f1e |
| Mutants caught | 85% of all, 70% in control | cannot draw while test=cases fails its listed cases 19 and 20; 29 of 30 and 19 of 20 with that run ended after case 18 in a copy of `design.json` | `signoff run --only design,bench,mutants,coverage` on a copy of this RTL |
| Coverage | 90% of lines and branches | cannot run while test=cases fails (listed); 99.3% of lines and 98.6% of branches with that run ended after case 18 | the same run |
| Scan chains | 16 chains, balanced to one flop | 16 chains of 2,260 and 2,261 flops; the shift simulation passes | h3, placed |
| Sign-off | SIGNOFF PASS | no run on this RTL; `signoff run --early` on the placed database of h3 passes lock, placement, sdc, constrained and exceptions (e3: SIGNOFF FAIL) | h3, e3 |

## What is closed and what is open

Closed:

- the specification, interface, design review and integration documents,
  the reference model with both ECOs behind switches, and the two Murphi
  models, with every failing variant seen to fail (`make model`);
- every case of the port defect round, of the staged fill (rows P3 and
  P4) and of the design review but row P5, each with a test that fails on
  the RTL before its fix;
- the floorplan and scan check, the SLVT share, the scan shift simulation
  and `signoff run --early` on the placed database of h3, and the fixed
  outline.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- test=cases, cases 19 and 20 (row P5): after one request to each set, a
  read of the same check line a round trip and 1 to 40 cycles later reads
  88 and 40 (case 19) and 89 and 54 (case 20) of the 256 check lines twice
  at round trips of 100 and 60 cycles. The read meets the first fill still
  pending, not the newest one, with no line buffer free, and the fill slot
  rules of the specification close that slot and read the check line
  again. While this run fails, the mutant and coverage checks cannot draw;
- test=random with seed 1 in both ECO revisions: two read hits at 7 cycles
  behind a write-back WRITE that the command issue unit sends while they
  wait behind L4 and the L3 offer. The base passes this run since row P4,
  and misses the same way outside the bench at seeds 5, 7, 9 and 13;
- the layout of this RTL. Run h3 reached global route with no overflow,
  where setup reads -84.5 ps on 3,786 endpoints and hold -13.9 ps on 12
  after the timing repair (h1, RTL of 6a681a9: -82.5 ps on 4,684, no hold
  miss). Its global route stage stopped twice on router errors (GRT-0183 in
  the electrical repair's reroute of one net, then GRT-0171 in a route of
  every net after it) and ended once that net was kept out of the repair
  (record *Layout of the Staged Read Round (h3)*). At 6a681a9 the worst
  endpoints after the repair were the set and data registers of the bank
  buffer rows, whose row choice waits for the L1 grant and fans out to
  every register of the row (record *Layout of the Staged Fill Round
  (h1)*). The detailed route of h3, its ECO and hold stages, final
  database, ECO layouts, hand-off views and a whole sign-off run are
  still to come;
- setup at SS. On the routed wires of f1g (RTL of 1bc064c) the worst
  endpoints before the ECO stage were the enables of the bank buffer row
  clock gates, which row T31 now drives from a register of each bank, and
  after sizing the data registers of the bank buffer rows
  (record *Layout of the Port Defect Round (f1)*);
- the clock tree on a final database. On the routed wires of f1g the
  double-width trunk brought the insertion delay to 345.1 ps at SS (386.2
  ps on b6, against 350), with the skew at 78.2 ps against 80;
- slew over 320 ps, 20 pins at FF on b6;
- both functional ECOs. Patches, benches and layout stages exist (`make
  eco-bench`, `make eco-cross`, `make eco1`, `make eco2`, eco/README.rst),
  and each revision's bench passes every run but the listed ones on this
  RTL. No ECO layout has run on a routed database of this RTL, and no
  hand-off view or release has been built.

Weaknesses that are known and not closed:

- A line buffer install is held off by lookups of its own check line for up
  to 15 cycles, after which they are held (row Y3).
- A read that meets its check line's fill still pending, when that fill is
  not the newest and no line buffer is free, sends a fill READ of its own
  (row P5, listed above).
- Two cases outside the bench's runs miss the read hit bound by a cycle:
  three requests with commands in consecutive cycles around a read miss
  (row D2), and reads right after a burst of five writes to one bank (row
  LR2).
- 24 tracker entries give exactly 200 partial writes per kcycle.
- The scoreboard does not model merged writes over a poisoned or
  uncorrectable line, which only the directed step of row P1 checks.
- The random runs let 51 and 64 hits off as queued at L1, since an L1 wait
  and a late pipeline look alike at the ports. Mutant 91 cannot be seen at
  the ports (row MU2).
- The order across the two R queues within one ID is not covered by a bench
  run (row D5), and coverage does not reach 16 lines and 11 branches
  (six of the branches in the init and count saturation logic).
- The register equivalence script proves each unit against a revision
  register by register, over two cycles from reset (EQUIV_DEPTH=2), and
  cannot prove a new register whose next value depends on its own content.
  It compares a register that drives only a macro's write data pin only in
  cycles that load it for a write, so the write data registers of the check
  macros (rows G30, G31) are not shown equal to earlier revisions in other
  cycles, where nothing reads them.
- The global route stage keeps one net (`GRT_REPAIR_KEEP_NETS`) out of
  its electrical repair, because the router's reroute of it stopped the
  stage with GRT-0183 and the router did not survive that error (run h3).
  Its pins read 210 to 216 ps of slew there. The cause in the router was
  not found, and another netlist may meet it on another net.
- The merge buffer macros are still driven through logic.
- The tree builder leaves one gate copy of the read return without a clock
  net. The tree stage joins it to the nearest leaf net, and the cause in
  the builder was not found.
- Two DRC classes that stock blocks also break (M4.S.5, M5.S.5) grew about
  threefold on e4, from the router's line-end patches.
- The bench takes 41 s of wall time on this machine (`make bench` on this
  RTL) against 40 s.
- Detailed routing needs more memory than a 48 GB machine has. On the
  global route database of h2 after its repair, the route stage's router
  at 7 threads with jemalloc peaked at 44,379 MB resident (its own
  figure) and at 56.7 GB of resident and swapped memory (sampled) in its
  first two iterations, with the stages of h3 on the same machine (run m6,
  record *Memory of the Detailed Route (m1)*). The route stage therefore
  adds swap where memory and swap are below 64 GB. Why the stage's
  database needs nearly twice the memory of a probe database without the
  tree was not found. A whole sign-off run takes about 3 h 30 min, most of
  it in the timing audit of each mode.

## RTL freeze

The RTL was frozen at commit 87a67e8. Every later change was made for a
report, a review case or a failing test, and has its row in *Orlop-IECC
Design Review* with the commit that made it.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front end,
Verilator, Icarus Verilog and Python 3 with pytest. `make model` also needs the
Debian package rumur, which it installs when missing, and detailed routing
the Debian package libjemalloc2, which `make route-memory` installs when
missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs `make ci` |
| `make ci` | reference model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share check and the scan shift simulation (about an hour on 15 cores) |
| `make bench-entries` | the partial-write rate of a 48-entry tracker (`tb/entries_tb.sv`, Verilator), also part of `make ci` |
| `make model` | the Murphi models with rumur (outside CI, about four minutes) |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make hold`, `make final` | flow stages into `build/flow`, each rerun only when its inputs change; 8 threads, and 14 for detailed routing, which must run alone, runs with jemalloc and needs 64 GB of memory and swap (`make route-memory`, below) |
| `make congestion`, `make congestion-picture` | trial global route of the placed design and its overflow picture |
| `make pictures` | layout and routing congestion pictures of `5_1_grt.odb` (or `PICTURE_ODB`), and the congestion heat map as a table (`*_congestion.csv`), written by the GUI without a display |
| `make unit-picture` | cells of `5_1_grt.odb` (or `UNIT_PICTURE_ODB`) coloured by unit, drawn by KLayout |
| `make eco-bench`, `make eco-cross` | the bench of each ECO revision on its patched tree, and on the RTL before its patch (eco/README.rst) |
| `make eco1`, `make eco2` | an ECO revision from the routed database before it: synthesis of the patched RTL, cone patch, legalization, repair, incremental route, final stage and `scripts/check_eco.py` (4 threads) |
| `make route-probe` | memory of the detailed route's first iterations on a copy of the placed database (or of `ROUTE_PROBE_GRT_ODB`), with jemalloc or the C library's allocator |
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

Detailed routing needs 64 GB of memory and swap, more than a 48 GB machine
has (record *Memory of the Detailed Route (m1)*). Before each detailed
route, `make route-memory` installs the Debian package libjemalloc2 where it
is missing and, where memory and swap fall short, adds a swap file of the
difference at `/var/swap/orlop-iecc-route` (`ROUTE_SWAP_FILE`). That needs
root and a file system that takes a swap file; where it cannot, the stage
stops at once and says how much swap to add by hand. The swap file stays in
use after the run.

`make signoff` from a clean checkout has not run to its end on this RTL.
On this machine (15 cores, 47 GB, no swap of its own) run h3 took 7 min
for synthesis, 32 min for the floorplan and placement and 1 h 22 min for
the tree stage at 8 threads; its global route stage stopped twice on
router errors and then ended in 46 min with the net that the router could
not reroute kept out of its repair, and its timing repair took 27 min. The
route stage's router
needs about 57 GB of memory and swap (run m6), and took 2 h 50 min at 14
threads on run f1g. On a 48 GB machine without swap, `make signoff`
therefore goes on past `make route-memory` only where it may add the 18 GB
swap file (root); elsewhere it stops there and asks for that swap.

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
