Pixel ready pins on their streams' edges
========================================

The specification puts the pixel input on the west edge and the pixel output on the
east, and a stream's ``tready`` runs to the same partner as its ``tvalid``. The first
pin script grouped the pixel pins by direction, so the abstract of release 1.0.1 had
``m_pix_tready`` on the west edge and ``s_pix_tready`` on the east. The pin map made
from that abstract kept them there, and the floorplan check and the abstract check
each named these two pins as exceptions, so both passed. Releases 1.0.1 and 1.1 were
handed off that way. The upstream partner, west of the block, must then take
``s_pix_tready`` from the east edge. M1 to M7 are obstructed over the outline, so that
wire crosses the block's 302 um between the M8 and M9 straps or runs about 429 um
around the south side, outside the block's sign-off and inside the partners' 355 ps.

Commit 46416fc gives ``scripts/pin_map.py`` the rule that every stream's ``tready`` is
on the edge of the stream's other pins. Where two ready pins are on the wrong edges it
exchanges their slots, so no other pin moves. ``flow/pin_map.txt`` was generated again
from the map of bd72586, and only the two ``tready`` lines changed. A second run on the
new map changes nothing. ``scripts/check_floorplan.py`` now requires every ``s_pix_*``
pin on the west edge and every ``m_pix_*`` pin on the east, and its self-test exchanges
the two pins in memory. Commit 689749b does the same in ``scripts/check_abstract.py``
(``make views-check``), whose self-test exchanges the two rectangles in a copy of the
LEF and must see ``pins on their sides`` fail.

.. table:: Pixel ready pins (M4, rectangle in um)

   ==================  =====================================  =====================================
   port                before (releases 1.0.1 and 1.1)        after (46416fc)
   ==================  =====================================  =====================================
   ``s_pix_tready``    east, 302.370 63.216 302.454 63.240    west, 0.000 65.616 0.084 65.640
   ``m_pix_tready``    west, 0.000 65.616 0.084 65.640        east, 302.370 63.216 302.454 63.240
   ==================  =====================================  =====================================

Each pin takes the other's slot, beside its own stream's ``tvalid``. Two pins of the
LEF abstract move, so the interface changes and the change cannot be metal-only.

The tree of 46416fc was placed with ``make gplace QUICK_PLACE=1 STAGE=gplace`` and
checked with ``make ci-flow SIGNOFF="signoff run signoff/mctf.toml -j 4"``.
``make check-floorplan`` passed at the floorplan and placed stages, with ``pins on
their sides`` passing. The self-test passed and caught the exchange::

   check_floorplan: selftest, s_pix_tready and m_pix_tready exchanged: pins on their sides (m_pix_tready west, s_pix_tready east); 2 failed
   check_floorplan: selftest PASS, all seven faults caught and the used spare counted on its chain

The check of bd72586 fails the new placed database::

   check_floorplan: FAIL pins on their sides (m_pix_tready east, s_pix_tready west)

.. table::

   ==========================================  ======================  ======================
   check                                       before (bd72586)        after (46416fc)
   ==========================================  ======================  ======================
   own check on the old placement              PASS (release 1.1)      --
   own check on the new placement              FAIL, pins on their     PASS
                                               sides
   self-test, the two pins exchanged           not a case              caught, 2 failed
   ``make stack-pins`` and its self-test       --                      PASS
   ``signoff run --early``                     --                      placement, exceptions,
                                                                       constrained, sdc pass
   ==========================================  ======================  ======================

``signoff run --early`` failed ``lock``, because that branch started at bd72586, whose
limits file still had 100,000 cells against the locked 50,000. The branch was merged
after the limits change (commit c65db49), and ``lock`` passed on 689749b
(``flush-second-reset.rst``).

Not run: ``make views-check`` and ``check_abstract.py``'s new self-test need the views
of a full layout, so they wait for the layout of release 1.2 (``layout-1.2.rst``). The
wire lengths above are taken from the outline and the pin places, not from a routed top.
