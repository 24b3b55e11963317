Flush beat after a second reset
===============================

After a reset the block sends one flush beat on ``m_hist`` and discards ``s_hist`` up to
the first flush marker, which may answer the flush of an earlier reset. On the RTL of
commit bd72586 a second reset could leave the flush beat offered after the DMA had
taken it. Reset A's flush beat is taken, and reset B follows while marker A is still on
its way. The DMA holds ``m_hist_tready`` low, so flush beat B waits, and marker A
arrives first. It sets ``flushed`` in ``hist_rx``, and with no tile in flight
``hist_en`` falls. ``hist_gate_en`` was ``hist_en | gate_reset``, and it is also the
load enable of the ``m_hist`` port registers on the free clock. When the DMA then takes
flush beat B, nothing clears ``m_hist_tvalid``, so a flush beat moves at every edge
(1,998 in 2,000 cycles) until the first beat of a tile arrives.

The same enable held ``s_hist_tready``. Once the unit was idle, ``tready`` stayed high
with the gate off, so a marker that came late was taken at the port and never reached
``hist_rx``.

Commit 408010e keeps the gate open while a link beat is offered, taken or held::

   hist_gate_en = hist_en | gate_reset | m_hist_tvalid | s_hist_tready | in_valid

where ``in_valid`` is ``hist_rx``'s input beat register. ``s_hist_tready`` now drops
once ``hist_en`` is low, so the link is not ready while the block is idle, and a beat
offered then waits until the next tile starts or the next reset (Interface
specification, Idle). ``m_pix`` under ``blend_gate_en`` needed no change, because
``blend_en`` stays high until the last output beat has been taken.

The bench run ``flush_twice`` (commit 5b80e14, ``doc/bench.rst``, Reset pairs) holds
three reset pairs, with marker A taken before, at and after the edge that takes flush
beat B. At commit 5b80e14, on the RTL of bd72586, ``signoff run signoff/mctf.toml -j 4
--only design,bench`` passed ``design`` and 14 of the 15 ``bench`` items.
``flush_twice`` stopped at the first pair::

   BENCH FAIL reset pair 1 (old marker before flush beat B): flush beat B was taken at cycle 7393, and m_hist still offers a beat (tuser f) with no input since reset A (cycle 7394)

At SAD_ELEMS = 24 (vectors from ``gen_cases.py --sad-elems 24``) it failed the same
way at cycle 7524. On the merge b8c8230, with the fix, all 12 runs passed (Verilator,
``+period_ns=0.889``), and ``flush_twice`` ended::

   bench: 3 of 3 reset pairs done
   BENCH PASS

On the RTL of 689749b, ``signoff run signoff/mctf.toml --only
lock,design,bench,coverage,mutants`` passed every check.

.. table::

   ============================================  ======================  ======================
   item                                          bd72586                 408010e (b8c8230)
   ============================================  ======================  ======================
   ``flush_twice``                               FAIL, pair 1            PASS, 3 of 3 pairs
   flush beats in the 2,000 cycles after flush   1,998                   0
   beat B, pair 1
   ``flush_twice`` at SAD_ELEMS = 24             FAIL, cycle 7524        PASS (689749b)
   other 11 runs                                 PASS                    PASS
   sign-off ``bench`` items                      14 of 15                15 of 15 (689749b)
   ``bench_out_px_per_kcycle``                   489                     489
   ``s_hist_wait_max``, workload and bypass      13, 23                  13, 23
   coverage and mutants                          not run                 PASS, survivors 18
                                                                         and 110 (689749b)
   ============================================  ======================  ======================

The surviving mutants are the two of ``mutants-survivors.rst``.

The run also requires ``s_hist_tready`` low at the end of each pair's 2,000 idle
cycles. On a copy of bd72586 with only ``m_hist_tvalid`` added to ``hist_gate_en`` (the
first half of the fix), it stops there::

   BENCH FAIL reset pair 1 (old marker before flush beat B): s_hist_tready is high 2000 cycles after flush beat B, with the block idle (cycle 9393)

On the RTL of 689749b every run of ``design.json``, ``flush_twice`` included, passes at
SAD_ELEMS = 8, 16 and 24 (``RATE_RUNS=all scripts/rate_check.sh 8 16 24``).

Not checked: the gate-level runs and the timing of the three new terms of
``hist_gate_en`` wait for the layout of release 1.2 (``layout-1.2.rst``).
