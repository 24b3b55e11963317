Engineering change on the routed design
=======================================

The routed design of commit f7a4d3e misses setup by 31.6 ps and hold by 32.5 ps at SS,
has 130 pins over the slew limit and five router markers (``signoff-full.rst``). Its
global route had shown setup -2.7 ps and hold +2.8 ps, so the extracted wires are
the cause. ``flow/eco.tcl`` repairs on those wires, and ``flow/eco_route.tcl`` was to
route the changed nets again in detail. The repair works. The detailed route of the
change does not, on this design, and this record says how it failed.

Repair
------

``make eco`` opened ``route.odb``, extracted it with the kit's rules and timed both
corners on the result. Its figures equal those of the final stage and of sign-off
(setup -31.57 ps, TNS -642 ps, hold -36.35 ps). Repair then ran on the extracted
parasitics, with the resizer's estimate from the incremental global route for every
net it changed.

.. table:: Repair on extracted parasitics (``build/flow/eco.log``, 21 minutes)

   ==========  ====================  =================================  =================
   step        before                change                             after
   ==========  ====================  =================================  =================
   slew        39 nets over          46 buffers, 1 cell resized         0 nets over
   setup       -31.57 ps, 74 ends    45 cells to SLVT, 1 up, 5 swaps    +5.08 ps
   hold        -36.35 ps, 964 ends   889 hold buffers                   +6.00 ps
   ==========  ====================  =================================  =================

The margins were 10% on slew, 5 ps on setup and 6 ps on hold. Most hold endpoints
were scan inputs fed from the ``scan_in`` ports or from the previous flip-flop of
their chain. The 124,485 cells that the repair did not touch were locked while the
new ones were legalized, and no cell moved by more than 10.3 um. The stage removed
the wires of the 1,986 nets whose pins changed or moved, the four nets with markers
among them, and the incremental global route gave those nets new guides. Cell area
rose from 26,712 to 26,815 um2.

Detailed route of the change
----------------------------

The first trial kept every net's guides. The router assigned tracks to all 1.39
million guides, as in a full route, and its first pass counted 1,311,450 markers at
30% of the die, against 8,600 in the full route of ``detailed-route.rst``. It was
stopped there.

In the second trial ``eco_route.tcl`` clears the guides of every net that keeps its
wires, so that only the 1,986 nets to route have guides (25,927 guides, 20,700 wires
in track assignment). The router still worked over the whole die in its first pass,
with the memory of a full route, and counted 1,311,815 markers at 30% and 2,917,130 at
80%. At the end of the pass it reported a broken connection on 4,485 nets, most of
which the change had not touched (for example ``s_hist_tdata[62]``), and stopped with
a segmentation fault::

   Error: checkConnectivity break, net s_hist_tdata[62]
   /bin/bash: line 1: 30676 Segmentation fault      openroad -no_init -no_splash -exit flow/eco_route.tcl 2>&1
   make: *** [Makefile:101: build/flow/eco_route.odb] Error 139
   Maximum resident set size (kbytes): 48592324

The wires that the router read back from ``route.odb`` therefore do not connect their
pins in its own view, although sign-off's routing check found only the five markers
on the same database. A third trial wrote the change out as DEF with the guides of
the 1,986 nets in a guide file, and routed it in a fresh session from those two files.
It counted 1,311,983 markers at 30% of the first pass, as before, and was stopped.
The cause was not found. Until it is, every change after
detailed routing costs a full detailed route (3 h 23 min here), so ``eco`` and
``eco_route`` stand beside the flow and ``final`` still reads ``route.odb``.

What follows from it
--------------------

Timing has to be met before detailed routing, with margins that cover the change
from the global-route estimate to the extracted wires. Here that change was -29 ps
on setup, -39 ps on hold at SS and about +15% on the worst slews. Most of the hold
change comes from the clock tree: its skew at SS grew from 46.6 ps on the placement
estimate to 80.1 ps on the extracted wires (``make measure``), so registers whose
clock arrives late lost hold against the ports and their neighbours. A tree whose
wire estimate matches the extraction better is part of the clock tree work that the
insertion target needs anyway.

Not run: the sign-off run and the project's own measurements on a repaired and
rerouted design, since none was produced.
