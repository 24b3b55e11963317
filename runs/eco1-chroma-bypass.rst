Chroma bypass layout
====================

``make eco1`` makes chroma bypass (register 0x02 bit 2) a metal-only change of the release
1.1 final database: ``eco/chroma_bypass/edit.tcl`` turns spare cells into the new logic
and removes the wires of every changed net, the 1.1 ECO route (``flow/eco_route.tcl``)
routes those nets among the kept wires, and the 1.1 ``flow/final.tcl`` and
``flow/gds.py`` write the final files in ``build/eco1/flow``. The start was a copy of the
release build of 3b52f3e, on which ``make final`` rebuilt nothing. The runs below were
made on 23 December 2026 in the working clone, beside other jobs on the same machine.

The first build (commit cb0be0c) judged hold at the new pins on the 1.1 parasitics, which
have none for the new nets, and stacked 14 spare buffers as hold delays. The second
(commit 8aa6e9d) judges them on placement estimates and took 3. Commit 50add21 only adds
checks and report lines, and its edited database is byte for byte the second one, so its
route and final stages were kept. Every figure below is of the second build unless a
table says otherwise.

The edit
--------

The 1.1 history valid bit is one OA211 on D (``rst_n & (we ? data[1] : Q)``). The script
finds it from the RTL register's name, takes its write enable and reset nets, and traces
``data[1]`` back to its register (``pix_y[1]``, the beat register that synthesis merged
with the pixel output), whose neighbour ``pix_y[2]`` gives ``data[2]``. Bit 2's
register then gets ``D = rst_n & (we ? data[2] : Q)`` from two NOR2, an AOI21 and an
inverter of one spare group, and an inverter gives the true value ``cfg_w[320]``. The
three stage copies take the clock leaf of their bit-305 neighbours and the previous
stage's true value on D.

The select ``npass = cfg[304] & !cfg[305]`` is one AND2 (``_147925_``) shared by both lanes,
directly and through one buffer. The fan-in of the 12 chroma ``prediction0`` D pins holds
287 cells. Among them 24 pins read the select, all in its true sense (12 OA211 C pins
and 12 OA21 A2 pins), and no cell reads ``cfg_b[304]`` or ``cfg_b[305]`` in another form.
Each of the 24 reaches only chroma ``prediction0`` registers. They moved to
``npass & !cfg[320]``: a NAND2 of the select and the BLEND copy's QN, and one inverter
for each old net's twelve loads.

.. table:: Spare cells of the edit (``build/eco1/flow/eco1_spares.txt``)

   ========================  =======  =========================================  ===========
   spare                     cell     role                                       farthest
                                                                                 load (um)
   ========================  =======  =========================================  ===========
   spare_59_SDFHx1_0         SDFHx1   ``u_ingest.chroma_bypass``                 74.4
   spare_59_NOR2x1_1         NOR2x1   write of a 1 (``we & data[2]``)            1.4
   spare_59_AOI21x1_0        AOI21x1  load-enable mux, inverted                  1.5
   spare_59_INVx1_0          INVx1    ``rst_n`` inverted                         0.5
   spare_59_NOR2x1_0         NOR2x1   reset on D                                 3.8
   spare_59_INVx1_1          INVx1    ``cfg_w[320]``                             25.4
   spare_76_SDFHx1_0         SDFHx1   ``u_sched.cfg_i[320]``                     29.3
   spare_76_INVx1_1          INVx1    its true value                             21.4
   spare_77_SDFHx1_0         SDFHx1   ``u_sched.cfg_m[320]``                     19.5
   spare_77_INVx1_0          INVx1    its true value                             31.1
   spare_74_SDFHx1_0         SDFHx1   ``cfg_b[320]``                             79.3
   spare_105_NAND2x1_1       NAND2x1  chroma passthrough ``pass | cfg[320]``     1.5
   spare_105_INVx1_0         INVx1    chroma select, the 12 direct loads         10.2
   spare_105_INVx1_1         INVx1    chroma select, the 12 buffered loads       18.4
   spare_77_BUFx2_0          BUFx2    hold delay, ``cfg_m[320]`` D               2.4
   spare_91_BUFx2_0          BUFx2    hold delay, chain 12 after the new flop    15.1
   spare_61_BUFx2_0          BUFx2    hold delay, chain 6 after the new flop     8.9
   ========================  =======  =========================================  ===========

The farthest loads of the two long nets are scan inputs in the chains and the chroma
NAND2, about 64 um east of the BLEND copy. 1,380 spares are left: 253 NAND2x1, 252 NOR2x1,
248 INVx1, 127 AO22x1, 127 OAI21x1, 126 AOI21x1, 124 BUFx2 and 123 SDFHx1.

Clocks and scan
---------------

Each new flip-flop shares its RTL neighbour's leaf, so its clock arrives within 1.1 ps of
the neighbour's (placement estimates in the spare report). The write register is on the
free leaf ``clkleaf_free_6`` like the two bits beside it, which stay under the synthesis
minimum of four registers for a clock gate. The stage copies are behind the gates
``_182547_`` (``cfg_i``) and ``_182544_`` (``cfg_m``, ``cfg_blend``). ``make measure
FINAL_DIR=build/eco1/flow`` gave 99.37% gated (23,053 of 23,199 flip-flops) and a skew of
71.9, 59.3 and 53.1 ps at SS, TT and FF, the release 1.1 figures.

The five chains of 1,449 flip-flops were 0, 3, 6, 9 and 12. Each new flip-flop went
between two chain neighbours whose fast-corner clock arrivals bracket its own, at the
place with the least added wire, and took ``SE`` from the nearest last-level net of the
``scan_en`` tree (24 loads before, 25 after).

.. table:: Chain places (``build/eco1/flow/eco1.log``)

   ==========================  =====  ================  ====================
   flip-flop                   chain  added wire (um)   SE net
   ==========================  =====  ================  ====================
   ``u_ingest.chroma_bypass``  3      96.9              level0_360
   ``u_sched.cfg_i[320]``      12     85.5              level0_579
   ``u_sched.cfg_m[320]``      6      40.2              level0_593
   ``cfg_b[320]``              9      20.4              level0_530
   ==========================  =====  ================  ====================

``make check-floorplan-final FINAL_DIR=build/eco1/flow`` found every chain from its port to
its port and the chains balanced at 1,449 to 1,450. ``make scan-flush
FINAL_DIR=build/eco1/flow`` shifted through all 16 chains and 23,199 flip-flops with no
mismatch. ``make scan-enable-arrival FINAL_DIR=build/eco1/flow`` gave the latest ``SE`` edge
612.8 ps after the port at SS (release 1.1: 612.7 ps), and 424.9 to 462.5 ps at the four
new pins.

Hold delays
-----------

On the first build's routed wires, the pins behind one to three buffers had 70 to 87 ps
of hold slack, and placement estimates of the same database read 6 ps less to 15 ps more
than the routed wires at the new pins. The edit therefore judges hold on placement
estimates and keeps 15 ps. On the second build's routed wires, the least hold slack over
the new flip-flops' D and SI pins and the scan inputs behind the three buffers was 14.8 ps
(``u_motion.u_coarse.span0[225]`` SI), worst corner of the extracted parasitics.

Route
-----

.. table:: ECO route (``build/eco1/flow/eco1_route.log``)

   ===========================  ===============  ===============
   figure                       first build      second build
   ===========================  ===============  ===============
   nets changed by the edit     62               41
   hold delay buffers           14               3
   markers after passes 1 to 4  282, 66, 47, 0   184, 31, 19, 0
   detailed route               18 min 4 s       15 min 42 s
   route stage (with access)    27 min           24 min
   peak memory                  19.6 GB          19.6 GB
   kept wires the router moved  16               15
   ``nets_rerouted`` (frozen)   77               54
   ===========================  ===============  ===============

``nets_rerouted`` of the second build is from ``build/signoff-eco1-logic-real``. That of the
first build is from ``frozen`` in ``build/signoff-eco1-timing``, run before ``make eco1-src``
existed, with the same ``[frozen]`` settings and a design file of a hand-patched RTL copy.

Timing
------

.. table:: Worst slack in ns (release 1.1: ``signoff-full`` of the release build; ECO:
   ``build/signoff-eco1-timing-real``)

   ==========  ===========  ===========  ===========  ===========
   check       1.1 func     ECO func     1.1 shift    ECO shift
   ==========  ===========  ===========  ===========  ===========
   setup SS    0.021647     0.021647     5.445096     5.445090
   setup TT    0.157831     0.159001     5.592038     5.592033
   setup FF    0.214673     0.214917     5.674902     5.674897
   hold SS     0.026132     0.026132     0.026132     0.026132
   hold TT     0.013998     0.013998     0.013998     0.013998
   hold FF     0.005326     0.005327     0.005326     0.005327
   ==========  ===========  ===========  ===========  ===========

The worst paths are those of release 1.1. The new paths have hundreds of ps of setup slack,
since the configuration bits change once a tile.

Views
-----

``make eco1-views`` wrote the same 13 files as release 1.1's ``build/flow/views``.
``make compare-views FINAL_DIR=build/eco1/flow OLD_VIEWS=build/flow/views
SAME_INTERFACE=1`` passed: the LEF size (302.454 x 153.9 um), its 637 pins and 15
obstruction layers, the ports and the arc types are those of release 1.1. Six values of
the SS func model moved by more than 0.5 ps, the largest the setup of ``scan_in[3]``
(+3.84 ps), and no port's capacitance moved by more than 0.02 fF.

.. table:: Moves of the SS ``func`` model, the change against release 1.1

   ===========================  ===================  ======================
   arc                          port                 release 1.1 to change
   ===========================  ===================  ======================
   input setup, rise            ``scan_in[3]``       94.98 to 98.83 ps
   input setup, fall            ``scan_in[3]``       122.62 to 125.85 ps
   input hold, rise             ``scan_in[3]``       -47.92 to -51.61 ps
   input hold, fall             ``scan_in[3]``       -61.77 to -64.63 ps
   input hold, fall             ``s_pix_tuser[1]``   86.57 to 87.36 ps
   input hold, rise             ``s_pix_tuser[0]``   57.56 to 58.11 ps
   ===========================  ===================  ======================

Chain 3 takes one of the four new flip-flops, which moves the ``scan_in[3]`` arcs.
Every other value moved by less than 0.5 ps and the clock tree paths by 0.03 ps, and
no input gained or lost a hold delay cell.

Sign-off
--------

``signoff run signoff/mctf_eco1.toml --only equiv,frozen --out build/signoff-eco1-logic-real``
passed both: ``equiv`` 6 of 6 against ``build/eco1/synth/synth.v`` from ``make eco1-synth``,
and ``frozen`` 8 of 8, with 0 cells added, removed, moved or resized and 54 nets rerouted.
``--only timing,routing --out build/signoff-eco1-timing-real`` passed all nine checks
(parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, and routing
with 0 violations, 0 shorts and 0 of 113,074 signal nets open). ``clocks`` counted 23,206
clock pins, the 1.1 tree's and the four new flip-flops', and gave a skew of 69.8 ps
(release 1.1: 69.8 ps). ``make eco1-bench-netlist`` ran ``chroma_switch``,
``chroma_ignored`` and ``chroma_reset`` on ``build/eco1/flow/final.v``, each ending
``BENCH PASS``.

``make views-check FINAL_DIR=build/eco1/flow`` passed (the LEF abstract against the GDS, and
every timed port's arcs in the six timing models), and ``make xcheck FINAL_DIR=build/eco1/flow
SOURCE_ROOT=build/eco1/src DESIGN_FILE=build/eco1/design.json`` found no control output
unknown in the 7,204 cycles after reset, on the patched RTL and on the ECO netlist.
``make power-shares FINAL_DIR=build/eco1/flow``, with the release 1.1 bench and workload
(bit 2 stays 0 there), gave 25.722 mW of standard-cell power at full load, an idle share of
13.7% and a half-load share of 58.3% (release 1.1: 25.719 mW, 13.7%, 58.3%).

Whole sign-off on the integration build
---------------------------------------

The integration tree's build folder held the release 1.1 build of 3b52f3e, whose stages
``make`` kept at commit 6714153. ``make eco1`` there gave the second build's edited
database byte for byte (it was made once with the edit of 8aa6e9d and again with that
of 50add21), and its ECO route ended with no marker after four passes (184, 31, 19 and
0 markers) in 16 min 8 s, at a peak of 19.5 GB, with 15 of 113,005 kept wires changed.

``signoff run signoff/mctf_eco1.toml --record`` on that build ended ``SIGNOFF PASS
mctf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and
wrote the 15 rows of ``mctf_eco1`` in ``runs/signoff.csv`` (design review U6). The
judged run, ``make signoff-eco1``, then ended::

   figures: bench_out_px_per_kcycle=489 bench_idle_start_ns=32718 bench_idle_end_ns=50498 synth_cells=1.0849e+05 die_area_um2=46548 core_area_um2=44595 cell_area_um2=17554 wire_length_um=7.2391e+05 power_mw=48.518 period_ns=0.889 setup_slack_ns=0.021647 hold_slack_ns=0.005327 timed_endpoints=1.2035e+05 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mctf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of release 1.1 passed on the change, with ``frozen`` (0 changes to the base
layers, placement, ports, pins, outline, M8, V8 and M9) and the goals of 0 cells added,
removed, moved or resized and 54 of at most 150 nets rerouted. Against release 1.1's
sign-off of the same folder (``make signoff-mctf``, ``SIGNOFF PASS mctf: 29 passed``),
the figures that moved are:

.. table:: Sign-off figures that moved (release 1.1 and the change, same build folder)

   ======================  ==============  ==============
   figure                  release 1.1     change
   ======================  ==============  ==============
   registers               23,195          23,199
   synthesized cells       108,448         108,490
   timed endpoints         120,328         120,348
   wire length (um)        723,385         723,907
   vias                    1,157,194       1,157,580
   sign-off power (mW)     48.515          48.518
   VSS drop                1.470%          1.472%
   setup at TT (ps)        157.8           159.0
   setup at FF (ps)        214.7           214.9
   clock-pin slew, TT      50.785 ps       50.832 ps
   ======================  ==============  ==============

The own steps ran beside it on ``FINAL_DIR=build/eco1/flow`` with the patched sources.
``measure``, ``scan-flush``, ``xcheck``, ``views-check``, ``check-floorplan-final``,
``scan-enable-arrival``, ``compare-views`` and ``eco1-bench-netlist`` passed, with the
figures given above. ``power-shares`` failed::

   power shares: FAIL no test cases in build/eco1/src/tests/cases

The patched copy reached the test cases through the relative link
``../../../tests``, which leads outside the project when ``build/`` is itself a link to
another disk. Commit 161c807 makes the link absolute, and ``make power-shares`` with the
same variables then passed::

   measure: full_load_power_mw 25.722
   measure: half_load_power_mw 14.988
   measure: idle_power_mw 3.523
   measure: idle_power_share_pct 13.7 (limit 15) PASS
   measure: half_power_share_pct 58.3 (limit 60) PASS

Those are the figures of release 1.1 (25.719 mW, 13.7% and 58.3%), from the patched
bench's workload, half and idle runs, in which bit 2 stays 0.

``signoff run signoff/mctf_eco1.toml --release`` on the same build, as a trial of the
release bars, ended ``SIGNOFF PASS mctf_eco1: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` with the same figures line, in about 32 minutes.

What this build does not show: it is not a clean build, since the release 1.1 stages
were kept from the release build. The clean build and its ``--release`` run are left to
the release run.
