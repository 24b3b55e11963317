Release 1.1
===========

Release 1.1 rebuilds the layout for hand-off: the outline and every signal pin come from
committed files, ``scan_en`` is timed in the ``shift`` mode through a scripted buffer
tree, the layout carries spare cells for metal-only changes, the ECO route routes only
the changed nets, and M3 keep-outs beside the power grid's via stack pads and strips
over their ends remove the cause of the marker that recurred in every ECO route of
release 1.0.1. The RTL stays frozen at 407dbeb.

Release 1.1 is **signed off** as commit 3b52f3e, tagged ``v1.1``. Its ``make signoff``
ran in a clean clone with an empty build folder, rebuilt every stage and ended ``SIGNOFF
PASS mctf: 29 passed`` with all six own steps passing; ``record`` passed 17 of 17
against ``runs/signoff.csv``. ``signoff run --release`` on the same build ended
``SIGNOFF PASS mctf: 29 passed`` with the same figures line. A second clean clone
rebuilt every stage from its own empty build folder and signed off with the same
figures (see The rebuild). The first full build of the release's flow, of commit 8a7c14e, came
before, and renewed the record (see The first full build). Release 1.0.1 (96e4b80, tag
``v1.0.1``) stays buildable from its tag.

The release build
-----------------

Commit 3b52f3e differs from the first full build's commit 8a7c14e in the M3 strips over
the via stack pads' ends (commit abf63db), which change the floorplan stage and so every
stage after it, in unique flow error codes, and in documents and records. The build ran
in a clean clone of 3b52f3e whose ``build/`` was linked to an empty folder under
``/var/cache``, as one command, ``make signoff``, from 21:06 to 23:51 UTC on 22 December
2026 (2 h 45 min, peak 19.0 GB), with eight threads.

.. table:: Stages of the release build

   ===========  ==========  ================================================================
   stage        ended UTC   figures
   ===========  ==========  ================================================================
   synth        21:08       108,448 cells
   floorplan    21:09       die and core of the settings, 635 pins from the pin map;
                            11,567 M3 keep-outs beside 11,644 stack pads and 23,288 strips at
                            their ends; 54.0%
   gplace       21:28       1,085 buffers removed from ``scan_en``, tree of 1,024, 128, 16 and
                            2 buffers for 23,630 loads; 127 spare groups
   place        21:28       setup +4.3 ps with ideal clocks; 24,313 um2
   cts          21:36       setup +1.8 ps, hold +10.0 ps
   groute       21:57       no overflow; setup +15.0 ps, hold +10.0 ps; 4,817,210 routing
                            resources, 2 fewer than the first build's
   route        22:33       five passes: 27,941, 2,341, 1,137, 8, 0 markers; 28 min, 18.4 GB
   eco          22:40       96,563 cells to RVT, 87,097 stay; 13 clock leaves split; no
                            marker to move cells from; setup +17.5 ps, hold +6.5 ps
   eco_route    23:04       193 changed nets among 112,836 kept: 1,521, 69, 43, 1, 1, 0
                            markers; 15 min, 18.6 GB
   eco_route2   23:04       no marker after the ECO route, its database taken
   final        23:05       flow extraction: setup +10.1 ps, hold +5.3 ps
   views        23:16       six sessions, one corner each
   ===========  ==========  ================================================================

``make signoff`` ran ``signoff run signoff/mctf.toml -j 8 --out build/signoff-full``
beside the own steps, and ended::

   SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: pass (SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults, build/signoff-steps/signoff.log)
   measure: pass (build/signoff-steps/measure.log)
   scan-flush: pass (build/signoff-steps/scan-flush.log)
   power-shares: pass (build/signoff-steps/power-shares.log)
   xcheck: pass (build/signoff-steps/xcheck.log)
   views-check: pass (build/signoff-steps/views-check.log)
   signoff: 0 of 6 steps failed

Its figures line::

   figures: bench_out_px_per_kcycle=489 bench_idle_start_ns=32718 bench_idle_end_ns=50498 synth_cells=1.0845e+05 die_area_um2=46548 core_area_um2=44595 cell_area_um2=17554 wire_length_um=7.2339e+05 power_mw=48.515 period_ns=0.889 setup_slack_ns=0.021647 hold_slack_ns=0.005326 timed_endpoints=1.2033e+05 exceptions=1 excepted_endpoints=0

Every figure is within ``record``'s 2% of the first build's, which the record holds, so
the strips moved no recorded figure beyond it: wire length 723,390 um against 723,037,
cell area 17,554 um2 against 17,553, timed endpoints 120,330 against 120,322, hold
slack 5.3 ps against 6.0. The release build's ECO stage split 13 clock leaves where the
first build's split 12, and the router left no marker to move cells from; the
endpoint count was not traced further.

Then, on the same build and in the same clone, ``signoff run signoff/mctf.toml -j 8
--release --out build/signoff-release`` ended::

   SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 36 minutes (23:54 to 00:30 UTC), with ``record`` passing 17 of 17 and the figures
line of the ``make signoff`` run, number for number. Its report marks the run as a
release run and lists no check as not run.

The rebuild
-----------

A second clean clone of 3b52f3e, with ``build/`` linked to another empty folder under
``/var/cache``, ran ``make signoff`` from 22:09 UTC on 22 December to 00:59 UTC on 23
December (2 h 50 min, peak 19.3 GB), an hour behind the release build and beside it on
the same machine. It ended::

   SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 0 of 6 steps failed

with ``record`` passing 17 of 17 and the release build's figures line, number for
number. Every stage's log and report hold the same lines but for run times, memory
figures and one temporary file name, so each router pass left the same markers. The synthesis netlist and the databases from floorplan to ``cts`` are the
same files byte for byte. From global route on, the two databases differ in the order
in which the access points of the library cells are stored, not in the design: the
final databases written as DEF are the same file byte for byte, as are the final
netlists and the SPEF files but for their date line, and the GDS files hold the same
records but for the dates in the library and structure headers. The own steps' logs
differ only in run times and paths.

Views against release 1.0.1
---------------------------

``scripts/compare_views.py`` compared the release build's LEF, SS ``func`` timing model
and netlist with those of a build of 0d809a7, the 1.0.1 flow (its scripts differ from
96e4b80's in comment lines only), built in this machine from an empty build folder. Its
final stage gave setup +12.7 ps and hold +3.9 ps, as the clean build of release 1.0.1
did (``release-1.0.1.rst``), and its second ECO round routed with no marker. The
release's views were not kept from the 1.0.1 runs, so this build stands in for them.
The command, whose self-test found a moved pin, a grown ``SIZE``, a dropped
obstruction, a changed arc type, a raised value and a delay cell made a buffer in
copies of the release build's views (``make compare-views-selftest``)::

   python3 scripts/compare_views.py --old-lef 1.0.1/mctf.lef --new-lef build/flow/views/mctf.lef \
     --old-lib 1.0.1/mctf_func_ss.lib --new-lib build/flow/views/mctf_func_ss.lib \
     --old-netlist 1.0.1/mctf.v --new-netlist build/flow/views/mctf.v --report build/flow/compare_views.txt

* LEF: ``SIZE`` 302.454 x 153.9 um in both; 637 pins in both, none added, removed or
  changed in direction, use, layer or rectangle; 15 obstruction layers in both, none
  different. No pin had to move.
* Liberty, SS ``func``: 637 ports in both, and each port has the same arcs of the same
  types (305 inputs with ``setup_rising`` and ``hold_rising``, 284 outputs with
  ``rising_edge``, the clock's ``min_clock_tree_path`` and ``max_clock_tree_path``).
  1,698 tables moved by more than 0.5 ps, as a new placement and tree move them. The
  clock tree path is 2.4 to 2.9 ps shorter at its maximum (rise 282.4 to 280.0 ps) and
  about 1.1 ps shorter at its minimum. Output delays moved by -46.1 to +34.7 ps, on
  average -2.8 ps (rise); the largest moves are ``m_hist_tdata`` bits that are about 40
  ps faster (bit 124, 471.6 to 425.5 ps). Input setup constraints moved by -54.9 to
  +143.3 ps, on average +5.7 to +6.9 ps, and hold constraints by the opposite amounts.
* The largest input moves are at 12 ``s_hist_tdata`` bits (181 to 248) and four
  ``s_pix_tdata`` bits, whose chains to the first register hold two hold delay cells
  where 1.0.1 had one (``s_hist_tdata[185]``: setup -64 to +80 ps, hold +114 to -27 ps,
  fall). ``scan_en`` lost its one delay cell: the ``scan_en`` tree now starts at the
  port buffer. The other 302 inputs have as many delay cells as before.
* Output transitions moved by less than 0.6 ps. Pin capacitance moved by at most 1.5 fF,
  except at ``m_pix_tready``, whose input pin carries 12.8 fF where 1.0.1's carried
  17.7 fF: the extracted net from the pin to its first cell has 11.6 fF where 1.0.1's
  had 16.5 fF (both SPEF files).

The full list is ``build/flow/compare_views.txt`` of the release build, not committed.

The first full build
--------------------

The build ran in one clone with ``build/`` linked to a folder under ``/var/cache``, from
an empty build folder, stage by stage, while the changes below were merged (15:04 to
19:30 UTC, 22 December 2026). Every input that each stage's fingerprint lists, from
synthesis to ``final``, hashes the same in a checkout of commit 8a7c14e, so the build is
that commit's. Commit abf63db changes the floorplan stage (see Via stack markers).

.. table:: Stages of the first full build

   ===========  ==========  ================================================================
   stage        ended UTC   figures
   ===========  ==========  ================================================================
   floorplan    16:11       die and core of the settings, 635 pins from the pin map;
                            11,567 M3 keep-outs beside 11,644 stack pads; 54.0%
   gplace       16:38       1,085 buffers that placement had left on ``scan_en`` removed,
                            tree of 1,024, 128, 16 and 2 buffers built; 127 spare groups
   place        16:39       setup met with ideal clocks; 24,313 um2 (1.0.1: 24,349)
   cts          16:47       setup +1.8 ps, hold +10.0 ps; 3,295 hold buffers (1.0.1: 3,332)
   groute       17:08       no overflow; setup +15.0 ps, hold +10.0 ps (1.0.1: +8.4, +9.8)
   route        18:01       28,798, 2,969, 1,931, 54, 15, 15, then 1 marker for five passes;
                            39 min, 18.2 GB; the marker is VSS against
                            ``scan_enable_level0_38_net`` at (37.188, 16.757) um
   eco          18:14       96,646 cells to RVT, 87,228 stay; 12 clock leaves split; the six
                            cells beside the marker moved 0.54 um; setup +17.7, hold +6.3 ps
   eco_route    18:42       203 changed nets among 112,824 kept: 1,467, 73, 33, 2, 2, 0
                            markers; 18 min, 18.6 GB
   eco_route2   18:42       no marker after the ECO route, its database taken
   final        18:43       flow extraction: setup +10.4 ps, hold +6.0 ps
   views        18:56       six sessions, with the kit's Liberty
   ===========  ==========  ================================================================

``make signoff`` then ran ``signoff run signoff/mctf.toml -j 8 --out build/signoff-full``
beside the own steps, and ended::

   SIGNOFF FAIL mctf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   measure: pass
   scan-flush: pass
   power-shares: pass
   xcheck: pass
   views-check: pass
   signoff: 1 of 6 steps failed

``record`` failed on the two figures that the release changes on purpose::

   fail exceptions: 1, recorded as 2 (within 0.02)
   fail timed_endpoints: 1.2032e+05, recorded as 96365 (within 1.93e+03)
   figures: bench_out_px_per_kcycle=489 bench_idle_start_ns=32718 bench_idle_end_ns=50498 synth_cells=1.0845e+05 die_area_um2=46548 core_area_um2=44595 cell_area_um2=17553 wire_length_um=7.2304e+05 power_mw=48.513 period_ns=0.889 setup_slack_ns=0.02156 hold_slack_ns=0.00602 timed_endpoints=1.2032e+05 exceptions=1 excepted_endpoints=0

A second run on the same build, ``signoff run signoff/mctf.toml -j 6 --record``, in a
clone of 8a7c14e, gave the same figures line, wrote ``runs/signoff.csv`` anew (see
Record) and ended::

   SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record, so this is not a sign-off
of the build.

Record
------

.. table:: Figures of the record that moved

   ==================  ===============  ==============  ==========================================
   figure              1.0.1            1.1 build       reason
   ==================  ===============  ==============  ==========================================
   exceptions          2                1               the ``shift`` mode no longer holds
                                                        ``scan_en`` by case analysis
   timed_endpoints     96,365           120,322         the 23,954 ``SE`` pins of flip-flops and
                                                        clock gates are timed in ``shift``
   cell_area_um2       17,592           17,553          new placement and tree; the spares add
                                                        163 um2
   wire_length_um      726,430          723,037         new placement and tree
   setup_slack_ns      0.01667          0.02156         new placement and tree
   hold_slack_ns       0.006359         0.00602         new placement and tree
   power_mw            48.491           48.513          new placement; spares, tree
   ==================  ===============  ==============  ==========================================

The other figures are unchanged. Only ``exceptions`` and ``timed_endpoints`` moved by
more than the 2% that ``record`` allows.

Figures against release 1.0.1
-----------------------------

.. table:: Main figures, release 1.0.1 and release 1.1

   =======================  =================  ==========================  ==========================  =====================================
   figure                   1.0.1 (96e4b80)    1.1 (3b52f3e)               first build (8a7c14e)       reason for the move from 1.0.1
   =======================  =================  ==========================  ==========================  =====================================
   setup, SS ``func``       +16.7 ps           +21.6 ps                    +21.6 ps                    new placement, tree and route
   hold, FF                 +6.4 ps            +5.3 ps                     +6.0 ps                     new placement and route; a shift path
   skew, SS                 74.0 ps            71.9 ps                     65.3 ps                     see Clock tree
   skew, TT / FF            61.6 / 54.5 ps     59.3 / 53.1 ps              54.5 / 49.1 ps              see Clock tree
   insertion, SS            253.8 to 327.8 ps  253.4 to 325.3 ps           256.7 to 322.1 ps           new tree and route
   port registers, SS       35.1 of 44.5 ps    33.4 of 44.5 ps             36.4 of 44.5 ps             new tree and route
   clock-pin slew, TT       45.0 ps            50.8 ps                     50.6 ps                     new tree and route
   idle power               13.6% (3.50 mW)    13.7% (3.52 mW)             13.7% (3.52 mW)             more cells at idle: spares, tree
   half-load power          58.2% (14.97 mW)   58.3% (14.99 mW)            58.3% (14.98 mW)            as idle
   full load, cells         25.692 mW          25.719 mW                   25.722 mW                   as idle
   sign-off power           48.491 mW          48.515 mW                   48.513 mW                   as idle
   SLVT share               1.86% (2,081)      1.86% (2,115)               1.87% (2,117)               more cells; new tree
   flip-flops behind gates  99.37%             99.37%; 98.83% with spares  99.37%; 98.83% with spares  127 spare flip-flops, ungated
   standard cells           111,828            113,431                     113,429                     1,524 spare cells; tree, repair
   utilization, floorplan   54.0%              54.0%; 54.4% with spares    54.0%; 54.4% with spares    spares come at global placement
   utilization, routed      56.8%              56.7%                       56.7%                       new repair and ECO
   IR drop VDD / VSS        0.83% / 1.17%      0.80% / 1.47%               0.80% / 1.47%               new placement
   worst slew               288.3 ps           290.6 ps                    296.1 ps                    new placement and route
   wire length              726,430 um         723,390 um                  723,037 um                  new placement and route
   timed endpoints          96,365             120,330                     120,322                     ``SE`` pins timed in ``shift``
   exceptions               2                  1                           1                           no case analysis on ``scan_en``
   =======================  =================  ==========================  ==========================  =====================================

The 1.1 figures come from the release build's sign-off run and from ``make measure``
and ``make power-shares`` in its ``make signoff``; the first build's from its own. The
utilization at floorplan with the spares adds their 162.9 um2 (127 groups of 1.283 um2)
to the floorplan's 24,077 um2 of cells and macros in the 44,595 um2 core. The power
reasons are read from the cell counts; the power of the spares and the ``scan_en`` tree
was not measured apart from the rest.

Outline and pins
----------------

``flow/pin_map.txt`` was generated by ``scripts/pin_map.py`` from an abstract that
``write_abstract_lef`` wrote from the floorplan database of a build of 0d809a7 (the
1.0.1 flow), whose pins are those of the 1.0.1 LEF, since no later stage moves a pin. The
floorplan database of the 1.1 flow, written as DEF, equals that of 0d809a7 line for line
except that its 635 pins are ``FIXED`` in place of ``PLACED``. ``check_floorplan.py``
passed on the 1.1 floorplan and placement, and its self-test caught a pin moved 144 nm
north. The 1.1 LEF's ``SIZE`` is 302.454 x 153.900 um.

On the release build, ``make check-floorplan`` passed on the floorplan and the global
placement, pin map, die and core included. The release build's LEF has the ``SIZE``,
pins and obstructions of the 1.0.1 flow's (see Views against release 1.0.1). When the
first build was recorded, the 0d809a7 build had no views: its second ECO round had been
stopped by the machine's memory limit while two sign-off runs shared the machine. That
round and its views were run again beside the release build.

Scan enable
-----------

Both sign-off modes time ``scan_en`` now: ``func`` holds it at 0, and ``shift`` times
it to every ``SE`` pin against the 10 ns clock with the 2,000 ps port budget. Sign-off's
``clocks`` check found 23,202 clock pins in both modes, so the clock gates pass the clock
in the ``shift`` sessions; the views read the kit's Liberty, and every ``shift`` model
has 607 ports with their arcs, ``scan_en`` among them (``make views-check``).

``make scan-enable-arrival`` on the release build's final database (extracted, one
corner a session). Since commit a3ed120 the script reads every ``SE`` pin's latest and
earliest arrival, beside the paths of least setup and hold slack; it ran from that
commit's checkout on the release build's folder, and on the first build's:

.. table:: scan_en at the SE pins, after the port's edge

   =========  ======  =====================  ======================  ===========  ==========  ==========
   build      corner  latest pin             earliest pin            setup slack  hold slack  worst
                                                                                              transition
   =========  ======  =====================  ======================  ===========  ==========  ==========
   release    SS      612.7 ps, a clock      328.5 ps, a motion      7,150 ps     238.9 ps    255.9 ps
                      gate copy              flip-flop
   release    FF      343.4 ps               177.0 ps                7,491 ps     117.5 ps    150.6 ps
   8a7c14e    SS      612.8 ps               329.1 ps                7,157 ps     240.4 ps    277.3 ps
   8a7c14e    FF      343.0 ps               177.4 ps                7,493 ps     117.5 ps    180.1 ps
   =========  ======  =====================  ======================  ===========  ==========  ==========

The latest pin is ``_182404__copy2/SE`` in every run, the ``SE`` pin of a clock gate
copy; the earliest is a flip-flop's. The path of least setup slack ends at
``u_gate_hist_rx.u_icg/SE``, which sees the edge 509.5 ps after the port at SS in the
release build. The first build's record gave that path's arrival, 505.5 ps, as the last
pin's, and 275.5 and 182.2 ps at FF; the table corrects it.

The tree drives 23,956 ``SE`` pins (23,954 in the first build) through 1,179 buffers, six to ten deep counting the port buffer. The tree's
own four levels are at every pin; the rest are buffers that repair and the clock tree's
gate copies added below it. The latest pin and the worst transition are at clock gate
copies' ``SE`` pins, which the tree stage connects to the net of the gate it copies. In
release 1.0.1, which timed ``scan_en`` in no mode, the path of least slack through the
repair step's chain of 38 buffers reached its pin 2.48 ns after the port
(``release-1.0.1.rst``).

Spare cells
-----------

127 groups of twelve cells (1,524 cells, 127 of them ``SDFHx1``) and one ``TIELOx1``
each were placed at global placement (``build/flow/spare_cells.txt``), denser where the
logic is. ``make measure``, ``make scan-flush`` and the floorplan check each named the
127 spare flip-flops they left out, in both builds. Sign-off's ``size``, ``structure``,
``equiv``, ``lvs``, ``placement`` and ``gatesim`` passed with the spares in the
netlist, and no check needed a pending row for them. The release build placed the same
groups at the same places as the first (``spare_cells.txt`` equal byte for byte).

ECO route
---------

The ECO stage reads the detailed route untouched with the SPEF of its own extraction
session, and the ECO route routes only the nets whose pins changed or moved
(``eco.rst``, Routing only the changed nets, for the trials on the 1.0.1 layout). In
the release build it routed 193 nets among 112,836 kept wires and left no marker and no
open in 15 minutes; in the first build, 203 nets in 18 minutes. The whole-design route
of the 1.0.1 clean build took 40 minutes and left one marker.

Clock tree
----------

Skew at SS is 71.9 ps in the release build, against 80 ps in the specification, and it
misses the 70 ps aimed at for this release; the first build of the same tree scripts
reached 65.3 ps, the best figure of the release's flow. Insertion is 325.3 ps at most,
within 350 ps. The earliest sink is the same in both builds,
``u_analysis.u_reduce_g1c.current_sum[10][0]``, at 253.4 ps (256.7 ps in the first
build). The latest is ``u_hist_rx.buffer[407]``, behind the history receiver's gate
``u_gate_hist_rx``, at 325.3 ps, where the first build's was ``hist1_ce`` at 322.1 ps;
release 1.0.1's late branch was ``u_gate_hist_rx`` too, at up to 327.8 ps. Between the
two 1.1 builds only the routing changed: the end strips take two M3 resources in the
global route, the clock nets were routed again around them, and the ECO stage split 13
slow leaves instead of 12. So the figure is limited by the history receiver's gated
branch against the early analysis leaves, and extraction moves both by a few
picoseconds with the route (``clock-tree.rst`` records how extraction moves leaves by
their place on the die). The tree scripts are unchanged;
the tree trials on the 1.0.1 placement made skew worse at global route and were dropped.
Hold at FF is +5.3 ps in the release build, on a shift path into
``u_hist_rx.buffer[348]``; 1.0.1 had +6.4 ps. ``make build/paths/func_FF.txt`` (``make
paths`` for one session) on the release build's sign-off run lists the five worst hold
endpoints at FF. Their capturing registers are clocked 38.2 to 49.4 ps after the
launching ones, where release 1.0.1's five were clocked 39 to 61 ps after
(``release-1.0.1.rst``). The new tree narrowed the spread of these late captures but
did not remove it. The worst path launches at 175.2 ps and captures at 217.2 ps, 42.0
ps late, through 30.8 ps of cells, and a common-path credit of 30.9 ps; the four others
run from ``u_analysis``, ``u_blend`` and ``u_blend.u_lap_luma`` into registers of other
units, three of them at scan inputs, with 7.0 to 8.5 ps of slack.

Via stack markers
-----------------

In the first build, the side keep-outs held: ``make stack-pins`` found no M3 track
beside a pad inside the spacing. Its detailed route left one marker of a second shape, a
via landing on a track over a pad that ends 14 nm from the pad's top edge
(``via-stack-pins.rst``, Wire ends over a pad); the ECO stage moved the six cells beside
it, and the ECO route ended clean. Commit abf63db adds strips over the pads' ends.

In the release build, with 23,288 end strips, the detailed route ended with no marker
after five passes (27,941, 2,341, 1,137, 8, 0) in 28 minutes, where the first build's
took eleven counts and 39 minutes and kept its last marker for five passes; the ECO
stage had no marker to move cells from. ``make stack-pins`` passed on the release
build's ``route`` and ``final`` databases::

   stack_pins: 0 M3 tracks pass a pad inside the spacing without touching it
   stack_pins: 0 pad ends where a landing on a crossing track would break the spacing, not covered
   stack_pins: 0 pins with a landing over a pad's end inside the spacing, 0 with no other landing; 0 of 411516 pins with preferred access points have one there
   stack_pins: PASS, every M3 track beside a pad and every pad end is clear or blocked, every pin has a free access point, and no routed shape is near a pad

The strips cost two M3 resources of 4,817,212 in the global route, and the route and
wire length moved by less than 0.1% (723,390 um against 723,037).

Still open
----------

Nothing is in ``signoff/pending``. Weaknesses of the release, none of them a miss of
the specification:

* Skew at SS is 71.9 ps against 80 ps, and misses the 70 ps that this release aimed at
  (see Clock tree). The first build of the same flow reached 65.3 ps.
* Hold at FF has 5.3 ps of margin, on a shift path.
* The ``scan_en`` pins are six to ten buffers from the port, and the latest pin (612.7
  ps after the port at SS) and the worst transition (255.9 ps) are at clock gate copies'
  ``SE`` pins, which hang on the net of the gate they copy.
* The views of release 1.0.1 were not kept; the comparison used a build of the 1.0.1
  flow whose final stage gave the release's figures.
* The two mutant survivors and the bench's bound on the whole coarse search stay as in
  release 1.0.1 (README, Weaknesses).
