Detailed routing: six passes to five markers
============================================

The routing stage was split in two at commit e9028c8. ``groute.tcl`` routes globally
with the per-layer reductions of ``routing-layers.rst``, repairs on global-route
parasitics and saves ``groute.odb``. ``route.tcl`` then routes in detail in a session
that holds only the database, on eight threads, and stops after six passes. The global
stage gave the same figures as before (setup -2.69 ps, TNS -2.85 ps, hold +2.84 ps,
26,712 um2, no overflow).

Without Liberty and timing data in the session, the router's memory at 10% of its
first pass fell from 15.9 GB to 12.4 GB, and its peak over the run was 43.7 GB. A 16 GB
swap file was added on the machine as a guard and was not used.

.. table:: Markers after each pass (``build/flow/route_drc.rpt-N.rpt``)

   ====  ===================  =========  ============================================
   pass  kind                 markers    time
   ====  ===================  =========  ============================================
   0     every net            41,373     49 min
   1     every net            6,266      65 min
   2     every net            5,263      49 min
   3     near markers         241        34 min
   4     near markers         13         5 min
   5     guide tiles          5          19 s
   6     guide tiles          5          6 s
   ====  ===================  =========  ============================================

The whole stage took 3 h 23 min (26 h of processor time). The first pass left the same
spread as in the earlier run with these reductions (41,577 markers), and passes 1 to 4
cleared it::

   [INFO DRT-0199]   Number of violations = 5.
   Viol/Layer          M3
   Metal Spacing        4
   Short                1
   [INFO DRT-0267] cpu time = 26:04:51, elapsed time = 03:22:58, memory = 38591.11 (MB), peak = 43718.89 (MB)

All five remaining markers lie between a signal wire on M3 (nets ``net1635``,
``net597``, ``net1220`` and ``net1320``) and a VSS via-stack landing pad on M3. The
last two passes work only in guide tiles and did not move them. Rerouting those four
nets on the routed database, as a scripted stage, is the next step.

After pass 2, 2,020 of the 5,263 markers were shorts between signal wires and VDD or
VSS on M3, which points at the power grid. The floorplan database holds 46,958 via
stacks from the M2 rails to the M9 straps (23,479 on each net), one wherever an M9
strap crosses a rail of its own net, and each stack leaves a landing pad on M3 to M8.
Those pads are the router's main obstacle on M3, and very probably much of its memory
and time. A grid whose rails reach a few fine straps on a middle layer, with the M9
straps fed from those, would need several times fewer stacks for the same drop; it
changes the floorplan stage and has not been tried.

Not finished in this run: the five markers, and timing after routing. The flow's own
extraction after fill (``final.rpt``) reads setup -31.6 ps (TNS -642 ps) and hold
-36.4 ps; sign-off's figures are in the README.
