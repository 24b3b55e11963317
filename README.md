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

The picture shows the routed die of the release 1.2 layout (commit 138272e), drawn by
`scripts/layout_picture.tcl` (`make picture`) from that build. Standard cells are
coloured by unit: analysis green, motion yellow, interpolator cyan, synthesis magenta,
blend red, and the ports, scheduler and history links blue. The seven SRAM macros stand
on the north edge. Pixels enter on the west edge and leave on the east, each stream
with its own `tready`, the history links are on the north edge, and clock, reset and
scan are on the south. The clock nets are drawn in `runs/clock-nets.png`.

The block is **not signed off**. The requirement is about 50,000 cells plus seven
SRAMs, and the design synthesizes 108,050 cells (100,273 without buffers and ties), so
sign-off's `size` check fails. The miss stands in `signoff/pending` with its cause
(Specification, Size), and the block is not signed off while that row stands. Every
other sign-off check and all seven own steps pass on the present layout.

The present layout is release 1.2's. Chroma bypass (register 0x02 bit 2) is in the RTL,
the history link sends exactly one flush beat after each reset, ends its discard only
on the marker of that flush beat (the marker's bit 0 is a new duty of the DMA), and is
not ready while the block is idle, and each pixel `tready` pin is on its own stream's
edge, which changes two pins of the LEF abstract (Integration notes, Changes in release
1.2). The layout was built from an empty `build/` at commit 138272e, its ECO stage again
at commit d30cb30, whose hold repair keeps the setup margin. `make signoff` on that
build ended `SIGNOFF OPEN mctf (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults`, with all seven own steps passing
(`runs/layout-1.2.rst`). Release 1.2 is not tagged, since it is not signed off.
Release 1.1, commit 3b52f3e, tagged `v1.1` (`runs/release-1.1.rst`), is the last
release. It signed off against the limits of its time, which planned 100,000 cells.

Figures in this README come from the `make signoff` run on the layout of commit
138272e (`runs/layout-1.2.rst`, Fourth build), and for release 1.1 from its release run,
unless a row names another run.

| target | required | release 1.2 layout (commit 138272e) | release 1.1 (commit 3b52f3e) | run |
|---|---|---|---|---|
| rate, output pixels per 1,000 cycles | at least 400 | 489 at SAD_ELEMS = 8; 475 at 16 and 459 at 24 (`RATE_RUNS=all scripts/rate_check.sh 8 16 24` at fceb5c1) | 489 at SAD_ELEMS = 8 | sign-off `goals`; `scripts/rate_check.sh` |
| bench against the model | every run passes | 12 of 12 runs: the eight of 1.1, `chroma_switch`, `chroma_ignored`, `chroma_reset` and `flush_resets` (reset pairs and three resets in a row; also at SAD_ELEMS = 24 in `make resets-24`) | 8 of 8 runs; the coarse-search bound of 504 cycles holds (`make bench-selftest` fails a slowed copy) | sign-off `bench` |
| coverage, lines and branches | 90% | 99.3% of lines, 98.5% of branches | 99.4% of lines, 98.6% of branches | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; survivor 18 | 29 of 30 and 19 of 20; survivors 18 and 110 | sign-off `mutants` |
| cells | about 50,000 plus seven SRAMs | **missed**: 108,050 synthesized cells, 23,202 flip-flops; 100,273 without buffers and ties, against at most 75,000 (1.5 times the planned 50,000) | **missed**: 108,448 mapped cells; 113,431 placed, 1,524 of them spare cells | sign-off `size` |
| outline | near 2:1, die 46,200 to 47,300 um2 | the same die and core; 633 pins at their 1.1 rectangles, `s_pix_tready` and `m_pix_tready` moved to their streams' edges | the same die and core, and every pin at its rectangle in the pin map; LEF `SIZE`, pins and obstructions equal to 1.0.1's | sign-off `goals`, `views/mctf.lef` |
| utilization | 54% at floorplan | 54.0% at floorplan, 56.8% routed | 54.0% at floorplan (54.4% with the spares), 56.7% routed | `make measure` |
| setup, every mode and corner | met | +5.9 ps (SS, `func`), TT +147.4 ps, FF +200.8 ps; `shift` at SS +7,164 ps, from `scan_en` | +21.6 ps (SS, `func`), TT +157.8 ps, FF +214.7 ps; `shift` at SS +7,150 ps, from `scan_en` | sign-off `slack` |
| hold, every mode and corner | met | +0.8 ps (FF), SS +27.3 ps, TT +13.5 ps | +5.3 ps (FF), SS +26.1 ps, TT +14.0 ps | sign-off `slack` |
| slew, capacitance | Liberty's and the SDC's limits | met: worst 313.1 ps of 320 ps, 21.13 fF of 23.04 fF | met: worst 290.6 ps of 320 ps, 16.40 fF of 23.04 fF | sign-off `electrical` |
| port budgets | 355 ps pixel, 445 ps history links | met in both modes | met in both modes | sign-off `sdc`, `slack`, `clocks` |
| insertion delay over all sinks | at most 350 ps | SS 262.6 to 325.3 ps, TT 207.3 to 260.4 ps, FF 179.3 to 230.7 ps | SS 253.4 to 325.3 ps, TT 203.5 to 262.7 ps, FF 178.5 to 231.5 ps | `make measure` |
| skew over all sinks | at most 80 ps | SS 62.7 ps, TT 53.0 ps, FF 51.4 ps | SS 71.9 ps, TT 59.3 ps, FF 53.1 ps (the first build of the flow, 8a7c14e: 65.3 ps at SS) | `make measure` |
| clock-pin slew | at most 60 ps | 50.7 ps at TT, 0 of 23,202 pins over | 50.8 ps at TT, 0 of 23,195 pins over | sign-off `clocks` |
| port registers near the mean arrival | within 44.5 ps | 26.7 ps at SS, 23.9 ps at TT, 21.2 ps at FF | 33.4 ps at SS, 25.6 ps at TT, 20.4 ps at FF | sign-off `clocks` |
| routing | no marker | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | sign-off `routing` |
| DRC | no rule beyond a stock block's | 0 in 100 of 496 windows | 0 in 100 of 496 windows | sign-off `drc` |
| LVS | clean | clean (7 of 7 items) | clean (7 of 7 items) | sign-off `lvs` |
| static IR drop | 3% per rail | VDD 1.69% (10.7 mV), VSS 1.27% (8.0 mV) | VDD 0.80% (5.02 mV), VSS 1.47% (9.26 mV) | sign-off `ir` |
| SLVT share | at most 35% of cells | 1.80% (2,038 of 113,307) | 1.86% (2,115 of 113,431) | `make measure` |
| flip-flops behind clock gates | at least 92% | 99.37% (23,056 of 23,202); 98.83% with the spare flip-flops counted as ungated (23,056 of 23,329) | 99.37% (23,050 of 23,195); 98.83% with the 127 spare flip-flops | `make measure` |
| power at full load, SS | reported | cells 25.59 mW; sign-off 48.38 mW | cells 25.72 mW; sign-off 48.52 mW | `make power-shares`; sign-off `power` |
| idle power | at most 15% of full load | 13.7% (3.49 mW) | 13.7% (3.52 mW) | `make power-shares` |
| half-load power | at most 60% of full load | 58.2% (14.90 mW) | 58.3% (14.99 mW) | `make power-shares` |
| scan flush | every chain shifts | 16 chains, 23,202 flip-flops, 0 mismatches | 16 chains, 23,195 flip-flops, 0 mismatches; 127 spare flip-flops left out | `make scan-flush` |
| control outputs after reset | never unknown | none unknown in 7,204 cycles, on the RTL and the netlist | none unknown in 7,204 cycles, on the RTL and the netlist | `make xcheck` |
| netlist checks | pass | size **missed**; structure, equiv, rtl, crossings, gatesim (24 of 24) and `electrical`, `port_buffers` among its items, pass | size, structure, equiv, rtl, crossings and gatesim pass, with the spares | sign-off |
| hand-off views | LEF true to the GDS, every timed port with its arcs | pass (`make views-check`) | pass; 590 ports in each `func` model, 607 in each `shift` model (`scan_en` added) | `make views-check` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review (`doc/`);
the bit-exact model and its tests; the full RTL at size; the self-checking bench with
twelve runs against the model, the rate figure, coverage and mutants; the constraints
for both modes; the flow from synthesis to the GDS, with the ECO stages and the
hand-off views (`make views`: GDS, LEF, Liberty for SS, TT and FF in both modes each
from a session of its own, netlists with and without the physical cells, SPEF and the
SDC of each mode) and their checks (`make views-check`); the clock tree built by script;
the power grid sized from the drop budget; the fixed outline and pin map; `scan_en`
timed in the `shift` mode; 127 groups of spare cells; the incremental ECO route;
`make signoff` from a clean checkout as one command; the project's own measurement
scripts, each with a self-test that shows it failing on a bad input.

Closed in release 1.2: chroma bypass in the RTL, model and bench (three runs); one
flush beat after each reset and no `s_hist` beat taken while the history gate is off
(`runs/flush-second-reset.rst`); the discard after reset ended only by the marker of the
block's own flush beat, found by the marker's bit 0, a new duty of the DMA, and by the
edge at which the DMA took the flush beat, so that after any number of resets no answer
to a request sent before the last one is taken as a new answer (`runs/three-resets.rst`;
bench run `flush_resets` holds the reset pairs and three resets in a row, and fails on
the RTL before the change at SAD_ELEMS = 8 and 24); the pixel `tready` pins on
their streams' edges, held there by the floorplan and abstract checks
(`runs/tready-pins.rst`); the scan order's chain-end gate no longer taking functional
loads, and a port buffer of its own on each `scan_out` port (`runs/layout-1.2.rst`).

Open, in `signoff/pending`:

* `size`: 100,273 cells without buffers and ties against the planned 50,000 (the check
  allows 75,000), for `mctf` and for the chroma bypass ECO configuration
  (Specification, Size).

Weaknesses, not misses:

* Hold at FF has 0.8 ps of margin in this layout (1.9 ps in the third build, 5.3 ps in
  release 1.1), on a scan shift path (`analysis_c0y_wdata[48]` to `[34]`, `SI`), and
  setup at SS 5.9 ps (19.3 ps in the third build), in the level-1 refine. The ECO stage
  repairs to margins of 10 ps hold and 5 ps setup, but the route of the changed nets
  moves the wires of kept nets and takes most of the hold margin back. The ECO route
  stopped once on a pin without access point (`u_motion.u_coarse.block[248]`) and
  routed that net again in a second run.
* The views of this layout were not compared with release 1.1's (`make compare-views`),
  because the 1.1 views were not kept on this machine; against the third build's views
  the LEF is unchanged and 1,814 arc values moved (`runs/layout-1.2.rst`).
* The marker's bit 0 is a new duty of the DMA: a DMA built for release 1.1 sends it as
  0, and the block then waits after reset for ever (Integration notes, Changes in
  release 1.2). The bench's DMA model is the only DMA that the rule was run against.
* Sign-off's `rtl` check proves 23,577 of 23,645 registers' next states equal to the
  RTL; the other 68 (among them `u_blend.u_lap_chroma.engine_data[11]`) rest on 64
  random runs of 20,000 cycles with no difference.
* The `scan_en` tree is four levels of its own, but repair and the clock gate copies
  add buffers and loads below it: the latest `SE` pin sees the edge 563.2 ps after the
  port at SS, and the worst transition is 261.4 ps (`make scan-enable-arrival`).
* Sign-off's mutants check counts survivor 18 (u_arb_lvl2.read_access bit 3); `make
  formal` proves it equivalent, and also the chroma writer's finished term, a survivor
  of the draw before the change of 138272e, which no longer draws it
  (`runs/mutants-survivors.rst`). A second draw of mutants (`--seed 2`, not the judged
  draw) caught 24 of 30 on the release 1.1 RTL and the chroma bypass patch.
* The reset value of chroma bypass cannot be seen at the ports: after a reset, bypass is
  set, and only a write of register 0x02, which also writes bit 2, makes bit 2 matter.
* The model starts a new frame when the height shrinks to the current row or below
  without a wrap, and the RTL keeps the row; the Interface specification puts that
  change outside the specification.
* The bench bounds a tile's whole coarse search (seven passes, 504 cycles), not each
  pass, because sign-off's `design` check allows no reference inside the design
  (`doc/bench.rst`).

## RTL freeze

The RTL was frozen at commit 407dbeb. From there an RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Two changes were made
for release 1.2's layout: commit bd72586 applied the chroma bypass patches of
`eco/chroma_bypass/` in place, and commit 408010e fixed the history link's flush beat
after a second reset (`runs/flush-second-reset.rst`). A third, commit 138272e, ends the
discard after reset only on the marker of the block's own flush beat, after a report
of an old answer taken as a new one after three resets in a row
(`runs/three-resets.rst`); it needed one more layout. The die is 302.454 x 153.900 um
(46,548 um2), inside the specification's range of 46,200 to 47,300 um2, and the
floorplan check holds every floorplan to it.

## Running it

You need the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, SymbiYosys with Yices, OpenROAD, Verilator, KLayout and the ASAP7
platform of the OpenROAD flow scripts under `$FLOW_HOME`. Python's pytest comes from Debian's `python3-pytest`.

The test command, which CI runs:

    make test

It runs the model's tests, `signoff run signoff/mctf.toml --only
lock,design,bench,coverage,mutants` with all twelve bench runs, the run `flush_resets`
at SAD_ELEMS = 24 (`make resets-24`, with the workload at that size), the flow through global
placement (without the timing-driven pass) with the floorplan check, the via stack
keep-out check, their self-tests and `signoff run --early` on the placed database, the
bench's coarse-search bound against a slowed copy of the RTL (`make bench-selftest`),
the proofs about the two mutant survivors (`make formal`) and their self-test, and the
four-state check of the RTL with its self-test. It ends with a line `test: N passed, N
failed`. In a clean clone of commit d30cb30 with an empty `HOME` it ended `test: 9
passed, 0 failed` in 18 min 1 s (fceb5c1: the same in 16 min 24 s).

The full flow is `make final`: it runs every stage and the two ECO stages after the
detailed route (`make eco eco_route`), which extract the routed wires in a session of
their own, move cells with setup slack to RVT, split the slowest clock leaves, repair on
the extracted wires, move the cells beside the detailed route's markers, and route the
changed nets among the kept wires. Where that route leaves
markers, a second round of the same two scripts reads its database and its marker
report (`make eco_route2`). `make final ROUTED_STAGE=route` takes the detailed route's
database instead. `make views` writes
the hand-off views (GDS, LEF, Liberty for SS, TT and FF in both modes, netlists, SPEF
and SDC), and `make picture` the two pictures. `make signoff` builds all of it and judges it: the sign-off command runs and beside it the
project's own steps (`make measure`, `scan-flush`, `power-shares`, `xcheck`,
`views-check`, `check-floorplan-final` and `scan-enable-arrival`), and it prints
one line for each; only `SIGNOFF PASS` counts as a pass. Its sign-off and steps took 34 to 38 min on the third release 1.2 build, after 2 h 19 min of
stages from an empty `build/` (`runs/layout-1.2.rst`; the fourth build's stages took 2 h 44 min, with two runs of the ECO route); it took 2 h 45 min for release 1.1 from an
empty `build/` (`runs/release-1.1.rst`), 3 h 37 min for release 1.0.1, and about nine
hours for an earlier build on a slower 15-core machine (`runs/clean-build.rst`);
each stage keeps its database, and the command started again takes the build up from
the first stage whose inputs changed, comment lines of scripts and constraints left
aside. Each own step has a `-selftest` target that shows it failing on a bad input.
`make paths` splits the worst paths of a sign-off run into clock, cell and wire shares,
`make scan-enable-arrival` gives the `scan_en` tree's depth, the latest and earliest
edge over every `SE` pin, the paths of least slack and the worst transition at SS and
FF, `make scan-port-figures` reads the scan ports' setup, hold and clock-to-output from
the `shift` models, and `make compare-views OLD_VIEWS=folder` lists how the LEF, the SS `func` model and
the input chains differ from an earlier release's views. `make formal` runs the proofs about the mutant
survivors with SymbiYosys and Yices (about 2.5 minutes), and `make formal-selftest`
shows each of them failing on a bad input (`runs/mutants-survivors.rst`). `build/` is
a work folder and is never committed.

The chroma bypass was first made as a metal-only change of the release 1.1 database
with its spare cells. Its patches, make rules, netlist edit and sign-off configuration
(`eco/chroma_bypass/`, `signoff/mctf_eco1.toml`) stay in the tree, outside make and CI,
and run at commit 2a60a82 (`doc/flow.rst`, Functional change after hand-off;
`runs/eco1-chroma-bypass.rst`). That database was not released.

Besides the tools named above, the own steps use Icarus Verilog (`iverilog`, which
`scripts/xcheck.sh` installs from Debian when it is missing) and ImageMagick for `make picture`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `mctf` |
| `tb/` | the top-level bench, the scan flush bench, the activity wrapper and the SRAM and clock-gate models |
| `formal/` | proofs about the mutant survivors and the script that writes their mutated RTL copies |
| `model/` | the reference model, its tests and the vector generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `eco/chroma_bypass/` | the chroma bypass as an ECO of release 1.1, run at commit 2a60a82 |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, stage by stage |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks and measurements |
| `doc/` | specification, interface, integration notes, design review, flow, bench |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
