Maasym-MCTF design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and got
only the requirements and the plan. Each finding below was shown with a concrete case,
the plan was changed, and the last column names the test or run that must show the
fix. No requirement was eased. A second round of cases, found by reading the plan and
the requirements, follows the first.

First round
-----------

.. table::

   ===  ========  ====================================================  ====================================================  ==========================================
   #    severity  failing case                                          fix                                                   covered by
   ===  ========  ====================================================  ====================================================  ==========================================
   R1   serious   A reference chain fed one sample a cycle needs        The chain is loaded in parallel from two row          Bench figure out_px_per_kcycle of at least
                  8 (S + 7) cycles a pass, 1,288 for seven passes at    registers each block row, about 72 cycles a pass at   400 (workload run) at S = 8, and at 16 and
                  S = 16, so MOTION takes 2,896 cycles (0.354 px a      any S, and the coarse search comes first on           24 from ``rate_check.sh``. No pass-length
                  cycle), and the rate falls as S grows.                ``u_lvl2``.                                           assertion is in the bench.
   R2   serious   Requests carry no frame: a window of tile t + 1 with  Frame parity and tile index in every request and      Bench DMA model with two frames; workload,
                  ``v0x = -8`` reads columns that tile t has just       write-back; the DMA keeps two frames.                 edges and config runs compared with the
                  written back.                                                                                               model over frame boundaries
   R3   serious   A 21-sample beat is 2.1 writes into a 128-bit macro   Budgets counted in words written; each refine         Throughput figure with a DMA latency of
                  and 4.2 into a 64-bit one; with W2(k + 2) answered    starts after three window rows; W1(k + 1) goes        128 (workload run)
                  before W1(k + 1), MOTION takes 2,644 cycles.          before W2(k + 2); ``s_hist_tready`` drops within
                                                                        packets.
   R4   serious   The six new bands have no storage; streamed during    New bands written in place over consumed region       Every write-back packet compared with the
                  the blend, the level-0 write-back holds ``m_hist``    words or into free words; write-back from memory in   model (all runs); throughput figure
                  for about 1,024 cycles and delays W0(k + 1).          whole packets, requests between them, W0(k + 1)
                                                                        first.
   R5   serious   1,024 samples of 12 bits are 85.33 words, so one      64 ten-bit samples packed into 640 bits: a slot is    Workload and half runs across all three
                  word holds the end of one tile and the start of the   exactly 80 words.                                     slots, compared with the model
                  next, and the macros have no write mask.
   R6   serious   A macro used by two or three stages was clocked       One clock gate per macro inside its wrapper,          Half run (single tiles with gaps); idle run
                  behind one unit's gate, so after idle some accesses   enabled by its arbiter's registered grant.            drain; compared with the model
                  get no clock edge.
   R7   serious   A synchronous reset needs a clock edge, and a gated   Every clock gate's enable includes reset.             Reset run: input paused mid-tile, at idle,
                  unit keeps its counters through reset.                                                                      DMA stalled, then an access in the first
                                                                                                                              cycle after reset
   R8   serious   A reset in mid-traffic leaves the DMA inside an open  After reset the block sends a flush beat and          Reset run with each of the four links
                  write-back packet with stale answers queued, and the  discards history beats up to the marker; pixel        mid-packet, then frames compared with the
                  upstream and downstream mid-tile.                     beats are discarded until a frame start; the first    model
                                                                        output tile starts a frame.
   R9   serious   ``s_hist_tready`` held low for space while the blend  A request is sent only when its destination is        Stalls run with ``m_pix_tready`` low for
                  is stalled lets the in-order DMA block write-back:    free; the DMA takes write-back whatever the state     1,800 cycles, then drain, compared with the
                  deadlock.                                             of its answers.                                       model
   R10  serious   Packets before three consecutive tiles leave three    One configuration copy a stage plus a write copy.     Config run: packets before four consecutive
                  or four configurations live; with two copies a tile                                                         tiles at full rate
                  blends with the wrong gate table.
   R11  serious   History outputs registered at the mean arrival miss   The centre of the north edge stays free of macros     Placed timing; sign-off port timing
                  445 ps unless the 263 north-edge registers sit at     for the link registers.
                  their pins within 30 ps of the mean arrival.
   R12  minor     A clock-gate test enable tied to a test-mode pin      SE = ``scan_en``; no test-mode pin; ``scan_en``       Scan flush on the final netlist; sign-off
                  leaves the enables untested, and macros take random   blocks every macro's ``ce_in``.                       timing in both modes
                  accesses during shift.
   R13  minor     Macro address, control and clock pins sit 78 to 84    Macros mirrored about x so those pins face south.     Floorplan picture; floorplan check script
                  um up the pin edge, 80 um from the logic.
   R14  minor     Weights of 0 keep history, so they don't give output  Only bypass or history not valid gives output equal   Bypass run bit-exact; model test of
                  equal to input; the index shift truncated.            to input; the index rounds half up.                   half-way index values
   R15  minor     The kit's macro model ORs each write into the old     The project's own plain-write models, named in the    Workload run over more than three tiles
                  word, so reused slots read stale data.                sign-off configuration.
   R16  minor     Plain edge replication of interleaved chroma puts     Per-component replication at frame edges.             Edges run; model test of chroma
                  Cb into Cr positions.                                                                                       replication
   ===  ========  ====================================================  ====================================================  ==========================================

Second round
------------

.. table::

   ===  ========  ====================================================  ====================================================  ==========================================
   #    severity  failing case                                          fix                                                   covered by
   ===  ========  ====================================================  ====================================================  ==========================================
   S1   serious   After a reset in tile 50, a configuration packet      Only a beat with ``tuser[1]`` ends the discard;       Reset run: configuration packet in
                  before tile 61 ends the discard, and tile 61 is       configuration packets received meanwhile are          mid-frame after a reset
                  processed as tile 0 with tile 0's history.            written.
   S2   serious   A second reset before the flush marker returns: the   No request after reset until a flush marker has       Reset run: second reset before the marker
                  block stops discarding at the first marker and        arrived; any later marker is dropped.
                  takes the old answer as the new one.
   S3   serious   The functional ``*`` port entry stands before the     Confirmed: an early run with 400 ps on ``s_hist_*``   Sign-off ``sdc`` check, which holds the
                  history entries, so the history ports are checked     passed the sdc check. The limits now list the         history ports at 445 ps
                  at 355 ps only.                                       history entries first.
   S4   serious   In a 3 x 2 frame, the first tile's W2 reaches tiles   Frames of at least 8 x 2 tiles are required           Bench frames are 8 x 2; Interface
                  of the previous frame that are not yet written back.  (Interface specification); the DMA makes every        specification and Integration notes
                                                                        write-back visible to later requests.
   ===  ========  ====================================================  ====================================================  ==========================================
