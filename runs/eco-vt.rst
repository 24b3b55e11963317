RVT by slack, split clock leaves and the clock gates' pin access
================================================================

The ECO layout of the second layout (``layout2.rst``) failed three targets: the DRC
deck's rule V1.S.2 (three markers in the default draw of windows, two more with
``--seed 2``), the clock-pin slew at TT (62.6 ps against 60 ps at 11 register pins),
and the idle power share (17.0% against 15%). This record gives the cause of each, the
change made for it in commit bfb232f, and a trial of the ECO part of that change on
the second layout's routed database. The trial ran the stage scripts of bfb232f by
hand on ``route.odb`` of the second layout (flow 8dddf93) in a scratch build folder,
then ``final.tcl`` and ``gds.py``, a full ``signoff run`` and the project's own steps
on the result. It is a trial of the ECO stage only: its routed database predates the
new pin view of the clock gates, so it says nothing about V1.S.2.

V1.S.2 at the clock gates' CLK pins
-----------------------------------

Each of the five markers is a V1 cut placed by the router next to a V1 cut inside an
``ICGx8DC`` cell, read from ``final.gds`` with KLayout's Python module. At
(220.10, 140.23) the router's ``VIA12`` spans (220.104, 140.202) to (220.122, 140.220)
and the cell's cut (220.082, 140.238) to (220.100, 140.256): 4 nm apart in x and 18 nm
in y, 18.4 nm corner to corner, where the deck asks 23 nm between V1 cuts that both
have a 5 nm M2 end-cap. The technology LEF holds only ``SPACING 0.018`` for V1. In the
cell's local frame all five router cuts sit on the M1 fingers of the ``CLK`` pin, at
x = 0.264 to 0.266 um or 2.328 um, beside the end cuts at 0.248 and 2.332 um that join
the fingers to the pin's M2 bar (0.235 to 2.358 um). The kit's ``ICGx2p67DC`` to
``ICGx8DC`` share this pin; ``ICGx4``, whose 281 copies gave no marker, has another.

The flow now reads copies of the three cell LEFs, written into the build folder by
``flow/clock_gate_lef.py``, in which the ``CLK`` pin of each ``ICGx*DC`` gate is its M2
bar and V1 cuts alone and the M1 fingers are obstructions, so the router reaches the
pin on the bar. The cell, its GDS and its Liberty are unchanged. OpenROAD's
``pin_access`` on the second layout's ``final.def`` with these LEFs found an access
point for every pin (369 unique instance patterns, no error). Whether the deck then
finds no V1.S.2 is shown only by a layout routed with them (``release-1.0.rst``).

The trial's own sign-off run found three V1.S.2 markers, at (59.14, 79.75),
(146.94, 55.99) and (173.01, 54.71), and the first of them, new, is of the same kind:
a router ``VIA12`` at (59.112, 79.722) beside the cell cut at (59.140, 79.758) of an
``ICGx8DC``.

Clock-pin slew
--------------

The 11 pins are registers of ``u_blend.u_synthesis.u_luma.u_coarse_expand`` on one
leaf, clock gate copy ``_182401_`` (``ICGx8DC``) driving 49 pins. On the ECO layout
their worst edge read 62.6 ps at TT and 69.3 ps at SS, in sessions of one corner each;
TT edges were 0.90 of SS ones on that leaf. Before the ECO route the same layout passed
sign-off's clock check, so the second route of the whole design moved that leaf's edge
by more than the 2.6 ps over the limit. ``ICGx8DC`` is the largest gate, so the leaf
cannot be upsized.

``eco.tcl`` now reads each register clock pin's edge at SS on the extracted wires, and
every leaf whose worst pin exceeds 55 ps (about 50 ps at TT) gets a second copy of its
driver with the same inputs, which takes the half of the registers on the far side of
the leaf's longer extent. In the trial, 13 leaves of 40 to 48 registers were split,
``_182401_`` among them. The trial's sign-off run passed ``clocks`` (10 of 10 items).

Idle power
----------

By Liberty at SS, with the idle run's activity, on the ECO layout the standard cells
drew 4.72 mW at idle, 2.67 mW of it leakage: 1.13 mW in LVT logic, 0.61 mW in LVT
flip-flops and 1.03 mW in the SLVT clock tree (0.71 mW in 1,096 buffers, 0.32 mW in 750
clock gates). No cell was RVT. An RVT cell leaks about a seventh of its LVT twin at SS
(``BUFx2``: 1.5 against 11.1 nW; ``AND2x2``: 2.2 against 15.2 nW) and an SLVT cell
about 6.4 times as much. An all-LVT clock tree gave 13.7% in a scratch session, but its
latest pin at 375.9 ps against 350 ps.

``eco.tcl`` now moves every LVT logic cell and flip-flop off the clock network whose
pins all have 100 ps of setup slack at SS on the extracted wires to RVT, which has the
same footprint and pins and needs no new wire. Then, in up to eight rounds, the cells
on each path under 30 ps move back to LVT. The clock tree stays SLVT.

.. table:: The trial's ECO stage (6 minutes)

   ======================================  ==========================================
   step                                    figure
   ======================================  ==========================================
   extracted, before any change            setup +2.04 ps, hold -5.69 ps
   moved to RVT                            95,442 cells (14,227 kept LVT)
   moved back                              8,701, 320, 77, 35, 15, 22, 7, 0 in eight
                                           rounds; 86,265 stay RVT
   after the swap                          setup +4.55 ps, hold +2.23 ps
   leaves split                            13
   slew repair                             71 buffers on 43 nets
   hold repair                             14 buffers for 16 endpoints
   after the repairs                       setup +6.68 ps, hold +6.13 ps
   cells moved off the router's marker     2
   ======================================  ==========================================

The slower RVT cells added hold margin, and hold repair needed 14 buffers instead of
the 114 of the ECO stage before (``layout2.rst``).

The trial's results
-------------------

``eco_route.tcl`` routed the whole design again in seven passes (27,470, 3,020, 2,081,
55, 10, 10 and 0 markers) in 48 minutes at 18.7 GB, beside other runs on the machine.
``final.tcl`` then read setup +19.82 ps and hold +1.90 ps on its own extraction.

.. table:: The trial against the ECO layout of the second layout

   ===============================  ========================  ========================
   figure                           ECO layout (layout 2)     trial
   ===============================  ========================  ========================
   sign-off                         26 passed; open drc,      26 passed; drc failed
                                    clocks                    (3 V1.S.2); record open
   setup, sign-off                  +19.1 ps                  +21.0 ps
   hold, sign-off                   +4.3 ps                   +5.5 ps
   sign-off power at SS             50.62 mW                  48.57 mW
   full-load standard cells         27.76 mW                  25.77 mW
   half load                        16.50 mW, 59.4%           15.01 mW, 58.3%
   idle                             4.72 mW, 17.0%            3.53 mW, 13.7%
   insertion, SS                    259.6 to 328.4 ps         256.9 to 331.6 ps
   skew, SS / TT / FF               68.8 / 58.4 / 52.3 ps     74.8 / 62.0 / 57.0 ps
   SLVT share                       1.79%                     1.83%
   gated share                      99.37%                    99.37%
   scan flush                       16 chains, 0 mismatches   16 chains, 0 mismatches
   ===============================  ========================  ========================

The sign-off run's ``record`` check found one figure outside 2% of
``runs/signoff.csv``, the power at SS (48.569 against 50.619 mW). Skew at SS grew by
6 ps to 74.8 ps, 5.2 ps under the limit: the split leaves' registers are clocked
earlier, and the latest pin moved from 328.4 to 331.6 ps with the second route.
