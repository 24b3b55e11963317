Maasym-MCTF integration notes
=============================

These notes say what the chip around the block must do. The ports and packets are in
the Interface specification. The block is a flat ASAP7 macro with one clock, and the
encoder carries four of them, one per UHD channel. Each instance is placed next to its
channel's pixel stream partners, with its north edge facing the frame DMA.

Outline and pins
----------------

The die is 302.83 x 154.44 um (46,769 um2). Signal pins are on M4 on the west and east
edges and on M5 on the north and south edges. M1 to M7 are obstructed over the whole
outline in the LEF abstract, and M8 and M9 only where the block's grid is.

.. table:: Pins by edge

   =====  ==========================================  =====  ====================================
   edge   ports                                       layer  place
   =====  ==========================================  =====  ====================================
   west   ``s_pix_*`` inputs, ``m_pix_tready``        M4     below the macros
   east   ``m_pix_*`` outputs, ``s_pix_tready``       M4     below the macros
   north  ``s_hist_*``, ``m_hist_*``                  M5     between the two macro groups
   south  ``clk``, ``rst_n``                          M5     within 1 um of the centre
   south  ``scan_in*``, ``scan_en``                   M5     5 to 40 um west of the centre
   south  ``scan_out*``                               M5     5 to 40 um east of the centre
   =====  ==========================================  =====  ====================================

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, so the
block's insertion delay is inside it. A neighbour must launch its data into an input
of the block, and capture the block's output, within the share of the 889 ps cycle
that the table gives to the outside. The hold budget is 0 ps at every port, so a
neighbour must not change an input before the clock edge, as seen at the block's
registers, has passed.

.. table:: Port budgets, functional mode

   ======================================  =================  ===============
   ports                                   neighbour          outside share
   ======================================  =================  ===============
   ``s_pix_*``, ``m_pix_*``                stream partners    355 ps
   ``s_hist_*``, ``m_hist_*``              frame DMA          445 ps
   ``rst_n``, ``scan_en``, ``scan_in*``,   chip control       355 ps
   ``scan_out*``
   ======================================  =================  ===============

Inputs are driven by a ``BUFx4`` in the block's own timing and outputs carry 5 fF. The
Liberty views leave the driver out, so your own drivers apply.

Clock and reset
---------------

``clk`` runs at up to 1.125 GHz and enters near the centre of the south edge. The
specification allows at most 350 ps of insertion delay and 80 ps of skew over all
sinks, so that the block's port registers line up with those of the stream partners.
Balance your tree to the mean arrival in the table. The Liberty views hold the same
latency inside their arcs.

.. table:: Clock over all sinks, with extracted parasitics

   ======  ===================  ==========  ==========
   corner  insertion delay      mean        skew
   ======  ===================  ==========  ==========
   SS      253.8 to 327.8 ps    287.1 ps    74.0 ps
   TT      203.4 to 265.0 ps    228.5 ps    61.6 ps
   FF      179.1 to 233.6 ps    199.5 ps    54.5 ps
   ======  ===================  ==========  ==========

The figures are from ``make measure`` in the ``make signoff`` run that signed the block
off (a clean build of commit de214b9, ``runs/clean-build.rst``). The macros' clock pins are among the
sinks, and their timing view is typical only, so paths through them are estimates.

``rst_n`` is synchronous to ``clk`` and comes from the chip's reset controller with an
input budget like any other port. It resets the whole block (there is one clock domain).
After a reset the block resynchronises each link by itself, as below, so its neighbours
need no reset of their own at the same time. With the clock running and no input, the
block idles with only the input port's packet decode clocked, and every unit's clock
gate closed.

Upstream (pixel input)
----------------------

The upstream sends whole tiles of 1,024 beats in raster order over the frame, marks the
first beat of every frame with ``tuser[1]``, and sends configuration packets only
between tiles. It must not depend on ``s_pix_tready`` staying high: the block holds the
input for most of each tile interval at full load. After a block reset the block drops
pixel beats until the next frame start, so the upstream can simply go on.

Frames must be at least 8 x 2 tiles. Below that, the first tile of a frame can request
history from tiles of the previous frame that are still in the pipeline.

Downstream (pixel output)
-------------------------

The downstream takes whole tiles. A block reset can cut a tile short, and the next tile
out then starts a frame with ``tuser[1]`` set; the downstream must resynchronise on that
flag. ``m_pix_tready`` may be low for any time.

Frame DMA
---------

The DMA must:

* keep two history frames of six bands each (luma and chroma at three levels, chroma
  per component) in signed 12-bit samples. A request tagged with frame parity ``p``
  reads frame ``1 - p``, and a write-back tagged ``p`` writes frame ``p``;
* make every write-back visible to the requests that it accepts later;
* answer requests in order, starting each answer within 128 cycles of accepting the
  request (the rate figure assumes 128);
* replicate frame-edge samples for coordinates outside the frame, for chroma per
  component, so that a Cb sample is never replicated into a Cr position;
* take write-back beats whatever the state of its answers, because the block only
  sends a request when its answer has room, and a DMA that held write-back until its
  answers were taken could deadlock the links;
* on a flush beat, abandon any open write-back packet and any answer it has not
  finished, and answer with one flush-marker beat after every answer beat it has
  already sent.

Before a new frame sequence the DMA's frames hold whatever was there. Set history
valid only from the second frame after a reset or a scene change.

Power
-----

The grid ends in M9 straps, each a pin of ``VDD`` or ``VSS``: 0.8 um wide, one VDD and
one VSS strap every 10.8 um, 5.4 um apart. Narrow M8 straps (0.096 um, 21.6 um apart)
join the M9 straps between the rails. Feed every M9 strap from the chip's grid.

.. table:: Power and drop at SS (0.63 V), from the workload's activity

   ===========================================  ==================  ========
   figure                                       value               limit
   ===========================================  ==================  ========
   standard cells, full load                    25.69 mW            --
   standard cells at idle, share of full load   3.50 mW, 13.6%      15%
   standard cells at half load, share           14.97 mW, 58.2%     60%
   macros, full load                            5.00 mW             --
   static drop, VDD                             5.21 mV, 0.83%      3%
   static drop, VSS                             7.40 mV, 1.17%      3%
   ===========================================  ==================  ========

The power figures are from ``make power-shares`` and the drop from sign-off's ``ir``
check, in the same run. The
SRAM macros have a typical view only, so their power is an estimate. Sign-off counts
3 mW for each 256 x 128 macro and 2 mW for each 256 x 64 macro at one access per
cycle. The drop is the block's own, with every M9 strap held at the supply, so the
chip's grid adds its drop on top.

Test
----

Every flip-flop is a scan flip-flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Eleven chains hold 1,450 flip-flops and five hold 1,449 (23,195 in
all). Shift runs at 100 MHz with ``scan_en`` high, and capture is timed as functional
mode. The chains invert at every stage, because the scan flip-flop has only an
inverted output, so a pattern comes out inverted when its chain length is odd.
``scan_out`` is 0 while ``scan_en`` is low. Hold ``scan_en`` low in functional mode.
The macros ignore their enables while ``scan_en`` is high.
