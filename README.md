# Maasym-MCTF

Maasym-MCTF is the multiscale motion-compensated temporal noise reducer of a broadcast
encoder's pre-processor, one UHD channel per instance. It takes 10-bit 4:2:2 video in
32 x 32 tiles on a 32-bit AXI4-Stream, splits each tile into a three-level Laplacian
pyramid, finds one motion vector per tile against the previous filtered frame, blends
every band toward the motion-compensated history by a noise-dependent gate, and
rebuilds the tile for output. History bands come from and go back to the frame DMA on
two 256-bit links. The block is a flat ASAP7 macro with seven SRAMs, one clock at
1.125 GHz (889 ps) and full scan.

![Routed die, cells by unit](doc/layout.png)

The picture shows the routed die of release 1.1 (commit 3b52f3e), drawn by
`scripts/layout_picture.tcl` (`make picture`) from the release build. Standard cells are
coloured by unit: analysis green, motion yellow, interpolator cyan, synthesis magenta,
blend red, and the ports, scheduler and history links blue. The seven SRAM macros stand
on the north edge. Pixels enter on the west edge and leave on the east, the history
links are on the north edge, and clock, reset and scan are on the south. The clock nets
are drawn in `runs/clock-nets.png`.

The block is **not signed off**. The requirement is about 50,000 cells plus seven
SRAMs, and every build so far synthesizes about 108,000 cells, so sign-off's `size`
check fails on each configuration. The miss stands in `signoff/pending` with its cause
(Specification, Size), and the block is not signed off while that row stands. Release
1.1, commit 3b52f3e, tagged `v1.1` (`runs/release-1.1.rst`), is the last release. Its
`make signoff` ran in a clean clone from an empty `build/` and ended `SIGNOFF PASS
mctf: 29 passed` against the limits of that time, which allowed 100,000 planned cells.

Release 1.2 adds chroma bypass (register 0x02 bit 2) as a metal-only change of the
release 1.1 database, made with its spare cells and judged by its own sign-off
configuration, `signoff/mctf_eco1.toml`. It is **built and judged but not yet
released**: on the integration build of commit 6714153 (the 1.1 stages kept from the
release build, the change's stages built from `make eco1`), `make signoff-mctf` ended
`SIGNOFF PASS mctf: 29 passed` with 8 of 8 own steps, and `make signoff-eco1` ended
`SIGNOFF PASS mctf_eco1: 30 passed`, `record` included, with 9 of 10 own steps; the
tenth, `power-shares`, failed on a broken link to the test cases and passed when run
again after the fix in commit 161c807. A trial of `signoff run
signoff/mctf_eco1.toml --release` on that build ended `SIGNOFF PASS mctf_eco1: 30
passed` (`runs/eco1-chroma-bypass.rst`). The release run,
a clean `make signoff` of the release commit from an empty `build/` with
`signoff run --release` on `mctf_eco1`, and the tag `v1.2` are still to come, so
release 1.1 stays the released build. Column "chroma bypass change" of the table gives
the figures of that build.

Release 1.1 rebuilds the layout for hand-off: the outline and every signal pin come
from committed files, `scan_en` is timed in the `shift` mode through a scripted buffer
tree, 127 groups of spare cells are placed for metal-only changes, the ECO route routes
only the changed nets among the kept wires, and M3 keep-outs and end strips at the
power grid's via stacks remove the cause of the router marker that recurred in release
1.0.1: the release build's detailed route ended with no marker. Its LEF has the
`SIZE`, pins and obstructions of 1.0.1's, and its SS `func` timing model the same arcs
(`doc/integration.rst`, Changes from release 1.0.1). The RTL is frozen at commit
407dbeb.

Release 1.0.1, commit 96e4b80, tagged `v1.0.1` (`runs/release-1.0.1.rst`), stays
buildable from its tag; its figures are in the table beside those of 1.1. Figures in
this README come from the runs named in the table: those of the two release commits,
and for the chroma bypass change those of the integration build of commit 6714153.

| target | required | measured (release 1.0.1, commit 96e4b80) | release 1.1 (commit 3b52f3e) | chroma bypass change (build of commit 6714153, not released) | run |
|---|---|---|---|---|---|
| rate, output pixels per 1,000 cycles | at least 400 | 489 at SAD_ELEMS = 8; 475 at 16 and 459 at 24 (commit 2941049) | 489 at SAD_ELEMS = 8 | 489 at SAD_ELEMS = 8; `make rate` at commit 6382ea6: 489 at 8, 475 at 16 and 459 at 24 | sign-off `goals`; `scripts/rate_check.sh` |
| bench against the model | every run passes | 8 of 8 runs | 8 of 8 runs; the coarse-search bound of 504 cycles holds (`make bench-selftest` fails a slowed copy) | 11 of 11 runs (the eight of 1.1 and `chroma_switch`, `chroma_ignored`, `chroma_reset`); the three new runs pass on the ECO netlist, and the switch and reset runs fail on the 1.1 RTL and netlist | sign-off `bench` |
| coverage, lines and branches | 90% | 99.4% of lines, 98.6% of branches | 99.4% of lines, 98.6% of branches | 99.4% of lines, 98.6% of branches, of the patched RTL | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20; survivors 18 and 110, both proved equivalent by `make formal` (`runs/mutants-survivors.rst`) | 29 of 30 and 19 of 20; survivors 18 and 110 | 29 of 30 and 19 of 20 on the patched RTL; survivors 18 and 110 | sign-off `mutants` |
| cells | about 50,000 plus seven SRAMs | **missed**: 108,448 mapped cells, 23,195 flip-flops; 100,721 without buffers and ties | **missed**: 108,448 mapped cells; 113,431 placed, 1,524 of them spare cells | **missed**: 108,490 mapped cells and 23,199 flip-flops from the patched RTL; 113,431 placed, 17 spare cells used, 0 cells added, removed, moved or resized | sign-off `size` |
| outline | near 2:1, die 46,200 to 47,300 um2 | die 302.454 x 153.900 um (46,548 um2), the LEF's `SIZE`; core 298.134 x 149.580 um | the same die and core, and every pin at its rectangle in the pin map; LEF `SIZE`, pins and obstructions equal to 1.0.1's | the 1.1 die, core, pins and power layers (`frozen`); LEF `SIZE`, pins and obstructions equal to 1.1's | sign-off `goals`, `views/mctf.lef` |
| utilization | 54% at floorplan | 54.0% at floorplan, 56.8% routed | 54.0% at floorplan (54.4% with the spares), 56.7% routed | 56.7% routed | `make measure` |
| setup, every mode and corner | met | +16.7 ps (SS, `func`), TT +157.3 ps, FF +217.3 ps | +21.6 ps (SS, `func`), TT +157.8 ps, FF +214.7 ps; `shift` at SS +7,150 ps, from `scan_en` | +21.6 ps (SS, `func`), TT +159.0 ps, FF +214.9 ps | sign-off `slack` |
| hold, every mode and corner | met | +6.4 ps (FF), SS +23.7 ps, TT +15.3 ps | +5.3 ps (FF), SS +26.1 ps, TT +14.0 ps | +5.3 ps (FF), SS +26.1 ps, TT +14.0 ps | sign-off `slack` |
| slew, capacitance | Liberty's and the SDC's limits | met: worst 288.3 ps of 320 ps, 16.33 fF of 23.04 fF | met: worst 290.6 ps of 320 ps, 16.40 fF of 23.04 fF | met: worst 290.6 ps of 320 ps, 16.40 fF of 23.04 fF | sign-off `electrical` |
| port budgets | 355 ps pixel, 445 ps history links | met in both modes; the sign-off constraints hold 526 history port delays at 445 ps | met in both modes | met in both modes | sign-off `sdc`, `slack`, `clocks` |
| insertion delay over all sinks | at most 350 ps | SS 253.8 to 327.8 ps, TT 203.4 to 265.0 ps, FF 179.1 to 233.6 ps | SS 253.4 to 325.3 ps, TT 203.5 to 262.7 ps, FF 178.5 to 231.5 ps | SS 253.5 to 325.3 ps, TT 203.5 to 262.7 ps, FF 178.5 to 231.6 ps, the four new flip-flops counted | `make measure` |
| skew over all sinks | at most 80 ps | SS 74.0 ps, TT 61.6 ps, FF 54.5 ps | SS 71.9 ps, TT 59.3 ps, FF 53.1 ps (the first build of the flow, 8a7c14e: 65.3 ps at SS) | SS 71.9 ps, TT 59.3 ps, FF 53.1 ps | `make measure` |
| clock-pin slew | at most 60 ps | 45.0 ps at TT, 0 of 23,195 pins over | 50.8 ps at TT, 0 of 23,195 pins over | 50.8 ps at TT, 0 of 23,199 pins over | sign-off `clocks` |
| port registers near the mean arrival | within 44.5 ps | 35.1 ps at SS, 27.0 ps at TT, 21.2 ps at FF | 33.4 ps at SS, 25.6 ps at TT, 20.4 ps at FF | 33.4 ps at SS, 25.6 ps at TT, 20.4 ps at FF | sign-off `clocks` |
| routing | no marker | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts; 54 nets rerouted (at most 150) | sign-off `routing` |
| DRC | no rule beyond a stock block's | 0 in 100 of 496 windows; 0 in another 100 with `--seed 2` on the same GDS (clean build of de214b9) | 0 in 100 of 496 windows | 0 in 100 of 496 windows | sign-off `drc` |
| LVS | clean | clean (7 of 7 items) | clean (7 of 7 items) | clean (7 of 7 items) | sign-off `lvs` |
| static IR drop | 3% per rail | VDD 0.83% (5.21 mV), VSS 1.17% (7.40 mV) | VDD 0.80% (5.02 mV), VSS 1.47% (9.26 mV) | VDD 0.80% (5.02 mV), VSS 1.47% (9.27 mV) | sign-off `ir` |
| SLVT share | at most 35% of cells | 1.86% (2,081 of 111,828) | 1.86% (2,115 of 113,431) | 1.86% (2,115 of 113,431) | `make measure` |
| flip-flops behind clock gates | at least 92% | 99.37% (23,050 of 23,195) | 99.37% (23,050 of 23,195); 98.83% with the 127 spare flip-flops | 99.37% (23,053 of 23,199); 98.85% with the 123 spare flip-flops left | `make measure` |
| power at full load, SS | reported | typical 30.69 mW (cells 25.69, macros 5.00); budget 48.49 mW (cells 25.41, macros 5.08 and the specification's 18.0 mW allowance) | cells 25.72 mW; sign-off 48.52 mW | cells 25.72 mW (`make power-shares` after commit 161c807); sign-off 48.52 mW | `make power-shares`; sign-off `power` |
| idle power | at most 15% of full load | 13.6% (3.50 mW) | 13.7% (3.52 mW) | 13.7% (3.52 mW) | `make power-shares` |
| half-load power | at most 60% of full load | 58.2% (14.97 mW) | 58.3% (14.99 mW) | 58.3% (14.99 mW) | `make power-shares` |
| scan flush | every chain shifts | 16 chains, 23,195 flip-flops, 0 mismatches | 16 chains, 23,195 flip-flops, 0 mismatches; 127 spare flip-flops left out | 16 chains, 23,199 flip-flops, 0 mismatches | `make scan-flush` |
| control outputs after reset | never unknown | none unknown in 7,204 cycles, on the RTL and the netlist | none unknown in 7,204 cycles, on the RTL and the netlist | none unknown in 7,204 cycles, on the patched RTL and the ECO netlist | `make xcheck` |
| netlist checks | pass | size, structure, equiv, rtl, crossings and gatesim (16 of 16) pass | size, structure, equiv, rtl, crossings and gatesim pass, with the spares | size, structure, equiv (against the patched RTL's synthesis), rtl, crossings, gatesim and frozen pass | sign-off |
| hand-off views | LEF true to the GDS, every timed port with its arcs | pass; 590 ports with their arcs in each `func` model, 606 in each `shift` model | pass; 590 ports in each `func` model, 607 in each `shift` model (`scan_en` added) | pass; 607 ports in each `shift` model; the SS `func` model has 1.1's arcs, six values moved by 0.5 to 3.9 ps | `make views-check` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review (`doc/`);
the bit-exact model and its 34 tests; the full RTL at size, frozen; the self-checking
bench with eight runs against the model, the rate figure, coverage and mutants; the
constraints for both modes; the flow from synthesis to the GDS, with the ECO stages
(cells with setup slack moved to RVT, slow clock leaves split, repair on the extracted
wires, the changed nets routed again among the kept wires) and the hand-off views (`make views`: GDS, LEF,
Liberty for SS, TT and FF in both modes each from a session of its own, netlists with
and without the physical cells, SPEF and the SDC of each mode), with a check of the
LEF against the GDS and of every timing model's arcs (`make views-check`); the clock tree built by script; the power
grid sized from the drop budget; the chains ordered by clock arrival; `make signoff`
from a clean checkout as one command; the project's own measurement scripts, each with
a self-test that shows it failing on a bad input. DRC rule V1.S.2, the TT clock-pin
slew and the idle power share, which the second layout missed, are met since release
1.0 (`runs/eco-vt.rst`, `runs/release-1.0.rst`). The router marker that release 1.0's
ECO route left, an M3 spacing between a VSS via stack's pad and the signal pin under
it, is cleared by the second ECO round (`make eco_route2`), which moves the two
registers beside it and routes again; sign-off of the clean build of de214b9 passed
with no marker, and a second draw of DRC windows (`--seed 2`) on its final database
passed too (`runs/clean-build.rst`).

Closed in release 1.1: the fixed outline and pin map, with the floorplan check holding
every pin to the map; `scan_en` timed in the `shift` mode through a scripted tree, with
its arcs in the `shift` models; 127 groups of spare cells, left out and counted by
every own script that walks flip-flops or chains; the extraction in a session of its
own and the ECO route of the changed nets only; the via stack keep-outs and end strips;
the bench's coarse-search bound; the comparison of the views with those of 1.0.1
(`make compare-views`).

Closed for release 1.2: chroma bypass in the register table and the specification's
blend section, and the review of its plan (`doc/design_review.rst`, U1 to U6); the RTL,
model and bench patches in `eco/chroma_bypass/`, applied to a copy by `make eco1-src`,
with three new bench runs that fail on the 1.1 RTL and netlist
(`runs/chroma-bypass-patch.rst`); the edit with 17 spare cells, its route among the
kept wires and its views (`make eco1`, `make eco1-views`, `runs/eco1-chroma-bypass.rst`);
the own scripts deciding a spare by its tie nets, each with a self-test on a used
spare (`runs/spare-rule.rst`); `signoff/mctf_eco1.toml` with its `record` rows;
`make signoff` judging both configurations; CI running the patch's `lock`, `design`
and `bench` checks (`make eco1-ci`).

Open: the release 1.2 run (a clean `make signoff` of the release commit with both
verdicts, `signoff run signoff/mctf_eco1.toml --release`, the hand-off of the ECO
database's views, `runs/release-1.2.rst` and the tag `v1.2`). Nothing is in
`signoff/pending`.

Weaknesses, not misses:

* Skew at SS is 71.9 ps in the release build, against 80 ps in the specification; it
  misses the 70 ps that release 1.1 aimed at. The first build of the same flow reached
  65.3 ps, and 1.0.1 had 74.0 ps. The latest sinks are behind the history receiver's
  gate and the earliest are analysis registers; extraction moves both with the route
  (`runs/release-1.1.rst`, Clock tree; `runs/clock-tree.rst`).
* Hold at FF has 5.3 ps of margin, on a shift path into `u_hist_rx.buffer[348]`.
* The `scan_en` tree is four levels of its own, but repair and the clock gate copies
  add buffers and loads below it, so its pins are six to ten buffers from the port. The
  latest pin, 612.7 ps after the port at SS, and the worst transition, 255.9 ps, are at
  clock gate copies' `SE` pins (`make scan-enable-arrival`). The first 1.1 build's
  record gave 505.5 ps as the last pin's arrival; that was the path of least slack, and
  the latest pin was at 612.8 ps.
* The views of release 1.0.1 were not kept, so the comparison used a build of the 1.0.1
  flow at 0d809a7 whose final stage gave 1.0.1's figures.
* Sign-off's mutants check counts survivors 18 (u_arb_lvl2.read_access bit 3) and 110
  (chroma writer finished term), since its own proof of each runs out of time; make
  formal proves both equivalent on every reachable state, but the step from the
  free-running to the gated blend clock and the top-level wiring rest on reading
  (runs/mutants-survivors.rst).
* A second draw of mutants (`--seed 2`, not the judged draw) catches 24 of 30, under
  the 26 that sign-off asks, on the release 1.1 and the patched configuration alike,
  with the same eight survivors, all in release 1.1 logic (`runs/chroma-bypass-patch.rst`).
* The reset value of chroma bypass cannot be seen at the ports: after a reset, bypass is
  set, and only a write of register 0x02, which also writes bit 2, makes bit 2 matter.
  No test shows the reset value (`doc/bench.rst`).
* The edit times hold at the new pins on placement estimates with a 15 ps margin, since
  the changed nets have no parasitics until they are routed; the least hold slack at
  those pins on the routed wires was 14.8 ps.
* The bench bounds a tile's whole coarse search (seven passes, 504 cycles), not each
  pass, because sign-off's `design` check allows no reference inside the design
  (`doc/bench.rst`).

## RTL freeze

The RTL is frozen at commit 407dbeb, the commit that took the raw reset out of the
unit clock-gate enables. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. At the freeze the outline was a
die of 302.83 x 154.44 um (46,769 um2). The floorplan then sized the core from the
synthesized cell area, and the synthesis of commit 9ae9077 is slightly smaller, so the
released die is 302.454 x 153.900 um (46,548 um2), inside the specification's range of
46,200 to 47,300 um2. That is the `SIZE` of the released LEF abstract, and the
floorplan check holds every later floorplan to it.

## Running it

You need the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, SymbiYosys with Yices, OpenROAD, Verilator, KLayout and the ASAP7
platform of the OpenROAD flow scripts under `$FLOW_HOME`. Python's pytest comes from Debian's `python3-pytest`.

The test command, which CI runs:

    make test

It runs the model's tests, `signoff run signoff/mctf.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement (without the
timing-driven pass) with the floorplan check, the via stack keep-out check, their
self-tests and `signoff run --early` on the placed database, the bench's coarse-search
bound against a slowed copy of the RTL (`make bench-selftest`), the proofs about the two mutant survivors (`make formal`) and their
self-test, the four-state check of the RTL with its self-test, and the chroma bypass
steps of release 1.2 (`make eco1-ci`, with all eleven bench runs of `mctf_eco1`). It ends with a line
`test: N passed, N failed`. In a clean clone of commit 6714153 with an empty `HOME` it
ended `test: 9 passed, 0 failed` in 19 min 32 s.

The full flow is `make final`: it runs every stage and the two ECO stages after the
detailed route (`make eco eco_route`), which extract the routed wires in a session of
their own, move cells with setup slack to RVT, split the slowest clock leaves, repair on
the extracted wires, move the cells beside the detailed route's markers, and route the
changed nets among the kept wires. Where that route leaves
markers, a second round of the same two scripts reads its database and its marker
report (`make eco_route2`). `make final ROUTED_STAGE=route` takes the detailed route's
database instead. `make views` writes
the hand-off views (GDS, LEF, Liberty for SS, TT and FF in both modes, netlists, SPEF
and SDC), and `make picture` the two pictures. `make signoff` builds all of it and the
chroma bypass change, and judges each database in turn (`make signoff-mctf`, `make
signoff-eco1`): the sign-off command runs and beside it the project's own steps
(`make measure`, `scan-flush`, `power-shares`, `xcheck`, `views-check`,
`check-floorplan-final` and `scan-enable-arrival`, and for the change also
`compare-views` against 1.1 and the new bench runs on the ECO netlist), and it prints
one line for each; only `SIGNOFF PASS` counts as a pass. It took 2 h 45 min for release 1.1 from an
empty `build/` (`runs/release-1.1.rst`), 3 h 37 min for release 1.0.1, and about nine
hours for an earlier build on a slower 15-core machine (`runs/clean-build.rst`);
each stage keeps its database, and the command started again takes the build up from
the first stage whose inputs changed, comment lines of scripts and constraints left
aside. Each own step has a `-selftest` target that shows it failing on a bad input.
`make paths` splits the worst paths of a sign-off run into clock, cell and wire shares,
`make scan-enable-arrival` gives the `scan_en` tree's depth, the latest and earliest
edge over every `SE` pin, the paths of least slack and the worst transition at SS and
FF, and `make compare-views OLD_VIEWS=folder` lists how the LEF, the SS `func` model and
the input chains differ from an earlier release's views. `make formal` runs the proofs about the mutant
survivors with SymbiYosys and Yices (about 2.5 minutes), and `make formal-selftest`
shows each of them failing on a bad input (`runs/mutants-survivors.rst`). `build/` is
a work folder and is never committed.

Release 1.2's chroma bypass is a set of patches in `eco/chroma_bypass/` that make
applies to a copy of the sources, so the release 1.1 RTL, model and bench stay as they
are. `make eco1-src` writes the patched copy `build/eco1/src/` and its design file
`build/eco1/design.json`, `make eco1-synth` synthesizes the patched RTL with
`flow/synth.tcl` into `build/eco1/synth/`, `make eco1-model-test` runs the patched
model's tests and compares every vector file with it, and `make eco1-bench-selftest`
shows the new bench runs passing on the patched RTL and failing on the 1.1 RTL. The
sign-off configuration of the change is `signoff/mctf_eco1.toml`, and `make eco1-ci`
runs the steps above with its `lock`, `design` and `bench` checks (`doc/bench.rst`,
Chroma bypass runs).

Besides the tools named above, the own steps use Icarus Verilog (`iverilog`, which
`scripts/xcheck.sh` installs from Debian when it is missing) and ImageMagick for `make picture`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `mctf` |
| `tb/` | the top-level bench, the scan flush bench, the activity wrapper and the SRAM and clock-gate models |
| `formal/` | proofs about the mutant survivors and the script that writes their mutated RTL copies |
| `model/` | the reference model, its tests and the vector generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py`, in `chroma_bypass/` by its patched copy |
| `eco/chroma_bypass/` | release 1.2's RTL, model and bench patches and their make rules |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, stage by stage |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks and measurements |
| `doc/` | specification, interface, integration notes, design review, flow, bench |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
