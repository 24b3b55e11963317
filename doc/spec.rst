Maasym-MCTF specification
=========================

Maasym-MCTF is the temporal noise reducer of the encoder's pre-processor. It takes
10-bit 4:2:2 video in tiles of 32 x 32 luma pixels, splits each tile into a three-level
Laplacian pyramid, finds one motion vector per tile against the previous filtered
frame, blends every band toward the motion-compensated history by a gate that depends
on the band's noise level, and rebuilds the tile for output. The filtered bands go
back to the frame DMA as the history of the next frame.

This document is the plan of the block: what it computes, how the work is pipelined,
how the memories are laid out, and how the block is floorplanned and clocked. The
ports, registers and link protocol are in the Interface specification, and what the
neighbours must do is in the Integration notes. The reference model (``model/``) is
the executable form of the Arithmetic section and is bit-exact with the RTL.

Tiles and bands
---------------

A tile is 32 x 32 luma samples and 32 rows of 32 interleaved chroma samples
(Cb0 Cr0 Cb1 Cr1 ...), so each chroma component is 16 wide and 32 high. Tiles arrive
in raster order over the frame. Every filter runs on one plane at a time: the luma
plane, or one chroma component. A chroma band is stored and sent interleaved, so that
sample ``2j + c`` of a chroma row is component ``c`` (0 for Cb, 1 for Cr) at column
``j``.

.. table:: Band sizes per tile (width x height, samples as stored)

   ======  ===========  ====================  ===========================
   level   luma         chroma, interleaved   chroma, each component
   ======  ===========  ====================  ===========================
   0       32 x 32      32 x 32               16 x 32
   1       16 x 16      16 x 16               8 x 16
   2       8 x 8        8 x 8                 4 x 8
   ======  ===========  ====================  ===========================

The Gaussian levels ``G0``, ``G1`` and ``G2`` are unsigned 10-bit. The bands are
signed 12-bit: ``L0 = G0 - EXPAND(G1)``, ``L1 = G1 - EXPAND(G2)`` and ``L2 = G2``.

Arithmetic
----------

Every rule below is bit-exact. ``>>`` is an arithmetic shift (floor), so
``(x + 2^(s-1)) >> s`` rounds half up for either sign. ``sat12`` clamps to
-2048..2047.

Kernel and edges
~~~~~~~~~~~~~~~~

The kernel is ``w = (1, 4, 6, 4, 1)``. Both filters are separable and use whole-sample
symmetric extension at the tile edges of a plane of ``N`` samples:
``refl(n) = -n`` for ``n < 0`` and ``2N - 2 - n`` for ``n >= N``. A tile's pyramid
depends on that tile alone.

REDUCE
   A plane ``X`` of ``W x H`` gives ``Y`` of ``W/2 x H/2``:
   ``S = sum over a, b in 0..4 of w[a] * w[b] * X[refl(2i + a - 2)][refl(2j + b - 2)]``
   and ``Y[i][j] = (S + 128) >> 8``. The sum is exact (18 bits), so a separable
   datapath must keep full precision between its passes.

EXPAND
   A plane ``M`` of ``w x h`` gives ``E`` of ``2w x 2h``:
   ``S = sum over p, q of w[r - 2p + 2] * w[c - 2q + 2] * M[refl(p)][refl(q)]``, over
   the ``p`` and ``q`` for which both kernel indexes lie in 0..4, and
   ``E[r][c] = (S + 32) >> 6``. For an even output ``r = 2m`` the rows ``m - 1``, ``m``
   and ``m + 1`` are weighted 1, 6, 1; for an odd ``r = 2m + 1`` the rows ``m`` and
   ``m + 1`` are weighted 4 and 4. Columns work alike. ``refl`` uses the size of
   ``M``. EXPAND is applied to unsigned levels in analysis and to signed bands in
   synthesis; the same rule serves both.

Motion search
~~~~~~~~~~~~~

Motion is searched on luma only, one vector per tile. ``S`` below is the parameter
``SAD_ELEMS`` (even, 8 to 24). The tile at column ``tx`` and row ``ty`` of the frame has
its level-``k`` luma origin at ``(32 tx, 32 ty) >> k``. ``H_k`` is the history luma band
of level ``k`` as the DMA returns it (frame edges replicated, see the Interface
specification).

Coarse search, level 2
   The current block is ``G2`` luma (8 x 8). Each candidate ``(dx, dy)`` with
   ``dx`` in ``-S/2 .. S/2 - 1`` and ``dy`` in ``-3 .. 3`` scores
   ``SAD = sum |G2[i][j] - H2[8 ty + i + dy][8 tx + j + dx]|`` over the 64 samples.

Refine, level 1
   Around ``c1 = 2 v2``, each ``(ex, ey)`` in ``-1 .. 1`` scores
   ``SAD = sum |L1[i][j] - H1[16 ty + i + c1y + ey][16 tx + j + c1x + ex]|`` over the
   16 x 16 current ``L1`` luma block, and ``v1 = c1 + e``.

Refine, level 0
   Around ``c0 = 2 v1`` the same over the 32 x 32 ``L0`` luma block gives ``v0``.

In each search the lowest SAD wins. A tie goes to the smaller ``|dx| + |dy|`` (for the
refines, ``|ex| + |ey|``), then to the smaller ``dy`` (``ey``), then to the smaller
``dx`` (``ex``). The final vector ``v0`` lies in ``dx`` from ``-2S - 3`` to
``2S - 1`` and ``dy`` from -15 to 15 level-0 luma pixels. The search runs whether or
not history is valid, so the link traffic does not depend on the configuration.

.. table:: Search windows (history samples fetched)

   ======  =================  ========================================================
   window  size               origin (column, row) in the band
   ======  =================  ========================================================
   W2      (S + 7) x 14       ``(8 tx - S/2, 8 ty - 3)``
   W1      18 x 18            ``(16 tx + c1x - 1, 16 ty + c1y - 1)``
   W0      34 x 34            ``(32 tx + c0x - 1, 32 ty + c0y - 1)``
   ======  =================  ========================================================

Interpolation
~~~~~~~~~~~~~

Each band is predicted from history at ``v0`` scaled to its grid and rounded half up
to a quarter sample. In quarter samples, luma level ``k`` uses
``qx = (4 v0x + h) >> k`` and ``qy = (4 v0y + h) >> k`` with ``h = 2^(k-1)`` (0 for
``k = 0``). Chroma uses ``qx = (4 v0x + h') >> (k + 1)`` with ``h' = 2^k`` and the luma
rule for ``qy``. The integer part is ``ix = qx >> 2`` and the fraction ``fx = qx & 3``
(likewise ``iy``, ``fy``). For a band of ``Wk x Hk`` samples per plane with tile origin
``(ox, oy)``:

``P[i][j] = ((4 - fx)(4 - fy) a + fx (4 - fy) b + (4 - fx) fy c + fx fy d + 8) >> 4``

where ``a = H[oy + iy + i][ox + ix + j]``, ``b`` is its right neighbour, ``c`` the one
below and ``d`` the one below and right. Chroma is interpolated per component. The
blend region of a band is the ``(Wk + 1) x (Hk + 1)`` rectangle of ``H`` at
``(ox + ix, oy + iy)``, except level-0 luma, whose fraction is always zero and whose
32 x 32 region lies inside W0 at offset ``(1 + ex0, 1 + ey0)``, the last refine's step.

Blend
~~~~~

For each sample of each band, with current value ``C``, prediction ``P``, the band's
inverse noise level ``n`` and the gate table ``gate``:

#. ``d = C - P`` (13 bits, signed).
#. ``idx = min(31, (|d| * n + 32) >> 6)``.
#. ``wgt = gate[idx]`` (unsigned, weight ``wgt / 256``).
#. ``out = sat12(P + ((wgt * d + 128) >> 8))``.

With bypass set, or history not valid, ``out = C``. A weight of 0 keeps history, and a
weight of 255 moves it to within one part in 256 of the input.

Release 1.2 adds chroma bypass (register 0x02 bit 2). With bypass clear, history valid
and chroma bypass set, ``out = C`` in every chroma band at every level, while luma
blends as above. The output chroma then equals the input chroma exactly, and the
chroma history written back is the tile's current chroma bands. With bypass set or
history not valid, chroma bypass changes nothing. Like every register, it is copied
with the tile's configuration at each stage, so it applies from the first tile whose
first beat is accepted after the packet.

Synthesis
~~~~~~~~~

From the new bands ``N0``, ``N1`` and ``N2`` of each plane (chroma per component):
``G1' = sat12(N1 + EXPAND(N2))``, ``G0' = N0 + EXPAND(G1')`` and the output sample is
``G0'`` clamped to 0..1023. With ``out = C`` in every band this gives the input tile
exactly, so bypass is bit-exact.

Tile pipeline
-------------

The block works on three tiles at once, one in each stage. A stage holds its tile
until all three stages are done (a stage without a tile is done), and then every tile
moves on together. The interval between moves sets the rate.

.. table:: Stages (cycles measured in the bench's workload run at S = 16)

   =======  ======  ==================================================  ==================
   stage    tile    work                                                cycles
   =======  ======  ==================================================  ==================
   INGEST   k + 2   accept 1,024 beats; analysis writes G0, G1 and G2   1,024 at one beat
                                                                        a cycle
   MOTION   k + 1   coarse search at level 2, refine at level 1, then   about 2,130 with a
                    at level 0                                          DMA latency of 128
   BLEND    k       fetch the blend regions at v0, interpolate, blend   about 2,180,
                    the six bands coarse to fine, synthesis streams     write-back
                    the tile out, and the new bands go back to the DMA  included
   =======  ======  ==================================================  ==================

BLEND sets the interval, about 2,180 cycles, 50 more than MOTION. The bench's workload
run (Integration notes, Frame DMA) gives 489 output pixels per 1,000 cycles at S = 8,
the size that is built, 475 at S = 16 and 459 at S = 24, against the required 400
(``make rate`` at commit 689749b, and the same at fceb5c1). The stage starts with W2 already fetched; W1 is requested
when the coarse search ends, and W0 when the level-1 refine ends. Each refine starts
once three rows of its window are stored. A tile whose beats have only partly arrived
holds INGEST, and so the pipeline, until its last beat; an INGEST stage that has seen
no beat of a new tile is empty, so the tiles in flight drain when the input stops.

History requests are sent in this order within an interval: the blend regions WB(k)
when tile k enters BLEND, W1(k + 1) after its coarse search, W2(k + 2) after W1(k + 1)
(or when tile k + 2's first beat arrives, if later), and W0(k + 1) after the level-1
refine. A request is sent only when the memory words that its answer fills are free,
so an answer never waits for space. The blend starts each level as soon as that
level's regions are stored. The new bands of tile k go back as six packets, and
requests may come between them. The level-2 and level-1 packets start once the blend
has written level 1 and W0(k + 1) has been requested (or MOTION holds no tile), so
that no packet holds that request back. The level-0 packets follow when the blend is
done, and BLEND ends when the last of them is taken.

Each tile carries its own copy of the configuration through the stages: the ingest
port writes a write copy, the INGEST stage takes it when the tile's first beat is
accepted, and the copies move on with the tile, so a packet applies from the first tile
after it and earlier tiles finish with the values they started with.

Memories
--------

Every macro has one port, one arbiter with fixed priority, and its own clock gate. The
arbiter registers the granted request, the macro is clocked only in the cycle after a
grant, and its read data is registered before any logic, so read data is back three
cycles after the grant.

Current data (unsigned 10-bit Gaussian levels) is packed 64 samples to 640 bits: a
group of 64 samples in raster order, sample ``n`` at bits ``10 n`` to ``10 n + 9`` of the
group, stored as five 128-bit words or ten 64-bit words, low bits first. A tile's slot
is exactly 80 words, so no word is shared by two tiles. History bands (signed 12-bit)
are packed 10 to a 128-bit word and 5 to a 64-bit word, sample ``t`` of a word at bits
``12 t`` to ``12 t + 11``, the top bits zero. A history region is written and read in
raster order from its first word, sample ``n`` of the region in word ``n / 10`` (or
``n / 5``).

.. table:: Memory map (word addresses; slot ``s`` is 0 to 2)

   ==========  ===========  ======================================================  =====
   instance    words        contents                                                size
   ==========  ===========  ======================================================  =====
   u_cur0_y    80 s         G0 luma, 16 groups (two rows each) of 5 words           240
   u_cur0_c    80 s         G0 chroma, interleaved, as luma                         240
   u_cur1      80 s         G1 luma (4 groups of 10 words), then G1 chroma          240
   u_lvl2      20 s         G2 luma (10 words), then G2 chroma                      60
   u_lvl2      60           W2, (S + 7) x 14                                        65 to 87
   u_lvl2      147, 164     L2 luma region 9 x 9, L2 chroma region 10 x 9           17, 18
   u_lvl2      182, 195     new L2 luma 8 x 8, new L2 chroma                        13, 13
   u_hist1     0            W1, 18 x 18                                             65
   u_hist1     65, 123      L1 luma region 17 x 17, L1 chroma region 18 x 17;       58, 62
                            new L1 luma and chroma in place
   u_hist0_y   116 b        W0 of buffer ``b``, 34 x 34; new L0 luma in place       2 x 116
   u_hist0_c   0, 113       L0 chroma region 34 x 33, new L0 chroma                 113, 103
   ==========  ===========  ======================================================  =====

W0 has two buffers because the level-0 refine of tile k + 1 and the blend of tile k
both read one. A new band written in place starts at its region's first word and is
packed at its own width, which is smaller than the region's, so its words never run
ahead of the region words that the blend has read. The blend reads each region row
once, in order, before it writes the words that cover it.

.. table:: Arbiter clients, highest priority first

   ==========  ===========================================================
   instance    clients
   ==========  ===========================================================
   u_cur0_y    analysis, blend, motion
   u_cur0_c    analysis, blend
   u_cur1      analysis, blend, motion
   u_lvl2      motion, analysis, hist_rx, blend, hist_tx
   u_hist1     hist_rx, motion, blend, hist_tx
   u_hist0_y   hist_rx, motion, blend, hist_tx
   u_hist0_c   hist_rx, blend, hist_tx
   ==========  ===========================================================

The coarse search comes first on ``u_lvl2`` because the reference chain must be
refilled every eight cycles, so an answer beat for ``u_lvl2`` can wait for it and for
the analysis. ``hist_rx`` comes first on the history macros so that an answer beat for
them waits only for packing. After each of its writes it leaves the macro
free for one cycle if another client is waiting, so that a long answer does not hold up
the refine or the blend.

Units
-----

.. table:: Modules

   ==================  ============================================================
   module              function
   ==================  ============================================================
   mctf                top level: ports, macros, arbiters, unit clock gates
   mctf_ingest         pixel port, packet decode, configuration write copy
   mctf_analysis       G0, G1 and G2 of each tile into the current-data macros
   mctf_motion         coarse search (``mctf_sad_array`` of ``SAD_ELEMS``
                       ``mctf_sad_elem``) and the refines (``mctf_refine``)
   mctf_lapgen         current Laplacian band, streamed from two Gaussian levels
   mctf_interp         quarter-pel prediction from a blend region
   mctf_blend          two blend lanes, new bands into the history macros
   mctf_synthesis      rebuilds the tile from the new bands for ``m_pix``
   mctf_hist_rx        DMA answers into the window and region memories
   mctf_hist_tx        requests, write-back and flush on ``m_hist``
   mctf_sched          stage control, tile identity, configuration copies
   mctf_arbiter        fixed-priority arbiter of one macro
   mctf_sram_256x128,  macro wrappers with their own clock gate
   mctf_sram_256x64
   mctf_clkgate        integrated clock gate (ICG) wrapper
   ==================  ============================================================

The coarse search holds the 8 x 8 current block in registers. Each block row, the
reference chain of ``S + 7`` samples loads in parallel from one of two row registers
and shifts once a cycle for eight cycles, while the other row register fills from
``u_lvl2``. Each element accumulates one candidate. A pass of one ``dy`` takes about 72
cycles, and the seven passes about 520 at any ``S``, so ``S`` trades search range, not
rate. Each refine has nine accumulators and takes one current pixel a cycle.

Clocking and test
-----------------

One tree runs from ``clk`` at the centre of the south edge. Clock gates
(``mctf_clkgate``, an ICG whose test enable is ``scan_en``) sit near the root: one for
each unit and one for each macro inside its wrapper. A macro's gate is enabled by its
arbiter's grant registered a cycle ahead. Synthesis adds register-enable gates below
them. The input port's register and packet decode run on the free clock, and the
analysis gate's enable comes from the registered ``s_pix_tvalid`` in the west region,
because a pixel accepted in cycle n must be in the first pipeline register in cycle
n + 1. Every gate's enable includes a registered copy of ``rst_n``, which keeps the
gate on while the registers behind it reset. ``rst_n`` itself is kept out of the unit
gates' enables, because those gates are clocked about 230 ps ahead of the registers at
SS (clean build of de214b9) and ``rst_n`` arrives after their setup time. The unit
gates take a copy of their own, which stays off the buffer tree that carries the other
copy to every control register.
The handshake registers of ``m_pix``, ``s_hist`` and ``m_hist`` must drop at the first
edge that samples ``rst_n`` low while their unit's gate may be off, so they run on the
free clock and load only in cycles in which that gate is enabled.

Every flip-flop is a scan flip-flop, on 16 chains of 1,450 or 1,451. The chains are
cut from the placement in strips and, once the clock tree is built, ordered within
each chain from late to early clock arrival, so that few shift hops need hold
buffers. An AND with ``scan_en`` ends each chain, so ``scan_out`` is 0 outside shift as
in the RTL. ``scan_en`` blocks every macro's ``ce_in`` during shift. Capture is timed as
functional mode.

Clock tree
~~~~~~~~~~

The tree is built by script on the placement, in SLVT cells. Buffers at the clock pin
drive the unit and macro gates, each placed halfway between the pin and its own tree,
and a free-running tree of ``BUFx24`` branches with a fan-out of six to eight. Enable
gates are copied to the leaves, one copy for each group of at most 48 flip-flops within
40 um, and a balancing pass adds delay buffers to early branches. The nets above the
leaves are routed at twice the width and spacing. On the routed design, a leaf whose
register pins have an edge slower than 55 ps at SS gets a second copy of its gate or
buffer, which takes half of its registers, so that every register clock pin keeps its
edge under the 60 ps limit at TT.

The insertion budget is 350 ps at SS. From the pin to a flip-flop the tree passes a
root buffer, a unit gate, up to three branch levels, balancing buffers where a branch
ends early, and a leaf gate or buffer. Its longest wire runs from the clock pin on the
south edge to the registers under the history pins on the north edge. In the signed
build (commit de214b9), after its second ECO round, the tree measured 253.8 to 327.8 ps
at SS with 74.0 ps of skew, a margin of 22 ps on insertion and 6 ps on skew; the split
leaves' registers are clocked a few ps earlier than the rest. In release 1.1 (commit 3b52f3e) it
measured 253.4 to 325.3 ps with 71.9 ps of skew, margins of 25 and 8 ps. SLVT takes about 15% off
every stage against LVT, which the insertion budget needs, at the cost of leakage at
idle.

Power grid
~~~~~~~~~~

The standard cells' rails on M1 and M2 join M9 straps through via stacks, and signals
keep M1 to M7. The M9 pitch is sized from the static-drop budget of 3% of 0.63 V
(18.9 mV). The worst drop sits at a strong clock buffer between two stacks and grows
in proportion to the stack spacing along the rail. The first layouts, at a 2.7 um
pitch, read 1.14 mV, so a pitch of 10.8 um gives about 4.6 mV, four times below the
budget, with a quarter of the stacks. The signed build read 5.21 mV (0.83%) on
VDD and 7.40 mV (1.17%) on VSS. The flow document gives the grid's layers and widths.

Floorplan
---------

The outline is a rectangle near 2:1, sized from the synthesized netlist at 54% starting
utilization (cells and macros over core). The floorplan check holds it at the die that the clean build of
commit de214b9 signed off, 302.454 x 153.900 um. Data flows west to east: ingest and
analysis in the west, motion in the centre, blend and synthesis in the east. The macros
stand on the north edge, mirrored about x so that their address, control and clock pins
face the logic, with ``u_cur0_y``, ``u_cur0_c``, ``u_cur1`` and ``u_lvl2`` west of the
centre and ``u_hist1``, ``u_hist0_y`` and ``u_hist0_c`` east of it. The centre of the
north edge is left free for the history link registers, ``hist_rx`` and ``hist_tx``,
under the history pins. The pins of the pixel input stream (``s_pix_*``, its ``tready``
included) are on the west edge, those of the pixel output stream (``m_pix_*``, its
``tready`` included) on the east, the history links on the north and scan on the south.
Signals use M1 to M7, and power M8 and M9. The figures of the floorplan are in the flow
document.

Size
----

The requirement is about 50,000 cells plus the seven SRAMs. The design misses it:
synthesis gives about 108,000 cells at SAD_ELEMS = 8 (table), 2.2 times the
requirement, so sign-off's ``size`` check fails, and the miss stands as an open item in
``signoff/pending``. The plan's estimate left out most of the row and line buffers that
the filters, the expand and the refine windows hold in flip-flops. The design has about
23,200 flip-flops, against about 11,000 in the plan (below).

SAD_ELEMS is 8, the accepted value nearest the requirement. Against the planned 16 it
saves 1 to 4% of the cells and halves the horizontal search range. The rate and the
rest of the function are the same at every size.

.. table:: Synthesized size (flow synthesis at SS, before placement)

   ==========  ========  =============  ============  ========
   SAD_ELEMS   commit    cells          flip-flops    um2
   ==========  ========  =============  ============  ========
   16          83075af   111,974        23,909        15,197
   16          532944b   110,761        23,940        15,079
   8           2941049   107,371        23,220        14,615
   8           407dbeb   109,594        23,226        14,777
   8           9ae9077   108,455        23,195        14,658
   8           689749b   109,268        23,199        14,755
   8           138272e   108,050        23,202        14,663
   ==========  ========  =============  ============  ========

Most of the flip-flops are row and line buffers: the blend unit holds about 9,100 (a
third of them in synthesis), the motion unit about 5,300 at SAD_ELEMS = 8, and the
analysis unit about 3,500.
