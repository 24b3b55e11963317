Release 1.1
===========

Release 1.1 rebuilds the layout for hand-off: the outline and every signal pin come from
committed files, ``scan_en`` is timed in the ``shift`` mode through a scripted buffer
tree, the layout carries spare cells for metal-only changes, the ECO route routes only
the changed nets, and M3 keep-outs beside the power grid's via stacks remove the cause of
the marker that recurred in every ECO route of release 1.0.1. The RTL stays frozen at
407dbeb.

Release 1.1 is **not signed off yet**. This record holds its first full build, of commit
8a7c14e, which signed off every check but ``record``, as the first build of a release
that moves the record's figures must. Release 1.0.1 (96e4b80, tag ``v1.0.1``) stays the
released build. What the release still needs is listed at the end.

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

.. table:: Main figures, release 1.0.1 and the first full build of 1.1

   ===========================  ==========================  ==========================  =====================================
   figure                       1.0.1 (96e4b80)             1.1 build (8a7c14e)         reason
   ===========================  ==========================  ==========================  =====================================
   setup, SS ``func``           +16.7 ps                    +21.6 ps                    new placement and route
   hold, FF                     +6.4 ps                     +6.0 ps                     new placement and route
   skew, SS / TT / FF           74.0 / 61.6 / 54.5 ps       65.3 / 54.5 / 49.1 ps       see Clock tree
   insertion, SS                253.8 to 327.8 ps           256.7 to 322.1 ps
   port registers, SS           35.1 ps of 44.5             36.4 ps of 44.5
   clock-pin slew, TT           45.0 ps                     50.6 ps
   idle / half-load power       13.6% / 58.2%               13.7% / 58.3%               spares and tree leak
   full load, cells             25.692 mW                   25.722 mW
   SLVT share                   1.86%                       1.87% (2,117 of 113,429)
   flip-flops behind gates      99.37%                      99.37%; 98.83% with the     spares counted as ungated
                                                            127 spare flip-flops
   standard cells (measure)     111,828                     113,429                     1,524 spare cells; tree
   utilization, floorplan       54.0%                       54.0%; 54.4% with spares    spares come at global placement
   utilization, routed          56.8%                       56.7%
   IR drop VDD / VSS            0.83% / 1.17%               0.80% / 1.47%               new placement
   worst slew                   288.3 ps                    296.1 ps
   ===========================  ==========================  ==========================  =====================================

The 1.1 figures come from the sign-off run and from ``make measure`` and ``make
power-shares`` in the ``make signoff`` run above; the utilization at floorplan with the
spares adds their 162.9 um2 (127 groups of 1.283 um2) to the floorplan's 24,077 um2 of
cells and macros in the 44,595 um2 core.

Outline and pins
----------------

``flow/pin_map.txt`` was generated by ``scripts/pin_map.py`` from an abstract that
``write_abstract_lef`` wrote from the floorplan database of a build of 0d809a7 (the
1.0.1 flow), whose pins are those of the 1.0.1 LEF, since no later stage moves a pin. The
floorplan database of the 1.1 flow, written as DEF, equals that of 0d809a7 line for line
except that its 635 pins are ``FIXED`` in place of ``PLACED``. ``check_floorplan.py``
passed on the 1.1 floorplan and placement, and its self-test caught a pin moved 144 nm
north. The 1.1 LEF's ``SIZE`` is 302.454 x 153.900 um.

Not run: the comparison of the 1.1 LEF and ``func`` Liberty with those of 1.0.1. The
views of the 0d809a7 build were not written: its second ECO round was stopped by the
machine's memory limit while two sign-off runs shared the machine.

Scan enable
-----------

Both sign-off modes time ``scan_en`` now: ``func`` holds it at 0, and ``shift`` times
it to every ``SE`` pin against the 10 ns clock with the 2,000 ps port budget. Sign-off's
``clocks`` check found 23,202 clock pins in both modes, so the clock gates pass the clock
in the ``shift`` sessions; the views read the kit's Liberty, and every ``shift`` model
has 607 ports with their arcs, ``scan_en`` among them (``make views-check``).

``make scan-enable-arrival`` on the final database (extracted, one corner a session):

.. table:: scan_en at the SE pins

   ======  ===================  ==================  ===============  ===============  ===================
   corner  latest edge          earliest edge       setup slack      hold slack       worst transition
   ======  ===================  ==================  ===============  ===============  ===================
   SS      505.5 ps after port  330.2 ps            7,157 ps         240.4 ps         277.3 ps
   FF      275.5 ps after port  182.2 ps            7,493 ps         117.5 ps         180.1 ps
   ======  ===================  ==================  ===============  ===============  ===================

The tree drives 23,954 ``SE`` pins through 1,179 buffers, six to ten deep counting the
port buffer. The tree's own four levels are at every pin; the rest are buffers that
repair and the clock tree's gate copies added below it. The worst transition is at a
clock gate copy's ``SE`` pin, which the tree stage connects to the net of the gate it
copies. On release 1.0.1 the last pin saw the edge 2.48 ns after the port.

Spare cells
-----------

127 groups of twelve cells (1,524 cells, 127 of them ``SDFHx1``) and one ``TIELOx1``
each were placed at global placement (``build/flow/spare_cells.txt``), denser where the
logic is. ``make measure``, ``make scan-flush`` and the floorplan check each named the
127 spare flip-flops they left out. Sign-off's ``size``, ``structure``, ``equiv``,
``lvs``, ``placement`` and ``gatesim`` passed with the spares in the netlist, and no
check needed a pending row for them.

ECO route
---------

The ECO stage reads the detailed route untouched with the SPEF of its own extraction
session, and the ECO route routed only the 203 nets whose pins changed or moved
(``eco.rst``, Routing only the changed nets, for the trials on the 1.0.1 layout). It
left no marker and no broken net in 18 minutes, where the whole-design route of the
1.0.1 clean build took 40 minutes and left one marker.

Clock tree
----------

Skew at SS is 65.3 ps, within the 70 ps aimed at, and insertion 322.1 ps at most. The
tree scripts are unchanged; the tree trials on the 1.0.1 placement (``clock-tree.rst``)
made skew worse at global route and were dropped. Most of the step from about 30 ps at
the tree stage to the extracted figure comes from extraction (``clock-tree.rst``). Hold
at FF is +6.0 ps, on a shift path into ``u_hist_tx.queue_kind[8]``.

Via stack markers
-----------------

The side keep-outs held: ``make stack-pins`` found no M3 track beside a pad inside the
spacing on the 1.1 route. The detailed route left one marker of a second shape, a via
landing on a track over a pad that ends 14 nm from the pad's top edge
(``via-stack-pins.rst``, Wire ends over a pad). The ECO stage moved the six cells beside
it, and the ECO route ended clean, so the second ECO round did not run. Commit abf63db
adds strips over the pads' ends (23,288) and extends the check to that shape; the check
fails on this build's route, which has that wire end. No layout has been built with the
strips yet.

Still open
----------

* The release itself: the release commit, ``make signoff`` from its clean checkout, a
  ``--release`` run on the same build, a rebuild from an empty ``build/``, and the tag
  ``v1.1``. The flow has changed since this build (the strips of abf63db), so the
  release build rebuilds every stage.
* The comparison of the 1.1 LEF and ``func`` Liberty with those of 1.0.1.
* No detailed route has run with the end strips; their cost in router passes is not
  known.
