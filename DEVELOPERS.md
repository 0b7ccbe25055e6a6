# Working on Orlop-IECC

This note is for engineers who change the block. `README.md` gives the design,
its status and the make targets; the documents under `doc/` give the function
and the interface.

## Changes to the RTL

The RTL is frozen. A change needs a reason from a report line, a review case or
a failing test, named in its commit message, and a row in *Orlop-IECC Design
Review* with the test that covers it. Changes that closure needs are made in
one round, so that the layout work after it runs on one netlist. At the end of
a round the bench, the mutants, coverage and the reference model pass
(`make mutants`, `make refmodel`), and `make model` runs the Murphi models.

The specification comes first. Behaviour that the specification leaves open is
settled there and in the reference model before the RTL relies on it.

## Testbench

The testbench is written from the specification and the interface, never from
the RTL, and drives and checks only the ports. It has twelve runs at most
(`design.json`), and all of them together stay under 40 seconds, since the gate
and mutant checks repeat them. New tests go into an existing run. A test that
fails stays in, listed in `signoff/pending` with its reason (the sign-off keeps one list), and is never swapped for
one that passes. Every check written here is seen to fail once on a bad input,
and the commit message says how.

## Build folders

`build/` is the only output folder. Make it a link to a folder outside the
checkout, for example

    mkdir -p /var/cache/orlop-iecc/main && ln -sfn /var/cache/orlop-iecc/main build

Each flow stage keeps a digest of the content of its inputs under
`build/flow/digests`, and is rebuilt when that content changes, not when a
date does. A stage writes its database before the next one starts, so a run
restarts from the stage whose inputs changed. Give every `signoff run --only`
its own `--out` folder, because a run empties its folder first.

Flow stages run at 8 threads and detailed routing at 14, so that a run repeats
exactly. Never pass another thread count to a chain target. Detailed routing
needs 64 GB of memory and swap, more than a 48 GB machine has; before each
detailed route, `make route-memory` adds a swap file of the difference where
it can, and stops the stage where it cannot (record *Memory of the Detailed
Route (m1)*).

## Judging a layout run

Ideas are judged at placement or global route. Detailed routing starts only
with no global route overflow and setup nearly met. A run that does not
converge is stopped. Before the next run, read the worst paths, the congestion
map and the layout picture, find the cause, and put every fix that can be
justified into that run. The last violations are fixed by the ECO stage on the
routed database.

## Records

Each layout run gets a row in `runs/runs.rst`, and a run that decides something
gets a short record beside it: the cause, the fix, some lines from the reports,
a before-and-after table, and what failed or was not checked. Layout pictures
and short report excerpts are committed; netlists, databases, GDS, SPEF and logs
never are. A figure in a document names the run that made it.

## Open items

Every failing sign-off check stands in `signoff/pending` with its best figure
and what limits it. A row whose cause is the sign-off command itself starts its
reason with `tool:`. Only SIGNOFF PASS is signed off. The README says what is
closed and what is open, and which commit its figures come from.
