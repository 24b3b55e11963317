Clean build of de214b9: signed off
==================================

This build signs the block off: ``make signoff`` in a clean checkout of commit de214b9,
the flow with a second ECO round where the ECO route leaves markers (``make
eco_route2``). It ended::

   SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every one of the project's own steps passed on the same build.

The run
-------

A clean clone of commit de214b9, inside the project's own folder so that sign-off's
``lock`` check is judged, with ``build/`` linked to an empty folder, ran ``make
signoff`` from 12:37 UTC on 21 December 2026. Commit de214b9 differs from release 1.0
(bfb232f) in the second ECO round, the proofs about the mutant survivors, the pending
list and the documents; the RTL, the constraints and the flow's scripts up to the ECO
route are those of the release.

The machine has 15 cores at 2.0 GHz and 47 GB, and each stage took 1.7 to 2.2 times as
long as in the release build. The whole run needed about nine hours, more than the
machine's session allowed, so it was stopped once: at 18:20, in the second round's ECO
stage, with every earlier stage's database written. The same command in the same clone
and the same build folder, which had stayed on the machine, started again at 18:41. Its
log begins with the second round (``eco_route2: 1 markers after the ECO route, a second
round``): the flow's fingerprints of each stage's inputs were unchanged up to the ECO
route, so those stages were kept and only the ECO stage of the second round ran again
from its start. No stage was run by hand and no file of the build was changed between
the two starts. The second start ended at 21:51.

Stages
------

.. table:: Stages of the clean build of de214b9

   ==========  =======  ==========================================================  ================
   stage       time     result                                                      release build
   ==========  =======  ==========================================================  ================
   synth       4 min    108,455 cells in the synthesis report                       3 min, same
   floorplan   1 min    die 302.454 x 153.900 um, core 298.13 x 149.58 um, 54.0%    1 min, same
   gplace      36 min   worst setup -54.0 ps before repair (beside the CI           21 min, same
                        rehearsal below for its first 20 minutes)
   place       2 min    setup +4.3 ps, hold -14.2 ps (ideal clocks)                 1 min, same
   cts         17 min   3,332 hold buffers; setup +0.4 ps, hold +10.0 ps            8 min, same
   groute      35 min   488 hold buffers; setup +8.4 ps, hold +9.8 ps               20 min, same
   route       107 min  seven passes: 28,200, 2,770, 1,913, 70, 10, 10, 0 markers;  52 min, same
                        peak 18.1 GB on eight threads
   eco         13 min   95,879 cells to RVT, 86,546 stay; 12 clock leaves split;    6 min, same
                        24 hold buffers; 0 markers read; +12.5 / +6.4 ps
   eco_route   120 min  eleven passes (the router skipped its tenth): 28,132,       46 min, same
                        2,986, 2,000, 93, 10, 10, then 1 in each of the last
                        five; the marker below
   eco2        7 min    +16.9 / +3.7 ps read; 3,642 more cells stay RVT; one more   (none)
                        leaf split; 3 hold buffers; 2 registers moved from the
                        marker; 13 cells and 29 nets changed; +16.9 / +6.9 ps
   eco_route2  101 min  seven passes: 27,911, 2,850, 1,924, 62, 10, 10, 0 markers;  (none)
                        peak 18.4 GB on eight threads
   final       12 min   flow extraction: setup +12.7 ps, hold +3.9 ps; GDS written  6 min
   views       11 min   six sessions, one for each corner and mode                  6 min
   sign-off    59 min   beside the own steps and, for its first 20 minutes, the     55 min
                        second DRC draw
   ==========  =======  ==========================================================  ================

Slacks are those of the stage reports (``build/flow/STAGE.rpt``): SS setup and FF hold,
ideal clocks before the tree and propagated after it. The ECO route's one marker was
the release build's, an M3 spacing between VSS and ``net542`` at (199.388, 59.923) um.
The second round moved the two registers of ``u_motion.u_refine.differences`` beside it
by 0.54 um, as the trial by hand on the release build had (``release-1.0.rst``); the
second round's cell counts, its seven passes' markers and the final slacks equal that
trial's.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/mctf.toml -j 8 --out build/signoff-full``
and ended::

   PASS  routing      6 of 6 items passed, 3585 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_out_px_per_kcycle=489 bench_idle_start_ns=32718 bench_idle_end_ns=50498 synth_cells=1.0845e+05 die_area_um2=46548 core_area_um2=44595 cell_area_um2=17592 wire_length_um=7.2643e+05 power_mw=48.491 period_ns=0.889 setup_slack_ns=0.01667 hold_slack_ns=0.006359 timed_endpoints=96365 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: pass (SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults, build/signoff-steps/signoff.log)
   measure: pass (build/signoff-steps/measure.log)
   scan-flush: pass (build/signoff-steps/scan-flush.log)
   power-shares: pass (build/signoff-steps/power-shares.log)
   xcheck: pass (build/signoff-steps/xcheck.log)
   views-check: pass (build/signoff-steps/views-check.log)
   signoff: 0 of 6 steps failed

``lock`` passed (2 of 2 items), since the clone lies in the project's own folder. The
goals' items, from the run's ``report.json``::

   bench_out_px_per_kcycle  489 (at least 400)
   die_area_um2/min         46548 (at least 46200)
   die_area_um2/max         46548 (at most 47300)

``record`` compared the run's figures with ``runs/signoff.csv``, which holds those of
the release build; all 17 are within their bounds (setup 16.67 ps against 19.84 ps
recorded, hold 6.36 ps against 3.73 ps, power 48.49 mW against 48.56 mW). A second
run on the same build, ``signoff run signoff/mctf.toml -j 8 --record --out
build/signoff-record`` (58 min), gave the same figures line and ended::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``runs/signoff.csv`` holds its figures now.

The history ports are held to 445 ps in ``func``: the sign-off's constraints of the
slow corner (``build/signoff-full/timing/func/SS/audit.sdc``) hold 526 entries at
445 ps, one input or output delay for each of the 263 history inputs and 263 history
outputs, for example::

   set_input_delay 445.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_motion.u_refine.line[172]$_DFFE_PP_/CLK}] [get_ports {s_hist_tdata[0]}]
   set_output_delay 445.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_motion.u_refine.line[172]$_DFFE_PP_/CLK}] [get_ports {m_hist_tdata[0]}]

A second draw of DRC windows, ``signoff run signoff/mctf.toml -j 6 --only drc --seed 2
--out build/signoff-drc-seed2`` on the same final database, ran beside the views and
the start of the sign-off run and ended::

   PASS  drc          3 of 3 items passed, 1665 s
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
           note: 59702 markers lie in 20 rules that stock blocks break too, and are not judged

The figures
-----------

.. table:: The clean build of de214b9 against the targets

   ====================================  =================  ==========================================
   target                                limit              clean build of de214b9
   ====================================  =================  ==========================================
   setup, SS / TT / FF                   met                +16.7 / +157.3 / +217.3 ps (``func``)
   hold, SS / TT / FF                    met                +23.7 / +15.3 / +6.4 ps
   clock-pin slew at TT                  60 ps              45.0 ps, 0 of 23,195 pins over
   port registers near the mean          44.5 ps            35.1 / 27.0 / 21.2 ps at SS / TT / FF
   slew, capacitance                     320 ps, 23.04 fF   288.3 ps, 16.33 fF at worst, 0 pins over
   router markers                        none               0
   DRC, sampled windows                  no judged rule     0 in 100 of 496; 0 in another 100
                                                            (``--seed 2``)
   LVS                                   clean              clean (7 of 7 items)
   static drop, VDD / VSS                3%                 0.83% (5.21 mV) / 1.17% (7.40 mV)
   insertion delay, SS                   350 ps             253.8 to 327.8 ps
   insertion delay, TT / FF              350 ps             203.4 to 265.0 / 179.1 to 233.6 ps
   skew, SS / TT / FF                    80 ps              74.0 / 61.6 / 54.5 ps
   utilization                           --                 56.77% (cells and macros over core)
   SLVT share                            35%                1.86% (2,081 of 111,828 cells)
   flip-flops behind clock gates         92%                99.37% (23,050 of 23,195)
   standard cells, full load at SS       --                 25.69 mW; macros 5.00 mW
   idle share                            15%                13.6% (3.50 mW)
   half-load share                       60%                58.2% (14.97 mW)
   scan flush                            every chain        16 chains, 23,195 flip-flops, 0 mismatches
   control outputs after reset           never unknown      none unknown in 7,204 cycles
   LEF against GDS                       pass               pass
   die area                              46,200 to 47,300   46,548 um2
   sign-off power at SS (workload)       --                 48.49 mW, macros' stated power included
   ====================================  =================  ==========================================

Slacks, slews, markers, DRC, LVS, the drop, the port registers and the sign-off power
are the sign-off run's; insertion, skew, utilization, SLVT and gated shares are from
``make measure``, the power shares from ``make power-shares``, the flush from ``make
scan-flush``, the reset check from ``make xcheck`` and the LEF check from ``make
views-check``, all in this run (``build/signoff-steps``). The layout picture in the
README and ``runs/clock-nets.png`` were drawn from this build's final database by ``make
picture``.

What stays open
---------------

* Skew at SS is 74.0 ps against 80 ps, a weakness rather than a miss: the registers of
  the split clock leaves are clocked a few ps earlier than the rest.
* Mutant survivors 18 and 110: sign-off's ``mutants`` check passed (29 of 30 and 19 of
  20 caught) and counts both as survivors, since its own proof of each runs out of time;
  ``make formal`` proves both equivalent on every reachable state
  (``mutants-survivors.rst``). ``signoff/pending`` lists them.
* The shift-mode Liberty views hold no arc for ``scan_in`` or ``scan_out``
  (``doc/flow.rst``); ``signoff/pending`` lists it.

CI rehearsal
------------

A clean clone of de214b9 under the project's folder ran ``.ci/run`` with an empty
``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, at a
lower priority beside the clean build's first stages. It ended
``test: 7 passed, 0 failed`` with exit 0 in 25 min 24 s; ``lock`` passed (2 of 2
items), ``make formal`` gave 8 passed and ``make formal-selftest`` 9 passed (each of
its bad inputs failed as it must).
