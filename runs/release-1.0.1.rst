Release 1.0.1
=============

Release 1.0.1 is commit 96e4b80, tagged ``v1.0.1``. It releases the layout that signed
off in the clean build of de214b9 (``clean-build.rst``) and is **signed off**: its
``make signoff`` run ended ``SIGNOFF PASS`` with every own step passing, and
``signoff run --release`` ended ``SIGNOFF PASS`` too. The RTL is frozen at 407dbeb, and the
release changes no constraint and no layout stage. What changed is the hand-off views'
``shift`` timing models, two checks of the project's own, the integration notes and
other documents.

The runs
--------

A clean clone of 96e4b80 under ``/work`` had ``build/`` linked to a copy of the build
folder of the clean build of de214b9, with that build's sign-off output removed, and
ran ``make signoff`` once, from 04:43 to 06:02 UTC (79 min). Every stage fingerprint
matched, so synthesis, floorplan, placement, tree, routes, both ECO rounds and the final
stage were kept, with no stage run. The LEF copies were written again from the kit, to
the same content. The views were written (six sessions, 15 min), then
``signoff run signoff/mctf.toml -j 8 --out build/signoff-full`` ran beside the own
steps. ``power-shares`` built its gate-level bench again (18 min, its sources being
newer in the clone). A CI rehearsal of the later commit b6fe7f0 shared the machine for
30 minutes. The run ended::

   signoff: pass (SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults, build/signoff-steps/signoff.log)
   measure: pass (build/signoff-steps/measure.log)
   scan-flush: pass (build/signoff-steps/scan-flush.log)
   power-shares: pass (build/signoff-steps/power-shares.log)
   xcheck: pass (build/signoff-steps/xcheck.log)
   views-check: pass (build/signoff-steps/views-check.log)
   signoff: 0 of 6 steps failed

Of the 89 figures in sign-off's ``report.json``, 88 equal those of the clean build of
de214b9; the other is the RTL simulation time. ``record`` compared the main figures with
``runs/signoff.csv`` and passed 17 of 17::

   figures: bench_out_px_per_kcycle=489 bench_idle_start_ns=32718 bench_idle_end_ns=50498 synth_cells=1.0845e+05 die_area_um2=46548 core_area_um2=44595 cell_area_um2=17592 wire_length_um=7.2643e+05 power_mw=48.491 period_ns=0.889 setup_slack_ns=0.01667 hold_slack_ns=0.006359 timed_endpoints=96365 exceptions=2 excepted_endpoints=0

Then, on the same build, ``signoff run signoff/mctf.toml -j 8 --release --out
build/signoff-release`` ran from 06:08 to 07:13 UTC, beside the sign-off of
the later commit below, and ended::

   SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` says ``"release": true``, with nothing open and nothing left out, and its
figures line equals that of the ``make signoff`` run.

``signoff/pending`` is empty in the release commit. The row on the two mutant survivors
named no miss, since sign-off's ``mutants`` check passes with them and ``make formal``
proves both equivalent, so its note moved, in the same words, to the README's list of
weaknesses. The row on the shift-mode views was closed by the change below.

Shift-mode timing models
------------------------

The earlier explanation, that ``report_checks`` through ``SI`` finds no path, asked the
wrong question: an ``SI`` pin ends a timing check, so ``-through`` it finds nothing, and
``-to`` is the query. Asked so, on the signed database with the ``shift`` constraints at
SS, the path from ``scan_in[0]`` ended at a register listed as a "rising edge-triggered
flip-flop" with no clock, and was unconstrained. The clock stops at the clock gates. Each
ICG cell of the kit has a falling ``CLK`` to ``GCLK`` arc with the condition
``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 by case analysis OpenSTA passes
no clock through any gate. Every register behind a gate (99.4% of them) was unclocked in
the ``shift`` sessions, so ``write_timing_model`` found no check at ``scan_in`` and no
clock-to-output at ``scan_out``. In a copy of the sequential Liberty in which that arc
has no condition (``flow/clock_gate_lib.py``, read only by ``views.tcl``), the same
query found the register clocked by ``clk`` and a hold slack of +131.7 ps.

.. table:: Ports with their arcs in the timing models

   ===============  ==========================  ==========================
   model            signed build of de214b9     release 1.0.1
   ===============  ==========================  ==========================
   ``func``, each   305 inputs, 284 outputs     the same files, byte for
   corner                                       byte
   ``shift``, each  7 inputs, 31 outputs, none  305 inputs (16 ``scan_in``),
   corner           of them a scan port         300 outputs (16 ``scan_out``)
   ===============  ==========================  ==========================

With ``scan_en`` at 0 the conditioned arc was already live, and the three ``func``
models and the LEF and netlists of the release equal those of the signed build byte for
byte. The ``func`` SDC differs only in the order of two derate lines. ``scan_en`` has no
arc in any model, as both modes hold it by case analysis.

``scripts/check_view_arcs.py`` now runs in ``make views-check``. On the signed build's
views it failed each ``shift`` model::

   check_view_arcs: FAIL mctf_shift_ss.lib: 567 ports without their arcs: m_hist_tdata[0] (rising_edge), ...

On the release views it passed (590 ports with their arcs in each ``func`` model, 606
in each ``shift`` model), and its self-test caught each removed arc::

   check_view_arcs: selftest, setup_rising of scan_in[3] removed from mctf_shift_ss.lib: caught ['mctf_shift_ss.lib: 1 ports without their arcs: scan_in[3] (setup_rising)']
   check_view_arcs: selftest, rising_edge of scan_out[12] removed from mctf_shift_ff.lib: caught ['mctf_shift_ff.lib: 1 ports without their arcs: scan_out[12] (rising_edge)']
   check_view_arcs: selftest, rising_edge of s_pix_tready removed from mctf_func_tt.lib: caught ['mctf_func_tt.lib: 1 ports without their arcs: s_pix_tready (rising_edge)']
   check_view_arcs: selftest PASS, all 3 faults caught

The outline
-----------

The LEF's ``SIZE`` is 302.454 BY 153.900, and the floorplan's core runs from (2.160,
2.160) to (300.294, 151.740) um. ``scripts/check_floorplan.py`` holds every floorplan
and placed database to that die and core, and CI runs it. Its self-test now widens the
die by one site in memory as a third fault::

   check_floorplan: selftest, die 54 nm wider: ['die equals the released outline: (0.000, 0.000) - (302.508, 153.900) against (0.000, 0.000) - (302.454, 153.900)', ...]
   check_floorplan: selftest PASS, all three faults caught

The floorplan script still sizes the die from the synthesized cell area, which the
README lists.

Power
-----

Sign-off's 48.49 mW is the standard cells' 25.41 mW (clock 11.84, sequential 8.02,
combinational 5.55), the macros' 5.08 mW from their Liberty, and the specification's
allowance of 18.0 mW for the seven macros at one access per cycle, added by
``[power] macro_mw``. The macros are thus counted twice, which suits a budget for the
grid and the supply. The standard cells' 25.41 mW is 0.28 mW below the 25.69 mW of
``make power-shares``, not 5 mW above it: sign-off's activity covers the whole workload
run of 93.4 us, fill and drain included, on its own extraction, and ``power-shares``
the steady window of cycles 5,986 to 103,287 on the flow's. The integration notes give
both figures.

Worst paths
-----------

``make paths`` (``scripts/worst_paths.tcl``) timed sign-off's own sessions again, with
its Liberty, SPEF and effective SDC, and split each path. Its worst slacks equal those
of sign-off's reports. Times in ps; launch is the clock at the start point, cells and
wires the data path's cell and net delays.

.. table:: Setup at SS, ``func``

   ====================================  ===================================  =====  ======  =====  =====
   start                                 end                                  slack  launch  cells  wires
   ====================================  ===================================  =====  ======  =====  =====
   ``u_hist_rx.level[0]``                ``u_hist_rx.buffer[78]/D``           16.7   303.0   717.2  79.8
   ``u_hist_rx.level[0]``                ``u_hist_rx.buffer[194]/D``          21.3   303.0   706.2  85.2
   ``u_hist_tx.fill_band[1]``            ``u_hist_tx.ring[341]/D``            23.9   297.6   718.7  80.1
   ``u_hist_rx.level[0]``                ``u_hist_rx.buffer[192]/D``          24.7   303.0   701.3  90.4
   ``u_hist_tx.fill_band[1]``            ``u_hist_tx.ring[89]/D``             24.8   297.6   718.5  80.1
   ====================================  ===================================  =====  ======  =====  =====

All five are in the history links, and cells take about 90% of their data paths. On
the worst one, two buffers with fanouts of 43 and 70 carry ``level[0]`` and take 192 ps.
A copy of ``level[0]`` for each half of ``u_hist_rx.buffer`` would take one of them off
the path.
That is an RTL change, so it waits for a reason to reopen the RTL.

.. table:: Hold at FF, ``func``

   ========================================  =======================================  =====  ======  =====  =====
   start                                     end                                      slack  launch  cells  wires
   ========================================  =======================================  =====  ======  =====  =====
   ``u_analysis.g2c_word[50]``               ``lvl2_wdata[50]/D``                     6.4    158.8   68.0   1.9
   ``u_hist_rx.buffer[19]``                  ``u_hist_rx.buffer[133]/SI``             6.5    176.6   30.5   0.2
   ``u_blend.chroma_interp_addr[5]``         ``b_e0y[0]/SI``                          7.3    160.2   45.4   0.5
   ``analysis_c0c_wdata[56]``                ``analysis_c0c_wdata[67]/SI``            7.4    147.3   39.1   0.3
   ``u_blend.u_synthesis.u_queue.entry[0]``  ``m_pix_tdata[2]/D``                     7.5    155.6   80.4   0.5
   ========================================  =======================================  =====  ======  =====  =====

Each is a short path whose capturing register is clocked 39 to 61 ps after the
launching one. The flow repairs hold to a 10 ps margin, and a larger margin in the ECO
stage would lift these, at the cost of more hold buffers.

In ``shift``, setup has 7,479 ps at SS (``u_blend.u_lap_chroma.u_expand.sum_right[5]``
to ``scan_out[4]`` against the 2,000 ps output budget) and 7,700 ps at FF (``rst_n`` to
``m_pix_tdata[20]``). Hold in ``shift`` equals hold in ``func``, +23.7 ps at SS
(``u_motion.u_refine.sums[22]`` to the ``SI`` of ``word2[15]``) and +6.4 ps at FF, since
the worst hold paths are shift hops, which both modes time. Nothing there needs work.

``make measure`` gave the skew at SS as 74.0 ps, between ``analysis_c0c_wdata[63]``
(253.8 ps), the current-window write data beside the west macros, and
``u_hist_rx.buffer[347]`` (327.8 ps), under the history pins. The ``u_gate_hist_rx``
branch spans 289.1 to 327.8 ps and the analysis branch starts at 253.8 ps. A delay
buffer on the early ``analysis_c0c_wdata`` leaves, or one buffer level less on the
``hist_rx`` branch, is the next improvement. It needs the tree to be built again, and
its effect has not been measured. The 6 ps of margin stays listed as a weakness.

``scan_en``
-----------

Both modes hold ``scan_en`` by case analysis, so its fanout is not timed.
``make scan-enable-arrival`` times the signed database at SS with the ``shift``
constraints and without the case analysis::

   scan enable: 23956 SE pins
   ...  4766.01   data arrival time        (at cur0_y_rd[61]/SE, after 38 buffers)
   ... 10135.45   data required time
   ...  5369.44   slack (MET)

The port's edge leaves at 2,286 ps (the mean clock arrival and the 2,000 ps budget), so
the last pin sees it 2.48 ns later, and it may take up to 7.85 ns. The earliest pin
meets hold by 96.5 ps. Timing it in sign-off needs a change of the ``shift``
constraints, an input of every stage, and is left open.

After the release
-----------------

Two commits follow the release. 37809f4 leaves the comment lines of Tcl, SDC and Python
inputs out of the stage fingerprints (``flow/fingerprint.sh``), and takes over a build
folder fingerprinted by whole files while every input is unchanged. b6fe7f0 then
corrects the comments that the signed build contradicted, among them the router's
43 GB in ``flow/route.tcl`` (the routes peaked at 18.1 and 18.4 GB) and the note in
``flow/load.tcl`` that sign-off times ``scan_en``. On a copy of the stage databases of
the signed build, ``make final`` at 37809f4 printed for each of the eleven stages::

   flow: fingerprint of synth taken over, inputs unchanged
   ...
   flow: fingerprint of final taken over, inputs unchanged

and at b6fe7f0 it built nothing. A code line added to ``flow/route.tcl`` gave
``flow: inputs of route changed``, a comment line nothing.

On that copy, ``make signoff`` at b6fe7f0 then ran no stage, wrote the views (the same
files as the release run's) and ended ``SIGNOFF PASS mctf: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the release run's figures (only the RTL
simulation time differs). ``measure`` and ``views-check`` passed, and ``scan-flush``,
``power-shares`` and ``xcheck`` failed, each with ``final.v is missing``: the copy held the
stage databases but not the final netlist ``build/flow/final.v``. The final stage writes
that netlist, and ``make`` does not write it again while ``final.odb`` is up to date.
With the release build's ``final.v`` (the same file) copied in, the three steps, run
again with ``make``, passed: the flush, no unknown control output, and the power shares
(full load 25.692 mW, idle 13.6%, half load 58.2%).

A CI rehearsal of b6fe7f0 (``.ci/run`` in a clean clone, with an empty ``HOME``) ended
``test: 7 passed, 0 failed`` in 30 minutes, beside the release run.

Clean build of 7c819e0
----------------------

The build folders of the runs above were on a machine that has since been replaced,
and did not carry over. On its successor (15 cores), a clean clone of 7c819e0, the
commit that adds this record, with ``build/`` linked to an empty folder, ran
``make signoff`` once, from 09:43 to 13:20 UTC (3 h 37 min). Every stage was built,
from synthesis on. Each stage's figures equal those of the clean build of de214b9
(``clean-build.rst``):

.. table:: Stages of the clean build of 7c819e0

   ===========  ============  ===========================================================
   stage        ended (UTC)   figures
   ===========  ============  ===========================================================
   synth        09:45         108,448 cells
   gplace       10:04
   cts          10:12         setup +0.4 ps, hold +10.0 ps
   groute       10:28         setup +8.4 ps, hold +9.8 ps
   route        11:09         seven passes: 28,200, 2,770, 1,913, 70, 10, 10, 0 markers
   eco          11:15         setup +12.5 ps, hold +6.4 ps
   eco_route    11:55         eleven counts: 28,132, 2,986, 2,000, 93, 10, 10, then 1
                              five times, the marker at (199.396, 59.924) um
   eco2         12:00         the two registers beside the marker moved 0.54 um;
                              setup +16.9 ps, hold +6.9 ps
   eco_route2   12:37         seven passes: 27,911, 2,850, 1,924, 62, 10, 10, 0 markers;
                              router peak 18.4 GB
   final        12:43         setup +12.7 ps, hold +3.9 ps (flow extraction)
   views        12:49         six sessions; LEF ``SIZE 302.454 BY 153.9``
   ===========  ============  ===========================================================

The run ended::

   SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: pass (SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults, build/signoff-steps/signoff.log)
   measure: pass (build/signoff-steps/measure.log)
   scan-flush: pass (build/signoff-steps/scan-flush.log)
   power-shares: pass (build/signoff-steps/power-shares.log)
   xcheck: pass (build/signoff-steps/xcheck.log)
   views-check: pass (build/signoff-steps/views-check.log)
   signoff: 0 of 6 steps failed

Its figures line equals that of the release run, and ``record`` passed 17 of 17
against ``runs/signoff.csv``. ``make measure`` gave skew 74.0, 61.6 and 54.5 ps at SS,
TT and FF, an SLVT share of 1.86% and 99.37% of the flip-flops behind clock gates;
``make power-shares`` gave 25.692 mW at full load, idle 13.6% and half load 58.2%;
the flush passed on 16 chains and 23,195 flip-flops; ``check_view_arcs`` found 606
ports with their arcs in each ``shift`` model. ``signoff run --release`` was not run on
this build. A CI rehearsal of 7c819e0 (``.ci/run`` in a clean clone, with an empty
``HOME``) ended ``test: 7 passed, 0 failed`` in 14 minutes, from 09:43 UTC, beside the
build.

Still open
----------

Nothing in ``signoff/pending``. The README lists the weaknesses: ``scan_en`` timed in no
mode, the floorplan script sizing the outline from synthesis, 6 ps of skew margin at SS,
the two mutant survivors, and no pass-length assertion in the bench.
