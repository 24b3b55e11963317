Release 1.0
===========

Release 1.0 is commit bfb232f, tagged ``v1.0``. The block is **not signed off**: the
sign-off run of its clean build ended ``SIGNOFF FAIL``, on one router marker.

The run
-------

A clean clone of bfb232f, in a folder of its own with an empty ``build/``, ran
``make signoff`` once, from 05:35 to 09:20 UTC (3 h 45 min, the machine shared with
other runs). It built every stage from synthesis on, the ECO stages included, wrote the
hand-off views, ran ``signoff run signoff/mctf.toml -j 8 --out build/signoff-full``
and beside it the project's own steps, and ended::

   signoff: fail (SIGNOFF FAIL mctf (not signed off): 26 passed; failed: routing; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults, build/signoff-steps/signoff.log)
   measure: pass (build/signoff-steps/measure.log)
   scan-flush: pass (build/signoff-steps/scan-flush.log)
   power-shares: pass (build/signoff-steps/power-shares.log)
   xcheck: pass (build/signoff-steps/xcheck.log)
   views-check: pass (build/signoff-steps/views-check.log)
   signoff: 1 of 6 steps failed

The sign-off command's two items that did not pass::

   FAIL  routing      5 of 6 items passed, 3318 s
           fail rules/Metal_Spacing/M3: 1 in build/signoff-full/routing/violations.txt: VSS and net542 at 199.396 59.924 um
   OPEN  record       16 of 17 items passed, 0 s
           fail power_mw: 48.56, recorded as 50.619 (within 1.01)

``record`` compares the run's main figures with ``runs/signoff.csv``, which held those
of the second layout's ECO database; the RVT step lowered the power at SS by 4%. It was
listed in the release commit's ``signoff/pending``. A second run on the same build,
``signoff run signoff/mctf.toml -j 8 --record``, gave the same figures line and wrote
them to ``runs/signoff.csv``, which the commit after the release holds. ``lock`` is
not applicable in a clone outside the project's own folder, where the command finds
no lock copy to compare; ``make test`` runs it in CI.

The stages
----------

.. table:: Stages of the release build

   =========  ======  ==============================================================
   stage      time    result
   =========  ======  ==============================================================
   synth      3 min   108,448 cells, 23,195 flip-flops (as before: the RTL and the
                      synthesis are unchanged)
   floorplan  1 min   die 302.454 x 153.900 um; the cell LEF copies with the clock
                      gates' ``CLK`` pins on M2
   gplace     21 min  worst setup -54.0 ps before repair in ``place``
   place      1 min   setup +4.3 ps, hold -14.2 ps (ideal clocks)
   cts        8 min   798 clock cells, 3,332 hold buffers; setup +0.4 ps, hold +10.0 ps
   groute     20 min  634 clock nets on the wide rule, no overflow, 488 hold buffers;
                      setup +8.4 ps, hold +9.8 ps
   route      52 min  seven passes: 28,200, 2,770, 1,913, 70, 10, 10, 0 markers
   eco        6 min   extracted +20.1 / -6.4 ps; 95,879 cells to RVT, 9,333 back in
                      eight rounds, 86,546 stay RVT (+23.3 / -2.8 ps); 12 clock leaves
                      split; 76 slew buffers, 24 hold buffers; +12.5 / +6.4 ps
   eco_route  46 min  twelve passes: 28,132, 2,986, 2,000, 93, 10, 10, then 1 in each
                      of the last six
   final      6 min   flow extraction: setup +16.9 ps, hold +3.7 ps; GDS written
   views      6 min   six sessions, one for each corner and mode
   sign-off   55 min  beside the own steps
   =========  ======  ==============================================================

The figures
-----------

.. table:: Release 1.0 against the targets

   ====================================  =================  ==========================================
   target                                limit              release build
   ====================================  =================  ==========================================
   setup, SS / TT / FF                   met                +19.8 / +155.8 / +215.6 ps (``func``)
   hold, SS / TT / FF                    met                +22.2 / +12.3 / +3.7 ps
   clock-pin slew at TT                  60 ps              45.4 ps, 0 of 23,195 pins over
   port registers near the mean          44.5 ps            31.9 ps at SS
   router markers                        none               **1** (M3, VSS against net542)
   DRC, sampled windows                  no judged rule     0 in 100 of 496 windows
   LVS                                   clean              clean
   static drop, VDD / VSS                3%                 0.83% (5.21 mV) / 1.17% (7.40 mV)
   insertion delay, SS                   350 ps             254.1 to 326.7 ps
   insertion delay, TT / FF              350 ps             203.7 to 264.0 / 179.5 to 232.7 ps
   skew, SS / TT / FF                    80 ps              72.6 / 60.2 / 53.2 ps
   utilization                           --                 56.77% (cells and macros over core)
   SLVT share                            35%                1.86% (2,077 of 111,817 cells)
   flip-flops behind clock gates         92%                99.37% (23,050 of 23,195)
   standard cells, full load at SS       --                 25.76 mW; macros 5.00 mW
   idle share                            15%                13.7% (3.54 mW)
   half-load share                       60%                58.3% (15.02 mW)
   scan flush                            every chain        16 chains, 23,195 flip-flops, 0 mismatches
   control outputs after reset           never unknown      none unknown in 7,204 cycles
   LEF against GDS                       pass               pass
   die area                              46,200 to 47,300   46,548 um2
   sign-off power at SS (workload)       --                 48.56 mW, macros' stated power included
   ====================================  =================  ==========================================

Against the second layout's ECO database (``layout2.rst``), the three misses it had are
met: the DRC deck finds no V1.S.2 in its windows, no register clock pin is over 60 ps
at TT (the worst is 45.4 ps), and the idle share is 13.7%. A second draw of 100 windows,
``signoff run signoff/mctf.toml -j 8 --only drc --seed 2`` on the same build, passed
too (3 of 3 items, 683 s), where the second layout had two more V1.S.2 markers.

The router marker
-----------------

The marker is the same as the second layout's last detailed-route marker, at the same
place: an M3 spacing between a VSS via stack's pad and ``net542``, whose pin lies under
the stack. On the second layout the ECO stage read that marker from the detailed
route's report, moved the two registers of ``u_motion.u_refine.differences`` beside it
0.54 um away, and the ECO route left no marker. In the release build the detailed
route ended with no marker, so the ECO stage read none and moved nothing, and the ECO
route, which routes every net again, left this one after its sixth pass and kept it
for six more. The flow runs the ECO stage once; it has no round that reads the ECO
route's own markers.

A trial outside the release ran the two ECO scripts of bfb232f once more, by hand, on
the release build's ECO route and its marker report, in a scratch build folder. The
ECO stage read setup +16.9 ps and hold +3.8 ps on the extracted wires, moved 3,642 more
cells to RVT (6,382, then 2,740 back in two rounds), split one more clock leaf, moved
the same two registers by 0.54 um, and changed 13 cells and 29 nets in all (+16.9 /
+6.9 ps after its repairs). The ECO route then routed the whole design again in seven
passes, 27,911, 2,850, 1,924, 62, 10, 10 and 0 markers, in 72 minutes at 18.5 GB on a
machine shared with other runs. The flow after the release (commit 90a51fd) runs such
a second round where the ECO route leaves markers (``make eco_route2``).

``final.tcl`` and ``gds.py`` on that database, then ``signoff run signoff/mctf.toml -j 8``
from a worktree of commit 90a51fd whose ``build/flow`` linked to the trial's final
database and GDS and to the release build's synthesis, with the ``mctf:routing`` row
taken out of its pending list, ended::

   PASS  routing      6 of 6 items passed, 1721 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mctf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +16.7 ps at SS and hold +6.4 ps at FF, clock-pin slew 45.0 ps at TT, port
registers within 35.1 ps of the mean, IR drop 0.83% and 1.17%, and 0 DRC markers in the
default draw of windows. The project's measurements on it: insertion 253.8 to 327.8 ps
at SS, skew 74.0 / 61.6 / 54.5 ps at SS / TT / FF, SLVT 1.86%, gated 99.37%, idle
13.6% and half load 58.2% of 25.69 mW. The scan flush, the four-state check and the
views were not run on it. This is a trial by hand on the release build, not a
``make signoff`` from a clean checkout, so it signs nothing off; it shows that the
second round clears the last failure of release 1.0.

What stays open
---------------

* ``mctf:routing``: the marker above.
* Mutant survivors 18 and 110 (``mutants-survivors.rst``); ``make formal`` proves two
  of the three steps for 18, and the blend step ends undecided.
* The shift-mode Liberty views hold no arc for ``scan_in`` or ``scan_out``
  (``doc/flow.rst``).
