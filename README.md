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
the flat timing of the sign-off run is the block's timing, and no separate
flat timing script is needed.

<img src="runs/d3_units.png" width="320" alt="Routed layout of run d3, cells coloured by unit">

**The design is not signed off.** The RTL was frozen at commit 87a67e8.
Every later change was made for a report, a review case or a failing test,
and has its row in *Orlop-IECC Design Review*: the macro access stage
(08098b3), its second review (rows LR1 to LR5, 6512f70), the review round and
its timing rounds (rows D1 to D6, G1, MU1 to MU4, T1 to T22, up to bd7f964),
the macro write data gates (rows G30, G31, 6be56b9), the kept read count sums
(row G32, b3a5664), and the port defect round, merged up to commit 1bc064c.
That round ends a livelock of full writes to more check lines of one set
than it has ways and bounds the cycles for which an install or a victim row
read gives way at L1 (rows Y1 to Y3), writes a line clean when merged writes
cover an uncorrectable old line (row P1), gives every tracker entry an
old-data row of its own above 32 entries (row P2), lets cached full writes
run at one line per cycle with bank write buffers of eight rows (row LR7),
and registers the victim and forwarding matches of those rows (row T30).

On the RTL of 1bc064c the testbench passes 11 of its 12 runs. The twelfth,
test=random with seed 1, shows two read hits one cycle past their bound
behind a write-back WRITE, a weakness of the command issue unit that the
RTL before the round shows at other seeds. While it fails, the mutant and
coverage checks cannot draw, and all three are listed in `signoff/pending`.
The ECO patches carry onto this RTL, and each revision's bench shows the
same one miss.

The layout of this round is not closed. Run f1b (RTL of e97326c) read
-129.7 ps on 3,921 endpoints after placement repair and -151.9 ps with the
tree, against -43.8 ps at placement for b6, mostly on the victim compares of
the larger bank buffers. With those compares registered (row T30), run f1c
of 1bc064c reads -67.7 ps on 3,383 endpoints after placement repair. Its
netlist fills 50.0% of the fixed core, at the placement target density of
0.50, and run f1d, placed again at 0.55 (commit f13f89f), reads -33.9 ps on
714 endpoints. With the tree it reads -81.8 ps on 3,630 endpoints after
repair, against -47.7 ps on 408 for b6, the worst on the input path from
`axi_rready` into the R registers; its global route had not ended at the
time of this README (record *Layout of the Port Defect Round (f1)*). The flow now puts the double-width rule of the clock
trunk back before detailed routing, which no run has reached yet. The latest
routed figures are still those of b6 (RTL of 6be56b9): no router violation,
no hold miss at SS, TT or FF after the routed hold stage, setup at SS -26.8
ps on 14 endpoints after the ECO's Vt swaps, and clock insertion at SS
386.2 ps against 350. No full sign-off run has been made since run e3 (RTL
of 7bd6e6b, SIGNOFF FAIL: routing, DRC, LVS, slack and electrical open;
routing, DRC and LVS pass on e4). The figures below come from the runs
named in the table (runs/runs.rst), and the bench figures from commit
1bc064c.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, warm check cache | 1 line per cycle (1000 per kcycle) | 1000 per kcycle; cached full writes to random lines 1000, and 1000 when half of them rewrite the line before | bench test=workload |
| Partial writes to non-zero lines, 100-cycle round trip | 200 per kcycle or more | 231.5 per kcycle cold, 249 warm; 236.3 for partial writes that miss (case 5); 220.5 for partial writes that miss on a dirty check cache; 273.5 with 48 tracker entries | bench test=partial, test=cases, `make bench-entries` |
| Cold stream beyond the cache's reach | 16/17 line per cycle (about 941 per kcycle) | 941.2 per kcycle over the whole stream and from check line 512 on | bench test=stream |
| Sequential full writes beyond the cache's reach | 95% of the 16/18 line per cycle that the command port allows (844.4 per kcycle) | 888.8 per kcycle | bench test=stream |
| Read hit, AR to command or zero return | 6 cycles at most | 6 cycles in 11 of the 12 runs, judged exactly by the bench; test=random with seed 1 shows two hits at 7 cycles behind a write-back WRITE (listed), and two cases outside the runs miss by a cycle (rows D2 and LR2) | bench |
| Controller read data to AXI R | 5 cycles at most | 3 cycles in test=workload, 5 beside immediate beats (test=zero) | bench |
| Cells | first estimate about 50,000; plan corrected to about 145,000 synthesized (ceiling 290,000) | port defect round (1bc064c): 179,794 logic cells placed, 50.0% of the core in the synthesized netlist (f1d); review round: 145,907 synthesized, 150,086 logic cells placed, 170,584 at global route (a1); RTL of 7bd6e6b: 142,758 synthesized, 163,116 in the final database | f1d, a1, z1, e3 |
| Tracker entries | 24 to 48, nearest 50,000 cells, not below one partial write per 5 cycles | 32 (24 misses the rate on a cold cache); 40 and 48 entries add two merge macros and give 273.0 and 273.5 partial writes per kcycle | z1, `make bench-entries` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more at 889 ps (-45 ps at placement) | port defect round with registered buffer matches (1bc064c): -33.9 ps on 714 endpoints after placement repair at a target density of 0.55 and -81.8 ps on 3,630 endpoints (-67.1 ns) with the tree after repair (f1d), -67.7 ps on 3,383 endpoints at 0.50 (f1c); port defect round: -188.5 ps on 7,570 endpoints after placement repair (1bdcb2a, f1), -129.7 ps on 3,921 endpoints after placement repair and -151.9 ps on 8,493 endpoints with the tree after repair (e97326c, f1b); kept read count sums (b3a5664, b7): -35.6 ps on 404 endpoints (-3.36 ns) with the tree after repair, -14.2 ps on 81 endpoints (-0.30 ns) at global route after its timing repair; macro write data gates (6be56b9, b6): on the extracted wires of the routed database -48.7 ps on 406 endpoints (-4.66 ns) before the ECO's 1,095 Vt swaps, -26.8 ps on 9 endpoints (-0.11 ns) after them, -26.8 ps on 14 endpoints after the hold stage; -43.8 ps on 25 endpoints after placement repair, -47.7 ps on 408 endpoints (-3.28 ns) with the tree after repair, -46.9 ps on 123 endpoints (-0.76 ns) at global route after its timing repair (-53.2 ps on 838 before it); (cba3ba4, b5): -44.1 ps on 586 endpoints (-5.35 ns) with the tree; timing rounds (bd7f964, b3, repeated as b5a): -16.6 ps on 59 endpoints at placement, -52.9 ps on 767 endpoints (-9.4 ns) with the tree after repair, -57.5 ps on 832 endpoints (-10.7 ns) at global route before its timing repair; clock gate round (4ba2760, b4, taken back): -68.8 ps and -142.9 ns at placement; review round (2f441af, b1 and b2): -96.0 ps on 824 endpoints at placement, -124.2 ps on 1,258 endpoints with the tree after repair, -145.2 ps on 1,366 endpoints at global route before its timing repair and -145.9 ps on 727 endpoints (-14.2 ns) after it (b2); before its timing fixes (a1): -156.2 ps at placement, -201.4 ps at global route; RTL of 7bd6e6b: -83.0 ps on 206 endpoints (-3.99 ns) at sign-off after the ECO's Vt swaps; -7.1 ps at placement, -80.7 ps with the tree, -37.5 ps on 507 endpoints at global route after repair (-38.6 ps with the slew margin); RTL of 08098b3: +2.7 ps at placement, -17.8 ps at global route; frozen RTL: -12.6 ps at placement, -17.9 ps at global route | f1d, f1c, f1, f1b, b7, b6, b5, b5a, b3, b4, b2, b1, a1, e3, p10, c7, r5, r6b, p9, r3, p8, r2b |
| Hold at SS and FF | slack 0 or more | port defect round (f1d): -23.1 ps on 249 endpoints with the tree after one pass (7,816 hold buffers); macro write data gates (b6): no miss at SS (+30.5 ps), TT (+16.2 ps) or FF (+5.0 ps) on the extracted wires after the routed hold stage (53 delay cells; -6.3 ps on 16 endpoints at FF before it); kept read count sums (b7): -6.0 ps on 2 endpoints at global route after its repair; b6 at the earlier stages: -26.4 ps on 729 endpoints with the tree after one pass, +1.4 ps (no miss) at global route after its timing repair; timing rounds (b3): -22.9 ps at FF on 823 endpoints with the tree after one pass; review round (b1): -23.8 ps at FF on 727 endpoints with the tree after one pass, -15.2 ps on 23 endpoints after the global route repair (b2); RTL of 7bd6e6b: -10.7 ps at FF on 5 endpoints (-18.1 ps in all), -7.2 ps at SS, at sign-off; -7.66 ps at FF on 4 endpoints at global route after repair (-27.9 ps on 870 endpoints with the tree); RTL of 08098b3: +6.6 ps at global route; frozen RTL: -10.5 ps on 4 endpoints at global route | f1d, b6, b3, b2, b1, e3, r5, c7, r3, r2b |
| Clock insertion delay, skew | 350 ps, 80 ps at most | port defect round: latest leaf driver output at 386.6 ps (f1d) and 388.9 ps (f1b) at SS with placement estimates, before the trunk's rule can act; macro write data gates (b6): 386.2 ps and 70.8 ps at SS, 282.3 ps and 60.1 ps at FF with the extracted wires of the final database (`make clock-check`); with placement estimates 353.9 ps and 52.6 ps at SS, 245.3 ps and 39.1 ps at FF with placement estimates; timing rounds (b5a): 357.7 ps and 62.9 ps at SS, 244.6 ps and 38.8 ps at FF with placement estimates (`make clock-budget`); review round (b1): 352.6 ps and 59.9 ps at SS, 242.8 ps and 40.5 ps at FF with placement estimates and the corrected wire values; tree for M6 and M7 (t1): 348.9 ps and 61.5 ps at SS, 246.6 ps and 50.4 ps at FF with placement estimates; RTL of 7bd6e6b: 448.6 ps and 67.6 ps at SS, 322.0 ps and 54.1 ps at FF with the extracted wires | f1d, f1b, b6, b5a, b1, t1, e3 |
| SLVT share | 25% of cells at most | 14.3% of 179,794 logic cells placed (f1d); 17.2% of 163,116 logic cells in the final database of e3 | f1d, e3 |
| Outline | 85,000 um2 at most, fixed at RTL freeze (45% of the frozen netlist, 1.1:1) | 305.64 x 278.10 um (84,998.5 um2), 45.0% start, 1.100 | e3 |
| Global route overflow | none | 0 on the current RTL after 13 extra passes (b6), which then routes in detail with no router violation; 0 on the timing rounds after 20 extra passes (b3); 0 on the review round (b1, b2, a1); 0 after 15 extra passes (RTL of 7bd6e6b), 0 after 16 (RTL of 08098b3), 18 (frozen RTL) | b6, b3, b2, b1, a1, r5, r3, r2b |
| Slew, capacitance | within Liberty's limits (320 ps slew) | e3: 679 pins over the slew limit at SS, 302 at FF, worst 431.9 ps; capacitance within. With the scan enable tree the worst SE pin reads 72.2 ps at the tree stage with placement estimates (318.6 ps on the tree of e3), and 36 clock gate enable pins read over 300 ps | e3, a1 |
| DRC, LVS | no class of error beyond a stock block's | pass on e4 (routing, DRC and LVS checks alone); on e3, 44,188 V1.M2.EN.2 and 5,623 other markers in six classes on 174 of 868 windows, 31 wire pieces missing from the GDS and 78,299 router rule violations, all from the patches lost in the ECO stage | e4, e3 |
| Signal layers, power layers | M1 to M7, M8 and M9 | signals M2 to M7 and the tree M5 to M7 at global route, power M8 and M9 | r5 |
| Static IR drop | 3% per rail (block 2%) | 1.64% on VDD and 1.16% on VSS at sign-off (0.193 W, macro power from Liberty, an estimate) | e3 |
| Mutants caught | 85% of all, 70% in control | cannot draw while test=random,seed=1 fails (listed); with that run left out of a copy of design.json, 29 of 30 (survivor 3) and 19 of 20 (survivor 91, row MU2) on e97326c and 1bc064c; 30 of 30 and 19 of 20 on 6be56b9 | signoff mutants |
| Coverage | 90% of lines and branches | cannot run while test=random,seed=1 fails (listed); with that run left out, 99.4% of lines and 98.7% of branches on e97326c and 1bc064c | signoff coverage |
| Scan chains | 16 chains, balanced to one flop | 16 chains of 2,253 and 2,254 flops at placement (f1c, load time in *Orlop-IECC Integration Notes*, section 7); the shift simulation of the final netlist of e3 passes | f1c, e3 |
| Sign-off | SIGNOFF PASS at every target | SIGNOFF FAIL on e3: open routing, DRC, LVS, slack and electrical, every other check passes; routing, DRC and LVS pass on e4 | e3, e4 |

## What is closed and what is open

Closed:

- the specification, interface, review and integration documents, the
  reference model (with both ECOs behind switches)
  and the two Murphi models of the ordering protocol and the pipeline, both
  brought up to the review round (LA stage, two write-back buffers, early
  install, the room rule of D1), with every failing variant seen to fail;
- the port defect cases of rows Y1 to Y3, P1, P2 and LR7, each with a test
  that fails on the RTL before its fix (cases 14 to 16 of test=cases, a step
  of test=errors, the cached write rates of test=workload and `make
  bench-entries`);
- the review cases D1 to D6 and LR2 of *Orlop-IECC Design Review*, each with
  its directed test in the bench, and mutant 94 of the previous draw, which
  case 13 of test=cases now catches when it is applied by hand (row MU1),
  and mutants 24 and 108 of this draw, which new directed tests catch (rows
  MU3 and MU4);
- in the sign-off run of the final database of 7bd6e6b (run e3): gate-level
  simulation of the final netlist, equivalence, crossings, structure,
  placement, macros, power grid, power and static IR drop (1.64%),
  parasitics, corners, clocks (port register window and clock pin slew),
  SDC, constraints and exceptions;
- the project's own checks on the final database of e3: the floorplan and
  scan check, the SLVT share (17.2%), the scan shift simulation through all
  16 chains and the four-state Icarus run; on the review round the floorplan
  and scan check and the SLVT share check pass on the placed and global
  route databases of a1;
- the fixed outline of 305.64 x 278.10 um, given to the floorplan as numbers
  and held by the floorplan and scan check;
- global route with the tree and no overflow on every RTL so far (runs r2b,
  r3, r5, r6b, a1);
- the tracker size (32 entries, run z1), and a partial-write rate that
  grows with entries up to 48 (`make bench-entries`).

Open, each with its figure in `signoff/pending`:

- the read hit bound in test=random with seed 1: two hits at 7 cycles
  behind a write-back WRITE that the command issue unit let out while they
  were behind L4 and the L3 offer. The RTL before the port defect round
  misses the same way at seeds 5, 7, 12 and 13 of that run, and a change
  that only made seed 1 pass left those misses, so it was not taken. While
  the run fails, the mutant and coverage checks cannot draw;
- setup at SS on the RTL of the port defect round: -129.7 ps at placement
  and -151.9 ps with the tree (run f1b), mostly on the victim compares
  against the 32 bank buffer rows, which row T30 registers. On 1bc064c,
  placement repair reads -67.7 ps at a target density of 0.50 (f1c) and
  -33.9 ps on 714 endpoints at 0.55 (f1d), and the tree of f1d -81.8 ps on
  3,630 endpoints after repair, the worst on the input path from
  `axi_rready` into the R registers of the return stage. The placement
  splits the check cache into three parts, one of them at the south edge
  (picture in the record);
- setup at SS on the earlier RTL. The timing rounds (rows T1 to T22) took placement to
  -16.6 ps and the tree to -52.9 ps after repair (run b3). With the macro
  write data registers loading on a registered superset (rows G30, G31),
  run b6 reads -46.9 ps on 123 endpoints (-0.76 ns) at global route after
  its repair, and on the extracted wires of its routed database -48.7 ps
  on 406 endpoints (-4.66 ns) before the ECO's Vt swaps and -26.8 ps on 14
  endpoints after them and the hold stage, all on the read count of the
  command issue unit (`reads_held`). With both sums of that count kept
  (row G32), run b7 reads -14.2 ps on 81 endpoints (-0.30 ns) at global
  route after its repair; its paths have not been read, and it has not
  been routed in detail (record *Macro Write Data Gates on Registers (b5,
  b6)*). The ECO stage's Vt swaps took the 406 misses of b6 down to 9;
- the extracted wires of b6 fail setup at 406 endpoints where its global
  route repair left 123, and the worst path reads 1.8 ps worse. `make
  wire-gap` splits the gap by term and has not run on b6 (record *Wire
  Estimates against Extracted Wires*);
- hold: no miss at SS, TT or FF on the extracted wires of b6 after the
  routed hold stage (`make hold`, 53 delay cells, +5.0 ps at FF); not yet
  confirmed by a sign-off run;
- slew over 320 ps: on the final database of b6, sign-off's timing reports
  give 20 pins at FF and, in shift mode, 11 at TT and 10 at SS (worst
  364.4 ps at FF, all in the check cache), against 679 pins at SS on e3;
  its func mode at SS and TT had not ended when these figures were read,
  and the hold and setup reports of the same run show no miss at FF (hold
  +5.0 ps) or in shift mode at TT and SS;
- clock insertion delay at SS: 386.2 ps against 350 with the extracted
  wires of b6, skew 70.8 ps (FF passes: 282.3 ps and 60.1 ps); the tree
  read 353.9 ps with placement estimates, so the routed wires add about
  32 ps (record *Clock Latency Budget*). The flow dropped the trunk's
  double-width rule before the repairs at global route and never put it
  back, so b6 was routed with a trunk of default width (115.3 ps from the
  port to the trunk end against the 90 ps of the plan). The rule is now
  restored before detailed routing and in the hold and ECO stages, which
  no run has reached. The tree of f1b has 4,647 gate copies against 3,841
  and puts its latest leaf driver output at 388.9 ps with estimates;
- the tree builder leaves one gate copy of the read return without a clock
  net. The tree stage joins it to the nearest leaf net (commit 7b3e552),
  which ran in whole tree stages in runs b2 and b3; the cause in the
  builder was not found (record *Layout of the Review Round (b1)*);
- routing, DRC and LVS pass on e4 but have not had a whole sign-off run
  with the other checks. The growth of two DRC classes that stock blocks
  also break (M4.S.5, M5.S.5) comes from the router's line-end patches
  (record *Parallel Run Markers of e4*);
- both functional ECOs. The patches were carried onto the RTL of the port
  defect round with `git apply -3` and apply exactly, and each revision's
  bench passes every run but the listed random run, with
  the new tests failing on the RTL before each patch (`make eco-bench`,
  `make eco-cross`). The ECO stages
  (`make eco1`, `make eco2`) were rehearsed on copies of tree-stage
  databases only, and have not run on the final database of b6, which
  exists now (runs k1 to k4 on older RTL, k5 and k6 on the tree of b6,
  record *ECO Stages Rehearsed on the Tree Stage*). On k5 and k6 both
  revisions stay within the cell, movement and clock limits and keep the
  chains balanced (`scripts/check_eco.py` passes), but the ECO cells miss
  setup by 65.3 ps (ECO 1) and 72.2 ps (ECO 2) after their repair. Their
  incremental route, final stage and GDS wait for a routed base, and no
  hand-off view or release has been built;
- weaknesses found and not yet closed: a fill without a line buffer is
  dropped, and read again by a later miss, when a lookup of its check line
  is admitted in its return cycle; a line buffer install is held off by
  lookups of its own check line for up to 15 cycles, after which they are
  held (row Y3); lines of one bank alone run at half a line per cycle; the
  testbench's scoreboard does not model merged writes over a poisoned or
  uncorrectable line, which only the directed step of row P1 checks; a
  48-entry build fails the set sweep of test=config (260 fill READs against
  256) as it did before the round, and 24 entries give exactly 200 partial
  writes per kcycle; the bench takes 43 to 48 s of wall time on this
  machine against 40 s (31.6 s of simulation in the sign-off's figure); two cases outside the bench's runs
  miss the read hit bound by a cycle, three requests with commands in
  consecutive cycles around a read miss (row D2) and reads right after a
  burst of five writes to one bank (row LR2); the random runs let 54 and 75
  hits off as queued at L1, since an L1 wait and a late pipeline look alike
  at the ports; mutant 91 cannot be seen at the ports (row MU2); the register equivalence script
  proves each unit against a revision register by register, over two
  cycles from reset with EQUIV_DEPTH=2, and cannot prove a new register
  whose next value depends on its own content; since 6be56b9 it compares
  a register that drives only a macro's write data pin only in cycles that
  load it for a write, so the write data registers of the check macros
  (rows G30, G31) are not shown equal to those of earlier revisions in
  other cycles, where nothing reads them; before commit b3676d4 it did
  not compare the registers ahead of a macro, so the proofs of earlier
  rounds do not cover them; the merge buffer macros are still driven through logic; the order
  across the two R queues within one ID is not covered by a bench run (row
  D5); coverage does not reach four check-cache lines and 14 branches
  (listed by the coverage check); detailed routing needs about 49 GB and
  swap; a sign-off run takes about 3 h 30 min, most of it in the timing
  audit of each mode.

## RTL freeze

The RTL is frozen at commit 87a67e8, the merge of the third timing round.
Every later RTL change needs a reason from a report, a review or a failing
test, named in its commit message. Three changes followed: the macro access
stage (08098b3) for the setup misses of run r1 on the check-data macro pins,
the fixes of its second review (6512f70), and the review round up to
719dba5, whose rows in *Orlop-IECC Design Review* name each commit.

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
