Spares decided by their connections
===================================

Release 1.2's chroma bypass turns four spare ``SDFHx1`` into registers and keeps their
``spare_`` names, since a renamed cell counts as removed and added. Until this change the
project's own scripts left out every cell with the prefix. A used spare on a chain then
stopped the scan flush (``its tied clock never shifts``), ended the floorplan check's
chain early, and was skipped by the clock and ``scan_en`` measurements and the gating
share (design review, Release 1.2 plan, U2).

The scripts now decide by the connections, with the rule in ``scripts/spares.py`` and
``scripts/spares.tcl`` (``scan_flush.py`` applies it to its own netlist reader). A spare
flip-flop has its clock pin on a net driven by a ``TIEHI`` or ``TIELO`` cell (in the
scan flush's netlist also on a constant). A spare gate has every input on such a net and every output open, which keeps
out the 16 buffers that hold a constant output port (``m_pix_tdata[10]`` and others),
each driven by a tie cell of its own. A tie cell is a spare while it holds only spares.
Each script lists the used spares, the cells named ``spare_*`` that are no longer spares.

The own-step targets also take ``FINAL_DIR``, ``SOURCE_ROOT`` and ``DESIGN_FILE``, and
``compare-views`` takes ``SAME_INTERFACE=1`` (flow notes, Targets). The defaults judge
``build/flow`` with the project's own bench, as before.

Runs on release 1.1
-------------------

Every target ran in a build folder holding a copy of the release 1.1 build (3b52f3e),
whose stages the flow took as up to date. The figures equal those of the release's
sign-off run.

.. table:: Release 1.1 by the name rule (release sign-off run) and by the connection rule

   ===============================  ==========================================  ==========================================
   target                           name rule                                   connection rule
   ===============================  ==========================================  ==========================================
   ``scan-flush``                   PASS, 16 chains, 23,195 flip-flops, 127     PASS, 16 chains, 23,195 flip-flops, 127
                                    spares left out                             spares left out, 0 used
   ``check-floorplan`` (gplace)     PASS, 23,195 scan flops, 127 spares,        the same
                                    chains of 1,449 and 1,450
   ``check-floorplan-final``        (no such target)                            PASS, 23,195 scan flops, 127 spares,
                                                                                chains of 1,449 and 1,450
   ``measure``, layout              1,524 spare cells, SLVT 1.86%, gated        the same
                                    99.37% and 98.83% with the spares
   ``measure``, skew SS, TT, FF     71.9, 59.3, 53.1 ps                         71.9, 59.3, 53.1 ps
   ``measure``, insertion SS        253.4 to 325.3 ps, 23,202 sinks             the same
   ``scan-enable-arrival``          23,956 SE pins, latest 612.7 ps (SS) and    the same, 0 used spares
                                    343.4 ps (FF) after the port
   ``power-shares``                 idle 13.7%, half load 58.3%                 the same (full load 25.719 mW)
   ``xcheck``                       RTL and netlist PASS                        the same
   ``views-check``                  PASS                                        PASS
   ``compare-views``                (against 1.0.1)                             against the release's own views: 0
                                                                                differences, PASS with ``SAME_INTERFACE=1``
   ===============================  ==========================================  ==========================================

Self-tests on a used spare
--------------------------

Each self-test uses one spare flip-flop in memory or in a copy, keeps its name, and
requires the script to count it. The earlier self-tests of each script still pass.

- ``make scan-flush-selftest`` puts ``spare_0_SDFHx1_0`` ahead of the first flip-flop
  of chain 0 (1,449) in a copy of the netlist, with SI, SE and CLK from that flip-flop's
  nets. The trace gives 23,196 flip-flops and chain 0 of 1,450, the flush passes
  (``scan flush self-test: PASS, 23196 flip-flops, the used spare spare_0_SDFHx1_0
  shifted on chain 0``). With its clock left on the tie net the trace reports ``spare
  flip-flop spare_0_SDFHx1_0 is on the chain, and its clock on a tie net never shifts``
  and the flush fails (``FAIL on 1 chains``).
- ``make check-floorplan-selftest`` stitches ``spare_18_SDFHx1_0`` at the head of chain 0:
  clocked, 0 failed and chain 0 of 1,450; with its clock tied, ``chain 0 ... 0
  flip-flops, stops at spare_18_SDFHx1_0, whose clock is on a tie net``; at the head of
  chain 1 (1,450), ``chains balanced: 1449 to 1451 flip-flops``.
- ``make measure-selftest``: on the gated leaf net ``analysis_clk`` the gating share counts
  23,051 of 23,196, on the root net 23,050 of 23,196 with 146 on the root, and on a data
  net ``untraced_flops 1 ... spare_18_SDFHx1_0 FAIL``. In the clock measurement the spare
  on a leaf is one of 23,203 sinks with no failure, and on the root net it is the
  earliest sink at 156.0 ps and fails the skew (217.2 ps).
- ``make scan-enable-arrival-selftest`` (new, on ``cts.odb`` at SS): with CLK and SE on
  a scan flop's nets, 23,946 of 23,946 SE pins lie below ``scan_en`` and the spare's pin
  rises 351.4 ps after the port; with its SE left tied, 23,945 of 23,946, which fails.
- ``make compare-views-selftest`` also requires the interface check to fail on the
  planted size, pin, obstruction and arc type, and on nothing else. ``make compare-views
  SAME_INTERFACE=1`` on a folder holding the planted LEF and timing model ended with
  ``FAIL: the interface differs: size 1, pins_changed 1, obs_layers_changed 1,
  arc_types_changed 1``, and without ``SAME_INTERFACE`` it listed the same five
  differences and passed.

A copy with one spare used
--------------------------

A copy of the 1.1 final database and netlist had ``spare_9_SDFHx1_0`` placed ahead of
the first flip-flop of chain 0 by hand, as the scan-flush self-test does, with its clock
on the leaf net ``_182196__copy2_net``. The copy keeps the 1.1 SPEF, so the three
changed nets have no parasitics for the new pins.

.. table:: The own steps with ``FINAL_DIR`` on the copy

   ==============================  =============================================================
   target                          result
   ==============================  =============================================================
   ``check-floorplan-final``       PASS, 23,196 scan flops, 126 spares, chain 0 of 1,450
   ``scan-flush``                  PASS, 16 chains, 23,196 flip-flops, 1 used spare
   ``measure``, layout             PASS, 23,196 flops, gated 99.37% (23,051), 98.84% with the
                                   spares, 1,522 spare cells, 2 in use (the flip-flop and its
                                   group's tie cell, which still holds its D pin)
   ``measure``, clock              FAIL at every corner, ``sinks_without_parasitics 9``, since the
                                   SPEF lacks the spare's pin on the leaf net
   clock, placement estimates      PASS at SS, 23,203 sinks, the spare at 293.3 ps, skew 49.5 ps
   ``scan-enable-arrival``         23,957 SE pins, the spare's 413.5 ps (SS) and 225.1 ps (FF)
                                   after the port, on the SPEF without its pin
   ``xcheck``                      RTL and netlist PASS
   ==============================  =============================================================

The power shares, the views and the ECO database itself were not run here. An ECO
database must come with its own extraction, or the clock measurement fails as above.
