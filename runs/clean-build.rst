Clean build of the flow with the second ECO round
=================================================

This build is to sign the block off: one ``make signoff`` from a clean checkout of the
flow that runs a second ECO round where the ECO route leaves markers (``make
eco_route2``). The trial of that round on the release 1.0 build ended ``SIGNOFF PASS``
(``release-1.0.rst``), but a trial by hand signs nothing off.

The run
-------

A clean clone of commit de214b9, inside the project's own folder so that sign-off's
``lock`` check is judged, with ``build/`` linked to an empty folder, ran ``make
signoff`` from 12:37 UTC on 21 December 2026. Commit de214b9 differs from release 1.0
(bfb232f) in the second ECO round, the proofs about the mutant survivors, the pending
list and the documents; the RTL, the constraints and the flow's scripts up to the ECO
route are those of the release.

The machine has 15 cores at 2.0 GHz and 47 GB. Each stage took 1.7 to 2.2 times as long
as in the release build, and every figure up to the ECO stage equals that build's:

.. table:: Stages of the clean build of de214b9

   =========  =======  ==========================================================  ================
   stage      time     result                                                      release build
   =========  =======  ==========================================================  ================
   synth      4 min    108,455 cells in the synthesis report                       3 min, same
   floorplan  1 min    die 302.454 x 153.900 um, core 298.13 x 149.58 um, 54.0%    1 min, same
   gplace     36 min   worst setup -54.0 ps before repair (beside the CI           21 min, same
                       rehearsal below for its first 20 minutes)
   place      2 min    setup +4.3 ps, hold -14.2 ps (ideal clocks)                 1 min, same
   cts        17 min   3,332 hold buffers; setup +0.4 ps, hold +10.0 ps            8 min, same
   groute     35 min   488 hold buffers; setup +8.4 ps, hold +9.8 ps               20 min, same
   route      107 min  seven passes: 28,200, 2,770, 1,913, 70, 10, 10, 0 markers;  52 min, same
                       peak 18.1 GB on eight threads
   eco        13 min   95,879 cells to RVT, 86,546 stay; 12 clock leaves split;    6 min, same
                       24 hold buffers; 0 markers read; +12.5 / +6.4 ps
   =========  =======  ==========================================================  ================

Slacks are those of the stage reports (``build/flow/STAGE.rpt``): SS setup and FF hold,
ideal clocks before the tree and propagated after it.

Where it stands
---------------

The ECO route ran from 16:13 to 18:13 (120 min, against 46 in the release build) and
gave the release build's twelve passes exactly: 28,132, 2,986, 2,000, 93, 10, 10, then
1 in each of the last six. Its one marker is the release build's, an M3 spacing between
VSS and ``net542`` at (199.388, 59.923) um, so ``make eco_route2`` began the second
round. The run was stopped there, in the second round's ECO stage, since the rest, about
five hours at this pace, could not finish in the time the machine had left. Nothing after the ECO route exists yet: no
``final`` database, views, sign-off run, second DRC draw or own measurement of this
build, so none of its figures stands in the README.

At this pace what remains takes about five hours: the second round, ``final``, the
views and the sign-off run with the project's own steps took 78, 6, 6 and 55 minutes
in the release build and its trial. The stages' databases were kept, and ``make signoff`` in the same clone takes the build up
again from the first stage whose inputs' fingerprint changed; every stage before it is kept as it
is.

CI rehearsal
------------

A clean clone of de214b9 under the project's folder ran ``.ci/run`` with an empty
``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, at a
lower priority beside the clean build's first stages. It ended
``test: 7 passed, 0 failed`` with exit 0 in 25 min 24 s; ``lock`` passed (2 of 2
items), ``make formal`` gave 8 passed and ``make formal-selftest`` 9 passed (each of
its bad inputs failed as it must).
