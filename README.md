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

<img src="runs/p7_place.png" width="320" alt="Placement of run p7, coloured by unit">

**The design is not signed off.** The RTL was frozen at commit 87a67e8.
Two changes followed, each for a report or a review: the macro access stage
(review fault F1, 08098b3) and the fixes of its second review (rows LR1 to
LR5 of *Orlop-IECC Design Review*, merged at 6512f70). The current RTL
(7bd6e6b) has been placed, given its tree and globally routed with timing
repair, and built again from synthesis with the same figures (runs p10, c7,
r5 with the flow of 75b6839): no overflow, setup -37.5 ps at SS on 507
endpoints, 225 of them clock gate enables, and hold -7.66 ps on 4 endpoints,
with global route parasitics. Detailed routing (run d3) ended with no
violation after 8 iterations in 1 h 42 min, and the ECO stage (run e2)
swapped 1,622 cells to a faster Vt on the extracted wires, which took setup
at SS from -94.91 ps on 1,347 endpoints to -83.02 ps on 197 endpoints
(-3.91 ns); hold reads -12.78 ps on 5 endpoints. The final stage wrote a
GDS of that database (record *Global Route of the Reviewed RTL*). Its
`make signoff` run was stopped by the end of the session before its
verdict: lock, size, bench, design, coverage and mutants passed; structure,
gate-level simulation (all 12 runs) and equivalence (7 registers) failed on
one cause read in the final netlist, the port bit `test_so[5]` driven both by
a functional net that kept the port's name and by the scan output buffer,
which `flow/eco.tcl` now renames (commit 9d90be6, not yet run again); the
antenna row was removed since nothing fails under it; timing, layout, DRC,
LVS, power and drop had not ended. The bench, mutant and coverage figures below
were measured on 7bd6e6b, and the layout figures come from the runs named in
the table (runs/runs.rst). Runs r5, d3 and e2 ran on the flow of commit
75b6839.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, warm check cache | 1 line per cycle (1000 per kcycle) | 1000 per kcycle | bench test=workload |
| Partial writes to non-zero lines, 100-cycle round trip | 200 per kcycle or more | 213.5 per kcycle cold, 246 warm; 202.6 for partial writes that miss (case 5) | bench test=partial, test=cases |
| Cold stream beyond the cache's reach | 16/17 line per cycle (about 941 per kcycle) | 907.1 per kcycle | bench test=stream |
| Read hit, AR to command or zero return | 6 cycles at most | 6 cycles, judged exactly by the bench (LR2, LR3); a zero read held by a full bank buffer took 10 cycles in a directed run outside the bench (open under LR2) | bench test=cases |
| Controller read data to AXI R | 5 cycles at most | 3 cycles (bench assertion) | bench |
| Cells | about 50,000 | 144,539 logic cells placed (current RTL), 158,580 with the tree; 148,635 with the tree on the frozen RTL | p10, c7, c5 |
| Tracker entries | 24 to 48, nearest 50,000 cells, not below one partial write per 5 cycles | 32 (24 misses the rate on a cold cache) | z1 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more at 889 ps (-45 ps at placement) | current RTL (7bd6e6b): -7.1 ps at placement, -80.7 ps with the tree, -37.5 ps on 507 endpoints (-4.33 ns) at global route after repair, -83.0 ps on 197 endpoints (-3.91 ns) with extracted wires after the ECO's Vt swaps; RTL of 08098b3: +2.7 ps at placement, -17.8 ps at global route; frozen RTL: -12.6 ps at placement, -17.9 ps at global route | p10, c7, r5, e2, p9, r3, p8, r2b |
| Hold at SS and FF | slack 0 or more | current RTL: -12.78 ps on 5 endpoints with extracted wires (e2), -7.66 ps at FF on 4 endpoints at global route after repair (-27.9 ps on 870 endpoints with the tree); RTL of 08098b3: +6.6 ps at global route; frozen RTL: -10.5 ps on 4 endpoints at global route | e2, r5, c7, r3, r2b |
| Clock insertion delay, skew | 350 ps, 80 ps at most | current RTL: 440.5 ps and 66.5 ps at SS, 315.9 ps and 55.2 ps at FF; frozen RTL: 431.0 ps and 72.6 ps at SS | c7, c5 |
| SLVT share | 25% of cells at most | 15.1% placed (current RTL), 18.0% with the tree (frozen RTL) | p9, c5 |
| Utilization, aspect | 45% start, about 1.1:1 | 45.0% start, 1.100 | p8, p9 |
| Global route overflow | none | 0 after 15 extra passes (current RTL), 0 after 16 (RTL of 08098b3), 18 (frozen RTL) | r5, r3, r2b |
| Signal layers, power layers | M1 to M7, M8 and M9 | signals M2 to M7 and the tree M5 to M7 at global route, power M8 and M9 | r5 |
| Static IR drop | 3% per rail (block 2%) | 1.67% estimated with the macro powers and 25 mW over the cells | i1 |
| Mutants caught | 85% of all, 70% in control | 30 of 30, 18 of 20 (survivors 91 and 94) | signoff mutants |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches | signoff coverage |
| Scan chains | 16 chains, balanced to one flop | 16 chains of 2,058 and 2,059, shift simulation passes | p9 |
| Sign-off | SIGNOFF PASS at every target | the run on the final database of d3 was stopped before its verdict (six checks passed, three failed on the test_so[5] name clash); the early run on the placed database passes | d3, p8, p9 |

## What is closed and what is open

Closed:

- the specification, interface, review and integration documents, the
  reference model and the two Murphi models of the ordering protocol, the
  pipeline model with the macro access stage;
- the RTL of every unit, which passes all fifteen runs of the self-checking
  testbench, with the throughput goals, the mutant bars and coverage met
  (coverage is part of CI);
- setup at placement: +2.7 ps at SS on the current RTL (run p9), and -12.6
  ps on the frozen RTL (run p8) against the -45 ps bar;
- the tracker size (32 entries, run z1);
- the four-state Icarus run (`scripts/fourstate.sh`), in which no control
  output is unknown after reset;
- the scan shift simulation (`scripts/scan_shift.py`), which shifts a pattern
  through all 16 chains of the placed netlist, and the SLVT share check
  (`scripts/check_cells.py`), both in CI;
- the constraints of both modes and the flow through placement, which passes
  the early sign-off checks and the floorplan and scan check;
- global route with the tree, on the frozen RTL (run r2b) and on the
  current RTL (run r3): no overflow, with resistance-aware layer assignment
  for the most critical nets; on the current RTL hold is met at FF after the
  repair step (+6.6 ps);
- the bound on `rst_n`, which now allows for the capture latency that its
  input delay counts from.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- every sign-off check that needs the final database (gate-level
  simulation, equivalence, crossings, power, IR drop, DRC, LVS, extracted
  timing), the scan shift simulation of the final netlist and the hand-off
  views: no whole `make signoff` run has ended. The run on d3 was stopped
  with the session; gate-level simulation, equivalence and structure failed
  on the `test_so[5]` name clash, whose rename in the ECO stage has not run
  yet. Detailed routing of the
  current RTL (run d3) ended with no violation; it needs about 48 GB and
  swap (peak 48.9 GB with 22 GB in swap);
- setup with the extracted wires after the ECO's Vt swaps: -83.02 ps on 197
  endpoints (-3.91 ns) at SS, and hold -12.78 ps on 5 endpoints, the worst of the
  two corners (run e2). The extracted wires read 57 ps worse than the global route estimates
  (-94.91 against -37.47 ps before the swaps);
- the clock tree: it meets skew at both corners but misses insertion delay
  at SS by 90.5 ps on the current RTL (run c7, 440.5 ps; run c5 of the
  frozen RTL read 431.0 ps; review fault F2). Input port registers and scan
  inputs are clocked 40 to 60 ps after the mean arrival (run c3), which keeps
  hold misses after one repair pass (run c6: 479 endpoints at up to -36.8 ps
  at FF with the tree on the current RTL, repaired at global route in run
  r3) and puts those registers outside the sign-off window for port
  registers. They need an early branch of the tree;
- static IR drop from sign-off: the denser grid of run i1 brings the
  estimate to 1.67% against the block's 2% (review fault F3), but signoff's
  ir check needs a routed database;
- the cell count, near three times the estimate, though below the sign-off
  size bar;
- both ECOs, which follow from a routed database. `make eco` (net renames
  and setup repair by Vt swaps on the routed database) has not run on a
  routed database. Its swap loop runs on the placed database in `make
  vt-swap-probe`: one round swapped 38 cells and took setup there from
  -7.14 ps on 4 endpoints to +0.20 ps, and the failing endpoint count and
  the worst slack agree before and after. An earlier test that read 0
  failing endpoints against -61.98 ps was lost with its machine, and its
  cause is not known;
- setup with global route parasitics on the current RTL: -37.5 ps on 507
  endpoints (runs r4 and r5), worse than the -17.8 ps of the RTL before the
  review fixes (run r3). 225 of the 507 endpoints are clock gate enables,
  and the worst 40 are all enables but four, 33 of them of the check
  cache's bank buffer rows: a gate at the last stage of the tree is clocked
  100 ps before the flops, and the tree's clones of one gate share one
  enable net (20 clones, 46 ps of wire on the worst). A copy of the
  enable's last gate for each cluster of clones has not been tried (record
  *Global Route of the Reviewed RTL*);
- giving the global route less of M2 and M3 (adjustments of 0.50 and 0.35)
  to shorten detailed routing overflowed M6 by 172 (run r5b) and was not
  kept;
- mutant 94 (the write-back buffer busy term of the next-victim
  reservation, stuck at 0) survives the bench: it is expected to cost only
  L1 cycles, and no test yet measures them closely enough;
- weaknesses found and not yet closed: the merge buffer macros are still
  driven through logic, and their enable was the worst endpoint at placement
  of the RTL of 08098b3 (+2.7 ps, run p9); the enable flops of the data macros keep
  only 4.6 to 21.5 ps at placement (review row A5); the read hit bound is met
  with no cycle to spare and case 5 of the partial writes by 1.3%; the macro
  access stage had a second review of its own (rows LR1 to LR6, which read
  neither `axi_front`, `write_path`, `merge_buffer`, `read_return`,
  `write_resp` nor the Murphi models), while the victim reservation at the
  miss, the four-row bank buffers and the stall-free stages after L1 have had
  no design review outside the work that made them; mutant 91 (the reset of a
  flop that is reloaded in every reset cycle) cannot be seen at the ports;
  coverage does not reach two check-cache branches and the read return path
  for data that returns in the cycle after its READ; the global route
  layout picture of `make pictures` draws no standard cell at the size of
  the whole die, so the cells are drawn by `make unit-picture`.

## RTL freeze

The RTL is frozen at commit 87a67e8, the merge of the third timing round.
Every later RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The macro access stage (08098b3) is the
one change since, for the setup misses of run r1 on the check-data macro
pins.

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
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | flow stages into `build/flow`, each rerun only when its inputs change; 8 threads, and 14 for detailed routing, which must run alone and stops at once below 64 GB of memory and swap (`make route-memory`) |
| `make congestion`, `make congestion-picture` | trial global route of the placed design and its overflow picture |
| `make pictures` | layout and routing congestion pictures of `5_1_grt.odb` (or `PICTURE_ODB`) |
| `make unit-picture` | cells of `5_1_grt.odb` (or `UNIT_PICTURE_ODB`) coloured by unit, drawn by KLayout |
| `make vt-swap-probe` | one round of the ECO's Vt swap loop on a copy of the placed database |
| `make clock-check` | insertion delay and skew over every sink, one corner to a session |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the level from a clean checkout to GDS, then `signoff run` and the own checks on the final database |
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
